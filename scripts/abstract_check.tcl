set build_dir $::env(BUILD_DIR)
set check_dir $build_dir/abstract_check
file mkdir $check_dir
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set keepout 200.0
set margin 60.0

# abstract under test
# With FAULTS set, the file's edits are applied to a copy of the LEF, held in the variable text.
set lef $build_dir/views/tte.lef
set file [open $lef]
set text [read $file]
close $file
set run check
if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
  puts "applying the faults of $::env(FAULTS)"
  source $::env(FAULTS)
  set lef $check_dir/tte_faults.lef
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  set run faults
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $lef
read_verilog tests/cases/model_top.v
link_design model_top

# top floorplan
# The block sits inside a ring of free space with the top ports on the die edge, so that every
# block pin must be reached through the ring from outside the block.
set master [[ord::get_db] findMaster tte]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set top_width [expr {$width + 2 * $margin}]
set top_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $top_width $top_height] -core_area [list 10 10 [expr {$top_width - 10}] [expr {$top_height - 10}]] -site CoreSite
source $platform_dir/make_tracks.tcl
place_macro -macro_name u_tte -location [list $margin $margin] -orientation R0
set block [ord::get_db_block]
set instance [$block findInst u_tte]
$instance setPlacementStatus FIRM
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# keep-out
# No pin shape and no obstruction of the block may touch the square at its lower left corner.
set corner [expr {round($keepout * $dbu)}]
set intruders {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] < $corner && [$box yMin] < $corner} {
        lappend intruders "pin [$mterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box xMin] < $corner && [$box yMin] < $corner} {
    lappend intruders "obstruction on [[$box getTechLayer] getName]"
  }
}
if {[llength $intruders]} {
  fail "keepout: [llength $intruders] shapes in the keep-out: [lrange $intruders 0 4]"
} else {
  puts "keepout: free on every layer"
}

# signal pins by routing
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -min_distance_in_tracks
set_routing_layers -signal Metal2-Metal5
global_route -allow_congestion -verbose
set drc_report $check_dir/${run}_route_drc.rpt
file delete $drc_report
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 0} message]} {
  fail "route: detailed routing stopped: $message"
}

# A pin counts as reached when a wire of its net touches the block pin and one touches the top port.
proc touches {box shapes} {
  foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_pins 0
set open {}
foreach iterm [$instance getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set net [$iterm getNet]
  set shapes {}
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {![touches [$iterm getBBox] $shapes] || ![touches [[lindex [$net getBTerms] 0] getBBox] $shapes]} {
    lappend open [[$iterm getMTerm] getName]
  }
}
set violations [expr {[file exists $drc_report] ? [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]] : 0}]
if {[llength $open] || $violations} {
  fail "route: [llength $open] of $signal_pins block pins not routed ([lrange $open 0 4]), $violations routing violations"
} else {
  puts "route: all $signal_pins signal pins routed from the top ports, no violations"
}

# supply pins
# A TopMetal2 grid at the top joins the block's TopMetal1 straps by add_pdn_connect alone. Every
# strap of the block must receive a via.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0
define_pdn_grid -name block -macro -instances u_tte -starts_with POWER
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [$box getViaXY]
      }
    }
  }
  set straps 0
  set unfed {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      incr straps
      set fed 0
      foreach xy $vias {
        lassign $xy x y
        set x [expr {$x - [lindex [$instance getLocation] 0]}]
        set y [expr {$y - [lindex [$instance getLocation] 1]}]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set fed 1
          break
        }
      }
      if {!$fed} {
        lappend unfed [format "%.2f" [expr {[$box xMin] / double($dbu)}]]
      }
    }
  }
  if {!$straps || [llength $unfed]} {
    fail "supply: $net_name has [llength $unfed] of $straps straps without a via from TopMetal2 (x = [lrange $unfed 0 4])"
  } else {
    puts "supply: all $straps $net_name straps joined from TopMetal2"
  }
}

write_def $check_dir/top_$run.def
if {[llength $failures]} {
  puts "ABSTRACT FAIL"
  exit 1
}
puts "ABSTRACT PASS"
