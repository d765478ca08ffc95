source flow/setup.tcl
read_db $build_dir/8_route.odb
read_constraints
source flow/corner_rc.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
set_propagated_clock [all_clocks]

# parasitics of the routed wires
exec env STAGE_DB=8_route [info nameofexecutable] -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/8_route_slow.spef
read_spef -corner fast $build_dir/8_route_fast.spef
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "routed: worst setup slack %.3f ns, worst hold slack %.3f ns" [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}]]

# repair round
# The nets whose pins were changed or moved by the repair lose their wires and are routed again, and
# every other wire stays as it is. Slew and capacitance are repaired first, since the slow corner's
# wire capacitance is 12% over the estimate that placement and the tree were repaired on.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
puts "routed: $electrical slew and capacitance violations"

# Every round of detailed routing also reroutes wires that nothing touched, so the round runs only
# when the routed wires miss.
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  write_db $build_dir/9_eco.odb
  exit
}
report_check_types -max_slew -max_capacitance -violators
set before [net_pins]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap,buffer" -max_passes 5
repair_timing -hold -hold_margin 0.05
detailed_placement
set after [net_pins]
set touched 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "$touched nets changed by the repair are routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/9_eco.drc.rpt \
  -or_seed 42 -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas -iterations 1 -ratio_margin 10
  detailed_route -output_drc $report_dir/9_eco.drc.rpt -or_seed 42 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $report_dir/9_eco.antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "the design has unrouted nets after the repair"
}
write_db $build_dir/9_eco.odb
