source flow/setup.tcl

# Repair rounds on the routed ECO database, as in the base flow's ECO and sizing rounds, with every
# cell of release 1.1 held in its place. A round extracts the wires, repairs slew, capacitance, setup
# and hold on the logic that the patch changed, and routes the changed nets again. Round 1 starts
# from the routed patch and round 2 from round 1; round 2 writes the database that the final stage
# reads. A round that finds no miss writes its database unchanged.
set round $::env(ECO_ROUND)
set source_db [expr {$round == 1 ? "8_route" : "9_eco_1"}]
set target_db [expr {$round == 1 ? "9_eco_1" : "9_eco_sizing_2"}]

# cells of release 1.1, from the listing that the patch stage wrote
set start_cells [dict create]
set listing [open $build_dir/database.txt]
while {[gets $listing line] >= 0} {
  # the names keep the database's escapes, which a Tcl list would take away
  if {[regexp {^inst (\S+) } $line -> name]} {
    dict set start_cells $name 1
  }
}
close $listing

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

read_db $build_dir/$source_db.odb
read_constraints
source flow/corner_rc.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

exec env STAGE_DB=$source_db [info nameofexecutable] -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/${source_db}_slow.spef
read_spef -corner fast $build_dir/${source_db}_fast.spef
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "round %d: worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew and capacitance misses" \
  $round [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $electrical]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  write_db $build_dir/$target_db.odb
  exit
}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

# The fill cells give up their rows before the holds, and are placed again after routing.
remove_fillers

# Cells of release 1.1 keep their places, and those away from the added logic their masters too.
# Only nets that reach an added cell are buffered, and only cells on them are sized.
set free_nets [dict create]
set free_insts [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set free_nets [$net getName] 1
    foreach other [$net getITerms] {
      dict set free_insts [[$other getInst] getName] 1
    }
  }
}
set held_insts {}
set start_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  lappend start_insts $inst
  if {[dict exists $free_insts [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}

source flow/eco1_hold.tcl
set masters [start_masters $start_cells]
set before [net_pins]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  if {![catch {$net getName}]} {
    $net setDoNotTouch 0
  }
}
revert_blocked_resizes $masters
set statuses {}
foreach inst $start_insts {
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement
set after [net_pins]
set touched 0
foreach name [dict keys $after] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "round $round: $touched nets routed again"
global_route -end_incremental
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $report_dir/$target_db.drc.rpt -or_seed 42 -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas -iterations 1 -ratio_margin 10
  detailed_route -output_drc $report_dir/$target_db.drc.rpt -or_seed 42 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $report_dir/$target_db.antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} {
  write_db $build_dir/${target_db}_unrouted.odb
  error "the design has unrouted nets after repair round $round"
}
write_db $build_dir/$target_db.odb
