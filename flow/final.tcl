source flow/setup.tcl
read_db $build_dir/9_eco_4.odb
read_constraints
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# databases and netlists
set physical_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $build_dir/final_pg.v

# parasitics
exec env STAGE_DB=final [info nameofexecutable] -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr

# timing on the extracted wires
read_spef -corner slow $build_dir/final_slow.spef
read_spef -corner fast $build_dir/final_fast.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set stage final
source flow/report_timing.tcl
