# Hand-off views of the final database: the abstract LEF, and the timing model of one corner in a
# session that has only that corner's Liberty loaded, because with several corners loaded the fast
# model takes the slow clock-to-output and hides hold misses at the chip top.
# CORNER is slow or fast, lef for the abstract alone, or shift for the scan shift constraints.
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set view_dir $build_dir/views
file mkdir $view_dir
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
  slow { set cell_view slow_1p08V_125C; set macro_view slow_1p08V_125C }
  fast { set cell_view fast_1p32V_m40C; set macro_view fast_1p32V_m55C }
  lef { set cell_view typ_1p20V_25C; set macro_view typ_1p20V_25C }
  shift { set cell_view slow_1p08V_125C; set macro_view slow_1p08V_125C }
  default { error "unknown corner $corner" }
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${master}_$macro_view.lib
}
read_db $build_dir/final.odb

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/tte.lef
  exit
}

# constraints as read on the routed tree
# The port budgets of the committed constraints name their reference registers through a procedure
# of the sign-off tool, so the chip gets them written out with those registers filled in.
if {$corner eq "shift"} {
  read_sdc constraints/shift.sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final_slow.spef
  read_sdc constraints/interface.sdc
  write_sdc -no_timestamp $view_dir/tte_shift.sdc
  exit
}

# functional constraints on the routed tree
# The ports' driving cells are dropped, since the chip top times its own drivers and the model would
# otherwise count the clock port's driver into every arc.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final_$corner.spef
read_sdc constraints/interface.sdc
if {$corner eq "slow"} {
  write_sdc -no_timestamp $view_dir/tte_func.sdc
}
set_input_transition 0 [all_inputs]
write_timing_model -library_name tte_$cell_view $view_dir/tte_$cell_view.lib
