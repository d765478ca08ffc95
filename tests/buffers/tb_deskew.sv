`timescale 1ns/1ps

module tb_deskew;

  localparam real CORE_PERIOD = 8.0;

  int  errors;
  int  seed;
  real lane_period [4];
  int  skew [4];

  logic         clk_core;
  logic [3:0]   clk_lane;
  logic         rst_core_n;
  logic [3:0]   rst_lane_n;
  logic         core_rst_n;
  logic [7:0]   sample [4];
  logic [5:0]   wr_gray [4];
  logic [5:0]   rd_gray [4];
  logic [255:0] wr_words [4];
  logic [3:0]   overflow_lane;
  logic [3:0]   overflow_clear;
  logic         flush;
  logic         recenter;
  logic [3:0]   has_data;
  logic [5:0]   fill [4];
  logic [3:0]   down;
  logic [3:0]   overflow;
  logic [3:0]   out_valid;
  logic [7:0]   out_sample [4];
  logic [3:0]   rd_en;
  logic [3:0]   read_ready;
  logic         enable;
  logic         apply;
  logic [19:0]  withhold;
  logic         clear;
  logic         busy;
  logic [47:0]  lane_value;
  logic [15:0]  lane_symbol;
  logic         output_enable;
  logic [47:0]  dec_value;
  logic [15:0]  dec_symbol;
  logic         dec_valid;

  tte_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tte_lane_capture u_capture (
      .clk_lane       (clk_lane[lane]),
      .rst_lane_n     (rst_lane_n[lane]),
      .test_mode      (1'b0),
      .rst_core_n     (rst_core_n),
      .read_ready     (read_ready[lane]),
      .sample         (sample[lane]),
      .rd_gray        (rd_gray[lane]),
      .overflow_clear (overflow_clear[lane]),
      .wr_gray        (wr_gray[lane]),
      .wr_words       (wr_words[lane]),
      .overflow       (overflow_lane[lane])
    );

    tte_ebuf_read u_ebuf (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .rst_lane_n     (rst_lane_n[lane]),
      .test_mode      (1'b0),
      .wr_gray        (wr_gray[lane]),
      .wr_words       (wr_words[lane]),
      .overflow_lane  (overflow_lane[lane]),
      .rd_gray        (rd_gray[lane]),
      .overflow_clear (overflow_clear[lane]),
      .rd_en          (rd_en[lane]),
      .mode_in        (2'd2),
      .mark_in        (1'b0),
      .flush          (flush),
      .recenter       (recenter),
      .rot_latency    (4'd4),
      .rot_step       (1'b0),
      .rot_dir        (1'b0),
      .has_data       (has_data[lane]),
      .fill           (fill[lane]),
      .down           (down[lane]),
      .overflow       (overflow[lane]),
      .read_ready     (read_ready[lane]),
      .out_valid      (out_valid[lane]),
      .out_sample     (out_sample[lane]),
      .out_rot_step   (),
      .out_rot_dir    (),
      .out_mode       (),
      .out_mark       ()
    );

    assign lane_value[12*lane +: 12] = {{4{out_sample[lane][7]}}, out_sample[lane]};
    assign lane_symbol[4*lane +: 4] = out_sample[lane][3:0];

    // lane clock and afe, lane N sends symbol (edge count - skew N)
    longint lane_count;

    initial begin
      clk_lane[lane] = 1'b0;
      lane_count = 0;
      #(0.5 + 0.001 * ($urandom % 9000));
      forever begin
        clk_lane[lane] = 1'b1;
        #(lane_period[lane] / 2.0);
        clk_lane[lane] = 1'b0;
        #(lane_period[lane] / 2.0);
      end
    end

    always @(posedge clk_lane[lane]) begin
      automatic longint symbol = lane_count - longint'(skew[lane]);
      lane_count = lane_count + 1;
      #1.0;
      sample[lane] = symbol[7:0];
    end

    // every lane delivers its symbols in order
    logic [7:0] last_sample;
    logic       started;

    always @(negedge clk_core) begin
      if (flush || recenter || !core_rst_n) begin
        started = 1'b0;
      end else if (out_valid[lane]) begin
        if (started && out_sample[lane] != last_sample + 8'd1) begin
          fail($sformatf("lane %0d sample %0d after %0d", lane, out_sample[lane], last_sample));
        end
        started = 1'b1;
        last_sample = out_sample[lane];
      end
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  tte_deskew u_deskew (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .has_data      (has_data),
    .apply         (apply),
    .withhold      (withhold),
    .clear         (clear),
    .rd_en         (rd_en),
    .busy          (busy),
    .lane_valid    (out_valid),
    .lane_value    (lane_value),
    .lane_symbol   (lane_symbol),
    .output_enable (output_enable),
    .dec_value     (dec_value),
    .dec_symbol    (dec_symbol),
    .dec_valid     (dec_valid)
  );

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  // strobe and withholding, checked against a count kept here
  int  expected_count [4];
  int  strobes;
  int  core_cycles_seen;
  logic strobe;

  assign strobe = enable & (&has_data);

  always @(negedge clk_core) begin
    core_cycles_seen++;
    if (strobe) begin
      strobes++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (rd_en[lane] != (strobe && expected_count[lane] == 0)) begin
        fail($sformatf("lane %0d rd_en %0d with count %0d", lane, rd_en[lane], expected_count[lane]));
      end
    end
    if (busy != (expected_count[0] != 0 || expected_count[1] != 0 || expected_count[2] != 0 || expected_count[3] != 0)) begin
      fail("busy wrong");
    end
    if (enable && ((|overflow) || (|overflow_lane) || (|down))) begin
      fail($sformatf("overflow %b %b or lane down %b, fill %0d %0d %0d %0d", overflow, overflow_lane, down, fill[0], fill[1], fill[2], fill[3]));
    end
  end

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (clear) begin
        expected_count[lane] <= 0;
      end else if (apply) begin
        expected_count[lane] <= int'(withhold[5*lane +: 5]);
      end else if (strobe && expected_count[lane] != 0) begin
        expected_count[lane] <= expected_count[lane] - 1;
      end
    end
  end

  // east output: registered, and only with every lane valid and output enabled
  logic        expect_dec_valid;
  logic [47:0] expect_dec_value;
  logic [15:0] expect_dec_symbol;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      expect_dec_valid <= 1'b0;
      expect_dec_value <= '0;
      expect_dec_symbol <= '0;
    end else begin
      expect_dec_valid <= output_enable & (&out_valid);
      if (output_enable & (&out_valid)) begin
        expect_dec_value <= lane_value;
        expect_dec_symbol <= lane_symbol;
      end
    end
  end

  always @(negedge clk_core) begin
    if (core_rst_n && (dec_valid != expect_dec_valid || dec_value != expect_dec_value || dec_symbol != expect_dec_symbol)) begin
      fail("east output register");
    end
  end

  // aligned: every valid symbol is the same on all four lanes
  logic check_aligned;
  int   aligned_words;

  always @(negedge clk_core) begin
    if (check_aligned && (|out_valid)) begin
      if (out_valid != 4'hf || out_sample[1] != out_sample[0] || out_sample[2] != out_sample[0] || out_sample[3] != out_sample[0]) begin
        fail($sformatf("not aligned: %0d %0d %0d %0d valid %b", out_sample[0], out_sample[1], out_sample[2], out_sample[3], out_valid));
      end
      aligned_words++;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // symbol offsets of the lanes on one strobe, relative to lane 0
  task automatic measure_offsets(output int offset [4]);
    wait (&out_valid);
    @(negedge clk_core);
    wait (&out_valid);
    for (int lane = 0; lane < 4; lane++) begin
      offset[lane] = int'($signed(8'(out_sample[lane] - out_sample[0])));
    end
  endtask

  task automatic withhold_from(input int offset [4], output logic [19:0] counts, output int spread);
    int latest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (offset[lane] < latest) latest = offset[lane];
    end
    spread = 0;
    for (int lane = 0; lane < 4; lane++) begin
      counts[5*lane +: 5] = 5'(offset[lane] - latest);
      if (offset[lane] - latest > spread) spread = offset[lane] - latest;
    end
  endtask

  initial begin
    logic [19:0] counts;
    int offset [4];
    int offset_after [4];
    int spread;
    int strobes_before;
    int cycles_before;

    errors = 0;
    strobes = 0;
    core_cycles_seen = 0;
    aligned_words = 0;
    check_aligned = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      expected_count[lane] = 0;
    end
    rst_core_n = 1'b0;
    rst_lane_n = 4'h0;
    flush = 1'b0;
    recenter = 1'b0;
    enable = 1'b0;
    apply = 1'b0;
    withhold = '0;
    clear = 1'b0;
    output_enable = 1'b0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // locked lanes: one symbol rate, own phase and line skew (lane 2 at 16 symbols)
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = 10.0;
      skew[lane] = (lane == 2) ? 16 : (lane == 0) ? 0 : int'($urandom % 16);
    end

    #50.0;
    rst_lane_n = 4'hf;
    #30.0;
    rst_core_n = 1'b1;
    core_cycles(20);
    enable = 1'b1;
    core_cycles(100);
    @(negedge clk_core);
    flush = 1'b1;
    @(negedge clk_core);
    flush = 1'b0;
    core_cycles(50);

    // deskew with the strobe throttled while the counts run
    measure_offsets(offset);
    withhold_from(offset, counts, spread);
    if (spread < 15 || spread > 18) begin
      fail($sformatf("measured spread %0d", spread));
    end
    @(negedge clk_core);
    withhold = counts;
    @(negedge clk_core);
    apply = 1'b1;
    @(negedge clk_core);
    apply = 1'b0;
    while (busy) begin
      @(negedge clk_core);
      enable = ($urandom % 4) != 0;
    end
    enable = 1'b1;
    core_cycles(3);
    check_aligned = 1'b1;

    // steady state: strobe about 4 in 5 and the east port
    strobes_before = strobes;
    cycles_before = core_cycles_seen;
    for (int block = 0; block < 20; block++) begin
      output_enable = 1'b1;
      core_cycles(400 + $urandom % 100);
      output_enable = 1'b0;
      core_cycles(30);
    end
    output_enable = 1'b1;
    $display("strobe ratio %0.4f over %0d cycles, withhold %0d %0d %0d %0d",
             real'(strobes - strobes_before) / real'(core_cycles_seen - cycles_before),
             core_cycles_seen - cycles_before, counts[4:0], counts[9:5], counts[14:10], counts[19:15]);
    if (strobes - strobes_before < (core_cycles_seen - cycles_before) * 79 / 100 ||
        strobes - strobes_before > (core_cycles_seen - cycles_before) * 81 / 100) begin
      fail("strobe ratio not 4 in 5");
    end

    // full range after a recenter: each lane falls back by exactly its count
    check_aligned = 1'b0;
    @(negedge clk_core);
    recenter = 1'b1;
    @(negedge clk_core);
    recenter = 1'b0;
    core_cycles(20);
    measure_offsets(offset);
    @(negedge clk_core);
    withhold = {5'd13, 5'd7, 5'd0, 5'd20};
    apply = 1'b1;
    @(negedge clk_core);
    apply = 1'b0;
    wait (!busy);
    core_cycles(40);
    measure_offsets(offset_after);
    for (int lane = 0; lane < 4; lane++) begin
      if (offset_after[lane] - offset[lane] != -(int'(withhold[5*lane +: 5]) - int'(withhold[4:0]))) begin
        fail($sformatf("lane %0d moved from %0d to %0d", lane, offset[lane], offset_after[lane]));
      end
    end

    // clear in the middle of a withhold stops it at once
    @(negedge clk_core);
    recenter = 1'b1;
    @(negedge clk_core);
    recenter = 1'b0;
    core_cycles(20);
    @(negedge clk_core);
    withhold = {5'd10, 5'd10, 5'd0, 5'd10};
    apply = 1'b1;
    @(negedge clk_core);
    apply = 1'b0;
    core_cycles(4);
    @(negedge clk_core);
    clear = 1'b1;
    @(negedge clk_core);
    clear = 1'b0;
    if (busy) begin
      fail("busy after clear");
    end
    core_cycles(20);

    // enable low stops every read
    @(negedge clk_core);
    enable = 1'b0;
    core_cycles(6);
    if (|out_valid) begin
      fail("read with the strobe disabled");
    end
    enable = 1'b1;
    core_cycles(200);

    $display("test=deskew aligned_words=%0d errors=%0d", aligned_words, errors);
    if (aligned_words < 7000) begin
      fail("too few aligned words");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
