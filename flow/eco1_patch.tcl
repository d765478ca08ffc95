source flow/setup.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco1
set fanout_limit 8

# pins of every signal net, to find the nets whose wires must be routed again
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
set before [net_pins]

# names
# The database escapes the brackets of every name below the top, so a netlist name is tried in that
# form first.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc db_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# references from the generated edits
proc new_net {name} {
  if {![info exists ::new_nets($name)]} {
    set ::new_nets($name) [odb::dbNet_create $::block $name]
  }
  return $::new_nets($name)
}

proc pin_net {name pin} {
  set iterm [[db_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "pin $name/$pin has no net"
  }
  return [$iterm getNet]
}

# Copied logic reads an input port through a buffer of its own beside the pin, on the port net
# ahead of release 1.1's hold delay and input buffer, which keep their loads. On bc_rx_data those two
# took 1.3 ns of the 4.0 ns port budget ahead of the check in run eco1c; the check's own depth gives
# the hold margin that the delay gives the port register.
proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set ::port_nets($name) [$port getNet]
  return [new_net ${::prefix}_[string map {[ _ ] {}} $name]_buffered]
}

proc new_flop_q {name} {
  return $::flop_q($name)
}

proc flop_pin {name pin} {
  return [[db_inst $name] findITerm $pin]
}

# the clock gate of a register, traced back through the tree's buffers and inverters
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return $cell
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      error "clock of [$inst getName] is driven by $master"
    }
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc gate_pin {flops} {
  set gate ""
  foreach name $flops {
    set this [clock_gate [db_inst $name]]
    if {$this eq ""} {
      error "register $name has no clock gate in the database"
    }
    if {$gate ne "" && $this ne $gate} {
      error "registers $flops sit behind different clock gates in the database"
    }
    set gate $this
  }
  return [$gate findITerm GATE]
}

# A register whose data logic is copied must be gated in the database as in the new netlist.
proc check_gating {name peers} {
  set gate [clock_gate [db_inst $name]]
  if {![llength $peers]} {
    if {$gate ne ""} {
      error "register $name is gated in the database but not in the new netlist"
    }
    return
  }
  if {$gate ne [[gate_pin $peers] getInst]} {
    error "register $name and its clock gate group differ between the database and the new netlist"
  }
}

# edits
set moved_nets {}
proc move_endpoint {iterm net} {
  lappend ::moved_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

proc add_cell {name master} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend ::eco_cells $cell
  return $cell
}

proc connect_pin {name pin net} {
  [[$::block findInst $name] findITerm $pin] connect $net
}

proc add_flop {name master kind} {
  set flop [add_cell [db_name $name] $master]
  set q [odb::dbNet_create $::block [db_name [lindex [split $name $] 0]]]
  [$flop findITerm Q] connect $q
  set ::flop_q($name) $q
  lappend ::eco_flops $name
}

proc flop_data {name net} {
  [[db_inst $name] findITerm D] connect $net
}

# Added registers are never clock-gated: an enable becomes a multiplexer in front of D, so that the
# clock tree keeps its gates and sinks.
proc flop_enable {name data enable} {
  set mux [add_cell ${::prefix}_enable_[llength $::eco_cells] sg13g2_mux2_1]
  [$mux findITerm A0] connect $::flop_q($name)
  [$mux findITerm A1] connect $data
  [$mux findITerm S] connect $enable
  set output [new_net ${::prefix}_enable_net_[llength $::eco_cells]]
  [$mux findITerm X] connect $output
  [[db_inst $name] findITerm D] connect $output
}

# A gated register keeps its loads' logic: an AND gate of its output and a kept net of the new
# netlist takes over its loads in the database. Its scan path stays on the register's own output, and
# a buffer or inverter behind the output is an error, since a scan path could sit behind it.
proc gate_output {name kept} {
  set flop [db_inst $name]
  set output [[$flop findITerm Q] getNet]
  set index [llength $::eco_cells]
  set gate [add_cell ${::prefix}_gate_$index sg13g2_and2_1]
  set gated [new_net ${::prefix}_gated_net_$index]
  set moved 0
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || [lsearch -exact $::eco_cells $inst] >= 0} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antenna* $master] || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      error "the output of $name drives $master [$inst getName] in the database"
    }
    $iterm disconnect
    $iterm connect $gated
    incr moved
  }
  if {!$moved} {
    error "the output of $name has no load to gate in the database"
  }
  [$gate findITerm A] connect $output
  [$gate findITerm B] connect $kept
  [$gate findITerm X] connect $gated
  puts "$name: $moved loads gated by [$gate getName]"
}

proc peer_list {table name peers} {
  set ::${table}($name) $peers
}

# generated edits
# The resynthesised netlist is compared with a listing of the database, and the edits that copy the
# changed cones come back as a script.
set listing [open $build_dir/database.txt w]
foreach inst [$block getInsts] {
  puts $listing "inst [$inst getName] [[$inst getMaster] getName]"
}
foreach net [$block getNets] {
  puts $listing "net [$net getName]"
}
close $listing
set liberty [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
exec $::env(PYTHON_EXE) scripts/eco1_patch.py --netlist $build_dir/1_synth.v --database $build_dir/database.txt \
  --liberty {*}$liberty --tcl $build_dir/patch_edits.tcl --report $report_dir/patch_cones.txt \
  --added $::env(ECO_ADDED) --changed $::env(ECO_CHANGED) --gated $::env(ECO_GATED) >@ stdout 2>@ stderr

set eco_cells {}
set eco_flops {}
if {[catch {source $build_dir/patch_edits.tcl} message]} {
  puts $::errorInfo
  error "the generated edits failed: $message"
}
puts "[llength $eco_flops] registers and [llength $eco_cells] cells added by the edits"

# port buffers
# Every input port that copied logic reads gets a buffer beside its pin (port_net above).
foreach name [lsort [array names port_nets]] {
  set port [$block findBTerm $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  set buffer [add_cell ${prefix}_input_[string map {[ _ ] {}} $name] sg13g2_buf_4]
  $buffer setLocation [expr {[$box xCenter] - [[$buffer getMaster] getWidth] / 2}] [expr {[$box yCenter] - 5 * $dbu}]
  [$buffer findITerm A] connect $port_nets($name)
  [$buffer findITerm X] connect [new_net ${prefix}_[string map {[ _ ] {}} $name]_buffered]
  set fixed_targets([$buffer getName]) 1
}

# dead logic
# The old cones lose their endpoints. Every cell left without a load is removed, its antenna diodes
# with it, until only live logic remains.
set removed {}
set removed_diodes {}
set candidates {}
foreach net $moved_nets {
  lappend candidates [$net getName]
}
while {[llength $candidates]} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[signal_loads $net] > 0 || [llength [$net getBTerms]] > 0} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^sg13g2_(s?dfrbp|slgcp|fill|decap|antenna)} $master] || [[$cell getMaster] isBlock]} continue
    set live 0
    foreach iterm [$cell getITerms] {
      set output [$iterm getNet]
      if {[$iterm isOutputSignal] && $output ne "NULL" && $output ne $net && [signal_loads $output] > 0} {
        set live 1
      }
    }
    if {$live} continue
    foreach iterm [$cell getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend next [$input getName]
      }
    }
    foreach iterm [$net getITerms] {
      set diode [$iterm getInst]
      if {[string match sg13g2_antenna* [[$diode getMaster] getName]]} {
        lappend removed "[$diode getName] [[$diode getMaster] getName]"
        lappend removed_diodes [$diode getName]
        odb::dbInst_destroy $diode
      }
    }
    lappend removed "[$cell getName] $master"
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  set candidates $next
}
puts "[llength $removed] cells of the old cones removed"

# The antenna repair names its diodes by count, so the removed diodes' names are taken over by the
# diodes with the highest numbers, and a later repair cannot meet a name that is in use.
set diode_numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    lappend diode_numbers $number
  }
}
set diode_numbers [lsort -integer -decreasing $diode_numbers]
foreach name [lsort -dictionary $removed_diodes] {
  regexp {^ANTENNA_(\d+)$} $name -> hole
  set highest [lindex $diode_numbers 0]
  if {$highest eq "" || $highest < $hole} continue
  set diode_numbers [lrange $diode_numbers 1 end]
  [$block findInst ANTENNA_$highest] rename $name
  puts "diode ANTENNA_$highest renamed $name"
}

# placement targets
# The added port registers sit beside the response register that holds bits 31 to 12. Every other
# added cell starts at the mean of the placed pins on its nets, repeated until the copied cones
# settle near the logic that they replace.
proc mean_location {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {round($x / double([llength $insts]))}] [expr {round($y / double([llength $insts]))}]]
}

set response_register {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tap_transfer\.rx_data\\\[(\d+)\\\]} [$inst getName] -> bit] && $bit >= 12} {
    lappend response_register $inst
  }
}
if {[llength $response_register] != 20} {
  error "found [llength $response_register] bits of the response register, expected 20"
}
lassign [mean_location $response_register] response_x response_y
puts "response register centre ([expr {$response_x / double($dbu)}], [expr {$response_y / double($dbu)}]) um"

set placed_new {}
foreach inst $eco_cells {
  if {[info exists fixed_targets([$inst getName])]} {
    dict set placed_new $inst 1
  } elseif {[regexp {rx_data|rx_field_ok} [$inst getName]]} {
    $inst setLocation $response_x $response_y
    dict set placed_new $inst 1
  }
}
set movable {}
foreach inst $eco_cells {
  if {![dict exists $placed_new $inst]} {
    lappend movable $inst
  }
}
# Each net pulls a cell toward its other pins with a weight of 1 / (pins - 1), so that a two-pin
# net into a register counts as much as a wide net of leaf registers spread over the die.
for {set pass 0} {$pass < 40} {incr pass} {
  foreach inst $movable {
    set x 0.0
    set y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set others {}
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [string match sg13g2_antenna* [[$cell getMaster] getName]]} continue
        if {$pass == 0 && [lsearch -exact $movable $cell] >= 0} continue
        lappend others $cell
      }
      if {![llength $others]} continue
      set share [expr {1.0 / [llength $others]}]
      foreach cell $others {
        lassign [$cell getLocation] cell_x cell_y
        set x [expr {$x + $share * $cell_x}]
        set y [expr {$y + $share * $cell_y}]
        set weight [expr {$weight + $share}]
      }
    }
    if {$weight > 0} {
      $inst setLocation [expr {round($x / $weight)}] [expr {round($y / $weight)}]
    }
  }
}

# legal placement
# Only the added cells move: every other instance is locked while the placer runs and gets its old
# status back afterwards. The fill cells give up their rows and are placed again after routing.
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} {
    $inst setPlacementStatus PLACED
    continue
  }
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

# clock, reset and scan of the added registers
# Each joins the nearest register of its own clock and reset whose nets have room below the
# fanout limit of 8: a leaf of the ungated core clock tree, and a branch of the core reset tree.
# A clock leaf drives registers only; a net higher up the tree is never joined.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^sg13g2_(sdfrbpq|antenna)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc nearest_net {inst peers pin {limit 8}} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach name $peers {
    set peer [$::block findInst [db_name $name]]
    if {$peer eq "NULL"} continue
    set net [[$peer findITerm $pin] getNet]
    if {$net eq "NULL" || [signal_loads $net] >= $limit} continue
    if {$pin eq "CLK" && ![leaf_net $net]} continue
    lassign [$peer getLocation] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_peer $peer
    }
  }
  if {$best eq ""} {
    error "no $pin net with room for [$inst getName]"
  }
  return [list $best $best_peer $best_distance]
}

# Every leaf near the added registers already drives 8 of them, so each group of at most 7 added
# registers gets a leaf buffer of its own, a copy of the nearest leaf buffer whose parent net has
# room, driven from that parent net. The new leaf then has the latency of its neighbours.
proc leaf_buffer {flops peers index} {
  lassign [mean_location $flops] x y
  set best ""
  foreach name $peers {
    set peer [$::block findInst [db_name $name]]
    if {$peer eq "NULL"} continue
    set leaf [[$peer findITerm CLK] getNet]
    if {![leaf_net $leaf]} continue
    set buffer [[driver_iterm $leaf] getInst]
    if {![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]]} continue
    set parent [[$buffer findITerm A] getNet]
    if {[signal_loads $parent] >= $::fanout_limit} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock leaf buffer with room near [llength $flops] added registers"
  }
  set buffer [add_cell ${::prefix}_clock_leaf_$index [[$best getMaster] getName]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set leaf [odb::dbNet_create $::block ${::prefix}_clock_leaf_${index}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm X] connect $leaf
  foreach flop $flops {
    [$flop findITerm CLK] connect $leaf
  }
  puts "clock leaf $index: [llength $flops] registers, copy of [$best getName] on [[[$best findITerm A] getNet] getName], [expr {$best_distance / double($::dbu)}] um away"
  lappend ::clock_leaves $buffer
}

set clock_leaves {}
foreach group {port core} {
  set members {}
  foreach name $eco_flops {
    if {[regexp {rx_data|rx_field_ok} $name] == ($group eq "port")} {
      lappend members [db_inst $name]
    }
  }
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $members]
  set chunks [expr {([llength $members] + 6) / 7}]
  set size [expr {([llength $members] + $chunks - 1) / $chunks}]
  for {set start 0} {$start < [llength $members]} {incr start $size} {
    leaf_buffer [lrange $members $start [expr {$start + $size - 1}]] $clock_peers([lindex $eco_flops 0]) [llength $clock_leaves]
  }
}

foreach name $eco_flops {
  set flop [db_inst $name]
  lassign [nearest_net $flop $reset_peers($name) RESET_B] reset peer distance
  [$flop findITerm RESET_B] connect $reset
  puts "$name: reset [$reset getName] of [$peer getName], [expr {$distance / double($dbu)}] um"
}

# The added registers join the scan chain of the nearest core-clock register in two groups, the
# port bits and the rest, each in the order of a walk from one register to the nearest next one.
set groups [dict create port {} core {}]
foreach name $eco_flops {
  dict lappend groups [expr {[regexp {rx_data|rx_field_ok} $name] ? "port" : "core"}] [db_inst $name]
}
dict for {group members} $groups {
  if {![llength $members]} continue
  set order {}
  set current [lindex $members 0]
  set left [lrange $members 1 end]
  lappend order $current
  while {[llength $left]} {
    lassign [$current getLocation] x y
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [[lindex $left $index] getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set current [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $current
  }
  set last [lindex $order end]
  lassign [nearest_net $last $clock_peers([lindex $eco_flops 0]) SCD 1000000] scan_net next distance
  set chain_in [[$next findITerm SCD] getNet]
  foreach flop $order {
    [$flop findITerm SCD] connect $chain_in
    lassign [nearest_net $flop $clock_peers([lindex $eco_flops 0]) SCE] enable peer distance
    [$flop findITerm SCE] connect $enable
    set chain_in [[$flop findITerm Q] getNet]
  }
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $chain_in
  puts "scan: [llength $order] $group registers inserted ahead of [$next getName]"
}

# the leaf buffers take their places among the locked cells
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_leaves $inst] >= 0} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

# report
set report [open $report_dir/patch.txt w]
puts $report "added cells: [llength $eco_cells]"
foreach inst $eco_cells {
  puts $report "  [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
puts $report "removed cells: [llength $removed]"
foreach entry $removed {
  puts $report "  $entry"
}
close $report
set after [net_pins]
set touched [open $build_dir/patch_nets.txt w]
foreach name [lsort [dict keys $after]] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  puts $touched $name
}
close $touched
puts "added [llength $eco_cells] cells, removed [llength $removed]"

write_db $build_dir/1_patch.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/1_patch.v
