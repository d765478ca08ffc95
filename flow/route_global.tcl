source flow/setup.tcl
source flow/lane_fences.tcl
read_db $build_dir/6_cts.odb
read_constraints
source flow/corner_rc.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# routing resources
# Metal2 carries the cell pins and Metal3 their escapes, so most of their tracks are held back from
# the global router. That keeps the detailed router out of its slow repair passes on the lower metals.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -congestion_report_file $report_dir/route_global.congestion.rpt -verbose

# port budgets from the routed tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing repair on routed wires
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer,clone,split" -max_passes 5
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_global.congestion_repair.rpt

# antennas
repair_antennas -iterations 3
check_antennas
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_design_area
write_db $build_dir/7_route_global.odb

set stage route_global
source flow/report_timing.tcl
