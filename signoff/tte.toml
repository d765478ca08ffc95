include = "signoff/tte.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tte/1_synth.v"
odb = "build/tte/final.odb"
gds = "build/tte/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/interface.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/interface.sdc"]

# port budgets in scan shift: the functional budgets of the specification, kept at 25 MHz
[[timing.port]]
name = ["afe_sample*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["afe_rot*"]
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["bc_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan ports, each on its chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched after placement"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_capture.wr_gray", "g_lane[*].u_ebuf.rd_gray"]
reason = "elastic-buffer pointers in Gray code, two stages each way; the read side publishes its pointer one entry per cycle so that only one bit moves"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_capture.overflow", "g_lane[*].u_ebuf.overflow_clear"]
reason = "sticky overflow flag to the core and its clear level back to the lane, both held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_level", "u_reg_bridge.request_low"]
reason = "four-phase handshake levels of the register bridge"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_capture.wr_words"]
reason = "buffer words are read only at entries below the synchronised write pointer, so the word read has been stable for at least two core cycles"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.command_write", "u_reg_bridge.command_addr", "u_reg_bridge.command_wdata"]
reason = "register command held stable from before the request level rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_data"]
reason = "read data loaded before the acknowledge level rises and held until the request falls"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lane0_n", "rst_lane1_n", "rst_lane2_n", "rst_lane3_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets of the six domains, asserted at once and released through each domain's own two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync_stage2"]
modes = ["func"]
reason = "the synchronised core reset is released again through the register domain's own synchroniser before the bridge uses it"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_ebuf.u_lane_sync.q"]
modes = ["func"]
reason = "the lane reset as the core's read side sees it holds the lane's write side in reset too, so that the writer leaves reset only after the read side has been cleared; released through the lane's own synchroniser"

# sustained east-port throughput of the workload run: four lanes at 100 MSym/s with the lane clocks at 10.0 ns;
# the window of at least 20,000 core cycles starts and ends between strobes, which leaves at most a few symbols
# of 64,000 uncounted, so the bound sits 0.25% under 400
[[goal]]
figure = "bench_msym_per_s"
min = 399.0

# The kit's extra rules take over an hour on this die, and the release bars leave them out above
# 10,000 cells; the main, front-end and well rules all run.
[decks]
extra_rules = false
