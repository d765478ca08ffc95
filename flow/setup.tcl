set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# corners
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# floorplan targets
set target_utilization 53.0
set die_aspect 1.5
set keepout_size 200.0

# frozen outline
# Fixed at RTL freeze from 53% utilization of the area after scan replacement (922,769 um2 of cells,
# 105,438 um2 of scan growth and 701,578 um2 of macros on the core less the keep-out), so that a later
# change of cell area cannot move it. The die in um, then the core inside its margins.
set frozen_die {0 0 2256.96 1504.44}
set frozen_core {10.08 11.34 2246.88 1493.10}

# macro roles
# One line per role: the master and a pattern of the instance path that identifies the macro.
set macro_roles {
  window0  {RM_IHPSG13_2P_512x32_c2_bm_bist {lane\W*0\W.*u_window}}
  window1  {RM_IHPSG13_2P_512x32_c2_bm_bist {lane\W*1\W.*u_window}}
  window2  {RM_IHPSG13_2P_512x32_c2_bm_bist {lane\W*2\W.*u_window}}
  window3  {RM_IHPSG13_2P_512x32_c2_bm_bist {lane\W*3\W.*u_window}}
  snapshot {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_snapshot\W}}
  message  {RM_IHPSG13_1P_256x32_c2_bm_bist {^u_tap_transfer\W}}
}

# layers
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set grid_layers {Metal1 Metal5 TopMetal1}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}

# constraints
# A name in the constraints that matches nothing only draws a warning from the reader, so the
# warnings are collected and any such miss stops the stage.
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {
    read_sdc constraints/flow.sdc
    read_sdc constraints/interface.sdc
  } message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $message
  }
  set misses [regexp -all -inline {[^\n]*STA-[0-9]+\][^\n]* not found[^\n]*} $messages]
  if {[llength $misses]} {
    error "[llength $misses] constraint names match nothing"
  }
}
