`timescale 1ns/1ps

module tb_window;

  localparam int FRAME = 127;

  int errors;
  int seed;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_mark;
  logic [7:0]  in_raw;
  logic [7:0]  in_phase;
  logic [11:0] in_value;
  logic [3:0]  in_symbol;
  logic        capture_arm;
  logic        capture_cancel;
  logic        capture_busy;
  logic        capture_done;
  logic        corr_rd;
  logic [8:0]  corr_addr;
  logic [31:0] corr_data;
  logic        corr_data_valid;
  logic        host_req;
  logic [8:0]  host_addr;
  logic        host_ack;
  logic [31:0] host_rdata;

  tte_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_mark         (in_mark),
    .in_raw          (in_raw),
    .in_phase        (in_phase),
    .in_value        (in_value),
    .in_symbol       (in_symbol),
    .capture_arm     (capture_arm),
    .capture_cancel  (capture_cancel),
    .capture_busy    (capture_busy),
    .capture_done    (capture_done),
    .corr_rd         (corr_rd),
    .corr_addr       (corr_addr),
    .corr_data       (corr_data),
    .corr_data_valid (corr_data_valid),
    .host_req        (host_req),
    .host_addr       (host_addr),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #4.0;
      clk = ~clk;
    end
  end

  function automatic logic [31:0] word_of(input int symbol);
    logic [11:0] value = 12'(symbol) ^ 12'h5a5;
    return {8'(symbol), value, 4'(symbol), 8'(symbol * 3)};
  endfunction

  // symbol source: about 4 valid cycles in 5, a mark every frame
  int symbol_count;

  always @(negedge clk) begin
    if (rst_n && ($urandom % 5) != 0) begin
      automatic logic [31:0] word = word_of(symbol_count);
      in_valid = 1'b1;
      in_mark = (symbol_count % FRAME) == 0;
      {in_raw, in_value, in_symbol, in_phase} = word;
      symbol_count++;
    end else begin
      in_valid = 1'b0;
      in_mark = 1'b0;
    end
  end

  // reference of the window: capture starts at the first mark in or after the arm cycle
  logic [31:0] expected [512];
  logic        model_armed;
  int          model_index;
  logic        model_writing;
  int          captured_first;

  always @(posedge clk) begin
    if (capture_cancel) begin
      model_armed = 1'b0;
      model_writing = 1'b0;
    end
    if (capture_arm) begin
      model_armed = 1'b1;
      model_writing = 1'b0;
    end
    if (in_valid && in_mark && model_armed) begin
      model_armed = 1'b0;
      model_writing = 1'b1;
      model_index = 0;
      captured_first = symbol_count - 1;
    end
    if (in_valid && model_writing) begin
      expected[model_index] = {in_raw, in_value, in_symbol, in_phase};
      model_index++;
      if (model_index == 512) begin
        model_writing = 1'b0;
      end
    end
  end

  // correlator reads return after exactly two cycles
  logic [8:0] corr_pipe [2];
  logic [1:0] corr_valid_pipe;
  int         corr_checked;

  always @(posedge clk) begin
    if (corr_valid_pipe[1] != corr_data_valid) begin
      fail("corr_data_valid not two cycles after corr_rd");
    end
    if (corr_data_valid && corr_data !== expected[corr_pipe[1]]) begin
      fail($sformatf("correlator read %0d gave %h, expected %h", corr_pipe[1], corr_data, expected[corr_pipe[1]]));
    end
    if (corr_data_valid) begin
      corr_checked++;
    end
    corr_pipe[1] <= corr_pipe[0];
    corr_pipe[0] <= corr_addr;
    corr_valid_pipe <= {corr_valid_pipe[0], corr_rd};
  end

  // host reads wait for the correlator and for a capture, and then see the new content
  int host_wait;
  int host_wait_allowed;
  int host_reads;
  logic [1:0] blocked_pipe;

  always @(posedge clk) begin
    blocked_pipe <= {blocked_pipe[0], corr_rd | capture_busy | capture_arm};
    if (host_ack && blocked_pipe[1]) begin
      fail("host read issued while the correlator read or a capture ran");
    end
    if (host_req && !host_ack) begin
      host_wait++;
      if (corr_rd || capture_busy || capture_arm) begin
        host_wait_allowed++;
      end
    end
    if (host_ack) begin
      if (!host_req) begin
        fail("host_ack without a request");
      end
      if (host_rdata !== expected[host_addr]) begin
        fail($sformatf("host read %0d gave %h, expected %h", host_addr, host_rdata, expected[host_addr]));
      end
      if (host_wait > host_wait_allowed + 3) begin
        fail($sformatf("host waited %0d cycles, %0d of them blocked", host_wait, host_wait_allowed));
      end
      host_reads++;
      host_wait = 0;
      host_wait_allowed = 0;
    end
  end

  task automatic host_read(input int address);
    @(negedge clk);
    host_req = 1'b1;
    host_addr = 9'(address);
    @(negedge clk);
    while (!host_ack) @(negedge clk);
    @(negedge clk);
    host_req = 1'b0;
  endtask

  task automatic arm();
    @(negedge clk);
    capture_arm = 1'b1;
    @(negedge clk);
    capture_arm = 1'b0;
  endtask

  task automatic cancel();
    @(negedge clk);
    capture_cancel = 1'b1;
    @(negedge clk);
    capture_cancel = 1'b0;
    if (capture_busy) begin
      fail("capture_busy after a cancel");
    end
  endtask

  task automatic wait_done();
    int cycles = 0;
    while (!capture_done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) begin
        fail("capture did not finish");
        return;
      end
    end
    if (captured_first % FRAME != 0) begin
      fail("capture did not start at a mark");
    end
  endtask

  task automatic correlator_burst(input int first, input int count, input bit gaps);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      corr_rd = 1'b1;
      corr_addr = 9'(first + index);
      if (gaps && ($urandom % 8) == 0) begin
        @(negedge clk);
        corr_rd = 1'b0;
      end
    end
    @(negedge clk);
    corr_rd = 1'b0;
  endtask

  // capture_busy covers the arm until the last word is written, and done is one pulse
  int done_pulses;
  logic done_last;

  always @(posedge clk) begin
    if (capture_done) begin
      done_pulses++;
      if (done_last) begin
        fail("capture_done longer than one cycle");
      end
      if (capture_busy) begin
        fail("capture_busy with capture_done");
      end
    end
    done_last <= capture_done;
  end

  initial begin
    errors = 0;
    symbol_count = 0;
    model_armed = 1'b0;
    model_writing = 1'b0;
    model_index = 0;
    captured_first = 0;
    corr_checked = 0;
    host_wait = 0;
    host_wait_allowed = 0;
    host_reads = 0;
    done_pulses = 0;
    corr_valid_pipe = '0;
    blocked_pipe = '0;
    rst_n = 1'b0;
    capture_arm = 1'b0;
    capture_cancel = 1'b0;
    corr_rd = 1'b0;
    corr_addr = '0;
    host_req = 1'b0;
    host_addr = '0;
    in_valid = 1'b0;
    in_mark = 1'b0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    #20.0;
    rst_n = 1'b1;
    repeat (30) @(posedge clk);

    // first capture, with a host read waiting through it
    arm();
    fork
      wait_done();
      begin
        repeat (3) @(posedge clk);
        host_read(500);
      end
    join
    if (!u_window.capture_busy && host_reads != 1) begin
      fail("host read did not complete after the capture");
    end
    correlator_burst(0, 512, 1);

    // host read waits behind a correlator burst
    fork
      correlator_burst(100, 200, 0);
      begin
        repeat (20) @(negedge clk);
        host_read(400);
        if (corr_rd) begin
          fail("host read completed during the correlator burst");
        end
      end
    join

    // host read raised with the arm returns the new content
    fork
      begin
        @(negedge clk);
        capture_arm = 1'b1;
        host_req = 1'b1;
        host_addr = 9'd5;
        @(negedge clk);
        capture_arm = 1'b0;
        while (!host_ack) @(negedge clk);
        @(negedge clk);
        host_req = 1'b0;
      end
      wait_done();
    join

    // an arm during a capture restarts it
    arm();
    repeat (300) @(posedge clk);
    arm();
    wait_done();
    repeat (5) @(posedge clk);
    correlator_burst(0, 512, 1);
    for (int index = 0; index < 20; index++) begin
      host_read($urandom % 512);
    end
    repeat (10) @(posedge clk);

    // a cancel ends an armed and a running capture: no done follows, and host reads go ahead
    arm();
    cancel();
    host_read(9);
    arm();
    repeat (300) @(posedge clk);
    cancel();
    repeat (1000) @(posedge clk);
    host_read(511);
    arm();
    wait_done();
    repeat (10) @(posedge clk);

    $display("test=window corr_checked=%0d host_reads=%0d captures=%0d errors=%0d", corr_checked, host_reads, done_pulses, errors);
    if (corr_checked < 1224 || host_reads != 25 || done_pulses != 4) begin
      fail("not every read or capture completed");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
