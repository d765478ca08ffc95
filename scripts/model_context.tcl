# Last step of a timing model: the port drivers and loads of the block's own constraints.
# The chip top computes a driver's delay into a model pin as one lumped capacitance, where the routed
# block sees the same driver on a resistive port net (0.18 ns apart on a 0.42 pF scan input), and the
# model writer times each clock's port net from an ideal ramp. The routed block (ROLE=flat) and the
# model in a top that holds it alone (ROLE=top) are timed under the same constraints, and the model's
# values move by the differences at its pins, so that it gives the routed block's timing under the
# specified drivers and loads.
set role $::env(ROLE)
set mode $::env(MODE)
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
  slow { set cell_view slow_1p08V_125C; set macro_view slow_1p08V_125C }
  fast { set cell_view fast_1p32V_m40C; set macro_view fast_1p32V_m55C }
  default { error "unknown corner $corner" }
}
set library tte_${mode}_$cell_view
set model $view_dir/$library.lib
set flat_file $view_dir/$library.context.tcl

# designs
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
if {$role ne "top"} {
  foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram_dir/lib/${master}_$macro_view.lib
  }
  read_verilog $build_dir/final.v
  link_design tte
} else {
  foreach file [list $model $flat_file $view_dir/$library.path_delay.tcl] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  read_liberty $model
  read_verilog tests/cases/model_top.v
  link_design model_top
}
suppress_msg 1010
read_sdc constraints/$mode.sdc
if {$role eq "ideal"} {
  set file [open constraints/interface.sdc]
  set text [read $file]
  close $file
  if {[regsub -all -line {^set_driving_cell .*$} $text {} text] < 2} {
    error "no driving cells found in constraints/interface.sdc"
  }
  set ideal_sdc $view_dir/$library.ideal.sdc
  set file [open $ideal_sdc w]
  puts $file $text
  close $file
  read_sdc $ideal_sdc
  file delete $ideal_sdc
  source $view_dir/$library.slews.tcl
} else {
  read_sdc constraints/interface.sdc
}
set_propagated_clock [all_clocks]
if {$role ne "top"} {
  read_spef $build_dir/final_$corner.spef
}
report_checks -path_delay min_max -format end > /dev/null

# port delays, in ns
# Outputs: the arrival at the port. Inputs: the delay that the port's driver adds at the model pin,
# which in the routed block is the arrival at the port net's first load less the arrival there with
# the driver replaced by the slew that it gives, as the model writer times the port net.
# A clock's driver is measured at a register's clock pin, so that the slew it gives the tree's first
# buffer counts too.
proc port_loads {port} {
  set loads {}
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq [get_full_name $port]} {
      foreach pin [all_registers -clock $clock -clock_pins] {
        lappend loads [get_full_name $pin]
      }
      return [lindex [lsort $loads] 0]
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction==input"] {
    if {![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend loads [get_full_name $pin]
    }
  }
  return [lsort $loads]
}
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e3}
}
set delays {}
foreach port [all_outputs] {
  foreach side {max min} {
    foreach edge {rise fall} {
      set arrival [get_property [sta::get_port_pin $port] arrival_${side}_$edge]
      if {[timed $arrival]} {
        dict set delays [get_full_name $port] $side $edge $arrival
      }
    }
  }
}
# Unread inputs (response bits 11 to 0) have no load and no arc.
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {VDD VSS} && ($role eq "top" || [port_loads $port] ne "")} {
    lappend inputs $port
  }
}
if {$role eq "top"} {
  foreach port $inputs {
    set name [get_full_name $port]
    set start [sta::get_port_pin $port]
    set pin [get_pins u_tte/$name]
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_${side}_$edge]
        if {[timed $arrival]} {
          dict set delays $name $side $edge [expr {$arrival - [get_property $start arrival_${side}_$edge]}]
        }
      }
    }
  }
} else {
    # On a long port net the driver's share differs from load to load, so each load is kept, and the
  # latest load counts for late checks and the earliest for early ones. Antenna diodes time nothing.
  foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
      foreach edge {rise fall} {
        foreach load [port_loads $port] {
          set arrival [get_property [get_pins $load] arrival_${side}_$edge]
          if {[timed $arrival]} {
            dict set delays $name $side $edge $load $arrival
          }
        }
        dict set slews $name $side $edge [get_property $port slew_${side}_$edge]
      }
    }
  }
  if {$role eq "driven"} {
    set file [open $view_dir/$library.slews.tcl w]
    dict for {name entry} $slews {
      foreach side {max min} {
        foreach edge {rise fall} {
          puts $file [format "set_input_transition -$edge -$side %.5f \[get_ports {%s}\]" [dict get $entry $side $edge] $name]
        }
      }
    }
    close $file
    set file [open $flat_file w]
    puts $file [list set flat $delays]
    close $file
    puts "[dict size $delays] port arrivals of the routed block under the drivers"
    exit
  }

  # delay of each input's driver in the routed block
  source $flat_file
  dict for {name entry} $flat {
    if {[dict exists $slews $name]} {
      foreach side {max min} {
        foreach edge {rise fall} {
          if {[dict exists $entry $side $edge] != [dict exists $delays $name $side $edge]} {
            error "the first load of $name is timed with its driver or without it, not both"
          }
          if {[dict exists $entry $side $edge]} {
            set chosen ""
            dict for {load arrival} [dict get $entry $side $edge] {
              if {$chosen eq "" || ($side eq "max" ? $arrival > $latest : $arrival < $latest)} {
                set chosen $load
                set latest $arrival
              }
            }
            if {![dict exists $delays $name $side $edge $chosen]} {
              error "$chosen is timed with the driver of $name but not without it"
            }
            dict set flat $name $side $edge [expr {$latest - [dict get $delays $name $side $edge $chosen]}]
          }
        }
      }
    }
  }
  set file [open $flat_file w]
  puts $file [list set flat $flat]
  close $file
  file delete $view_dir/$library.slews.tcl
  puts "[dict size $slews] input driver delays of the routed block"
  exit
}
set arrivals $delays
source $flat_file
source $view_dir/$library.path_delay.tcl

proc moved {name side edge} {
  foreach design {::arrivals ::flat} {
    if {![dict exists [set $design] $name $side $edge]} {
      error "an arc needs the $side $edge arrival at $name, which the [string trim $design :] design does not time"
    }
  }
  return [expr {[dict get $::arrivals $name $side $edge] - [dict get $::flat $name $side $edge]}]
}
if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay$} [read [set file [open constraints/interface.sdc]]] -> late_derate]} {
  error "no late cell derate in constraints/interface.sdc"
}
close $file

# corrected values
# A setup value moves by the input's excess less the early excess of its clock, a hold value the
# other way, and a max-delay bound that ignores clock latency by the input's alone. A clock-to-output
# table moves by the output's late excess, which the top derates as every cell arc.
set file [open $model]
set lines [split [read $file] \n]
close $file
set output {}
set pin ""
set clock ""
set type ""
set edge ""
set table ""
set corrected 0
set largest {0.0 ""}
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    set table check
  } elseif {$type eq "rising_edge" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    set table delay
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
    if {![regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
      error "unparsed values of $pin: $line"
    }
    set key [list $pin $type $clock $edge]
    switch -glob -- $table,$type {
      check,setup_rising {
        set shift [moved $pin max $edge]
        if {![dict exists $path_delay $key]} {
          error "no measured bound for $key"
        }
        if {![dict get $path_delay $key]} {
          set shift [expr {$shift - [moved $clock min rise]}]
        }
        set shift [expr {-$shift}]
      }
      check,hold_rising {
        if {![dict exists $path_delay $key]} {
          error "no measured bound for $key"
        }
        set shift [moved $pin min $edge]
        if {![dict get $path_delay $key]} {
          set shift [expr {$shift - [moved $clock max rise]}]
        }
      }
      delay,rising_edge {
        set shift [expr {-[moved $pin max $edge] / $late_derate}]
      }
      default {
        error "unexpected $table values for $key"
      }
    }
    set new {}
    foreach value [split $values ,] {
      lappend new [format %.5f [expr {$value + $shift}]]
    }
    set line "$head[join $new ,]$tail"
    incr corrected
    if {abs($shift) > abs([lindex $largest 0])} {
      set largest [list $shift $key]
    }
    set table ""
  }
  lappend output $line
}
if {!$corrected} {
  error "no value of $model was corrected"
}
set file [open $model w]
puts -nonewline $file [join $output \n]
close $file
file delete $flat_file $view_dir/$library.path_delay.tcl
puts [format "%s.lib: %d values corrected for the drivers and loads, the largest by %.1f ps (%s)" \
  $library $corrected [expr {[lindex $largest 0] * 1e3}] [lindex $largest 1]]
