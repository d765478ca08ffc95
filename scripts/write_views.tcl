set view $::env(VIEW)
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
file mkdir $view_dir
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# One corner's Liberty only, because with several corners loaded the fast model takes the slow
# clock-to-output and hides hold misses at the chip top.
set corner [expr {$view eq "lef" ? "typical" : $::env(CORNER)}]
switch $corner {
  slow { set cell_view slow_1p08V_125C; set macro_view slow_1p08V_125C }
  fast { set cell_view fast_1p32V_m40C; set macro_view fast_1p32V_m55C }
  typical { set cell_view typ_1p20V_25C; set macro_view typ_1p20V_25C }
  default { error "unknown corner $corner" }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$macro_view.lib
}
read_db $build_dir/final.odb

# abstract
# The obstructions of write_abstract_lef cover the whole die on every layer up to TopMetal2. They
# are replaced by the die less the keep-out on the signal layers, so that the chip can place the PLL
# in the corner and run its own grid on TopMetal2 over the block.
if {$view eq "lef"} {
  set raw $view_dir/tte_abstract.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set keepout 200.0

  set file [open $raw]
  set text [read $file]
  close $file
  set obstructions "\n  OBS\n"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstructions "    LAYER $layer ;\n"
    append obstructions [format "      RECT %.3f 0 %.3f %.3f ;\n" $keepout $width $height]
    append obstructions [format "      RECT 0 %.3f %.3f %.3f ;\n" $keepout $keepout $height]
  }
  append obstructions "  END\n"
  if {[regsub {\n  OBS\n.*?\n  END\n} $text $obstructions text] != 1} {
    error "no OBS section in $raw"
  }

  # supply pins and keep-out
  foreach {net use} {VDD POWER VSS GROUND} {
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> pin]} {
      error "no pin $net in $raw"
    }
    if {![string match "*USE $use ;*" $pin] || [lsort -unique [regexp -all -inline {LAYER \S+} $pin]] ne "{LAYER TopMetal1}"} {
      error "pin $net is not a $use pin on TopMetal1 alone"
    }
  }
  foreach {-> x1 y1 x2 y2} [regexp -all -inline {RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+)} $text] {
    if {$x1 < $keepout && $y1 < $keepout} {
      error "shape $x1 $y1 $x2 $y2 lies in the keep-out"
    }
  }

  set file [open $view_dir/tte.lef w]
  puts -nonewline $file $text
  close $file
  file delete $raw
  exit
}

# constraints of a mode
# The port budgets name their reference registers through a procedure of the sign-off tool, so
# the chip gets them written out with those registers filled in.
set mode $::env(MODE)
# the lane clocks share no period with the core clock, and their crossings carry max-delay bounds
suppress_message STA 1010
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef
if {$view ne "model"} {
  read_sdc constraints/interface.sdc
  if {$view eq "sdc"} {
    write_sdc -no_timestamp $view_dir/tte_$mode.sdc
    exit
  }

  # port slews under the chip's drivers, for the timing model of this mode and corner
  set file [open $view_dir/tte_${mode}_$cell_view.slews.tcl w]
  foreach port [all_inputs] {
    foreach side {max min} {
      foreach edge {rise fall} {
        puts $file [format "set_input_transition -$edge -$side %.5f \[get_ports {%s}\]" \
          [get_property $port slew_${side}_$edge] [get_full_name $port]]
      }
    }
  }
  close $file
  exit
}

# timing model
# The ports' driving cells and loads are left out, since the chip top sets its own and would
# otherwise count them twice, and each input gets the slew that its driver gave it instead. The
# clocks stay propagated, so every arc holds the insertion delay.
set file [open constraints/interface.sdc]
set text [read $file]
close $file
set dropped [regsub -all -line {^set_(driving_cell|load) .*$} $text {} text]
if {$dropped < 2} {
  error "no driving cells or loads found in constraints/interface.sdc"
}
set model_sdc $view_dir/tte_${mode}_${cell_view}.model.sdc
set file [open $model_sdc w]
puts $file $text
close $file
read_sdc $model_sdc
source $view_dir/tte_${mode}_$cell_view.slews.tcl
set library tte_${mode}_$cell_view
set raw $view_dir/$library.raw.lib
write_timing_model -library_name $library -cell_name tte $raw

# input checks with derates
# write_timing_model sets the derates aside, and it counts the clock latency into the bounds of
# max-delay paths that ignore it. Every setup and hold value is therefore measured again here with
# the derates: the delay from the pin less the clock latency plus the check, or without the latency
# on a max-delay path, which in both modes always ignores it.
set bounds {}
set path_delay {}
set unclocked 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach {side check} {max setup min hold} {
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set clock_edge [$path_end target_clk_edge]
        if {$clock_edge eq "NULL"} {
          incr unclocked
          continue
        }
        set data [expr {[$path_end data_arrival_time] - [[lindex [get_property $path_end points] 0] arrival]}]
        set latency [expr {[$path_end is_path_delay] ? 0.0 : [$path_end target_clk_delay]}]
        if {$check eq "setup"} {
          set bound [expr {$data - $latency + [$path_end margin]}]
        } else {
          set bound [expr {$latency - $data + [$path_end margin]}]
        }
        set key [list $name ${check}_[expr {[$clock_edge transition] eq "^" ? "rising" : "falling"}] [get_name [$clock_edge clock]] $edge]
        if {![dict exists $bounds $key] || $bound > [dict get $bounds $key]} {
          dict set bounds $key $bound
          dict set path_delay $key [$path_end is_path_delay]
        }
      }
    }
  }
}
puts "[dict size $bounds] input bounds measured, $unclocked paths to unclocked endpoints left out"

# The raw model's check values are replaced, and every arc must find its bound and every bound its
# arc.
set file [open $raw]
set lines [split [read $file] \n]
close $file
if {![regexp {time_unit\s*: "1ns";} [join [lrange $lines 0 20] \n]]} {
  error "the raw model is not in ns"
}
set used {}
set output {}
set pin ""
set clock ""
set type ""
set edge ""
foreach line $lines {
  if {[regexp {^\s*pin\("(.*)"\) \{} $line -> pin]} {
  } elseif {[regexp {^\s*related_pin : "(.*)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
  } elseif {[regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail] && $edge ne ""} {
    set key [list $pin $type $clock $edge]
    if {![dict exists $bounds $key]} {
      error "no measured bound for $key"
    }
    set line [format "%s%.5f%s" $head [expr {[dict get $bounds $key] * 1e9}] $tail]
    dict set used $key 1
    set edge ""
  }
  lappend output $line
}
dict for {key bound} $bounds {
  if {![dict exists $used $key]} {
    error "the raw model has no arc for $key"
  }
}

# supply pins
# The model writer gives VDD and VSS as signal inputs, so they become supply pins of the
# library's voltages.
set text [join $output \n]
if {![regexp {nom_voltage\s*: ([0-9.]+);} $text -> voltage]} {
  error "no nominal voltage in the raw model"
}
regsub {(nom_voltage\s*: [0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
foreach {net type} {VDD primary_power VSS primary_ground} {
  set pattern [format {pin\("%s"\) \{\n(\s*)direction : input;\n\s*capacitance : [0-9.]+;\n} $net]
  if {![regsub $pattern $text "pg_pin(\"$net\") \{\n\\1voltage_name : $net;\n\\1pg_type : $type;\n" text]} {
    error "no pin $net in the raw model"
  }
}
set file [open $view_dir/$library.lib w]
puts -nonewline $file $text
close $file
set file [open $view_dir/$library.path_delay.tcl w]
puts $file [list set path_delay $path_delay]
close $file
file delete $raw $model_sdc $view_dir/tte_${mode}_$cell_view.slews.tcl
puts "$library.lib: [dict size $used] check values"
