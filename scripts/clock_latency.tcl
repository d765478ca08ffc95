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
# Insertion delay and skew at the registers, in ns. The register clock has no limit of its own.
set limits {
  clk_core  {2.7 0.6}
  clk_lane0 {2.7 0.5}
  clk_lane1 {2.7 0.5}
  clk_lane2 {2.7 0.5}
  clk_lane3 {2.7 0.5}
  clk_reg   {}
}

# Registers are measured apart from the clock gates and the macros, whose clock pins are meant to
# be early. Arrivals are the late ones, so skew is the spread of the late arrivals.
set failures 0
set core_mean {}
set report [open $report_dir/$report_name.txt w]
puts $report [format "%-10s %6s %10s %8s %8s %8s %10s %17s %s" clock sinks insertion skew earliest mean limit margin result]
dict for {clock limit} $limits {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_slgcp* $cell] || [string match RM_IHPSG13_* $cell]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    puts $report [format "%-10s %6d %10s %8s %8s %8s %10s %17s %s" $clock 0 - - - - - - FAIL]
    incr failures
    continue
  }
  set high [tcl::mathfunc::max {*}$arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$clock eq "clk_core"} {
    set core_mean $mean
  }
  set result -
  set margin -
  if {[llength $limit]} {
    lassign $limit insertion_limit skew_limit
    set margin [format "%.3f/%.3f" [expr {$insertion_limit - $high}] [expr {$skew_limit - ($high - $low)}]]
    set result [expr {$high <= $insertion_limit && $high - $low <= $skew_limit ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
    set limit [format "%.1f/%.1f" $insertion_limit $skew_limit]
  } else {
    set limit -
  }
  puts $report [format "%-10s %6d %10.3f %8.3f %8.3f %8.3f %10s %17s %s" $clock [llength $arrivals] $high \
    [expr {$high - $low}] $low $mean $limit $margin $result]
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
if {$failures} {
  error "$failures clocks miss their insertion delay or skew limit at the $corner corner"
}
