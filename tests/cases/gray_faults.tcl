# deliberate faults for the Gray pointer report, planted in memory at either corner
# The report must show lane1_wr_gray failing on spread, lane2_rd_gray on launch to capture,
# lane3_wr_gray on its bit count and lane3_rd_gray as unmeasured. The other four buses must pass.

proc first_stage_cells {lane register} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp [format {^g_lane\W+%d\W+%s\W+(\d+)\W} $lane $register] [get_full_name $cell] -> bit]} {
      dict set cells $bit $cell
    }
  }
  return $cells
}

proc delay_wire {cell args} {
  set data_pin [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set driver [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"]
  sta::set_assigned_delay -net -from $driver -to $data_pin {*}$args
}

# lane 1 write pointer: 1.5 ns on the wire into bit 2 only
delay_wire [dict get [first_stage_cells 1 {u_ebuf\.u_wr_sync\.sync_stage1}] 2] 1.5

# lane 2 read pointer: 6.5 ns on the wire into every bit
# The derates of the constraints scale an assigned delay too, so the early and late values are set
# apart to come out at 6.5 ns each and leave the spread as it was.
dict for {bit cell} [first_stage_cells 2 {u_capture\.u_rd_sync\.sync_stage1}] {
  delay_wire $cell -max [expr {6.5 / 1.05}]
  delay_wire $cell -min [expr {6.5 / 0.95}]
}

# lane 3 write pointer: bit 5 renamed the way a flattening tool may write a bus bit
set cell [dict get [first_stage_cells 3 {u_ebuf\.u_wr_sync\.sync_stage1}] 5]
[sta::sta_to_db_inst $cell] rename "g_lane\[3\].u_ebuf.u_wr_sync.sync_stage1_5_"

# lane 3 read pointer: a stray false path that hides bit 0
set cell [dict get [first_stage_cells 3 {u_capture\.u_rd_sync\.sync_stage1}] 0]
set_false_path -to [get_pins -of_objects $cell -filter "lib_pin_name == D"]
