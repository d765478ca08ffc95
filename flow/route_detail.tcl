source flow/setup.tcl
read_db $build_dir/7_route_global.odb
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# detailed routing
# Signals run on the layers that set_routing_layers gives, Metal2 to Metal5 as for the global routes.
# A fixed seed and the thread count of the make command keep a run repeatable.
set drc_report $report_dir/8_route.drc.rpt
detailed_route -output_drc $drc_report \
  -or_seed 42 -drc_report_iter_step 10 -verbose 1

# antennas
# Detailed routes differ from the global ones, so the check is repeated on the real wires, and each
# repair is routed again.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route -output_drc $drc_report \
    -or_seed 42 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $report_dir/8_route.antenna.rpt

# fill
# Plain fill cells only, because the decap cells of this kit break rule M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $build_dir/8_route.odb
