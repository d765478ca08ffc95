source flow/setup.tcl
source flow/lane_fences.tcl
read_db $build_dir/5_3_scan.odb
read_constraints
source flow/corner_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# clock wire estimate
# Clock nets are routed on Metal4 and Metal5 only, so their estimate takes those layers (0.63 and
# 0.68 ohm/um) instead of the platform's clock wire of 2.5 ohm/um, which stands for the lower metals.
set_wire_rc -clock -layers {Metal4 Metal5}

# sram clocks held out of the tree
# The tree builder would balance the macro clock pins with the registers. They are taken off their net
# here and joined to an earlier point of the core tree once it is built, which gives the macro read
# path (about 6.6 ns clock to output at the slow corner) useful skew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# core clock trunk
# The core clock enters beside the keep-out, about 1.6 mm of routing from the middle of its sinks.
# A trunk of sg13g2_buf_16 carries it to the centre of the sinks' bounding box, where the tree
# starts. The trunk runs north from the pin to just above the south macro row, east along the row
# and north to the centre, which keeps it clear of the lane fences and the macros.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set entry_x [expr {[$pin_box xCenter] / double($dbu)}]
set entry_y [expr {[$pin_box yCenter] / double($dbu)}]

set sinks {}
set xs {}
set ys {}
foreach iterm [$port_net getITerms] {
  lassign [$iterm getAvgXY] ok x y
  lappend sinks $iterm
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]

set macro_halo 10.0
set south_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < $centre_y * $dbu && [$box xMax] > $entry_x * $dbu && [$box xMin] < $centre_x * $dbu} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  }
}
set run_y [expr {$south_top + $macro_halo + 15.0}]
set waypoints [list $entry_x $entry_y $entry_x $run_y $centre_x $run_y $centre_x $centre_y]

# A buf_16 stage of 600 um on Metal4 and Metal5 costs about 0.15 ns and keeps the input slew of the
# next stage under 0.1 ns. Shorter stages add buffer delay, longer ones slow the edges.
set trunk_spacing 600.0
set trunk_length [expr {abs($run_y - $entry_y) + abs($centre_x - $entry_x) + abs($centre_y - $run_y)}]
set stages [expr {max(1, int(ceil($trunk_length / $trunk_spacing)))}]
set step [expr {$trunk_length / $stages}]

proc point_along {waypoints distance} {
  set index 0
  while {$index + 3 < [llength $waypoints]} {
    lassign [lrange $waypoints $index [expr {$index + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $index + 5 >= [llength $waypoints]} {
      set fraction [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    set distance [expr {$distance - $length}]
    incr index 2
  }
}

set tap_net [odb::dbNet_create $block clk_core_tap]
$tap_net setSigType CLOCK
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $tap_net
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_nets [list $port_net]
set trunk_buffers {}
set input_net $port_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  lassign [point_along $waypoints [expr {$stage * $step}]] x y
  set buffer [odb::dbInst_create $block $buffer_master clk_core_trunk_$stage]
  $buffer setLocation [expr {round($x * $dbu - [$buffer_master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$buffer_master getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  if {$stage < $stages} {
    set output_net [odb::dbNet_create $block clk_core_trunk_net_$stage]
    $output_net setSigType CLOCK
    lappend trunk_nets $output_net
  } else {
    set output_net $tap_net
  }
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  lappend trunk_buffers $buffer
  set input_net $output_net
}
puts [format "core clock trunk: %d stages over %.0f um, from (%.0f, %.0f) to (%.0f, %.0f)" \
  $stages $trunk_length $entry_x $entry_y $centre_x $centre_y]

# clock gates beside their subtree roots
# The tree builder roots each gated subtree at the centre of its sinks' bounding box. Where the
# placer left it, an sg13g2_slgcp_1 drove on average 110 um and up to 460 um of wire out to that
# root (0.27 ns on average for gate and wire at the slow corner, up to 0.47 ns). Each gate is moved
# to that centre, inner gates first so that a gate that clocks other gates sees where they went.
set gates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set depth 0
  set outer $inst
  while {$outer ne ""} {
    set net [[$outer findITerm CLK] getNet]
    set outer ""
    if {$net eq "NULL"} break
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_slgcp* [[[$iterm getInst] getMaster] getName]]} {
        set outer [$iterm getInst]
        incr depth
      }
    }
  }
  lappend gates [list $inst $depth]
}
foreach entry [lsort -integer -decreasing -index 1 $gates] {
  set inst [lindex $entry 0]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} continue
  set master [$inst getMaster]
  $inst setLocation \
    [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2.0)}]
  $inst setPlacementStatus PLACED
}
puts "[llength $gates] clock gates moved to the centre of their sinks"

join_fences
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

# trunk routing rule
create_ndr -name clock_trunk \
  -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# clock trees
# Liberty's fanout limit of 8 binds the tree too, hence the cluster size. The trunk nets have one
# load each, so the tree builder passes over them and starts the core tree at the tap.
# A tree stage of sg13g2_buf_16 costs about 0.12 ns with 200 um of Metal4 and Metal5 after it and
# 0.15 ns with 400 um, so buffers 400 um apart cross the die in half the stages. The core register
# tree then reaches its registers in 1.5 to 1.75 ns instead of 2.0 to 2.3 ns before balancing.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 400

# clock buffers over the fanout limit
# The tree builder can leave a root buffer driving 16 branches when a gated subtree falls into two
# distant groups. Such loads are split by position under new sg13g2_buf_16, eight apiece, because
# the fanout limit of 8 binds clock nets at sign-off.
set fanout_limit 8
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -integer -index 2 $loads]
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set name clkbuf_split_$split
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {round($sum_x / [llength $group] - [$buffer_master getWidth] / 2.0)}] \
      [expr {round($sum_y / [llength $group] - [$buffer_master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output_net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $output_net
    }
    incr split
  }
  puts "[$inst getName] drove [llength $loads] loads, split over $groups buffers"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sram clocks taken early
# Each macro is hung on the nearest trunk or tree buffer whose output leads the register mean by
# 1.0 to 1.6 ns. Address and write data have several ns to spare at the macro, so the earlier
# capture costs nothing there.
set macro_advance 1.0
set advance_range 0.6
set core_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend core_arrivals [get_property $pin arrival_max_rise]
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
set taps {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_buf_*" *] -filter "direction == output"] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne "clk_core"} continue
  set output [sta::sta_to_db_pin $pin]
  set name [[$output getInst] getName]
  if {[$output getNet] eq "NULL" || !([string match clkbuf* $name] || [string match clk_core_trunk_* $name])} continue
  lappend taps [list [$output getInst] [get_property $pin arrival_max_rise]]
}
foreach iterm $macro_clock_pins {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best {}
  set best_distance {}
  foreach tap $taps {
    lassign $tap inst arrival
    set ahead [expr {$core_mean - $arrival}]
    if {$ahead < $macro_advance || $ahead > $macro_advance + $advance_range} continue
    if {[llength [[[$inst findITerm X] getNet] getITerms]] > 8} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no tree buffer leads the register mean by $macro_advance ns for [$macro getName]"
  }
  $iterm connect [[$best findITerm X] getNet]
  puts [format "%s/%s on %s, %.0f um away" [$macro getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
estimate_parasitics -placement

repair_clock_nets
join_fences
detailed_placement
estimate_parasitics -placement

# sram clock legs
# The core clock's skew target of 0.6 ns holds over every leaf sink, SRAM clock pins included, and the
# registers alone spread by about 0.36 ns at the slow corner, so a macro clock may lead the register
# mean by no more than about 0.4 ns. Taken 0.3 ns early, the two-port read path keeps 0.76 ns before
# its wire and the derate of its unshared clock branch (specification, SRAM read margin). Each macro's
# clock pins therefore get a leg of delay cells from their tap, placed beside the pins, one cell at a
# time, until the pins lead the mean by at most 0.2 ns at the slow corner on placement estimates, and
# never lag it. The legs are built after the clock nets are repaired, since a buffer on a long tap
# wire moves the pins' arrival, and the lead grew by up to 0.13 ns from here to global routing.
set leg_lead_min 0.0
set leg_lead_max 0.2
set leg_lead_target 0.15
set legs 0
set core_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend core_arrivals [get_property $pin arrival_max_rise]
  }
}
set core_mean [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]
foreach macro [lsort -unique [lmap iterm $macro_clock_pins {$iterm getInst}]] {
  set pins [lmap iterm $macro_clock_pins {expr {[$iterm getInst] eq $macro ? $iterm : [continue]}}]
  set first [lindex $pins 0]
  set sta_pin [get_pins [$macro getName]/[[$first getMTerm] getName]]
  lassign [$first getAvgXY] ok pin_x pin_y
  set stages {}
  while 1 {
    set lead [expr {$core_mean - [get_property $sta_pin arrival_max_rise]}]
    if {$lead <= $leg_lead_max} break
    if {[llength $stages] >= 6} {
      error "the clock leg of [$macro getName] still leads the register mean by $lead ns after six cells"
    }
    set master [expr {$lead - $leg_lead_target > 0.5 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
    set name sram_clock_leg_$legs
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] [expr {$pin_y - 5 * $dbu}]
    $cell setPlacementStatus PLACED
    set input [$first getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect $output
    lappend stages $master
    incr legs
    estimate_parasitics -placement
  }
  if {$lead < $leg_lead_min} {
    error "the clock leg of [$macro getName] leaves it $lead ns ahead of the register mean, under $leg_lead_min ns"
  }
  puts [format "%s: leg of %s, clock pins %.3f ns ahead of the register mean" [$macro getName] \
    [expr {[llength $stages] ? [join $stages ", "] : "no cell"}] $lead]
}
join_fences
detailed_placement
estimate_parasitics -placement

# timing repair
# Port budgets count from the registers' mean clock arrival once the tree exists, so the
# constraints are read again first. Setup is repaired to 0.4 ns because the same paths read about
# 0.6 ns worse on global-route wires, where repair is slower. A hold margin of 0.03 ns has left
# nothing at sign-off on this PDK, hence 0.1 ns.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.4 -sequence "unbuffer,sizeup,swap,buffer,clone,split" -max_passes 5
repair_timing -hold -hold_margin 0.1
join_fences
detailed_placement
estimate_parasitics -placement
global_connect
write_db $build_dir/6_cts.odb
report_clock_skew -setup -corner slow
