# Insertion delay and skew of every clock at one corner, derates included, with only that corner's
# Liberty loaded so that no other corner's delays leak into the arrivals.
# CORNER (slow or fast) and STAGE_DB name the corner and the database under BUILD_DIR, SPEF a file of
# extracted parasitics (placement estimates without it). FAULTS names a file of planted faults for the
# check's own test.
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
  slow { set cell_view slow_1p08V_125C; set macro_view slow_1p08V_125C }
  fast { set cell_view fast_1p32V_m40C; set macro_view fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$macro_view.lib
}
read_db $build_dir/$::env(STAGE_DB).odb
read_sdc constraints/flow.sdc
read_sdc constraints/interface.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
set_propagated_clock [all_clocks]
set report_name $::env(STAGE_DB).clocks_$corner
if {[info exists ::env(FAULTS)] && $::env(FAULTS) ne ""} {
  puts "planting the faults of $::env(FAULTS)"
  source $::env(FAULTS)
  append report_name _faults
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# limits
# Insertion delay and skew, in ns. The register clock has no limit of its own.
set limits {
  clk_core  {2.7 0.6}
  clk_lane0 {2.7 0.5}
  clk_lane1 {2.7 0.5}
  clk_lane2 {2.7 0.5}
  clk_lane3 {2.7 0.5}
  clk_reg   {}
}

# Each clock is measured twice: at its registers alone, and at every leaf sink, which adds the SRAM
# clock pins that the tree clocks early on purpose. Clock-gate clock pins are not leaf sinks and are
# left out of both. Arrivals are the late ones, so skew is the spread of the late arrivals. A miss over
# every sink is accepted only while signoff/pending lists it under clock-skew-all-sinks:CLOCK.
set pending {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  set pending [read $pending_file]
  close $pending_file
}
set failures 0
set accepted 0
set core_mean {}
set report [open $report_dir/$report_name.txt w]
puts $report [format "%-10s %-9s %6s %10s %8s %8s %8s %10s %17s %s" clock sinks count insertion skew earliest mean limit margin result]
dict for {clock limit} $limits {
  set arrivals [dict create registers {} all {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_slgcp* $cell]} continue
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals all $arrival
    if {![string match RM_IHPSG13_* $cell]} {
      dict lappend arrivals registers $arrival
    }
  }
  foreach sinks {registers all} {
    set values [dict get $arrivals $sinks]
    if {![llength $values]} {
      puts $report [format "%-10s %-9s %6d %10s %8s %8s %8s %10s %17s %s" $clock $sinks 0 - - - - - - FAIL]
      incr failures
      continue
    }
    set high [tcl::mathfunc::max {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$clock eq "clk_core" && $sinks eq "registers"} {
      set core_mean $mean
    }
    set result -
    set margin -
    set shown_limit -
    if {[llength $limit]} {
      lassign $limit insertion_limit skew_limit
      set margin [format "%.3f/%.3f" [expr {$insertion_limit - $high}] [expr {$skew_limit - ($high - $low)}]]
      set result [expr {$high <= $insertion_limit && $high - $low <= $skew_limit ? "pass" : "FAIL"}]
      if {$result eq "FAIL"} {
        if {$sinks eq "all" && [regexp -line "^clock-skew-all-sinks:$clock\\s" $pending]} {
          set result "FAIL pending"
          incr accepted
        } else {
          incr failures
        }
      }
      set shown_limit [format "%.1f/%.1f" $insertion_limit $skew_limit]
    }
    puts $report [format "%-10s %-9s %6d %10.3f %8.3f %8.3f %8.3f %10s %17s %s" $clock $sinks [llength $values] $high \
      [expr {$high - $low}] $low $mean $shown_limit $margin $result]
  }
}

# macro clock pins
puts $report ""
puts $report [format "%-48s %8s %8s %10s" "macro clock pin" arrival lead read_slack]
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set read [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay max]
  set slack [expr {[llength $read] ? [format %.3f [get_property [lindex $read 0] slack]] : "-"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {![string match *_CLK $name] || [string match *BIST* $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-48s %8.3f %8.3f %10s" [get_full_name $pin] $arrival [expr {$core_mean - $arrival}] $slack]
  }
}
close $report
puts [exec cat $report_dir/$report_name.txt]
if {$accepted} {
  puts "$accepted misses over every sink are listed in signoff/pending"
}
if {$failures} {
  error "$failures measures miss their insertion delay or skew limit at the $corner corner"
}
