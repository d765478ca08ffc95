include = "signoff/tte.limits.toml"
design = "build/eco1/design.json"
patience = 3

# The database may be named on the command line, as for the proof of the patched database before
# routing (-D database=build/eco1/1_patch).
[vars]
database = "build/eco1/final"

[files]
synth = "build/eco1/1_synth.v"
odb = "$database.odb"
gds = "build/eco1/final.gds"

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

# lane and register crossings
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

# ECO 1 on the routed database of release 1.1
[frozen]
start = "build/tte/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The 10 registers that the patch adds (rx_field_ok, the check result of the word at bc_rx_data, 8 of the check-failure counter and check_disable) are new sinks of the core clock, with mux enables and no clock gate, and the clock leaf buffers (eco1_clock_leaf_*) that drive them are new cells of the tree beside the full leaves. The other names are cells of release 1.1 that the patch removed: the gates of the replaced cones, which are left without a load once the copied cones drive the changed registers and clock-gate enables. The list is the patch stage's report (build/eco1/reports/patch.txt), printed by scripts/eco1_except.py, and make eco1-signoff-command checks that the two agree."""
except = [
  "u_regs.check_disable$_DFFE_PN0P_", "u_tap_transfer.check_failures[0]$_DFFE_PN0P_", "u_tap_transfer.check_failures[1]$_DFFE_PN0P_", "u_tap_transfer.check_failures[2]$_DFFE_PN0P_",
  "u_tap_transfer.check_failures[3]$_DFFE_PN0P_", "u_tap_transfer.check_failures[4]$_DFFE_PN0P_", "u_tap_transfer.check_failures[5]$_DFFE_PN0P_", "u_tap_transfer.check_failures[6]$_DFFE_PN0P_",
  "u_tap_transfer.check_failures[7]$_DFFE_PN0P_", "u_tap_transfer.rx_field_ok$_DFF_PN0_", "eco1_clock_leaf_0", "eco1_clock_leaf_1",
  "eco1_clock_leaf_2", "_187247_", "_187250_", "_187253_",
  "_187257_", "_187259_", "_187262_", "_187264_",
  "_187267_", "_187269_", "_187286_", "_187288_",
  "_187291_", "_187293_", "_187294_", "_187297_",
  "_187299_", "_187300_", "_187301_", "_187302_",
  "_187303_", "_187305_", "_187306_", "_187307_",
  "_187309_", "_187310_", "_187312_", "_187313_",
  "_187314_", "_187315_", "_187317_", "_187319_",
  "_187324_", "_187326_", "_187328_", "_187332_",
  "_187333_", "_187335_", "_187336_", "_187338_",
  "_187339_", "_198026_", "_198029_", "_198032_",
  "_198036_", "_198038_", "_198041_", "_198043_",
  "_198046_", "_198048_", "_198060_", "_198062_",
  "_198065_", "_198067_", "_198068_", "_198071_",
  "_198073_", "_198074_", "_198075_", "_198076_",
  "_198077_", "_198079_", "_198080_", "_198081_",
  "_198083_", "_198084_", "_198086_", "_198087_",
  "_198088_", "_198089_", "_198091_", "_198094_",
  "_198096_", "_198098_", "_198102_", "_198103_",
  "_198105_", "_198106_", "_198108_", "_198109_",
  "_209639_", "_209642_", "_209645_", "_209649_",
  "_209651_", "_209654_", "_209656_", "_209659_",
  "_209661_", "_209673_", "_209675_", "_209678_",
  "_209680_", "_209681_", "_209684_", "_209686_",
  "_209687_", "_209688_", "_209689_", "_209690_",
  "_209692_", "_209693_", "_209694_", "_209696_",
  "_209697_", "_209699_", "_209700_", "_209701_",
  "_209702_", "_209704_", "_209707_", "_209709_",
  "_209711_", "_209715_", "_209716_", "_209718_",
  "_209719_", "_209721_", "_209722_", "_223441_",
  "_223444_", "_223447_", "_223451_", "_223453_",
  "_223456_", "_223458_", "_223461_", "_223463_",
  "_223476_", "_223478_", "_223481_", "_223483_",
  "_223484_", "_223487_", "_223489_", "_223490_",
  "_223491_", "_223492_", "_223493_", "_223495_",
  "_223496_", "_223497_", "_223499_", "_223500_",
  "_223502_", "_223503_", "_223504_", "_223505_",
  "_223507_", "_223510_", "_223512_", "_223514_",
  "_223518_", "_223519_", "_223521_", "_223522_",
  "_223524_", "_223525_", "_223533_", "_223535_",
  "_223540_", "_223542_", "_223547_", "_223549_",
  "_223695_", "_223697_", "_233581_", "_234204_",
  "_234213_", "_235115_", "_235118_", "_235119_",
  "_235121_", "_235123_", "_235125_", "_235146_",
  "_235691_", "_235956_", "_235959_", "_235961_",
  "_235963_", "_236844_", "_237220_", "_237223_",
  "_237224_", "_237226_", "_237344_", "_237346_",
  "_237369_", "_237599_", "_237601_", "_237650_",
  "_237653_", "_237654_", "_237656_", "_237658_",
  "_237660_", "_237673_", "_238057_", "_238064_",
  "_238072_", "_238076_", "_238087_", "_238088_",
  "_238090_", "_238091_", "_238094_", "_238104_",
  "_238111_", "_238114_", "_238115_", "_238118_",
  "_238813_", "_238818_", "_238819_", "_238823_",
  "_238824_", "_238828_", "_238830_", "_238834_",
  "_238835_", "_238837_", "_238839_", "_238844_",
  "_238848_", "_238850_", "_238851_", "_238853_",
  "_238855_", "_238856_", "_238858_", "_238860_",
  "_238861_", "_238865_", "_238866_", "_238869_",
  "_238871_", "_238873_", "_238878_", "_238883_",
  "_238886_", "_238887_", "_238890_", "_238892_",
  "_238894_", "_238897_", "_238900_", "_238902_",
  "_238904_", "_238906_", "_238908_", "_238909_",
  "_238911_", "_238912_", "_238913_", "_238915_",
  "_238917_", "_238919_", "_238922_", "_238927_",
  "_238931_", "_238933_", "_238934_", "_238936_",
  "_238938_", "_238940_", "_238942_", "_238944_",
  "_238945_", "_238949_", "_238951_", "_238952_",
  "_238954_", "_238956_", "_238958_", "_238962_",
  "_238963_", "_238965_", "_238967_", "_238973_",
  "_238978_", "_238980_", "_238981_", "_238983_",
  "_238984_", "_238985_", "_238988_", "_238990_",
  "_238993_", "_238994_", "_238995_", "_238997_",
  "_239001_", "_239004_", "_239006_", "_239008_",
  "_239010_", "_239012_", "_239014_", "_239019_",
  "_239024_", "_239027_", "_239028_", "_239031_",
  "_239033_", "_239034_", "_239037_", "_239038_",
  "_239040_", "_239043_", "_239045_", "_239047_",
  "_239048_", "_239049_", "_239050_", "_239055_",
  "_239056_", "_239058_", "_239060_", "_239062_",
  "_239068_", "_239072_", "_239074_", "_239075_",
  "_239077_", "_239078_", "_239079_", "_239081_",
  "_239082_", "_239084_", "_239087_", "_239089_",
  "_239090_", "_239092_", "_239094_", "_239097_",
  "_239100_", "_239102_", "_239105_", "_239107_",
  "_239110_", "_239114_", "_239118_", "_239120_",
  "_239121_", "_239123_", "_239125_", "_239126_",
  "_239128_", "_239130_", "_239132_", "_239133_",
  "_239136_", "_239139_", "_239141_", "_239143_",
  "_239146_", "_239148_", "_239151_", "_239153_",
  "_239155_", "_239157_", "_239161_", "_239165_",
  "_239167_", "_239168_", "_239170_", "_239709_",
  "_240959_", "_241310_", "_241317_", "place14794",
  "place14795", "place14796", "place14831", "place14832",
  "place14833", "place14834", "place14870", "place14880",
  "place15204", "place15224", "place15609", "place15610",
  "place15611", "place15612", "place15703", "place17141",
  "place17520", "place17595", "place17613", "place17634",
  "place17635", "place18194", "place18290", "place18291",
  "place18292", "place18293", "place18685", "place18694",
  "place18695", "place18696", "place19752", "place19753",
  "place19754",
]

# own targets of the ECO, set before its first run: cells added at most twice the 919 cells of the
# synthesised cones (898 gates copied and 21 registers added), no cell of release 1.1 moved, and at
# most 2% of the 77,200 signal nets of release 1.1 routed again
[[goal]]
figure = "cells_added"
max = 1838

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1544
