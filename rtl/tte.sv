module tte #(
  parameter int FFE_TAPS = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        clk_lane0,
  input  logic        clk_lane1,
  input  logic        clk_lane2,
  input  logic        clk_lane3,
  input  logic        rst_lane0_n,
  input  logic        rst_lane1_n,
  input  logic        rst_lane2_n,
  input  logic        rst_lane3_n,
  input  logic [7:0]  afe_sample0,
  input  logic [7:0]  afe_sample1,
  input  logic [7:0]  afe_sample2,
  input  logic [7:0]  afe_sample3,
  output logic [5:0]  afe_rot0,
  output logic [5:0]  afe_rot1,
  output logic [5:0]  afe_rot2,
  output logic [5:0]  afe_rot3,

  output logic [47:0] dec_value,
  output logic [15:0] dec_symbol,
  output logic        dec_valid,

  output logic [31:0] bc_tx_data,
  output logic        bc_tx_valid,
  input  logic        bc_tx_ready,
  input  logic [31:0] bc_rx_data,
  input  logic        bc_rx_valid,
  output logic        bc_rx_ready,

  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // reset synchronisers
  logic core_rst_n;
  logic reg_rst_n;

  tte_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  tte_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n)
  );

  // lane port bundles
  logic [3:0]  lane_clock;
  logic [3:0]  lane_reset_n;
  logic [31:0] lane_sample;
  logic [23:0] lane_rot_code;

  assign lane_clock = {clk_lane3, clk_lane2, clk_lane1, clk_lane0};
  assign lane_reset_n = {rst_lane3_n, rst_lane2_n, rst_lane1_n, rst_lane0_n};
  assign lane_sample = {afe_sample3, afe_sample2, afe_sample1, afe_sample0};
  assign afe_rot0 = lane_rot_code[5:0];
  assign afe_rot1 = lane_rot_code[11:6];
  assign afe_rot2 = lane_rot_code[17:12];
  assign afe_rot3 = lane_rot_code[23:18];

  // configuration from the register file
  logic        cfg_enable;
  logic        cfg_restart;
  logic [8:0]  cfg_frame_period;
  logic [15:0] cfg_blind_length;
  logic [15:0] cfg_train_length;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [3:0]  cfg_mu_ffe_shift;
  logic [3:0]  cfg_mu_dfe_shift;
  logic [7:0]  cfg_rot_rate;
  logic [3:0]  cfg_rot_latency;
  logic [15:0] cfg_message_timeout;
  logic [3:0]  cfg_max_retry;
  logic        cfg_check_disable;
  logic [7:0]  message_check_failures;
  logic [3:0]  cfg_fail_limit;
  logic [15:0] cfg_ffe_init_main;
  logic [15:0] cfg_ffe_pre_tap;
  logic [7:0]  cfg_settle_length;

  // sequencer controls
  logic [3:0]  seq_state;
  logic        seq_data_mode;
  logic [7:0]  seq_failures;
  logic        seq_fallback_used;
  logic [19:0] seq_withhold;
  logic        seq_lane_clear;
  logic        seq_timing_enable;
  logic        seq_adapt_ffe;
  logic        seq_adapt_dfe;
  logic [1:0]  seq_buffer_mode;
  logic        seq_buffer_mark;
  logic        seq_buffer_flush;
  logic        seq_buffer_recenter;
  logic        seq_strobe_enable;
  logic        seq_deskew_apply;
  logic        seq_deskew_clear;
  logic        seq_output_enable;
  logic        seq_capture_arm;
  logic        seq_correlate_start;
  logic [8:0]  seq_correlate_period;
  logic        seq_watch_enable;
  logic        seq_snapshot_store;
  logic        seq_snapshot_restore;
  logic [2:0]  seq_snapshot_slot;
  logic        seq_message_send;
  logic [3:0]  seq_message_type;
  logic [1:0]  seq_message_lane;
  logic [7:0]  seq_message_argument;
  logic [63:0] seq_message_taps;

  // per-lane results
  logic [3:0]   ebuf_has_data;
  logic [3:0]   ebuf_down;
  logic [3:0]   ebuf_overflow;
  logic [3:0]   strobe_pop;
  logic         deskew_busy;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_mark;
  logic [47:0]  lane_value;
  logic [15:0]  lane_symbol;
  logic [31:0]  lane_phase;
  logic [63:0]  lane_freq;
  logic [255:0] lane_taps;
  logic [127:0] lane_coef_rdata;
  logic [2:0]   snapshot_coef_index;
  logic [3:0]   snapshot_coef_write;
  logic [31:0]  snapshot_coef_wdata;
  logic [3:0]   capture_done;
  logic [3:0]   corr_rd;
  logic [35:0]  corr_addr;
  logic [127:0] corr_data;
  logic [3:0]   corr_data_valid;
  logic [3:0]   window_req;
  logic [8:0]   window_addr;
  logic [3:0]   window_ack;
  logic [127:0] window_rdata;

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [5:0]   wr_gray;
    logic [255:0] wr_words;
    logic         overflow_lane;
    logic [5:0]   rd_gray;
    logic         overflow_clear;
    logic         read_ready;
    logic [5:0]   fill;
    logic         ebuf_valid;
    logic [7:0]   ebuf_sample;
    logic         ebuf_rot_step;
    logic         ebuf_rot_dir;
    logic [1:0]   ebuf_mode;
    logic         ebuf_mark;
    logic         rot_step;
    logic         rot_dir;
    logic [7:0]   out_raw;
    logic         capture_busy;

    tte_lane_capture u_capture (
      .clk_lane       (lane_clock[lane]),
      .rst_lane_n     (lane_reset_n[lane]),
      .test_mode      (test_mode),
      .rst_core_n     (rst_core_n),
      .read_ready     (read_ready),
      .sample         (lane_sample[8*lane +: 8]),
      .rd_gray        (rd_gray),
      .overflow_clear (overflow_clear),
      .wr_gray        (wr_gray),
      .wr_words       (wr_words),
      .overflow       (overflow_lane)
    );

    tte_ebuf_read u_ebuf (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .rst_lane_n     (lane_reset_n[lane]),
      .test_mode      (test_mode),
      .wr_gray        (wr_gray),
      .wr_words       (wr_words),
      .overflow_lane  (overflow_lane),
      .rd_gray        (rd_gray),
      .overflow_clear (overflow_clear),
      .rd_en          (strobe_pop[lane]),
      .mode_in        (seq_buffer_mode),
      .mark_in        (seq_buffer_mark),
      .flush          (seq_buffer_flush),
      .recenter       (seq_buffer_recenter),
      .rot_latency    (cfg_rot_latency),
      .rot_step       (rot_step),
      .rot_dir        (rot_dir),
      .has_data       (ebuf_has_data[lane]),
      .fill           (fill),
      .down           (ebuf_down[lane]),
      .overflow       (ebuf_overflow[lane]),
      .read_ready     (read_ready),
      .out_valid      (ebuf_valid),
      .out_sample     (ebuf_sample),
      .out_rot_step   (ebuf_rot_step),
      .out_rot_dir    (ebuf_rot_dir),
      .out_mode       (ebuf_mode),
      .out_mark       (ebuf_mark)
    );

    tte_lane #(
      .FFE_TAPS (FFE_TAPS)
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .in_valid      (ebuf_valid),
      .in_sample     (ebuf_sample),
      .in_rot_step   (ebuf_rot_step),
      .in_rot_dir    (ebuf_rot_dir),
      .in_mode       (ebuf_mode),
      .in_mark       (ebuf_mark),
      .clear         (seq_lane_clear),
      .adapt_ffe     (seq_adapt_ffe),
      .adapt_dfe     (seq_adapt_dfe),
      .timing_en     (seq_timing_enable),
      .kp_shift      (cfg_kp_shift),
      .ki_shift      (cfg_ki_shift),
      .mu_ffe_shift  (cfg_mu_ffe_shift),
      .mu_dfe_shift  (cfg_mu_dfe_shift),
      .rot_rate      (cfg_rot_rate),
      .ffe_init_main (cfg_ffe_init_main),
      .ffe_pre_tap   (cfg_ffe_pre_tap),
      .coef_index    (snapshot_coef_index),
      .coef_rdata    (lane_coef_rdata[32*lane +: 32]),
      .coef_write    (snapshot_coef_write[lane]),
      .coef_wdata    (snapshot_coef_wdata),
      .out_valid     (lane_valid[lane]),
      .out_mark      (lane_mark[lane]),
      .out_value     (lane_value[12*lane +: 12]),
      .out_symbol    (lane_symbol[4*lane +: 4]),
      .out_raw       (out_raw),
      .out_phase     (lane_phase[8*lane +: 8]),
      .dfe_taps_q    (lane_taps[64*lane +: 64]),
      .rot_code      (lane_rot_code[6*lane +: 6]),
      .rot_step      (rot_step),
      .rot_dir       (rot_dir),
      .freq          (lane_freq[16*lane +: 16])
    );

    tte_window u_window (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .in_valid        (lane_valid[lane]),
      .in_mark         (lane_mark[lane]),
      .in_raw          (out_raw),
      .in_phase        (lane_phase[8*lane +: 8]),
      .in_value        (lane_value[12*lane +: 12]),
      .in_symbol       (lane_symbol[4*lane +: 4]),
      .capture_arm     (seq_capture_arm),
      .capture_cancel  (seq_buffer_flush),
      .capture_busy    (capture_busy),
      .capture_done    (capture_done[lane]),
      .corr_rd         (corr_rd[lane]),
      .corr_addr       (corr_addr[9*lane +: 9]),
      .corr_data       (corr_data[32*lane +: 32]),
      .corr_data_valid (corr_data_valid[lane]),
      .host_req        (window_req[lane]),
      .host_addr       (window_addr),
      .host_ack        (window_ack[lane]),
      .host_rdata      (window_rdata[32*lane +: 32])
    );
  end

  // strobe, deskew and east output
  tte_deskew u_deskew (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .enable        (seq_strobe_enable),
    .has_data      (ebuf_has_data),
    .apply         (seq_deskew_apply),
    .withhold      (seq_withhold),
    .clear         (seq_deskew_clear),
    .rd_en         (strobe_pop),
    .busy          (deskew_busy),
    .lane_valid    (lane_valid),
    .lane_value    (lane_value),
    .lane_symbol   (lane_symbol),
    .output_enable (seq_output_enable),
    .dec_value     (dec_value),
    .dec_symbol    (dec_symbol),
    .dec_valid     (dec_valid)
  );

  // training control
  logic        correlate_done;
  logic [3:0]  correlate_found;
  logic [35:0] correlate_frame_start;
  logic        frame_normal;
  logic        frame_marked;
  logic        snapshot_busy;
  logic        snapshot_done;
  logic        message_busy;
  logic        message_done;
  logic        message_ok;
  logic [31:0] message_status;

  tte_correlator u_correlator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (seq_correlate_start),
    .frame_period    (seq_correlate_period),
    .corr_rd         (corr_rd),
    .corr_addr       (corr_addr),
    .corr_data       (corr_data),
    .corr_data_valid (corr_data_valid),
    .done            (correlate_done),
    .found           (correlate_found),
    .frame_start     (correlate_frame_start),
    .watch_en        (seq_watch_enable),
    .lane_valid      (lane_valid),
    .lane_mark       (lane_mark),
    .lane_symbol     (lane_symbol),
    .frame_normal    (frame_normal),
    .frame_marked    (frame_marked)
  );

  tte_sequencer u_sequencer (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .enable                (cfg_enable),
    .restart               (cfg_restart),
    .frame_period          (cfg_frame_period),
    .blind_length          (cfg_blind_length),
    .train_length          (cfg_train_length),
    .settle_length         (cfg_settle_length),
    .fail_limit            (cfg_fail_limit),
    .state                 (seq_state),
    .data_mode             (seq_data_mode),
    .failures              (seq_failures),
    .fallback_used         (seq_fallback_used),
    .withhold              (seq_withhold),
    .lane_down             (ebuf_down),
    .lane_overflow         (ebuf_overflow),
    .lane_clear            (seq_lane_clear),
    .timing_enable         (seq_timing_enable),
    .adapt_ffe             (seq_adapt_ffe),
    .adapt_dfe             (seq_adapt_dfe),
    .lane_valid            (lane_valid),
    .lane_mark             (lane_mark),
    .buffer_mode           (seq_buffer_mode),
    .buffer_mark           (seq_buffer_mark),
    .buffer_flush          (seq_buffer_flush),
    .buffer_recenter       (seq_buffer_recenter),
    .strobe_enable         (seq_strobe_enable),
    .pop                   (strobe_pop),
    .deskew_apply          (seq_deskew_apply),
    .deskew_clear          (seq_deskew_clear),
    .deskew_busy           (deskew_busy),
    .output_enable         (seq_output_enable),
    .capture_arm           (seq_capture_arm),
    .capture_done          (capture_done),
    .correlate_start       (seq_correlate_start),
    .correlate_period      (seq_correlate_period),
    .correlate_done        (correlate_done),
    .correlate_found       (correlate_found),
    .correlate_frame_start (correlate_frame_start),
    .watch_enable          (seq_watch_enable),
    .frame_normal          (frame_normal),
    .frame_marked          (frame_marked),
    .snapshot_store        (seq_snapshot_store),
    .snapshot_restore      (seq_snapshot_restore),
    .snapshot_slot         (seq_snapshot_slot),
    .snapshot_busy         (snapshot_busy),
    .snapshot_done         (snapshot_done),
    .message_send          (seq_message_send),
    .message_type          (seq_message_type),
    .message_lane          (seq_message_lane),
    .message_argument      (seq_message_argument),
    .message_taps          (seq_message_taps),
    .lane_taps             (lane_taps),
    .message_busy          (message_busy),
    .message_done          (message_done),
    .message_ok            (message_ok)
  );

  // host access paths
  logic        bus_req;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        snapshot_req;
  logic        snapshot_write;
  logic [7:0]  snapshot_addr;
  logic [31:0] snapshot_wdata;
  logic        snapshot_ack;
  logic [31:0] snapshot_rdata;
  logic        message_req;
  logic [7:0]  message_addr;
  logic        message_ack;
  logic [31:0] message_rdata;

  tte_snapshot u_snapshot (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .store      (seq_snapshot_store),
    .restore    (seq_snapshot_restore),
    .slot       (seq_snapshot_slot),
    .busy       (snapshot_busy),
    .done       (snapshot_done),
    .coef_index (snapshot_coef_index),
    .coef_rdata (lane_coef_rdata),
    .coef_write (snapshot_coef_write),
    .coef_wdata (snapshot_coef_wdata),
    .host_req   (snapshot_req),
    .host_write (snapshot_write),
    .host_addr  (snapshot_addr),
    .host_wdata (snapshot_wdata),
    .host_ack   (snapshot_ack),
    .host_rdata (snapshot_rdata)
  );

  tte_tap_transfer u_tap_transfer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .send        (seq_message_send),
    .msg_type    (seq_message_type),
    .msg_lane    (seq_message_lane),
    .msg_arg     (seq_message_argument),
    .taps_q      (seq_message_taps),
    .busy        (message_busy),
    .done        (message_done),
    .ok          (message_ok),
    .timeout     (cfg_message_timeout),
    .max_retry   (cfg_max_retry),
    .check_disable (cfg_check_disable),
    .bc_tx_data  (bc_tx_data),
    .bc_tx_valid (bc_tx_valid),
    .bc_tx_ready (bc_tx_ready),
    .bc_rx_data  (bc_rx_data),
    .bc_rx_valid (bc_rx_valid),
    .bc_rx_ready (bc_rx_ready),
    .msg_status  (message_status),
    .check_failures (message_check_failures),
    .host_req    (message_req),
    .host_addr   (message_addr),
    .host_ack    (message_ack),
    .host_rdata  (message_rdata)
  );

  tte_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .enable          (cfg_enable),
    .restart         (cfg_restart),
    .frame_period    (cfg_frame_period),
    .blind_length    (cfg_blind_length),
    .train_length    (cfg_train_length),
    .kp_shift        (cfg_kp_shift),
    .ki_shift        (cfg_ki_shift),
    .mu_ffe_shift    (cfg_mu_ffe_shift),
    .mu_dfe_shift    (cfg_mu_dfe_shift),
    .rot_rate        (cfg_rot_rate),
    .rot_latency     (cfg_rot_latency),
    .message_timeout (cfg_message_timeout),
    .max_retry       (cfg_max_retry),
    .fail_limit      (cfg_fail_limit),
    .check_disable   (cfg_check_disable),
    .ffe_init_main   (cfg_ffe_init_main),
    .ffe_pre_tap     (cfg_ffe_pre_tap),
    .settle_length   (cfg_settle_length),
    .state           (seq_state),
    .data_mode       (seq_data_mode),
    .lane_down       (ebuf_down),
    .lane_overflow   (ebuf_overflow),
    .failures        (seq_failures),
    .fallback_used   (seq_fallback_used),
    .withhold        (seq_withhold),
    .frame_start     (correlate_frame_start),
    .message_status  (message_status),
    .check_failures  (message_check_failures),
    .rot_code        (lane_rot_code),
    .phase           (lane_phase),
    .integrator      (lane_freq),
    .snapshot_req    (snapshot_req),
    .snapshot_write  (snapshot_write),
    .snapshot_addr   (snapshot_addr),
    .snapshot_wdata  (snapshot_wdata),
    .snapshot_ack    (snapshot_ack),
    .snapshot_rdata  (snapshot_rdata),
    .message_req     (message_req),
    .message_addr    (message_addr),
    .message_ack     (message_ack),
    .message_rdata   (message_rdata),
    .window_req      (window_req),
    .window_addr     (window_addr),
    .window_ack      (window_ack),
    .window_rdata    (window_rdata)
  );

  tte_reg_bridge u_reg_bridge (
    .clk_reg    (clk_reg),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata)
  );

endmodule
