source flow/setup.tcl
read_db $build_dir/9_eco.odb
read_constraints
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# databases and netlists
# The database and the DEF are written before extraction, which drops the router's patches.
set physical_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $build_dir/final_pg.v

# parasitics
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
