source flow/setup.tcl
read_db $build_dir/5_2_place.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# half-perimeter wire length of the signal nets, in um
proc wire_length {} {
  set total 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
    if {[llength $xs] > 1} {
      set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
  }
  return [expr {$total / double($::dbu)}]
}
set wire_before [wire_length]

# chains of each domain
set chain_domains {
  clk_core  {0 1 2 3 4 5 6 7 8 9 10}
  clk_lane0 {11}
  clk_lane1 {12}
  clk_lane2 {13}
  clk_lane3 {14}
  clk_reg   {15}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates. A flop behind an
# odd number of inverters stops the stage, because it would shift on the other edge.
proc clock_source {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set name [[lindex $ports 0] getName]
      return [expr {$inversions % 2 ? "$name inverted" : $name}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      if {$kind eq "inv"} { incr inversions }
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# scan flops by domain
set scan_enable [[$block findBTerm scan_en] getNet]
set domain_flops {}
set unknown {}
set off_enable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {![string match sg13g2_sdf* [$master getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $chain_domains $source]} {
    lappend unknown "[$inst getName] ($source)"
    continue
  }
  dict lappend domain_flops $source $inst

  # scan enable through repair buffers
  set net [[$inst findITerm SCE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $scan_enable} {
    lappend off_enable [$inst getName]
  }
}
if {[llength $unknown]} {
  error "[llength $unknown] scan flops without a domain of their own: [lrange $unknown 0 9]"
}
if {[llength $off_enable]} {
  error "[llength $off_enable] scan flops not on scan_en: [lrange $off_enable 0 9]"
}

# path through the placement
# A path is grown from its start by nearest neighbour and then shortened by 2-opt with both ends
# held, so that it leaves the scan input and reaches the scan output by short wires.
proc manhattan {points a b} {
  lassign [lindex $points $a] xa ya
  lassign [lindex $points $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc nearest_path {points start} {
  set left {}
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {$index != $start} { lappend left $index }
  }
  set path [list $start]
  set current $start
  while {[llength $left]} {
    lassign [lindex $points $current] x y
    set best_index 0
    set best_distance Inf
    set index 0
    foreach candidate $left {
      lassign [lindex $points $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set current [lindex $left $best_index]
    lappend path $current
    set left [lreplace $left $best_index $best_index]
  }
  return $path
}

proc two_opt {points path} {
  set id 0
  foreach point $points {
    lassign $point x($id) y($id)
    incr id
  }
  set count [llength $path]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      set ab [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
      for {set j [expr {$i + 2}]} {$j < $count - 1} {incr j} {
        set c [lindex $path $j]
        set d [lindex $path [expr {$j + 1}]]
        if {abs($x($a) - $x($c)) + abs($y($a) - $y($c)) + abs($x($b) - $x($d)) + abs($y($b) - $y($d))
            < $ab + abs($x($c) - $x($d)) + abs($y($c) - $y($d)) - 1e-6} {
          set path [concat [lrange $path 0 $i] [lreverse [lrange $path [expr {$i + 1}] $j]] [lrange $path [expr {$j + 1}] end]]
          set b [lindex $path [expr {$i + 1}]]
          set ab [expr {abs($x($a) - $x($b)) + abs($y($a) - $y($b))}]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $path
}

# Each chain runs out along the west half of its group and back along the east half, which starts
# and ends it near the south edge where its ports are.
proc order_chain {flops in_port out_port} {
  set points {}
  foreach inst $flops {
    lappend points [location $inst]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  set index 0
  foreach point $points {
    if {[lindex $point 0] < $middle} { lappend west $index } else { lappend east $index }
    incr index
  }

  set all [concat $points [list [port_location $in_port] [port_location $out_port]]]
  set in_index [llength $points]
  set out_index [expr {$in_index + 1}]
  set order {}
  foreach {half anchor} [list $west $in_index $east $out_index] {
    if {![llength $half]} continue
    set subset [lmap index $half {lindex $all $index}]
    lappend subset [lindex $all $anchor]
    set path [lrange [nearest_path $subset [expr {[llength $subset] - 1}]] 1 end]
    set path [lmap index $path {lindex $half $index}]
    if {$anchor == $out_index} { set path [lreverse $path] }
    lappend order {*}$path
  }
  set order [two_opt $all [concat [list $in_index] $order [list $out_index]]]
  return [lmap index [lrange $order 1 end-1] {lindex $flops $index}]
}

# chain membership and order
# A domain with several chains is cut into strips of equal flop count from west to east, and the
# strips are handed to the chains in the order of their scan inputs along the south edge.
set chains {}
dict for {domain chain_list} $chain_domains {
  if {![dict exists $domain_flops $domain]} {
    error "no scan flops on $domain"
  }
  set keyed [lmap inst [dict get $domain_flops $domain] {list $inst [lindex [location $inst] 0]}]
  set flops [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
  set by_port [lsort -real -index 1 [lmap chain $chain_list {list $chain [lindex [port_location "scan_in\[$chain\]"] 0]}]]
  set total [llength $flops]
  set count [llength $chain_list]
  set first 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set last [expr {($strip + 1) * $total / $count - 1}]
    set chain [lindex $by_port $strip 0]
    set members [lrange $flops $first $last]
    dict set chains $chain [order_chain $members "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set first [expr {$last + 1}]
  }
}

# A chain must not end on the first stage of a synchronizer, whose output may only feed its second
# stage. The last other flop of such a chain is moved to its end.
dict for {chain order} $chains {
  if {![string match *sync_stage1* [[lindex $order end] getName]]} continue
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  set moved [lindex $order $index]
  dict set chains $chain [concat [lreplace $order $index $index] [list $moved]]
  puts "chain $chain: [$moved getName] moved to the end, after [[lindex $order end] getName]"
}

# stitching
# The buffers that repair put in front of the scan inputs, while each input still took its own
# flop's output, are collected here and removed once nothing reads them.
proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

set old_buffers {}
dict for {chain order} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    set input [$inst findITerm SCD]
    set old [$input getNet]
    if {$old ne "NULL"} {
      set driver [driver_of $old]
      if {$driver ne "" && [regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
        lappend old_buffers [$driver getInst]
      }
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties each scan output low, and repair gave every tie its own cell.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL"} {
    if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match sg13g2_tielo* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
      odb::dbNet_destroy $tie_net
    }
  }

  # Every other output leaves through a buffer of its own (buffer_ports), and the scan outputs get
  # the same, placed at the pin, so that the chip sees one known driver and the last flop no port load.
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  lassign [port_location "scan_out\[$chain\]"] pin_x pin_y
  set core [$block getCoreArea]
  set x [expr {min(max(round($pin_x * $dbu), [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(round($pin_y * $dbu), [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $port connect $port_net
}

set removed 0
while {[llength $old_buffers]} {
  set next {}
  foreach inst [lsort -unique $old_buffers] {
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} { set output [[$inst findITerm Y] getNet] }
    set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
    if {$loads > 0} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set driver [driver_of $input_net]
    if {$driver ne "" && [regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
      lappend next [$driver getInst]
    }
  }
  set old_buffers $next
}
puts "buffers on the old scan inputs removed: $removed"

# chain report
set report [open $report_dir/5_3_scan.chains.txt w]
set order_file [open $report_dir/5_3_scan.order.txt w]
puts $report [format "%-6s %-10s %6s %10s" chain clock flops wire_um]
set total_flops 0
set total_wire 0.0
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set points [list [port_location "scan_in\[$chain\]"]]
  foreach inst $order {
    lappend points [location $inst]
  }
  lappend points [port_location "scan_out\[$chain\]"]
  set wire 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set wire [expr {$wire + [manhattan $points [expr {$index - 1}] $index]}]
  }
  set clock [clock_source [[lindex $order 0] findITerm CLK]]
  puts $report [format "%-6d %-10s %6d %10.0f" $chain $clock [llength $order] $wire]
  set position 0
  foreach inst $order {
    puts $order_file "$chain $position [$inst getName]"
    incr position
  }
  incr total_flops [llength $order]
  set total_wire [expr {$total_wire + $wire}]
}
puts $report [format "%-6s %-10s %6d %10.0f" total {} $total_flops $total_wire]
close $order_file

# repair and legalization
# The port wires of each chain run up to the die's width, and a flop whose output already had
# eight loads gets a ninth, so repair buffers them before the new and moved cells are legalized.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area

puts $report [format "\nsignal wire estimate before stitching %.0f um, after %.0f um" $wire_before [wire_length]]
close $report
puts [exec cat $report_dir/5_3_scan.chains.txt]
global_connect
write_db $build_dir/5_3_scan.odb
write_verilog $build_dir/5_3_scan.v
