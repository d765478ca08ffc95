source flow/setup.tcl
# ECO_ROUND counts the rounds on the routed database: round 1 starts from detailed routing and round 2
# from round 1, since new nets are repaired on estimates and a round can leave misses that only the
# next extraction shows. Round 3 comes after the slew sizing rounds and closes what they and round 2
# left, with a wider margin, since its result goes to sign-off. Round 4 repeats round 3 on its
# extraction when that still misses, with a margin wider again, since the miss shows that the
# estimates of the changed nets were kinder than their routes by more than round 3's margin; when
# round 3 meets, round 4 leaves its database as it is.
set round $::env(ECO_ROUND)
set source_db [dict get {1 8_route 2 9_eco_1 3 9_eco_sizing_2 4 9_eco_3} $round]
set target_db 9_eco_$round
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

# parasitics of the routed wires
exec env STAGE_DB=$source_db [info nameofexecutable] -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $build_dir/${source_db}_slow.spef
read_spef -corner fast $build_dir/${source_db}_fast.spef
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

# port and macro pin buffers
# Every port must meet a buffer of its own, and the stitching left a few scan inputs straight on
# their first flop. An SRAM output may drive 64 fF, which is about 300 um of wire at the slow
# corner, so an output whose loads lie more than 150 um away gets a buffer at its pin. An input
# port whose net reaches a load more than 150 um away gets one too: a timing model holds one pin
# capacitance and one check value per arc, and cannot represent the slew that the chip's driver
# gives at the end of such a net. The buffer takes every load of the net, antenna diodes included,
# so that the port net ends at the buffer. All are inserted here on the routed database and added
# to the round's changes.
proc buffer_loads {net name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block $master $name]
  set x [expr {min(max(round($x - [$master getWidth] / 2.0), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y - [$master getHeight] / 2.0), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffers {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(antenna|buf_|dlygate)} $master]} {
      set bare 1
    }
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok && abs($x - [$box xCenter]) + abs($y - [$box yCenter]) > 150 * $dbu} {
      set bare 1
    }
  }
  if {!$bare} continue
  lappend pin_buffers [list $net eco${round}_port_buffer_[llength $pin_buffers] [$box xCenter] [$box yCenter] [$port getName]]
}
set reach [expr {150 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set far 0
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      lassign [$load getAvgXY] ok x y
      set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$far > $reach} {
      lappend pin_buffers [list $net eco${round}_pin_buffer_[llength $pin_buffers] $pin_x $pin_y "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach entry $pin_buffers {
  puts "buffer for [lindex $entry 4]"
}
puts "[llength $pin_buffers] port and macro pin buffers to insert"

# slow stages on missing paths, in rounds 3 and 4 (flow/eco_stages.tcl, an input of those rounds
# alone, so that a change to it leaves the earlier rounds as they are)
if {$round >= 3} {
  source flow/eco_stages.tcl
}

set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
puts "routed: $electrical slew and capacitance violations"

# Every round of detailed routing also reroutes wires that nothing touched, so the round runs only
# when the routed wires miss.
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0 && ![llength $pin_buffers]} {
  write_db $build_dir/$target_db.odb
  exit
}
report_check_types -max_slew -max_capacitance -violators
set before [net_pins]
remove_fillers
global_route -start_incremental
foreach entry $pin_buffers {
  buffer_loads {*}[lrange $entry 0 3]
}

# Nets that the repair changes lose their extracted parasitics. Without an estimate they would be timed
# on wire load models, which leave out the wire and made each round's gain vanish once the nets were
# routed. Every net is therefore estimated from its placement and the extracted parasitics are read
# over the estimates, so only the changed nets keep an estimate. The placement estimate needs no
# global route, which stopped the estimate on the nets of new pin buffers (EST-0005) and on nets
# whose stored guides miss a pin (RSZ-0074).
estimate_parasitics -placement
read_spef -corner slow $build_dir/${source_db}_slow.spef
read_spef -corner fast $build_dir/${source_db}_fast.spef
repair_design -slew_margin 10 -cap_margin 10
# Rounds 1 and 2 size, swap pins and rebuffer. The last misses of run clean4 sat behind an
# sg13g2_xnor2_1, which has no larger size in the library, on about 97 fF, and its rebuffering
# failed (RSZ-0075); rounds 3 and 4 may therefore also clone a driver and split its loads, moving the
# loads that have slack behind a new buffer.
set margin [dict get {1 0.05 2 0.05 3 0.1 4 0.15} $round]
set moves [expr {$round < 3 ? "sizeup,swap,buffer" : "sizeup,swap,buffer,clone,split"}]
# The rebuffer move builds its tree from the net's stored global route, and it stopped the round with
# RSZ-0074 on a net whose guides miss a pin; the round then repairs again without rebuffering.
if {[catch {repair_timing -setup -setup_margin $margin -sequence $moves -max_passes 5} message]} {
  puts "setup repair stopped ($message); repaired again without rebuffering"
  repair_timing -setup -setup_margin $margin -sequence [string map {,buffer {}} $moves] -max_passes 5
}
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

# The router also rips up wires near the repairs, and in the first routed pass it rebuilt part of the
# core clock trunk under its non-default rule with a gap that it did not report. The trunk keeps the
# wide wires it has, and any part routed again takes the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
detailed_route -output_drc $report_dir/$target_db.drc.rpt \
  -or_seed 42 -verbose 1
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
  error "the design has unrouted nets after the repair"
}
write_db $build_dir/$target_db.odb
