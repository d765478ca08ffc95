`timescale 1ns/1ps

module fourstate_tb;

  localparam integer FRAME_PERIOD = 127;
  localparam integer MAX_SYMBOLS = 40000;
  localparam integer ACK_DELAY = 20;

  // ports
  reg         clk_core = 1'b0;
  reg         clk_reg = 1'b0;
  reg  [3:0]  clk_lane = 4'b0000;
  reg         rst_core_n = 1'b0;
  reg         rst_reg_n = 1'b0;
  reg  [3:0]  rst_lane_n = 4'b0000;
  reg  [7:0]  afe_sample0 = 8'd0;
  reg  [7:0]  afe_sample1 = 8'd0;
  reg  [7:0]  afe_sample2 = 8'd0;
  reg  [7:0]  afe_sample3 = 8'd0;
  wire [5:0]  afe_rot0;
  wire [5:0]  afe_rot1;
  wire [5:0]  afe_rot2;
  wire [5:0]  afe_rot3;
  wire [47:0] dec_value;
  wire [15:0] dec_symbol;
  wire        dec_valid;
  wire [31:0] bc_tx_data;
  wire        bc_tx_valid;
  reg         bc_tx_ready = 1'b1;
  reg  [31:0] bc_rx_data = 32'd0;
  reg         bc_rx_valid = 1'b0;
  wire        bc_rx_ready;
  reg         reg_req = 1'b0;
  reg         reg_write = 1'b0;
  reg  [11:0] reg_addr = 12'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  tte dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_lane0   (clk_lane[0]),
    .clk_lane1   (clk_lane[1]),
    .clk_lane2   (clk_lane[2]),
    .clk_lane3   (clk_lane[3]),
    .rst_lane0_n (rst_lane_n[0]),
    .rst_lane1_n (rst_lane_n[1]),
    .rst_lane2_n (rst_lane_n[2]),
    .rst_lane3_n (rst_lane_n[3]),
    .afe_sample0 (afe_sample0),
    .afe_sample1 (afe_sample1),
    .afe_sample2 (afe_sample2),
    .afe_sample3 (afe_sample3),
    .afe_rot0    (afe_rot0),
    .afe_rot1    (afe_rot1),
    .afe_rot2    (afe_rot2),
    .afe_rot3    (afe_rot3),
    .dec_value   (dec_value),
    .dec_symbol  (dec_symbol),
    .dec_valid   (dec_valid),
    .bc_tx_data  (bc_tx_data),
    .bc_tx_valid (bc_tx_valid),
    .bc_tx_ready (bc_tx_ready),
    .bc_rx_data  (bc_rx_data),
    .bc_rx_valid (bc_rx_valid),
    .bc_rx_ready (bc_rx_ready),
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // options
  reg [8*16-1:0] bad;
  integer        clock_delay;
  integer        verbose;

  // clocks, held until clock_delay when the bad case releases the resets before them
  initial begin
    if (!$value$plusargs("bad=%s", bad)) bad = "none";
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    clock_delay = (bad == "early_release") ? 400 : 0;
  end

  initial begin
    #0.1;
    #(clock_delay);
    forever begin
      #4.0 clk_core = ~clk_core;
    end
  end

  initial begin
    #0.1;
    #(clock_delay + 1.3);
    forever begin
      #10.0 clk_reg = ~clk_reg;
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_clock
      initial begin
        #0.1;
        #(clock_delay + 0.7 + 2.3 * lane);
        forever begin
          #5.0 clk_lane[lane] = ~clk_lane[lane];
        end
      end
    end
  endgenerate

  // checks
  reg     armed = 1'b0;
  integer errors = 0;
  integer checks = 0;
  integer valid_words = 0;
  integer tx_words = 0;
  integer acks = 0;

  task report_unknown(input [8*24-1:0] name);
    begin
      errors = errors + 1;
      $display("%t ERROR %0s is unknown", $realtime, name);
      if (errors >= 20) begin
        $display("FOURSTATE FAIL");
        $fatal(1, "stopped after %0d errors", errors);
      end
    end
  endtask

  always #0.5 begin
    if (armed) begin
      checks = checks + 1;
      if ($isunknown(dec_valid)) report_unknown("dec_valid");
      if ($isunknown(bc_tx_valid)) report_unknown("bc_tx_valid");
      if ($isunknown(bc_rx_ready)) report_unknown("bc_rx_ready");
      if ($isunknown(reg_ack)) report_unknown("reg_ack");
      if ($isunknown(afe_rot0)) report_unknown("afe_rot0");
      if ($isunknown(afe_rot1)) report_unknown("afe_rot1");
      if ($isunknown(afe_rot2)) report_unknown("afe_rot2");
      if ($isunknown(afe_rot3)) report_unknown("afe_rot3");
      if (dec_valid === 1'b1 && $isunknown({dec_value, dec_symbol})) report_unknown("dec_value or dec_symbol");
      if (bc_tx_valid === 1'b1 && $isunknown(bc_tx_data)) report_unknown("bc_tx_data");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata");
    end
  end

  always @(posedge clk_core) begin
    if (armed && dec_valid === 1'b1) valid_words = valid_words + 1;
    if (armed && bc_tx_valid === 1'b1 && bc_tx_ready === 1'b1) tx_words = tx_words + 1;
  end

  always @(posedge clk_reg) begin
    if (armed && reg_ack === 1'b1) acks = acks + 1;
  end

  // clean channel, lane edge m samples symbol m - skew at 3.5 codes per level unit
  integer skew [0:3];
  integer levels [0:3][0:MAX_SYMBOLS-1];
  integer generated = 0;
  integer kind = 0;
  integer pending_training = -1;
  integer pending_data = 0;
  integer data_next = 0;
  integer taps [0:3][0:7];
  reg [14:0] prbs = 15'h7fff;
  reg [31:0] random_state = 32'h2468ace1;

  function prbs_bit(input dummy);
    begin
      prbs_bit = prbs[14] ^ prbs[13];
      prbs = {prbs[13:0], prbs_bit};
    end
  endfunction

  // levels in 1/128 of a level unit keep the precoder in integers
  task generate_symbol;
    integer k;
    integer index;
    integer n;
    integer j;
    integer value;
    begin
      k = generated;
      if (k % FRAME_PERIOD == 0) begin
        prbs = 15'h7fff;
        if (pending_data) begin
          kind = 2;
          pending_data = 0;
          data_next = 1;
        end else if (data_next) begin
          kind = 3;
          data_next = 0;
        end else if (pending_training >= 0) begin
          kind = pending_training;
          pending_training = -1;
        end
      end
      if (kind == 0) begin
        index = prbs_bit(0) ? 15 : 0;
        for (n = 0; n < 4; n = n + 1) levels[n][k] = 128 * (2 * index - 15);
      end else if (kind == 1 || kind == 2) begin
        index = 0;
        for (j = 0; j < 4; j = j + 1) index = index * 2 + prbs_bit(0);
        if (kind == 2) index = 15 - index;
        for (n = 0; n < 4; n = n + 1) levels[n][k] = 128 * (2 * index - 15);
      end else begin
        for (n = 0; n < 4; n = n + 1) begin
          random_state = random_state ^ (random_state << 13);
          random_state = random_state ^ (random_state >> 17);
          random_state = random_state ^ (random_state << 5);
          value = 128 * (2 * random_state[27:24] - 15);
          for (j = 1; j <= 8; j = j + 1) begin
            value = value - taps[n][j - 1] * levels[n][k - j] / 128;
          end
          levels[n][k] = value - 4096 * ((value + 2048) >>> 12);
        end
      end
      generated = generated + 1;
    end
  endtask

  function [7:0] adc(input integer level);
    integer code;
    begin
      code = (7 * level + 128) >>> 8;
      if (code > 127) code = 127;
      if (code < -128) code = -128;
      adc = code;
    end
  endfunction

  integer edges [0:3];

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_afe
      always @(posedge clk_lane[lane]) begin : sample
        integer k;
        k = edges[lane] - skew[lane];
        edges[lane] = edges[lane] + 1;
        if (k >= 0 && k < MAX_SYMBOLS) begin
          while (generated <= k) begin
            generate_symbol;
          end
          #1.0;
          case (lane)
            0: afe_sample0 = adc(levels[0][k]);
            1: afe_sample1 = adc(levels[1][k]);
            2: afe_sample2 = adc(levels[2][k]);
            default: afe_sample3 = adc(levels[3][k]);
          endcase
        end
      end
    end
  endgenerate

  // back channel
  reg [31:0] message [0:3];
  reg [31:0] accepted [0:3];
  integer    received = 0;
  integer    accepted_length = 0;
  integer    idle = 0;
  reg [31:0] response [0:15];
  integer    response_due [0:15];
  integer    response_head = 0;
  integer    response_tail = 0;
  integer    core_cycle = 0;
  integer    messages = 0;

  function [15:0] crc16(input integer length);
    integer w;
    integer b;
    reg     feedback;
    begin
      crc16 = 16'hffff;
      for (w = 0; w < length; w = w + 1) begin
        for (b = 31; b >= 0; b = b - 1) begin
          feedback = crc16[15] ^ message[w][b];
          crc16 = {crc16[14:0], 1'b0};
          if (feedback) crc16 = crc16 ^ 16'h1021;
        end
      end
    end
  endfunction

  // response check field, crc-12 over [31:12] (polynomial 0x391, initial value 0xFFF)
  function [11:0] response_check(input [19:0] payload);
    integer b;
    reg     feedback;
    begin
      response_check = 12'hfff;
      for (b = 19; b >= 0; b = b - 1) begin
        feedback = response_check[11] ^ payload[b];
        response_check = {response_check[10:0], 1'b0};
        if (feedback) response_check = response_check ^ 12'h391;
      end
    end
  endfunction

  task far_end_word(input [31:0] word);
    integer length;
    integer w;
    reg     good;
    reg     duplicate;
    begin
      if (received < 4) message[received] = word;
      received = received + 1;
      length = message[0][15:8] + 2;
      if (length > 4) begin
        $display("%t ERROR far end got a header for %0d words", $realtime, length);
        errors = errors + 1;
        received = 0;
      end else if (received == length) begin
        good = (word == {16'd0, crc16(length - 1)});
        duplicate = good && accepted_length == length;
        for (w = 0; w < length; w = w + 1) begin
          if (accepted[w] !== message[w]) duplicate = 1'b0;
        end
        messages = messages + 1;
        if (verbose > 0) begin
          $display("%t far end got type %0d lane %0d sequence %0d", $realtime, message[0][31:28], message[0][27:24],
                   message[0][23:16]);
        end
        if (good && !duplicate) begin
          for (w = 0; w < length; w = w + 1) accepted[w] = message[w];
          accepted_length = length;
          case (message[0][31:28])
            4'd1: pending_training = message[0][0];
            4'd2: begin
              for (w = 0; w < 4; w = w + 1) begin
                taps[message[0][25:24]][w] = $signed(message[1][31 - 8 * w -: 8]);
                taps[message[0][25:24]][4 + w] = $signed(message[2][31 - 8 * w -: 8]);
              end
            end
            4'd3: pending_data = 1;
            default: ;
          endcase
        end
        response[response_tail % 16][31:12] = {good ? 4'd8 : 4'd9, message[0][27:24], message[0][23:16], message[0][31:28]};
        response[response_tail % 16][11:0] = response_check(response[response_tail % 16][31:12]);
        response_due[response_tail % 16] = core_cycle + ACK_DELAY;
        response_tail = response_tail + 1;
        received = 0;
      end
    end
  endtask

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (bc_tx_valid === 1'b1 && bc_tx_ready) begin
      idle = 0;
      far_end_word(bc_tx_data);
    end else if (received > 0) begin
      idle = idle + 1;
      if (idle >= 16) received = 0;
    end
    if (bc_rx_valid && bc_rx_ready === 1'b1) begin
      bc_rx_valid <= 1'b0;
    end else if (!bc_rx_valid && response_head != response_tail && core_cycle >= response_due[response_head % 16]) begin
      bc_rx_data <= response[response_head % 16];
      bc_rx_valid <= 1'b1;
      response_head = response_head + 1;
    end
  end

  // register port
  task register_access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data);
    integer waited;
    begin
      @(posedge clk_reg);
      #1.0;
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      @(negedge clk_reg);
      while (reg_ack !== 1'b1 && waited < 2000) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        $display("%t ERROR no reg_ack for address %h", $realtime, address);
        errors = errors + 1;
      end
      read_data = reg_rdata;
      @(posedge clk_reg);
      #1.0;
      reg_req = 1'b0;
    end
  endtask

  reg [31:0] value;

  task register_write(input [11:0] address, input [31:0] data);
    begin
      register_access(1'b1, address, data, value);
    end
  endtask

  task register_read(input [11:0] address);
    begin
      register_access(1'b0, address, 32'd0, value);
      if (verbose > 0) $display("%t read %h: %h", $realtime, address, value);
    end
  endtask

  task enable_link;
    begin
      register_write(12'h004, 32'd256);
      register_write(12'h005, 32'd256);
      register_write(12'h001, 32'd1);
    end
  endtask

  task wait_data(input integer limit_us);
    integer waited;
    begin
      waited = 0;
      while (dut.seq_state !== 4'd13 && waited < limit_us * 10) begin
        #100.0;
        waited = waited + 1;
      end
      if (dut.seq_state !== 4'd13) begin
        $display("%t ERROR data mode not reached, state %0d", $realtime, dut.seq_state);
        errors = errors + 1;
      end else begin
        $display("%t data mode", $realtime);
      end
    end
  endtask

  task reset_lane(input integer which);
    begin
      #333.0;
      rst_lane_n[which] = 1'b0;
      #250.0;
      rst_lane_n[which] = 1'b1;
      $display("%t lane %0d reset applied and released", $realtime, which);
      #2000.0;
    end
  endtask

  // run
  integer n;
  integer k;

  initial begin
    skew[0] = 0;
    skew[1] = 3;
    skew[2] = 7;
    skew[3] = 12;
    for (n = 0; n < 4; n = n + 1) begin
      edges[n] = 0;
      for (k = 0; k < 8; k = k + 1) taps[n][k] = 0;
    end
    #0.2;
    if (bad != "none" && bad != "early_release") begin
      $display("FOURSTATE FAIL");
      $fatal(1, "unknown bad case %0s", bad);
    end

    // power-up reset with every clock running, or released before the clocks in the bad case
    if (bad == "early_release") begin
      #50.0;
      rst_lane_n = 4'hf;
      rst_core_n = 1'b1;
      rst_reg_n = 1'b1;
      #(clock_delay + 200.0);
      armed = 1'b1;
    end else begin
      #200.0;
      armed = 1'b1;
      #100.0;
      rst_lane_n = 4'hf;
      #40.0;
      rst_core_n = 1'b1;
      #20.0;
      rst_reg_n = 1'b1;
    end
    #200.0;

    register_read(12'h000);
    if (value !== 32'h54544501) begin
      $display("%t ERROR ID reads %h", $realtime, value);
      errors = errors + 1;
    end
    enable_link;
    wait_data(80);
    #3000.0;
    register_read(12'h002);
    register_read(12'h010);
    register_read(12'h100);
    register_read(12'h200);
    register_read(12'h800);

    // each lane reset alone in data mode and training
    for (n = 0; n < 4; n = n + 1) begin
      reset_lane(n);
    end
    wait_data(80);
    #2000.0;

    // register reset with a read in flight
    fork
      register_read(12'h002);
      begin
        @(posedge clk_reg);
        #15.0;
        rst_reg_n = 1'b0;
        #100.0;
        rst_reg_n = 1'b1;
        $display("%t register reset applied and released", $realtime);
      end
    join
    #1000.0;
    register_read(12'h00e);

    // core reset with the link in data mode, then training again
    rst_core_n = 1'b0;
    #200.0;
    rst_core_n = 1'b1;
    $display("%t core reset applied and released", $realtime);
    #1000.0;
    register_read(12'h002);
    enable_link;
    wait_data(80);
    #3000.0;
    register_read(12'h003);

    $display("%0d samples of the control outputs, %0d east words, %0d back-channel words, %0d register acknowledges",
             checks, valid_words, tx_words, acks);
    if (valid_words == 0 || tx_words == 0 || acks == 0) begin
      $display("ERROR a valid output was never high, so its data went unchecked");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("FOURSTATE FAIL");
      $fatal(1, "four-state run failed");
    end
  end

endmodule
