kind = "block"
kit = "ihp-sg13g2"
cells = 70000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_lane0", "clk_lane1", "clk_lane2", "clk_lane3"]
modes = ["func"]
period_ns = 9.998
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_lane0", "clk_lane1", "clk_lane2", "clk_lane3"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_reg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

[[timing.port]]
name = ["afe_sample*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["afe_rot*"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["bc_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["clk_*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_msym_per_s"
min = 399.8

# outline fixed at RTL freeze: die (0, 0) to (2256.96, 1504.44) um, from 53% utilization after scan replacement
[[goal]]
figure = "die_area_um2"
min = 3395000
max = 3396000
