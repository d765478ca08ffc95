source flow/setup.tcl

# Antenna repair and fill on the database whose changed nets were routed with the other wires held.
# A net that gains a diode is routed again by the detailed router, which may move its neighbours.
set source_db $::env(SOURCE_DB)
set target_db $::env(TARGET_DB)
read_db $build_dir/$source_db.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Violations that the held route's last pass left are repaired by the detailed router on the whole
# database, which may move neighbours of the nets in them.
set held [open $report_dir/$source_db.held.txt]
set held_text [read $held]
close $held
if {![regexp {violations left: (\d+)} $held_text -> left]} {
  error "no count of violations in $report_dir/$source_db.held.txt"
}
puts "held route: $left violations left"
if {$left > 0} {
  detailed_route -output_drc $report_dir/$target_db.drc.rpt -or_seed 42 -verbose 1
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas -iterations 1 -ratio_margin 10
  detailed_route -output_drc $report_dir/$target_db.drc.rpt -or_seed 42 -verbose 1
  incr antenna_rounds
}
check_antennas -report_file $report_dir/$target_db.antenna.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
if {![design_is_routed]} {
  write_db $build_dir/${target_db}_unrouted.odb
  error "the design has unrouted nets after $target_db, see ${target_db}_unrouted.odb"
}
write_db $build_dir/$target_db.odb
