source flow/setup.tcl

# SIZING_ROUND 1 starts from the last ECO round and round 2 from round 1, because the rerouted nets
# of a round can leave a pin just over its limit.
set round $::env(SIZING_ROUND)
set source_db [expr {$round == 1 ? "9_eco_2" : "9_eco_sizing_[expr {$round - 1}]"}]
set target_db 9_eco_sizing_$round
read_db $build_dir/$source_db.odb
read_constraints
source flow/corner_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints
set_propagated_clock [all_clocks]

exec env STAGE_DB=$source_db [info nameofexecutable] -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/${source_db}_slow.spef
read_spef -corner fast $build_dir/${source_db}_fast.spef

# drivers of the slew misses
# Once the SPEF replaces the estimates, repair_design sizes on wire load models (EST-0027) and
# leaves the routed slew misses alone. The driver of each net that still misses is sized up by
# whole drive strengths, at most twice, which keeps its footprint close and the reroute local, or
# gets a buffer where no larger size exists.
# Cell pins are held 10% under Liberty's 2.507 ns, so that the rerouted nets keep some room. The
# SRAM inputs keep their own limit of 0.595 ns, which is tighter still.
set_max_transition 2.25 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
puts $report
set block [ord::get_db_block]
set drivers {}
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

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

# A cell that has no larger size keeps only a buffer beside it as its load.
proc buffer_output {inst} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  set name [$inst getName]_slew_buffer_$::round
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  puts "[$inst getName] ([[$inst getMaster] getName]) buffered"
}

set before [net_pins]
remove_fillers
global_route -start_incremental
set resized 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem strength]} continue
  foreach step {2 4} {
    set bigger [[ord::get_db] findMaster $stem[expr {$strength * $step}]]
    if {$bigger ne "NULL"} break
  }
  if {$bigger eq "NULL"} {
    buffer_output $inst
    incr resized
    continue
  }
  puts "$name: [$master getName] -> [$bigger getName]"
  $inst swapMaster $bigger
  incr resized
}
puts "$resized drivers sized up or buffered"
detailed_placement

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
puts "$touched nets routed again"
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
  error "the design has unrouted nets after the sizing"
}
write_db $build_dir/$target_db.odb
