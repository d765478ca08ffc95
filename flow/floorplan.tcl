source flow/setup.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_verilog $build_dir/1_synth.v
link_design tte
read_constraints
source $platform_dir/setRC.tcl

# synthesis buffers
# ABC's buffers are sized for a wire load that placement does not have; repair puts back what is needed.
remove_buffers

# outline
# Utilization is the cell area after scan replacement, plus the macros, over the core less the keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_d} [$master getName] sg13g2_sd]]
  if {[$master isSequential] && $scan_master ne "NULL" && $scan_master ne $master} {
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

set site_width 0.48
set row_height 3.78
set margin_x 10.08
set margin_y 11.34
# The outline that the utilization target derives from this netlist, reported beside the frozen one.
set needed [expr {($cell_area + $scan_growth + $macro_area) / ($target_utilization / 100.0)}]
set keepout_in_core [expr {($keepout_size - $margin_x) * ($keepout_size - $margin_y)}]
set a $die_aspect
set b [expr {-2.0 * ($die_aspect * $margin_y + $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $keepout_in_core - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {int(ceil(($height - 2.0 * $margin_y) / $row_height))}]
set derived_height [expr {$rows * $row_height + 2.0 * $margin_y}]
set columns [expr {int(ceil(($die_aspect * $derived_height - 2.0 * $margin_x) / $site_width))}]
set derived_width [expr {$columns * $site_width + 2.0 * $margin_x}]
# DIE_AREA (x0 y0 width height, um) overrides the frozen outline for experiments only.
if {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""} {
  lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
  set core_x0 $margin_x
  set core_y0 $margin_y
  set core_x1 [expr {$die_width - $margin_x}]
  set core_y1 [expr {$die_height - $margin_y}]
} else {
  lassign $frozen_die die_x0 die_y0 die_x1 die_y1
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  lassign $frozen_core core_x0 core_y0 core_x1 core_y1
}
set outline [open $report_dir/outline.txt w]
puts $outline [format "cells_um2 %.0f\nscan_growth_um2 %.0f\nmacros_um2 %.0f\ntarget_utilization_pct %.1f" \
  $cell_area $scan_growth $macro_area $target_utilization]
puts $outline [format "die_um %.2f %.2f" $die_width $die_height]
puts $outline [format "derived_die_um %.2f %.2f" $derived_width $derived_height]
close $outline
puts [format "outline: %.2f x %.2f um for %.0f um2 of cells, %.0f of scan growth and %.0f of macros" \
  $die_width $die_height $cell_area $scan_growth $macro_area]

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# keep-out
# The receive PLL owns the southwest corner on every layer, cut layers included.
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set keepout [list 0 0 [um $keepout_size] [um $keepout_size]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# macros
proc find_macro {role} {
  lassign [dict get $::macro_roles $role] master_name pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $role: [llength $found] instances of $master_name match {$pattern}"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

set window_width 685.49
set window_height 219.77
set store_width 416.64
set store_height 118.78
set north_channel 150.0
set south_offset 60.0
set south_channel 60.0
set east_channel 150.0
set store_gap 5.04

# lanes 0 and 1 along the north edge, pins down, the back channel at the middle of the edge
set north_x [expr {round(($die_width - 2 * $window_width - $north_channel) / 2.0 / $site_width) * $site_width}]
set north_y [expr {$core_y1 - $window_height}]
place_at [find_macro window0] $north_x $north_y R0
place_at [find_macro window1] [expr {$north_x + $window_width + $north_channel}] $north_y R0

# lanes 3 and 2 along the south edge, pins up, clear of the keep-out
set south_x [expr {$keepout_size + $south_offset}]
place_at [find_macro window3] $south_x $core_y0 MX
place_at [find_macro window2] [expr {$south_x + $window_width + $south_channel}] $core_y0 MX

# snapshot over message, back to back in the east centre
set store_x [expr {$core_x1 - $east_channel - $store_width}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
place_at [find_macro snapshot] $store_x [expr {$middle_y + $store_gap / 2.0}] MX
place_at [find_macro message] $store_x [expr {$middle_y - $store_gap / 2.0 - $store_height}] R0

# halos
set macro_halo 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - [um $macro_halo]}] [expr {[$box yMin] - [um $macro_halo]}] \
    [expr {[$box xMax] + [um $macro_halo]}] [expr {[$box yMax] + [um $macro_halo]}]
}

# rows
# Rows under the macros and their halos, in the keep-out and in the narrow south channel are removed,
# so that no rail is drawn there and no cell lands in the channel, whose mouth would otherwise congest.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set channel_x0 [expr {$south_x + $window_width}]
set channel_x1 [expr {$channel_x0 + $south_channel}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [um $channel_x0] && [$box xMax] <= [um $channel_x1] && [$box yMin] < [um [expr {$core_y0 + $window_height + $macro_halo}]]} {
    odb::dbRow_destroy $row
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [um $keepout_size] || [$box xMin] >= [um $keepout_size]} continue
  set site [$row getSite]
  set site_step [$row getSpacing]
  set first [expr {int(ceil(([um $keepout_size] - [$box xMin]) / double($site_step)))}]
  set sites [expr {[$row getSiteCount] - $first}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [expr {$row_x + $first * $site_step}] $row_y $orient HORIZONTAL $sites $site_step
  }
}

# pins
proc place_edge {edge names from to} {
  set count [llength $names]
  if {$count == 0} return
  set pitch [expr {($to - $from) / double($count)}]
  if {$pitch < 0.96} {
    error "$edge edge: $count pins do not fit between $from and $to um"
  }
  set pitch [expr {min($pitch, 4.8)}]
  set start [expr {($from + $to - ($count - 1) * $pitch) / 2.0}]
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set height [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      west  { set location [list 0 [expr {round($along / 0.42) * 0.42}]]; set layer $::pin_layer_horizontal }
      east  { set location [list $width [expr {round($along / 0.42) * 0.42}]]; set layer $::pin_layer_horizontal }
      south { set location [list [expr {round($along / 0.48) * 0.48}] 0]; set layer $::pin_layer_vertical }
      north { set location [list [expr {round($along / 0.48) * 0.48}] $height]; set layer $::pin_layer_vertical }
    }
    if {$edge in {west east}} { set size {1.0 0.3} } else { set size {0.3 1.0} }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}
proc bus {name msb lsb} {
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# west: lane groups in bands between the keep-out and the north row, lane 0 on top
set west_y0 $keepout_size
set west_y1 [expr {$north_y - $macro_halo}]
set band [expr {($west_y1 - $west_y0) / 4.0}]
foreach lane {0 1 2 3} {
  set top [expr {$west_y1 - $lane * $band}]
  set group [concat [list rst_lane${lane}_n] [bus afe_rot$lane 5 0] [bus afe_sample$lane 7 4] \
    [list clk_lane$lane] [bus afe_sample$lane 3 0]]
  place_edge west [lreverse $group] [expr {$top - $band}] $top
}

# east: decoder lanes in order, lane 0 on top, centred
set east_pins {}
foreach lane {0 1 2 3} {
  set low [expr {12 * $lane}]
  set east_pins [concat $east_pins [bus dec_value [expr {$low + 11}] $low] \
    [bus dec_symbol [expr {4 * $lane + 3}] [expr {4 * $lane}]]]
  if {$lane == 1} { lappend east_pins dec_valid }
}
set east_span [expr {[llength $east_pins] * 4.2}]
place_edge east [lreverse $east_pins] [expr {$middle_y - $east_span / 2.0}] [expr {$middle_y + $east_span / 2.0}]

# north: back channel in the channel between the two north windows
set north_pins [concat [bus bc_tx_data 31 0] [list bc_tx_valid bc_tx_ready] [list bc_rx_ready bc_rx_valid] [bus bc_rx_data 31 0]]
set north_x0 [expr {$north_x + $window_width}]
place_edge north $north_pins [expr {$north_x0 + $macro_halo}] [expr {$north_x0 + $north_channel - $macro_halo}]

# south: core clock and reset beside the keep-out
place_edge south {clk_core rst_core_n} [expr {$keepout_size + 10.0}] [expr {$south_x - 10.0}]

# south: register port, register clock and scan, east of the south row
set south_pins [concat {clk_reg rst_reg_n reg_req reg_write} [bus reg_addr 11 0] [bus reg_wdata 31 0] \
  {reg_ack} [bus reg_rdata 31 0] {test_mode scan_en} [bus scan_in 15 0] [bus scan_out 15 0]]
set south_x0 [expr {$south_x + 2 * $window_width + $south_channel + $macro_halo}]
place_edge south $south_pins $south_x0 [expr {$core_x1 - 10.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

report_design_area
write_db $build_dir/2_floorplan.odb
