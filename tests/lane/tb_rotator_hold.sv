`timescale 1ns / 1ps

module tb_rotator_hold;

  localparam real CORE_PERIOD = 8.0;
  localparam real AFE_ROTATOR_DELAY = 12.0;
  localparam real ROTATOR_STEP = 10.0 / 64.0;
  localparam int  HOLD_FILL = 28;

  logic         clk_core = 1'b0;
  logic         clk_lane = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_lane_n = 1'b0;
  logic         core_rst_n;
  logic [7:0]   sample = '0;
  logic [5:0]   wr_gray;
  logic [255:0] wr_words;
  logic         overflow_lane;
  logic [5:0]   rd_gray;
  logic         overflow_clear;
  logic         rd_en;
  logic         has_data;
  logic [5:0]   fill;
  logic         down;
  logic         overflow;
  logic         ebuf_valid;
  logic [7:0]   ebuf_sample;
  logic         ebuf_rot_step;
  logic         ebuf_rot_dir;
  logic [1:0]   ebuf_mode;
  logic         ebuf_mark;
  logic         clear = 1'b0;
  logic         coef_write = 1'b0;
  logic [31:0]  coef_wdata = '0;
  logic [31:0]  coef_rdata;
  logic         out_valid;
  logic         out_mark;
  logic [11:0]  out_value;
  logic [3:0]   out_symbol;
  logic [7:0]   out_raw;
  logic [7:0]   out_phase;
  logic [63:0]  dfe_taps_q;
  logic [5:0]   rot_code;
  logic         rot_step;
  logic         rot_dir;
  logic [15:0]  freq;
  logic         read_ready;

  int errors = 0;
  int issued = 0;
  int applied = 0;
  int tag_count = 0;
  bit strobe_run = 1'b0;
  int strobe_phase = 0;

  tte_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tte_lane_capture u_capture (
    .clk_lane       (clk_lane),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (1'b0),
    .rst_core_n     (rst_core_n),
    .read_ready     (read_ready),
    .sample         (sample),
    .rd_gray        (rd_gray),
    .overflow_clear (overflow_clear),
    .wr_gray        (wr_gray),
    .wr_words       (wr_words),
    .overflow       (overflow_lane)
  );

  tte_ebuf_read u_ebuf (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rst_lane_n     (rst_lane_n),
    .test_mode      (1'b0),
    .wr_gray        (wr_gray),
    .wr_words       (wr_words),
    .overflow_lane  (overflow_lane),
    .rd_gray        (rd_gray),
    .overflow_clear (overflow_clear),
    .rd_en          (rd_en),
    .mode_in        (2'd1),
    .mark_in        (1'b0),
    .flush          (1'b0),
    .recenter       (1'b0),
    .rot_latency    (4'd4),
    .rot_step       (rot_step),
    .rot_dir        (rot_dir),
    .has_data       (has_data),
    .fill           (fill),
    .down           (down),
    .overflow       (overflow),
    .read_ready     (read_ready),
    .out_valid      (ebuf_valid),
    .out_sample     (ebuf_sample),
    .out_rot_step   (ebuf_rot_step),
    .out_rot_dir    (ebuf_rot_dir),
    .out_mode       (ebuf_mode),
    .out_mark       (ebuf_mark)
  );

  // frequency held as in REQ_PAM2 and REQ_PAM16: timing and adaptation off
  tte_lane u_lane (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .in_valid     (ebuf_valid),
    .in_sample    (ebuf_sample),
    .in_rot_step  (ebuf_rot_step),
    .in_rot_dir   (ebuf_rot_dir),
    .in_mode      (ebuf_mode),
    .in_mark      (ebuf_mark),
    .clear        (clear),
    .adapt_ffe    (1'b0),
    .adapt_dfe    (1'b0),
    .timing_en    (1'b0),
    .kp_shift     (4'd6),
    .ki_shift     (4'd5),
    .mu_ffe_shift (4'd12),
    .mu_dfe_shift (4'd12),
    .rot_rate     (8'd32),
    .ffe_init_main(16'd18725),
    .ffe_pre_tap  (16'd0),
    .coef_index   (3'd7),
    .coef_rdata   (coef_rdata),
    .coef_write   (coef_write),
    .coef_wdata   (coef_wdata),
    .out_valid    (out_valid),
    .out_mark     (out_mark),
    .out_value    (out_value),
    .out_symbol   (out_symbol),
    .out_raw      (out_raw),
    .out_phase    (out_phase),
    .dfe_taps_q   (dfe_taps_q),
    .rot_code     (rot_code),
    .rot_step     (rot_step),
    .rot_dir      (rot_dir),
    .freq         (freq)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // clocks, and the afe applying each code change to the first lane edge
  // AFE_ROTATOR_DELAY after the core edge that launched it
  real lane_shift = 0.0;
  real apply_time = 0.0;
  bit  shift_waiting = 1'b0;
  bit  shift_dir = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever begin
      clk_lane = 1'b1;
      #5.0;
      clk_lane = 1'b0;
      #(5.0 + lane_shift);
      lane_shift = 0.0;
    end
  end

  always @(posedge clk_lane) begin
    if (shift_waiting && $realtime >= apply_time) begin
      shift_waiting = 1'b0;
      lane_shift = shift_dir ? ROTATOR_STEP : -ROTATOR_STEP;
    end
    #1.0;
    sample = sample + 8'd1;
  end

  always @(posedge clk_core) begin
    if (rot_step) begin
      shift_waiting = 1'b1;
      shift_dir = rot_dir;
      apply_time = $realtime - CORE_PERIOD + AFE_ROTATOR_DELAY;
    end
  end

  // strobe: 4 cycles in 5 while the buffer is nearly full
  assign rd_en = strobe_run && has_data && fill >= 6'(HOLD_FILL) && strobe_phase != 0;

  always @(posedge clk_core) begin
    strobe_phase <= (strobe_phase + 1) % 5;
  end

  // each step leaves the phase once, with its own tag, before the next step
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      if (rot_step) begin
        issued++;
      end
      if (u_lane.phase_step) begin
        applied++;
      end
      if (ebuf_rot_step) begin
        tag_count++;
      end
    end
  end

  int lost = 0;

  always @(negedge clk_core) begin
    if (core_rst_n && (issued - applied < 0 || issued - applied > lost + 1)) begin
      fail($sformatf("%0d steps issued, %0d taken out of the phase, %0d lost", issued, applied, lost));
    end
  end

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic write_integrator(input int value);
    @(posedge clk_core);
    #1.0;
    coef_write = 1'b1;
    coef_wdata = {16'(value), 16'd0};
    @(posedge clk_core);
    #1.0;
    coef_write = 1'b0;
  endtask

  initial begin
    string test_name;
    int integrator;
    int cycles;
    int issued_before;
    if (!$value$plusargs("test=%s", test_name)) test_name = "hold";
    if (!$value$plusargs("integrator=%d", integrator)) integrator = 3355;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    $display("test=%s integrator=%0d", test_name, integrator);

    #100.0;
    rst_lane_n = 1'b1;
    #37.0;
    rst_core_n = 1'b1;
    core_cycles(20);
    @(posedge clk_core);
    #1.0;
    clear = 1'b1;
    @(posedge clk_core);
    #1.0;
    clear = 1'b0;
    write_integrator(integrator);
    strobe_run = 1'b1;

    if (test_name == "hold") begin
      core_cycles(cycles);
    end else if (test_name == "lane_reset") begin
      // the read side drops a pending tag, and the rotator must go on stepping
      core_cycles(cycles / 2);
      wait (u_ebuf.tag_valid);
      @(negedge clk_core);
      rst_lane_n = 1'b0;
      lost = 1;
      #200.0;
      rst_lane_n = 1'b1;
      issued_before = issued;
      core_cycles(cycles / 2);
      if (issued - issued_before < 20) begin
        fail($sformatf("%0d steps after the lane reset", issued - issued_before));
      end
    end else begin
      fail({"unknown test ", test_name});
    end

    // drain: the phase walks back inside +/-3 and every pending step completes
    write_integrator(0);
    core_cycles(3000);
    if (issued - applied != lost) begin
      fail($sformatf("after the drain %0d steps issued, %0d taken out of the phase", issued, applied));
    end
    if (tag_count != applied) begin
      fail($sformatf("%0d tagged samples, %0d steps taken out of the phase", tag_count, applied));
    end
    if (issued < 100) begin
      fail($sformatf("only %0d steps", issued));
    end
    if ($signed(out_phase) > 3 || $signed(out_phase) < -3) begin
      fail($sformatf("phase %0d after the drain", $signed(out_phase)));
    end
    $display("steps issued %0d, tagged %0d, taken out of the phase %0d, lost %0d, errors %0d",
             issued, tag_count, applied, lost, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
