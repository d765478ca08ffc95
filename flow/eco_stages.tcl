# slow stages on missing paths
# Sourced by flow/eco.tcl in rounds 3 and 4, where $round and $pin_buffers are set. Every path that
# misses on the extracted wires is searched for a logic stage whose output slew passes 0.5 ns at the
# slow corner, a small gate driving a long wire. Run clean4 ended on such a stage: an
# sg13g2_a221oi_1 on 44 fF of wire to a clock-gate enable (slew 0.93 ns, 0.80 ns of delay). The
# repair did not mend it, since the library has no larger a221oi and the repair does not rebuffer a
# net with one load. A buffer beside the driver takes the net's loads and the wire.
set seen {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= 0.5} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[[$inst getMaster] isBlock] || [$net getSigType] eq "CLOCK" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [$inst getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    puts [format "stage buffer for %s (%s, slew %.3f ns, endpoint %s, slack %.3f ns)" [get_full_name $pin] \
      [[$inst getMaster] getName] [get_property $pin slew_max] [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
    lappend pin_buffers [list $net eco${round}_stage_buffer_[dict size $seen] $x $y [get_full_name $pin]]
  }
}
puts "[dict size $seen] stage buffers to insert"
