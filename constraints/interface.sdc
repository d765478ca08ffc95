set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_lane0 clk_lane1 clk_lane2 clk_lane3 clk_reg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# west: samples on each lane clock, rotator codes on the core clock
set lane0 [at_mean_arrival clk_lane0]
set lane1 [at_mean_arrival clk_lane1]
set lane2 [at_mean_arrival clk_lane2]
set lane3 [at_mean_arrival clk_lane3]
set_input_delay {*}$lane0 -max 4.0 [get_ports {afe_sample0[*]}]
set_input_delay {*}$lane0 -min 0.0 [get_ports {afe_sample0[*]}]
set_input_delay {*}$lane1 -max 4.0 [get_ports {afe_sample1[*]}]
set_input_delay {*}$lane1 -min 0.0 [get_ports {afe_sample1[*]}]
set_input_delay {*}$lane2 -max 4.0 [get_ports {afe_sample2[*]}]
set_input_delay {*}$lane2 -min 0.0 [get_ports {afe_sample2[*]}]
set_input_delay {*}$lane3 -max 4.0 [get_ports {afe_sample3[*]}]
set_input_delay {*}$lane3 -min 0.0 [get_ports {afe_sample3[*]}]

set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 3.2 [get_ports {afe_rot0[*] afe_rot1[*] afe_rot2[*] afe_rot3[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {afe_rot0[*] afe_rot1[*] afe_rot2[*] afe_rot3[*]}]

# east: decoder
set_output_delay {*}$core -max 3.6 [get_ports {dec_value[*] dec_symbol[*] dec_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {dec_value[*] dec_symbol[*] dec_valid}]

# north: back channel
set_input_delay {*}$core -max 4.0 [get_ports {bc_rx_data[*] bc_rx_valid bc_tx_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {bc_rx_data[*] bc_rx_valid bc_tx_ready}]
set_output_delay {*}$core -max 4.0 [get_ports {bc_tx_data[*] bc_tx_valid bc_rx_ready}]
set_output_delay {*}$core -min 0.0 [get_ports {bc_tx_data[*] bc_tx_valid bc_rx_ready}]

# south: register port
set reg [at_mean_arrival clk_reg]
set_input_delay {*}$reg -max 9.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 9.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# south: scan chains, each on its own domain's clock (0 to 10 core, 11 to 14 lanes 0 to 3, 15 register)
set core_chains {0 1 2 3 4 5 6 7 8 9 10}
foreach chain $core_chains {
  set_input_delay {*}$core -max 4.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max 4.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$lane0 -max 4.0 [get_ports {scan_in[11]}]
set_input_delay {*}$lane0 -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$lane0 -max 4.0 [get_ports {scan_out[11]}]
set_output_delay {*}$lane0 -min 0.0 [get_ports {scan_out[11]}]
set_input_delay {*}$lane1 -max 4.0 [get_ports {scan_in[12]}]
set_input_delay {*}$lane1 -min 0.0 [get_ports {scan_in[12]}]
set_output_delay {*}$lane1 -max 4.0 [get_ports {scan_out[12]}]
set_output_delay {*}$lane1 -min 0.0 [get_ports {scan_out[12]}]
set_input_delay {*}$lane2 -max 4.0 [get_ports {scan_in[13]}]
set_input_delay {*}$lane2 -min 0.0 [get_ports {scan_in[13]}]
set_output_delay {*}$lane2 -max 4.0 [get_ports {scan_out[13]}]
set_output_delay {*}$lane2 -min 0.0 [get_ports {scan_out[13]}]
set_input_delay {*}$lane3 -max 4.0 [get_ports {scan_in[14]}]
set_input_delay {*}$lane3 -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$lane3 -max 4.0 [get_ports {scan_out[14]}]
set_output_delay {*}$lane3 -min 0.0 [get_ports {scan_out[14]}]
set_input_delay {*}$reg -max 4.0 [get_ports {scan_in[15]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg -max 4.0 [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[15]}]

# resets
set reset_ports [get_ports {rst_core_n rst_lane0_n rst_lane1_n rst_lane2_n rst_lane3_n rst_reg_n}]
# asynchronous assertion from outside the block; release is retimed by each domain's own two-stage synchronizer
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from $reset_ports

# lane to core: Gray write pointers, buffer words read under the synchronized pointer, overflow flags
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks {clk_lane0 clk_lane1 clk_lane2 clk_lane3}] -to [get_clocks clk_core]
# the lane clocks are asynchronous to the core clock, so a hold relation between them is meaningless
set_false_path -hold -from [get_clocks {clk_lane0 clk_lane1 clk_lane2 clk_lane3}] -to [get_clocks clk_core]

# core to lane: Gray read pointers and the overflow clear level, each into a two-stage synchronizer, and read_ready into the write side's reset synchronizer
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_lane0 clk_lane1 clk_lane2 clk_lane3}]
# the core clock is asynchronous to the lane clocks, so a hold relation between them is meaningless
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_lane0 clk_lane1 clk_lane2 clk_lane3}]

# register bridge, register to core: request level into a synchronizer, held request fields qualified by it
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# the register clock is asynchronous to the core clock, so a hold relation between them is meaningless
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# register bridge, core to register: acknowledge level and core reset state into synchronizers, read data qualified by them
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# the core clock is asynchronous to the register clock, so a hold relation between them is meaningless
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
