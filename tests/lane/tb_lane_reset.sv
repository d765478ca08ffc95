`timescale 1ns / 1ps

module tb_lane_reset;

  localparam real CORE_PERIOD = 8.0;
  localparam int  LOOP_CYCLES = 11;

  logic        clk = 1'b0;
  logic        clock_run = 1'b1;
  logic        rst_core_n = 1'b0;
  logic        core_rst_n;
  logic        in_valid = 1'b0;
  logic [7:0]  in_sample = '0;
  logic [31:0] coef_rdata;
  logic        out_valid;
  logic        out_mark;
  logic [11:0] out_value;
  logic [3:0]  out_symbol;
  logic [7:0]  out_raw;
  logic [7:0]  out_phase;
  logic [63:0] dfe_taps_q;
  logic [5:0]  rot_code;
  logic        rot_step;
  logic        rot_dir;
  logic [15:0] freq;

  int errors = 0;
  int compared = 0;

  tte_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  tte_lane dut (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_sample    (in_sample),
    .in_rot_step  (1'b0),
    .in_rot_dir   (1'b0),
    .in_mode      (2'd1),
    .in_mark      (1'b0),
    .clear        (1'b0),
    .adapt_ffe    (1'b1),
    .adapt_dfe    (1'b1),
    .timing_en    (1'b1),
    .kp_shift     (4'd6),
    .ki_shift     (4'd5),
    .mu_ffe_shift (4'd12),
    .mu_dfe_shift (4'd12),
    .rot_rate     (8'd32),
    .ffe_init_main(16'd18725),
    .ffe_pre_tap  (16'd0),
    .coef_index   (3'd0),
    .coef_rdata   (coef_rdata),
    .coef_write   (1'b0),
    .coef_wdata   (32'd0),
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

  // core clock, stopped low while clock_run is low
  always begin
    #(CORE_PERIOD / 2.0);
    if (clock_run || clk) begin
      clk = ~clk;
    end
  end

  // pops: the 4-in-5 strobe, and none while the read side is in reset or
  // refilling after it, as the elastic buffer gives them
  int strobe_phase = 0;
  int refill = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      refill <= 6;
    end else begin
      strobe_phase <= (strobe_phase + 1) % 5;
      if (refill != 0) begin
        refill <= refill - 1;
        in_valid <= 1'b0;
      end else begin
        in_valid <= strobe_phase != 0;
        in_sample <= in_sample + 8'd37;
      end
    end
  end

  // every nco load comes from a pop made after the last reset, exactly
  // LOOP_CYCLES - 1 cycles before it
  logic [LOOP_CYCLES-2:0] pops_since_reset;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pops_since_reset <= '0;
    end else begin
      if (dut.nco_load !== pops_since_reset[LOOP_CYCLES-2]) begin
        fail($sformatf("nco load %b, pop of %0d cycles before %b", dut.nco_load, LOOP_CYCLES - 1,
                       pops_since_reset[LOOP_CYCLES-2]));
      end
      compared++;
      pops_since_reset <= {pops_since_reset[LOOP_CYCLES-3:0], in_valid};
    end
  end

  task automatic run_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // rst_core_n low for width ns, starting offset ns after a rising clk edge
  task automatic short_reset(input real offset, input real width);
    @(posedge clk);
    #(offset);
    rst_core_n = 1'b0;
    #(width);
    rst_core_n = 1'b1;
    run_cycles(100);
  endtask

  // reset applied while clk_core is stopped, released cycles edges after it starts
  task automatic stopped_reset(input int cycles);
    @(negedge clk);
    clock_run = 1'b0;
    #(3 * CORE_PERIOD);
    rst_core_n = 1'b0;
    #(2 * CORE_PERIOD);
    clock_run = 1'b1;
    run_cycles(cycles);
    #(CORE_PERIOD / 4.0);
    rst_core_n = 1'b1;
    run_cycles(100);
  endtask

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "short";
    end
    $display("test=%s", test_name);

    rst_core_n = 1'b0;
    #(5 * CORE_PERIOD);
    rst_core_n = 1'b1;
    run_cycles(60);

    if (test_name == "short") begin
      // 6.1 ns pulses at every offset: no edge or one edge inside
      for (int offset = 0; offset < 16; offset++) begin
        short_reset(0.25 + 0.5 * offset, 6.1);
      end
      // pulses with 1 to 12 edges inside
      for (int edges = 1; edges <= 12; edges++) begin
        short_reset(1.0, edges * CORE_PERIOD - 2.0);
      end
    end else if (test_name == "stopped") begin
      for (int cycles = 1; cycles <= 6; cycles++) begin
        stopped_reset(cycles);
      end
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    if (compared < 500) begin
      fail($sformatf("only %0d cycles compared", compared));
    end
    $display("%0d cycles compared, %0d errors", compared, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
