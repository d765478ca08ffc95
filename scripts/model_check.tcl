set role $::env(ROLE)
set mode $::env(MODE)
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set check_dir $build_dir/model_check
file mkdir $check_dir
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
  slow { set cell_view slow_1p08V_125C; set macro_view slow_1p08V_125C }
  fast { set cell_view fast_1p32V_m40C; set macro_view fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
set limit_ps 10.0
set run ${mode}_$corner

# designs
# The flat block is the final netlist with the corner's SPEF. The top holds the model alone, and
# with FAULT set, a copy of it with the one arc that the file names moved by the amount it gives.
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
if {$role eq "flat"} {
  foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${master}_$macro_view.lib
  }
  read_verilog $build_dir/final.v
  link_design tte
} else {
  set model $build_dir/views/tte_${mode}_$cell_view.lib
  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    set fault_file [open $::env(FAULT)]
    set fault [lsearch -inline -regexp [split [read $fault_file] \n] {^[^#]}]
    close $fault_file
    lassign $fault fault_pin fault_type fault_clock fault_edge fault_ns
    set file [open $model]
    set lines [split [read $file] \n]
    close $file
    set pin ""
    set clock ""
    set type ""
    set edge ""
    set moved 0
    set output {}
    foreach line $lines {
      if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
      } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> clock]} {
      } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
      } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head value tail] && $edge ne ""} {
        if {[list $pin $type $clock $edge] eq [list $fault_pin $fault_type $fault_clock $fault_edge]} {
          set line [format "%s%.5f%s" $head [expr {$value + $fault_ns}] $tail]
          incr moved
        }
        set edge ""
      }
      lappend output $line
    }
    if {$moved != 1} {
      error "the fault '$fault' matches $moved arcs of $model"
    }
    set model $check_dir/tte_${mode}_${cell_view}_fault.lib
    set file [open $model w]
    puts -nonewline $file [join $output \n]
    close $file
    puts "fault: $fault_type of $fault_pin to $fault_clock, $fault_edge, moved by $fault_ns ns"
    append run _fault
  }
  read_liberty $model
  read_verilog tests/cases/model_top.v
  link_design model_top
}

# port constraints
# They are read while the clocks are still ideal, so that each port delay counts from its clock
# port, because the model has no register pin to refer it to. Both designs read the same files.
suppress_msg 1010
read_sdc constraints/$mode.sdc
read_sdc constraints/interface.sdc
set_propagated_clock [all_clocks]
if {$role eq "flat"} {
  read_spef $build_dir/final_$corner.spef
}

# worst slack of each port by check, edge and clock
# A clock port's own slack belongs to the paths inside the block, so clock ports are compared
# through the ports that they clock. Paths to endpoints without a clock (the ends of a max-delay
# bound under case analysis) cannot be carried by a model and are counted apart.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set slacks {}
set unclocked 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in {VDD VSS}} continue
  set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  foreach {side check} {max setup min hold} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_$direction $port -path_delay $side -group_path_count 100000 -endpoint_path_count 10] {
        set clock [$path_end target_clk]
        if {$clock eq "NULL"} {
          incr unclocked
          continue
        }
        set key [list $name $check $edge [get_name $clock]]
        set slack [expr {[$path_end slack] * 1e9}]
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
  }
}
set file [open $check_dir/${role}_$run.txt w]
dict for {key slack} $slacks {
  puts $file [format "%s %.4f" $key $slack]
}
close $file
puts "$role $run: [dict size $slacks] port slacks, $unclocked paths to unclocked endpoints left out"
if {$role eq "flat"} {
  exit
}

# comparison with the flat block
set file [open $check_dir/flat_${mode}_$corner.txt]
set flat {}
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
    error "unparsed line in the flat slacks: $line"
  }
  dict set flat [lrange $line 0 3] [lindex $line 4]
}
close $file
if {![dict size $flat]} {
  error "no flat slacks for $mode at the $corner corner"
}

set missing {}
set groups {}
dict for {key flat_slack} $flat {
  if {![dict exists $slacks $key]} {
    lappend missing "$key (model has no path)"
    continue
  }
  lassign $key name check edge clock
  set group [regsub -all {\[[0-9]+\]} $name {}]
  set difference [expr {([dict get $slacks $key] - $flat_slack) * 1000.0}]
  if {![dict exists $groups $group $check] || abs($difference) > abs([lindex [dict get $groups $group $check] 0])} {
    dict set groups $group $check [list $difference "$name $edge $clock"]
  }
}
dict for {key slack} $slacks {
  if {![dict exists $flat $key]} {
    lappend missing "$key (flat block has no path)"
  }
}

set report [open $check_dir/report_$run.txt w]
puts $report "model against flat timing, $mode at the $corner corner, model slack less flat slack in ps"
puts $report [format "%-14s %9s %9s  %s" group setup hold "worst port"]
set worst 0.0
set worst_at ""
foreach group [lsort [dict keys $groups]] {
  set row [format "%-14s" $group]
  set group_worst {0.0 ""}
  foreach check {setup hold} {
    if {[dict exists $groups $group $check]} {
      lassign [dict get $groups $group $check] difference where
      append row [format " %9.1f" $difference]
      if {abs($difference) >= abs([lindex $group_worst 0])} {
        set group_worst [list $difference "$where $check"]
      }
    } else {
      append row [format " %9s" -]
    }
  }
  puts $report "$row  [lindex $group_worst 1]"
  if {abs([lindex $group_worst 0]) >= abs($worst)} {
    lassign $group_worst worst worst_at
  }
}
foreach line $missing {
  puts $report "unmatched: $line"
}
set verdict [expr {abs($worst) <= $limit_ps && ![llength $missing] ? "PASS" : "FAIL"}]
puts $report [format "%s: worst difference %.1f ps (%s), %d unmatched, limit %.0f ps: %s" \
  $run $worst $worst_at [llength $missing] $limit_ps $verdict]
close $report
puts [exec cat $check_dir/report_$run.txt]
if {$verdict ne "PASS"} {
  exit 1
}
