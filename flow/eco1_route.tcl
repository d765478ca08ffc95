source flow/setup.tcl
read_db $build_dir/1_patch.odb
read_constraints
source flow/corner_rc.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set changed {}
set names [open $build_dir/patch_nets.txt]
foreach name [split [string trim [read $names]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of the patch is missing"
  }
  lappend changed $net
}
close $names
puts "[llength $changed] nets changed by the patch"

# The patch was made in another session, where the incremental router could not see it, so each
# changed net is made again here: a new net takes over its pins and then its name. The router then
# routes it like a net that this session created, and its old wires go with the old net.
global_route -start_incremental
set renewed {}
foreach net $changed {
  set name [$net getName]
  set fresh [odb::dbNet_create $block ${name}_renewed]
  $fresh setSigType [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  lappend renewed $fresh
}
set changed $renewed

# timing and slew of the copied logic
# Every cell of release 1.1 away from the changed nets, and every net that the patch left alone, is
# held with dont_touch, so the repairs can only size cells on the changed nets and buffer those nets,
# which are routed again anyway. Hold waits for the extracted wires of the repair rounds: on
# estimates it put two delay cells on the port net of bc_tx_ready, ahead of a setup path that then
# missed by 2 ns once routed.
set held_insts {}
set held_nets {}
set added [dict create]
set patch [open $report_dir/patch.txt]
while {[gets $patch line] >= 0} {
  if {[regexp {^removed cells} $line]} break
  if {[regexp {^  (\S+) } $line -> name]} {
    dict set added $name 1
  }
}
close $patch
foreach net $changed {
  foreach iterm [$net getITerms] {
    dict set added [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}
set new_nets [dict create]
foreach net $changed {
  dict set new_nets $net 1
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  set fresh 1
  foreach iterm [$net getITerms] {
    if {![dict exists $added [[$iterm getInst] getName]]} {
      set fresh 0
      break
    }
  }
  if {$fresh && [llength [$net getBTerms]] == 0} continue
  if {[dict exists $new_nets $net]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "[llength $held_insts] cells and [llength $held_nets] nets held"

set start_cells [dict create]
set listing [open $build_dir/database.txt]
while {[gets $listing line] >= 0} {
  # the names keep the database's escapes, which a Tcl list would take away
  if {[regexp {^inst (\S+) } $line -> name]} {
    dict set start_cells $name 1
  }
}
close $listing
source flow/eco1_hold.tcl
set masters [start_masters $start_cells]

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal
foreach inst $held_insts {
  if {![catch {$inst getName}]} {
    $inst setDoNotTouch 0
  }
}
foreach net $held_nets {
  if {![catch {$net getName}]} {
    $net setDoNotTouch 0
  }
}

# the repair buffers take free sites; every cell of release 1.1 is locked
revert_blocked_resizes $masters
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement
# A cell of release 1.1 that kept a larger master may have moved pins on nets whose wires are held:
# those nets are routed again with the changed ones.
set resized_nets 0
dict for {inst master} $masters {
  if {[$inst getMaster] eq $master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr resized_nets
  }
}
puts "$resized_nets nets of resized cells routed again"
global_route -end_incremental

foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# Detailed routing follows in stages of their own: the changed nets with the wires of every other net
# held (flow/eco1_held_route.py), then antenna repair and fill (flow/eco1_route_finish.tcl).
write_db $build_dir/8_route_global.odb
