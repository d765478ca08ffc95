source flow/setup.tcl

# targets of the floorplan and scan
set utilization_target 53.0
set utilization_tolerance 1.0
set keepout_um 200.0
set top_signal_layer Metal5
set allowed_grid_layers {Metal1 Metal5 TopMetal1}
set supply_pin_layer TopMetal1
set chip_layer TopMetal2
set north_channel_um 150.0
set south_offset_um 60.0
set south_channel_um 60.0
set southeast_free_um 250.0

set failures 0
proc result {rule ok message} {
  if {$ok} {
    puts "PASS $rule: $message"
  } else {
    puts "FAIL $rule: $message"
    incr ::failures
  }
}

set scan_db_file $build_dir/3_scan.odb
set placed_db_file $::env(PLACED_DB)
foreach file [list $scan_db_file $placed_db_file] {
  if {![file exists $file]} {
    puts "FAIL input: $file does not exist"
    exit 1
  }
}
set scan_db [odb::dbDatabase_create]
odb::read_db $scan_db $scan_db_file
set scan_block [[$scan_db getChip] getBlock]
read_db $placed_db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
  puts "planting the faults of $::env(FAULTS)"
  source $::env(FAULTS)
}

set die [$block getDieArea]

# outline: die and core boxes equal the frozen outline to the database unit
proc box_um {rect} {
  return [format "%.3f %.3f %.3f %.3f" [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}
proc frozen_um {box} {
  return [format "%.3f %.3f %.3f %.3f" {*}$box]
}
foreach {name rect box} [list die $die $frozen_die core [$block getCoreArea] $frozen_core] {
  result outline [expr {[box_um $rect] eq [frozen_um $box]}] \
    "$name box ([box_um $rect]) um, frozen ([frozen_um $box]) um"
}
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set keepout [odb::new_Rect 0 0 [expr {round($keepout_um * $dbu)}] [expr {round($keepout_um * $dbu)}]]
proc inside_keepout {box} {
  return [expr {[$box xMin] < [$::keepout xMax] && [$box yMin] < [$::keepout yMax] && [$box xMax] > 0 && [$box yMax] > 0}]
}
proc covers_keepout {box} {
  return [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$::keepout xMax] && [$box yMax] >= [$::keepout yMax]}]
}

# utilization after scan replacement
# Cells of the scan database plus macros, over the core less the keep-out.
set cell_area 0.0
set macro_area 0.0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$scan_block getCoreArea]
set overlap_x [expr {max(0, min([$core xMax], [$keepout xMax]) - max([$core xMin], 0))}]
set overlap_y [expr {max(0, min([$core yMax], [$keepout yMax]) - max([$core yMin], 0))}]
set usable [expr {([$core dx] * double([$core dy]) - $overlap_x * double($overlap_y)) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% (%.0f um2 of cells and %.0f of macros over %.0f um2), target %.1f +/- %.1f" \
    $utilization $cell_area $macro_area $usable $utilization_target $utilization_tolerance]

# keep-out
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} { set placement_blocked 1 }
}
result keepout $placement_blocked "placement blockage over the keep-out"
set unblocked {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer && [covers_keepout [$obstruction getBBox]]} { set covered 1 }
  }
  if {!$covered} { lappend unblocked [$layer getName] }
}
result keepout [expr {![llength $unblocked]}] "routing blockage over the keep-out on every routing layer (missing: $unblocked)"
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [inside_keepout [$inst getBBox]]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
  if {[inside_keepout [$row getBBox]]} { lappend intruders "row [$row getName]" }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_keepout $box]} { lappend intruders "[$net getName] wire on [[$box getTechLayer] getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside_keepout $box]} { lappend intruders "pin [$bterm getName]" }
    }
  }
}
result keepout [expr {![llength $intruders]}] \
  "nothing of the block in the keep-out ([llength $intruders] found: [lrange [lsort -unique $intruders] 0 9])"

# macros
proc find_role {role} {
  lassign [dict get $::macro_roles $role] master_name pattern
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}
# which edge of the placed macro carries its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set below 0
  set above 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} { incr below } else { incr above }
  }
  return [expr {$below > $above ? "south" : "north"}]
}
set macro {}
set complete 1
foreach role [dict keys $macro_roles] {
  set found [find_role $role]
  result macros [expr {[llength $found] == 1}] "$role found once ([llength $found] instances)"
  if {[llength $found] == 1} { dict set macro $role [lindex $found 0] } else { set complete 0 }
}
if {$complete} {
  set core [$block getCoreArea]
  foreach {role orient edge facing} {window0 R0 north south window1 R0 north south window2 MX south north window3 MX south north
                                     snapshot MX east north message R0 east south} {
    set inst [dict get $macro $role]
    result macros [expr {[$inst getOrient] eq $orient}] "$role orientation [$inst getOrient], expected $orient"
    result macros [expr {[pin_edge $inst] eq $facing}] "$role pins face [pin_edge $inst], expected $facing"
    set box [$inst getBBox]
    switch $edge {
      north { set ok [expr {abs([$box yMax] - [$core yMax]) <= $dbu}] }
      south { set ok [expr {abs([$box yMin] - [$core yMin]) <= $dbu}] }
      east  { set ok [expr {[$box xMin] + [$box xMax] > [$die xMax]}] }
    }
    result macros $ok "$role on the $edge side"
  }
  set box0 [[dict get $macro window0] getBBox]
  set box1 [[dict get $macro window1] getBBox]
  set box2 [[dict get $macro window2] getBBox]
  set box3 [[dict get $macro window3] getBBox]
  set north_gap [um [expr {[$box1 xMin] - [$box0 xMax]}]]
  result macros [expr {abs($north_gap - $north_channel_um) <= 1.0}] [format "north channel %.1f um, lane 0 west of lane 1" $north_gap]
  set north_middle [um [expr {([$box0 xMax] + [$box1 xMin]) / 2}]]
  result macros [expr {abs($north_middle - $die_width / 2.0) <= 1.0}] \
    [format "north channel centred at %.1f um, die middle %.1f um" $north_middle [expr {$die_width / 2.0}]]
  set south_start [expr {[um [$box3 xMin]] - $keepout_um}]
  result macros [expr {abs($south_start - $south_offset_um) <= 1.0}] [format "south row starts %.1f um east of the keep-out" $south_start]
  set south_gap [um [expr {[$box2 xMin] - [$box3 xMax]}]]
  result macros [expr {abs($south_gap - $south_channel_um) <= 1.0}] [format "south channel %.1f um, lane 3 west of lane 2" $south_gap]
  set upper [[dict get $macro snapshot] getBBox]
  set lower [[dict get $macro message] getBBox]
  set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
  result macros [expr {$gap >= 0 && $gap <= 10.0 && [$upper xMin] == [$lower xMin]}] \
    [format "snapshot over message, back to back (gap %.1f um)" $gap]
  set middle [expr {([$upper yMin] + [$lower yMax]) / 2.0}]
  result macros [expr {abs($middle - [$die yMax] / 2.0) <= 0.1 * [$die yMax]}] "the memory pair sits at mid height"
  set corner [odb::new_Rect [expr {[$die xMax] - round($southeast_free_um * $dbu)}] 0 [$die xMax] [expr {round($southeast_free_um * $dbu)}]]
  set crowded {}
  foreach role [dict keys $macro] {
    set box [[dict get $macro $role] getBBox]
    if {[$box xMax] > [$corner xMin] && [$box yMin] < [$corner yMax]} { lappend crowded $role }
  }
  result macros [expr {![llength $crowded]}] "southeast corner free of macros ($crowded)"
}

# pins
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {} }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  if {[$box xMin] <= 0} {
    set edge west
  } elseif {[$box xMax] >= [$::die xMax]} {
    set edge east
  } elseif {[$box yMin] <= 0} {
    set edge south
  } elseif {[$box yMax] >= [$::die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  return [list $edge $x $y [[$box getTechLayer] getName]]
}
proc expected_edge {name} {
  foreach {pattern edge} {afe_* west clk_lane* west rst_lane* west dec_* east bc_* north clk_core south rst_core_n south
                          clk_reg south rst_reg_n south reg_* south scan_* south test_mode south} {
    if {[string match $pattern $name]} { return $edge }
  }
  return none
}
set wrong {}
set place {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set found [pin_place $name]
  if {![llength $found]} { lappend wrong "$name unplaced"; continue }
  dict set place $name $found
  if {[lindex $found 0] ne [expected_edge $name]} { lappend wrong "$name on [lindex $found 0], expected [expected_edge $name]" }
}
result pins [expr {![llength $wrong]}] "every port on its edge ([llength $wrong] wrong: [lrange $wrong 0 9])"

proc coordinates {pattern axis} {
  set values {}
  dict for {name found} $::place {
    if {[string match $pattern $name]} { lappend values [lindex $found [expr {$axis eq "x" ? 1 : 2}]] }
  }
  return $values
}
proc lane_pins {lane} {
  return [concat [coordinates "afe_sample$lane\\\[*" y] [coordinates "afe_rot$lane\\\[*" y] \
    [coordinates clk_lane$lane y] [coordinates rst_lane${lane}_n y]]
}
for {set lane 0} {$lane < 3} {incr lane} {
  set upper [lane_pins $lane]
  set lower [lane_pins [expr {$lane + 1}]]
  result pins [expr {[llength $upper] && [llength $lower] && [tcl::mathfunc::min {*}$upper] > [tcl::mathfunc::max {*}$lower]}] \
    "west lane $lane group above lane [expr {$lane + 1}]"
}
set lane3 [lane_pins 3]
result pins [expr {[llength $lane3] && [tcl::mathfunc::min {*}$lane3] > $keepout_um}] "west lane 3 group above the keep-out"
foreach lane {0 1 2 3} {
  set clock [coordinates clk_lane$lane y]
  set samples [coordinates "afe_sample$lane\\\[*" y]
  set below 0
  foreach y $samples { if {[llength $clock] && $y < $clock} { incr below } }
  result pins [expr {[llength $clock] && [llength $samples] == 8 && $below == 4}] "clk_lane$lane in the middle of afe_sample$lane"
}
set previous {}
for {set lane 0} {$lane < 4} {incr lane} {
  set values {}
  for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} { lappend values {*}[coordinates "dec_value\\\[$bit\\\]" y] }
  for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} { lappend values {*}[coordinates "dec_symbol\\\[$bit\\\]" y] }
  if {[llength $previous] && [llength $values]} {
    result pins [expr {[tcl::mathfunc::min {*}$previous] > [tcl::mathfunc::max {*}$values]}] "east lane [expr {$lane - 1}] above lane $lane"
  }
  set previous $values
}
set decoder [coordinates dec_* y]
if {[llength $decoder]} {
  set centre [expr {([tcl::mathfunc::min {*}$decoder] + [tcl::mathfunc::max {*}$decoder]) / 2.0}]
  result pins [expr {abs($centre - $die_height / 2.0) <= 0.05 * $die_height}] [format "dec_ pins centred (%.0f um, die middle %.0f)" $centre [expr {$die_height / 2.0}]]
}
if {$complete} {
  set channel_x0 [um [[[dict get $macro window0] getBBox] xMax]]
  set channel_x1 [um [[[dict get $macro window1] getBBox] xMin]]
  set outside {}
  foreach x [coordinates bc_* x] { if {$x < $channel_x0 || $x > $channel_x1} { lappend outside $x } }
  result pins [expr {![llength $outside]}] "bc_ pins in the north channel ([llength $outside] outside)"
  set row_x0 [um [[[dict get $macro window3] getBBox] xMin]]
  set row_x1 [um [[[dict get $macro window2] getBBox] xMax]]
  set misplaced {}
  foreach name {clk_core rst_core_n} {
    set x [coordinates $name x]
    if {![llength $x] || $x < $keepout_um || $x > $row_x0} { lappend misplaced $name }
  }
  foreach pattern {reg_* clk_reg rst_reg_n scan_* test_mode} {
    foreach x [coordinates $pattern x] { if {$x < $row_x1} { lappend misplaced $pattern } }
  }
  result pins [expr {![llength $misplaced]}] "south pins beside the keep-out and east of the south row ([lsort -unique $misplaced])"
}

# layers
regexp {^(\S+)-(\S+)$} $signal_layers -> bottom_layer top_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set limit_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
result layers [expr {$top_level <= $limit_level}] "signal routing ends at $top_layer (at most $top_signal_layer)"
regexp {^(\S+)-(\S+)$} $clock_layers -> bottom_clock top_clock
result layers [expr {[[$tech findLayer $top_clock] getRoutingLevel] <= $limit_level}] "clock routing ends at $top_clock"
set extra {}
foreach layer $grid_layers { if {$layer ni $allowed_grid_layers} { lappend extra $layer } }
result layers [expr {![llength $extra]}] "grid layers $grid_layers within $allowed_grid_layers"
set drawn {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict incr drawn $layer
    }
  }
}
set stray {}
dict for {layer count} $drawn {
  if {$layer ni $allowed_grid_layers} { lappend stray "$layer ($count)" }
}
result layers [expr {![llength $stray]}] "grid drawn only on $allowed_grid_layers (others: $stray)"
set on_chip_layer {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq $chip_layer} { lappend on_chip_layer [$bterm getName] }
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_pin_layer} { lappend on_chip_layer "[$bterm getName] on $layer" }
      } elseif {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend on_chip_layer "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach layer [odb::dbWire_getLayers $wire] {
    if {[$layer getName] eq $chip_layer} { lappend on_chip_layer "wire [$net getName]" }
  }
}
result layers [expr {![llength $on_chip_layer]}] \
  "nothing on $chip_layer, supply pins on $supply_pin_layer, signal pins at most $top_signal_layer ([lrange $on_chip_layer 0 9])"

# scan flops
set scan_flops 0
set plain_flops {}
set unconnected {}
set scan_enable [[$block findBTerm scan_en] getNet]
# the net that feeds this one through repair buffers
proc buffered_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    if {[buffered_source [[$inst findITerm SCE] getNet]] ne $scan_enable} { lappend unconnected [$inst getName] }
  } elseif {[string match sg13g2_df* $name]} {
    lappend plain_flops [$inst getName]
  }
}
result scan [expr {$scan_flops > 0 && ![llength $plain_flops]}] \
  "$scan_flops scan flops, [llength $plain_flops] flops without scan ([lrange $plain_flops 0 4])"
result scan [expr {![llength $unconnected]}] "every scan flop on scan_en ([llength $unconnected] not: [lrange $unconnected 0 4])"

puts "floorplan check: $failures failed"
exit [expr {$failures ? 1 : 0}]
