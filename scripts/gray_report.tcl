set corner $::env(CORNER)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tte"}]
set report_dir $build_dir/reports
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set faults [expr {[info exists ::env(FAULTS)] ? $::env(FAULTS) : ""}]
set report_file $report_dir/$::env(STAGE_DB).gray_$corner[expr {$faults eq "" ? "" : "_faults"}].txt
file mkdir $report_dir
file delete $report_file

# one corner
# Only this corner's Liberty is loaded so that no other corner's delays leak into the arrivals.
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

# clocks
# Before the tree is built a clock port drives its registers straight, and propagating that net
# gives tens of nanoseconds of latency and slew, so the clocks stay ideal until a tree exists.
set block [ord::get_db_block]
set clock_mode propagated
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL"} continue
    foreach iterm [[$port getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        set clock_mode "ideal (no clock tree)"
      }
    }
  }
}
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# parasitics
# The reader only warns about names and connections that don't match the database, so its warnings
# are collected and a SPEF written for another netlist stops the report.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::redirect_string_begin
  set failed [catch {read_spef $::env(SPEF)} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $message
  }
  set misses [regexp -all -inline {WARNING STA-[0-9]+\][^\n]*} $messages]
  if {[llength $misses]} {
    error "$::env(SPEF) does not match $::env(STAGE_DB): [llength $misses] warnings from the reader"
  }
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routing estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# planted faults
# They go in after the parasitics so that a renamed instance draws no SPEF misses. Cells that a
# fault adds get no parasitics.
if {$faults ne ""} {
  puts "planting the faults of $faults"
  source $faults
}

# bus table
# Launch to capture is the late data path delay from the launching flop's clock pin to the first
# stage's D pin, without clock latency. Spread is the latest late arrival at the six D pins minus
# the earliest early arrival, both counted from the launch clock's source.
set spread_limit 1.0
set delay_limit 6.0
set buses {}
foreach lane {0 1 2 3} {
  dict set buses lane${lane}_wr_gray [list $lane {u_capture\.wr_gray} {u_ebuf\.u_wr_sync\.sync_stage1} clk_lane$lane clk_core]
  dict set buses lane${lane}_rd_gray [list $lane {u_ebuf\.rd_gray} {u_capture\.u_rd_sync\.sync_stage1} clk_core clk_lane$lane]
}

# Escaped and plain brackets both match, so the names survive a netlist round trip.
proc bit_of {name lane register} {
  if {[regexp [format {^g_lane\W+%d\W+%s\W+(\d+)\W} $lane $register] $name -> bit]} {
    return $bit
  }
  return ""
}

proc measured {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

set registers [all_registers -cells]
set failures {}
set report [open $report_file w]
puts $report "Gray pointer buses of $::env(STAGE_DB) at the $corner corner, $parasitics, clocks $clock_mode"
puts $report "limits: launch to capture delay $delay_limit ns, spread $spread_limit ns"
puts $report ""
puts $report [format "%-14s %4s %-9s %-9s %10s %10s %8s %12s %13s  %s" bus bits launch capture delay_min delay_max spread delay_margin spread_margin result]
dict for {bus setting} $buses {
  lassign $setting lane launch_register capture_register launch_clock capture_clock
  set bits {}
  set delays {}
  set late {}
  set early {}
  set unmeasured 0
  foreach cell $registers {
    set bit [bit_of [get_full_name $cell] $lane $capture_register]
    if {$bit eq ""} continue
    lappend bits $bit
    set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $data_pin] != 1} {
      puts "$bus bit $bit: no single D pin on [get_full_name $cell]"
      incr unmeasured
      continue
    }

    # launch to capture
    # Path ends are freed by the next arrival query, so what is needed is copied out first. The
    # data arrival of a set_max_delay -ignore_clock_latency path end leaves out the clock latency.
    set ends {}
    foreach path [find_timing_paths -to $data_pin -path_delay max -group_path_count 8 -endpoint_path_count 8] {
      lappend ends [get_cells -of_objects [get_property $path startpoint]] [$path is_path_delay] \
        [sta::time_sta_ui [$path data_arrival_time]]
    }
    set delay ""
    foreach {launch is_path_delay arrival} $ends {
      if {[bit_of [get_full_name $launch] $lane $launch_register] ne $bit || !$is_path_delay || ![measured $arrival]} {
        puts "$bus bit $bit: path from [get_full_name $launch] is not a maximum delay path from the same bit"
        set delay ""
        break
      }
      if {$delay eq "" || $arrival > $delay} {
        set delay $arrival
      }
    }
    if {$delay eq ""} {
      puts "$bus bit $bit: no launch to capture delay"
      incr unmeasured
      continue
    }
    lappend delays $delay

    # arrivals
    foreach {side edges} {late {arrival_max_rise arrival_max_fall} early {arrival_min_rise arrival_min_fall}} {
      foreach edge $edges {
        set arrival [get_property $data_pin $edge]
        if {![measured $arrival]} {
          incr unmeasured
        }
        lappend $side $arrival
      }
    }
  }

  set failed {}
  if {[lsort -integer -unique $bits] ne {0 1 2 3 4 5} || [llength $bits] != 6} {
    lappend failed bits
  }
  if {$unmeasured} {
    lappend failed unmeasured
  }
  if {[llength $failed]} {
    puts $report [format "%-14s %4d %-9s %-9s %10s %10s %8s %12s %13s  FAIL %s" $bus [llength $bits] $launch_clock $capture_clock - - - - - [join $failed ,]]
    lappend failures $bus
    continue
  }
  set delay_min [tcl::mathfunc::min {*}$delays]
  set delay_max [tcl::mathfunc::max {*}$delays]
  set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
  if {$delay_max > $delay_limit} {
    lappend failed delay
  }
  if {$spread > $spread_limit} {
    lappend failed spread
  }
  set result [expr {[llength $failed] ? "FAIL [join $failed ,]" : "pass"}]
  if {[llength $failed]} {
    lappend failures $bus
  }
  puts $report [format "%-14s %4d %-9s %-9s %10.3f %10.3f %8.3f %12.3f %13.3f  %s" $bus 6 $launch_clock $capture_clock \
    $delay_min $delay_max $spread [expr {$delay_limit - $delay_max}] [expr {$spread_limit - $spread}] $result]
}
close $report
puts [exec cat $report_file]
if {[llength $failures]} {
  error "Gray pointer buses failing at the $corner corner: $failures"
}
