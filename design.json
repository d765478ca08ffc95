{
  "top": "tte",
  "files": [
    "rtl/tte_sync.sv",
    "rtl/tte_reset_sync.sv",
    "rtl/tte_clock_gate.sv",
    "rtl/tte_sram_2p512x32.sv",
    "rtl/tte_sram_1p256x32.sv",
    "rtl/tte_lane_capture.sv",
    "rtl/tte_ebuf_read.sv",
    "rtl/tte_interp.sv",
    "rtl/tte_ffe.sv",
    "rtl/tte_dfe.sv",
    "rtl/tte_ted.sv",
    "rtl/tte_loop_filter.sv",
    "rtl/tte_nco.sv",
    "rtl/tte_lane.sv",
    "rtl/tte_window.sv",
    "rtl/tte_deskew.sv",
    "rtl/tte_correlator.sv",
    "rtl/tte_sequencer.sv",
    "rtl/tte_crc16.sv",
    "rtl/tte_tap_transfer.sv",
    "rtl/tte_snapshot.sv",
    "rtl/tte_regs.sv",
    "rtl/tte_reg_bridge.sv",
    "rtl/tte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_lane0",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "clk_lane1",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "clk_lane2",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "clk_lane3",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tte_tb",
    "files": [
      "tb/tte_tb_pkg.sv",
      "tb/tte_tb_afe.sv",
      "tb/tte_tb_far_end.sv",
      "tb/tte_tb_host.sv",
      "tb/tte_tb_east_monitor.sv",
      "tb/tte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload +skew=0.3,2.6,5.1,1.8",
      "+test=training +ppm=200,-200,120,-60 +skew=0.0,3.45,7.8,11.2",
      "+test=protocol,fallback,stale_ack,marked_lane,watch_timeout,nack_bit28,old_format,check_disabled,changed_channel +ppm=50,-50,20,0 +skew=0.3,1.2,2.7,0.9",
      "+test=sequence_wrap,lane_reset_training +ppm=-120,80,150,-30 +skew=4.5,0.6,2.2,6.8",
      "+test=deskew +ppm=200,-200,200,-200 +skew=0.2,16.4,8.7,3.1 +targets=1,4,8,12,16",
      "+test=deskew,overflow +ppm=-200,200,-200,200 +skew=16.3,0.1,8.2,12.6 +targets=2,6,10,14",
      "+test=deskew,data_request +frame_period=41 +ppm=200,-200,-100,100 +skew=0.4,18.3,9.6,0.9 +targets=3,11,17",
      "+test=deskew,overflow +frame_period=41 +ppm=-200,200,100,-100 +skew=18.2,0.3,9.5,17.7 +targets=1,9",
      "+test=core_reset_phases,register_reset_phases,core_reset,core_reset_message,stopped_resets,check_reset,slot3_return +ppm=100,-100,50,-50 +skew=1.5,0.2,3.3,2.4",
      "+test=lane_resets,lane_stop,capture_lane_reset,correlate_restart,capture_cut,arm_reset +ppm=200,-200,0,100 +skew=2.1,5.7,0.4,9.9",
      "+test=collisions,check_layout +ppm=30,-150,200,-200 +skew=0.8,3.9,12.2,6.1",
      "+test=far_skew,frozen_equalizer +ppm=-80,150,40,-200 +skew=0.3,22.6,2.2,1.4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tte_model/lane.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
