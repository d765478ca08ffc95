# deliberate faults for the floorplan check, one for each of its rules; make check-floorplan-faults
# plants them in memory on the placed and scan databases and expects every rule to fail

# utilization: 4,000 more scan flops than the outline was sized for
set extra_master [$scan_db findMaster sg13g2_sdfrbpq_1]
for {set index 0} {$index < 4000} {incr index} {
  odb::dbInst_create $scan_block $extra_master fault_extra_flop_$index
}

# outline: the core one row narrower at the north, the die left alone so that the pin rules stay clean
set core_box [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core_box xMin] [$core_box yMin] [$core_box xMax] [expr {[$core_box yMax] - round(3.78 * $dbu)}]]

# keep-out: one cell moved into the corner
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {50 * $dbu}] [expr {50 * $dbu}]
    break
  }
}

# pins: dec_valid moved to the north edge
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name dec_valid -layer Metal2 -location [list 1200.0 $die_top] -pin_size {0.3 1.0} -force_to_die_boundary

# macros: lane 1 window mirrored, its pins now facing the die edge, and the north row 100 um west
# of the middle of the edge
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {lane\W*[01]\W.*u_window} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 100 * $dbu}] $y
  }
  if {[regexp {lane\W*1\W.*u_window} [$inst getName]]} {
    $inst setOrient MX
  }
}

# layers: signal routing allowed onto the chip's layer
set signal_layers Metal2-TopMetal2

# scan: a flop without scan
odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] fault_plain_flop
