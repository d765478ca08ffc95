`timescale 1ns/1ps

module tb_ebuf;

  localparam real CORE_PERIOD = 8.0;
  localparam real ROTATOR_STEP = 10.0 / 64.0;
  localparam real AFE_ROTATOR_DELAY = 12.0;

  string test_name;
  real   lane_ppm;
  real   lane_period;
  int    seed;
  int    cycles;
  int    pop_percent;
  int    errors;

  logic         clk_core;
  logic         clk_lane;
  logic         lane_clock_run;
  logic         rst_core_n;
  logic         rst_lane_n;
  logic         core_rst_n;
  logic [7:0]   sample;
  logic [5:0]   wr_gray;
  logic [5:0]   rd_gray;
  logic [255:0] wr_words;
  logic         overflow_lane;
  logic         overflow_clear;
  logic         rd_en;
  logic [1:0]   mode_in;
  logic         mark_in;
  logic         flush;
  logic         recenter;
  logic [3:0]   rot_latency;
  logic         rot_step;
  logic         rot_dir;
  logic         has_data;
  logic [5:0]   fill;
  logic         down;
  logic         overflow;
  logic         read_ready;
  logic         out_valid;
  logic [7:0]   out_sample;
  logic         out_rot_step;
  logic         out_rot_dir;
  logic [1:0]   out_mode;
  logic         out_mark;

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
    .mode_in        (mode_in),
    .mark_in        (mark_in),
    .flush          (flush),
    .recenter       (recenter),
    .rot_latency    (rot_latency),
    .rot_step       (rot_step),
    .rot_dir        (rot_dir),
    .has_data       (has_data),
    .fill           (fill),
    .down           (down),
    .overflow       (overflow),
    .read_ready     (read_ready),
    .out_valid      (out_valid),
    .out_sample     (out_sample),
    .out_rot_step   (out_rot_step),
    .out_rot_dir    (out_rot_dir),
    .out_mode       (out_mode),
    .out_mark       (out_mark)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // clocks
  real lane_shift;
  real next_step_time;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_lane = 1'b0;
    lane_shift = 0.0;
    #(1.3 + 0.001 * ($urandom % 5000));
    forever begin
      wait (lane_clock_run);
      clk_lane = 1'b1;
      #(lane_period / 2.0);
      clk_lane = 1'b0;
      #(lane_period / 2.0 + lane_shift);
      lane_shift = 0.0;
    end
  end

  // afe model: a sample per lane edge, driven 1 ns later, and the rotator
  longint lane_count;
  longint count_at_reset;
  real    rot_apply_time;
  logic   rot_pending;
  logic   rot_pending_dir;
  longint tag_queue[$];
  logic   tag_dir_queue[$];

  always @(posedge clk_lane) begin
    automatic longint taken = lane_count;
    if (rot_pending && $realtime >= rot_apply_time) begin
      rot_pending = 1'b0;
      tag_queue.push_back(taken);
      tag_dir_queue.push_back(rot_pending_dir);
      lane_shift = rot_pending_dir ? ROTATOR_STEP : -ROTATOR_STEP;
    end
    lane_count = lane_count + 1;
    #1.0;
    sample = taken[7:0];
  end

  // gray pointers change one bit at a time outside reset
  logic [5:0] wr_gray_seen;
  logic [5:0] rd_gray_seen;
  logic [5:0] wr_sync_seen;
  logic [5:0] rd_sync_seen;
  int         gray_changes;

  function automatic int popcount6(input logic [5:0] value);
    int total = 0;
    for (int index = 0; index < 6; index++) begin
      total += int'(value[index]);
    end
    return total;
  endfunction

  always @(wr_gray) begin
    if (u_capture.write_rst_n && popcount6(wr_gray ^ wr_gray_seen) != 1) begin
      fail($sformatf("wr_gray %b -> %b", wr_gray_seen, wr_gray));
    end
    wr_gray_seen = wr_gray;
    gray_changes++;
  end

  always @(rd_gray) begin
    if (read_ready && popcount6(rd_gray ^ rd_gray_seen) != 1) begin
      fail($sformatf("rd_gray %b -> %b", rd_gray_seen, rd_gray));
    end
    rd_gray_seen = rd_gray;
    gray_changes++;
  end

  // a synchronised copy may skip codes (the lane samples the read pointer more
  // slowly than it moves, and a copy released from reset starts late), but it
  // never runs backwards or ahead of its source
  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    for (int index = 0; index < 6; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  function automatic logic copy_moves_forward(input logic [5:0] previous, input logic [5:0] current, input logic [5:0] source);
    automatic logic [5:0] step = gray_to_binary(current) - gray_to_binary(previous);
    automatic logic [5:0] reach = gray_to_binary(source) - gray_to_binary(previous);
    return step != 6'd0 && step <= reach;
  endfunction

  always @(u_ebuf.wr_gray_sync) begin
    if (read_ready && !copy_moves_forward(wr_sync_seen, u_ebuf.wr_gray_sync, wr_gray)) begin
      fail($sformatf("synchronised wr_gray %b -> %b", wr_sync_seen, u_ebuf.wr_gray_sync));
    end
    wr_sync_seen = u_ebuf.wr_gray_sync;
  end

  always @(u_capture.rd_gray_sync) begin
    if (u_capture.write_rst_n && !copy_moves_forward(rd_sync_seen, u_capture.rd_gray_sync, rd_gray)) begin
      fail($sformatf("synchronised rd_gray %b -> %b", rd_sync_seen, u_capture.rd_gray_sync));
    end
    rd_sync_seen = u_capture.rd_gray_sync;
  end

  // delivered samples: in order, each once, never older than the last reset or drop
  longint next_index;
  longint anchor_min;
  longint anchor_max;
  logic   anchored;
  longint delivered;
  longint expect_skip;
  logic   expect_skip_valid;
  logic [1:0] mode_at_pop;
  logic   mark_at_pop;
  logic   popped;
  int     tags_exact;
  int     tags_early;
  logic   allow_overflow;

  function automatic longint rebuild(input logic [7:0] value, input longint near);
    automatic logic [7:0] offset = value - near[7:0];
    return near + longint'($signed(offset));
  endfunction

  always @(negedge clk_core) begin
    if (out_valid) begin
      automatic longint index;
      if (anchored) begin
        index = rebuild(out_sample, next_index);
        if (expect_skip_valid) begin
          if (index != expect_skip) begin
            fail($sformatf("after recenter got %0d, expected %0d", index, expect_skip));
          end
          expect_skip_valid = 1'b0;
        end else if (index != next_index) begin
          fail($sformatf("sample %0d delivered, expected %0d", index, next_index));
        end
      end else begin
        index = rebuild(out_sample, anchor_min);
        if (index < anchor_min || index > anchor_max) begin
          fail($sformatf("first sample %0d outside %0d..%0d", index, anchor_min, anchor_max));
        end
        anchored = 1'b1;
      end
      if (out_mode != mode_at_pop || out_mark != mark_at_pop) begin
        fail("mode or mark did not travel with the sample");
      end

      if (tag_queue.size() > 0 && tag_queue[0] < index) begin
        if (!out_rot_step || out_rot_dir != tag_dir_queue[0]) begin
          fail($sformatf("dropped tag of sample %0d not on sample %0d", tag_queue[0], index));
        end
        tags_exact++;
        void'(tag_queue.pop_front());
        void'(tag_dir_queue.pop_front());
        if (tag_queue.size() > 0 && tag_queue[0] <= index) begin
          fail("two rotator tags on one sample");
        end
      end else if (tag_queue.size() > 0 && tag_queue[0] == index) begin
        if (out_rot_step && out_rot_dir == tag_dir_queue[0]) begin
          tags_exact++;
        end else begin
          fail($sformatf("rotator tag missing on sample %0d", index));
        end
        void'(tag_queue.pop_front());
        void'(tag_dir_queue.pop_front());
      end else if (out_rot_step) begin
        if (tag_queue.size() > 0 && tag_queue[0] == index + 1) begin
          tags_early++;
          void'(tag_queue.pop_front());
          void'(tag_dir_queue.pop_front());
        end else begin
          fail($sformatf("unexpected rotator tag on sample %0d, next expected %0d", index,
                         tag_queue.size() > 0 ? tag_queue[0] : -1));
        end
      end

      next_index = index + 1;
      delivered++;
    end

    if (!out_valid && (out_rot_step || out_mark)) begin
      fail("rotator tag or mark without a valid sample");
    end
    if (has_data != (fill != 6'd0 && !down)) begin
      fail($sformatf("has_data %b with fill %0d and down %b", has_data, fill, down));
    end
    if (read_cleared && (out_valid || has_data || fill != 0 || rd_gray != 0 || !down)) begin
      fail("read side not held while the lane is in reset");
    end
    if (!allow_overflow && (overflow || overflow_lane)) begin
      fail("overflow");
    end
    if (fill > 6'd32) begin
      fail($sformatf("fill %0d", fill));
    end
  end

  // the read side is cleared at every core edge at which read_ready is low
  logic read_cleared;

  always @(posedge clk_core) begin
    read_cleared <= !read_ready;
  end

  // outputs toward the core change only at a core edge, also when the lane reset falls inside the cycle
  realtime core_edge_time;

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
  end

  always @(down, has_data, overflow, out_valid, out_rot_step, out_mark) begin
    if (core_rst_n === 1'b1 && $realtime != core_edge_time) begin
      fail($sformatf("read-side output changed %0.3f ns after a core edge", $realtime - core_edge_time));
    end
  end

  // core side stimulus, driven on the falling edge
  int pop_hold;

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  always @(negedge clk_core) begin
    automatic logic pop_now = has_data && pop_hold == 0 && ($urandom % 100) < pop_percent;
    rd_en = pop_now;
    mode_in = 2'($urandom);
    mark_in = 1'($urandom);
    if (pop_now) begin
      mode_at_pop <= mode_in;
      mark_at_pop <= mark_in;
    end
  end

  task automatic rotator_step(input logic direction);
    @(negedge clk_core);
    rot_step = 1'b1;
    rot_dir = direction;
    rot_pending = 1'b1;
    rot_pending_dir = direction;
    rot_apply_time = $realtime - CORE_PERIOD / 2.0 + AFE_ROTATOR_DELAY;
    @(negedge clk_core);
    rot_step = 1'b0;
  endtask

  task automatic reanchor(input longint low, input longint high);
    anchored = 1'b0;
    anchor_min = low;
    anchor_max = high;
  endtask

  // inputs change 1 ns after the falling edge, once the checker has run
  task automatic do_flush();
    @(negedge clk_core);
    #1.0;
    flush = 1'b1;
    reanchor(lane_count - 7, lane_count);
    @(negedge clk_core);
    flush = 1'b0;
  endtask

  task automatic do_recenter();
    @(negedge clk_core);
    #1.0;
    recenter = 1'b1;
    if (fill > 6'd2) begin
      expect_skip = next_index + longint'(fill) - 2;
      expect_skip_valid = 1'b1;
    end
    @(negedge clk_core);
    recenter = 1'b0;
  endtask

  task automatic wait_settled();
    wait (read_ready);
    core_cycles(20);
  endtask

  // scenarios
  task automatic run_traffic();
    int steps = 0;
    for (int cycle = 0; cycle < cycles; cycle += 50) begin
      core_cycles(50);
      steps++;
      if (steps % 40 == 0) begin
        lane_shift = (steps % 80 == 0) ? 4.0 : -3.0;
      end else begin
        lane_shift = ($urandom % 2) ? ROTATOR_STEP : -ROTATOR_STEP;
      end
    end
  endtask

  task automatic run_lane_reset();
    for (int round = 0; round < 6; round++) begin
      core_cycles(300 + $urandom % 200);
      #(0.37 * (round + 1));
      rst_lane_n = 1'b0;
      count_at_reset = lane_count;
      core_cycles(3);
      if (!down || has_data) begin
        fail("lane reset not seen at the read side");
      end
      core_cycles(10 + $urandom % 40);
      #(1.1 * round);
      reanchor(lane_count, lane_count + 8);
      rst_lane_n = 1'b1;
      wait (read_ready);
      @(negedge clk_core);
      flush = 1'b1;
      @(negedge clk_core);
      flush = 1'b0;
    end
    core_cycles(500);
  endtask

  // lane resets at 24 offsets in the core cycle, every other one shorter than a core cycle
  task automatic run_reset_edges();
    for (int round = 0; round < 24; round++) begin
      automatic logic short_pulse = (round % 2 == 1);
      automatic longint released_at;
      core_cycles(200 + $urandom % 100);
      #(0.3 + 0.3 * round);
      rst_lane_n = 1'b0;
      if (short_pulse) begin
        fork
          begin
            #(0.5 + 0.4 * (round % 4));
            released_at = lane_count;
            rst_lane_n = 1'b1;
          end
        join_none
      end

      @(posedge clk_core);
      #0.1;
      if (down) begin
        fail($sformatf("lane down before the second core edge after its reset, round %0d", round));
      end
      @(posedge clk_core);
      #0.1;
      if (!down || has_data || read_ready) begin
        fail("lane not down at the second core edge after its reset");
      end
      if (u_capture.write_rst_n || wr_gray != 6'd0) begin
        fail("write side not held while the read side is cleared");
      end

      // words popped before the clear are older samples, still in order
      @(negedge clk_core);
      #0.5;
      if (short_pulse) begin
        reanchor(released_at, released_at + 12);
      end else begin
        core_cycles(10 + $urandom % 40);
        #(0.7 * round);
        reanchor(lane_count, lane_count + 8);
        rst_lane_n = 1'b1;
      end
      wait (read_ready);
      core_cycles(2);
      if (down) begin
        fail("lane still down after its reset ended");
      end
    end
    core_cycles(500);
    if (!anchored || delivered < 1000) begin
      fail($sformatf("only %0d samples delivered", delivered));
    end
  endtask

  task automatic run_core_reset();
    for (int round = 0; round < 6; round++) begin
      core_cycles(300 + $urandom % 200);
      #(0.53 * (round + 1));
      rst_core_n = 1'b0;
      #30.0;
      if (wr_gray != 6'd0 || overflow_lane) begin
        fail("lane side not held during core reset");
      end
      #(40.0 + 3.3 * round);
      reanchor(lane_count, lane_count + 6);
      rst_core_n = 1'b1;
      wait (read_ready);
      @(negedge clk_core);
      recenter = 1'b1;
      @(negedge clk_core);
      recenter = 1'b0;
    end
    core_cycles(500);
  endtask

  task automatic run_flush();
    for (int round = 0; round < 8; round++) begin
      core_cycles(200);
      pop_hold = 1;
      core_cycles(5 + round * 3);
      pop_hold = 0;
      do_flush();
      core_cycles(3);
      if (fill > 6'd3) begin
        fail($sformatf("fill %0d after flush", fill));
      end
    end

    // fill to overflow, then flush clears the flag
    allow_overflow = 1'b1;
    core_cycles(100);
    pop_hold = 1;
    core_cycles(80);
    if (!overflow || !overflow_lane) begin
      fail("overflow not flagged with the buffer full");
    end
    if (fill != 6'd32) begin
      fail($sformatf("fill %0d with the writer stopped", fill));
    end
    pop_hold = 0;
    core_cycles(10);
    do_flush();
    core_cycles(1);
    if (overflow) begin
      fail("overflow still reported after flush");
    end
    core_cycles(60);
    allow_overflow = 1'b0;
    if (overflow_clear) begin
      fail("overflow clear still held");
    end
    core_cycles(1000);
  endtask

  task automatic run_recenter();
    for (int round = 0; round < 10; round++) begin
      core_cycles(150);
      pop_hold = 1;
      core_cycles(round * 3);
      pop_hold = 0;
      do_recenter();
      if (fill > 6'd3) begin
        fail($sformatf("fill %0d after recenter", fill));
      end
    end
    core_cycles(500);
  endtask

  task automatic run_rotator();
    for (int round = 0; round < cycles / 60; round++) begin
      core_cycles(40 + $urandom % 20);
      rotator_step(1'($urandom));
      if (round % 10 == 5) begin
        // hold the tagged sample in the buffer, then drop it
        pop_hold = 1;
        core_cycles(12);
        pop_hold = 0;
        if (round % 20 == 5) begin
          do_flush();
        end else begin
          do_recenter();
        end
      end
    end
    core_cycles(100);
    if (tag_queue.size() != 0) begin
      fail("rotator tags left over");
    end
  endtask

  task automatic run_stop();
    for (int round = 0; round < 3; round++) begin
      core_cycles(300);
      lane_clock_run = 1'b0;
      core_cycles(20);
      if (down) begin
        fail("down before 32 idle cycles");
      end
      core_cycles(20);
      if (!down || has_data) begin
        fail("lane not down with its clock stopped");
      end
      core_cycles(80);
      lane_clock_run = 1'b1;
      core_cycles(10);
      if (down) begin
        fail("lane still down with its clock running");
      end
    end
    core_cycles(300);
  endtask

  initial begin
    errors = 0;
    lane_count = 0;
    delivered = 0;
    gray_changes = 0;
    tags_exact = 0;
    tags_early = 0;
    anchored = 1'b0;
    anchor_min = 0;
    anchor_max = 8;
    next_index = 0;
    expect_skip = 0;
    expect_skip_valid = 1'b0;
    allow_overflow = 1'b0;
    pop_hold = 0;
    rot_pending = 1'b0;
    rot_pending_dir = 1'b0;
    rst_core_n = 1'b0;
    rst_lane_n = 1'b0;
    lane_clock_run = 1'b1;
    sample = '0;
    rd_en = 1'b0;
    mode_in = '0;
    mark_in = 1'b0;
    flush = 1'b0;
    recenter = 1'b0;
    rot_step = 1'b0;
    rot_dir = 1'b0;
    wr_gray_seen = '0;
    rd_gray_seen = '0;
    wr_sync_seen = '0;
    rd_sync_seen = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("ppm=%f", lane_ppm)) lane_ppm = 0.0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
    if (!$value$plusargs("pop=%d", pop_percent)) pop_percent = 100;
    if (!$value$plusargs("latency=%d", rot_latency)) rot_latency = 4'd4;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    lane_period = 10.0 * (1.0 + lane_ppm * 1.0e-6);

    #100.0;
    rst_lane_n = 1'b1;
    #37.0;
    reanchor(lane_count, lane_count + 8);
    rst_core_n = 1'b1;
    wait_settled();

    case (test_name)
      "traffic":    run_traffic();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "reset_edges": run_reset_edges();
      "flush":      run_flush();
      "recenter":   run_recenter();
      "rotator":    run_rotator();
      "stop":       run_stop();
      default:      fail({"unknown test ", test_name});
    endcase

    if (delivered < longint'(cycles) / 2 && test_name == "traffic") begin
      fail($sformatf("only %0d samples delivered", delivered));
    end
    if (test_name == "rotator" && (tags_exact < 50 || tags_early * 50 > tags_exact)) begin
      fail($sformatf("rotator tags exact %0d, one early %0d", tags_exact, tags_early));
    end
    $display("test=%s ppm=%0.1f delivered=%0d gray_changes=%0d tags_exact=%0d tags_early=%0d errors=%0d",
             test_name, lane_ppm, delivered, gray_changes, tags_exact, tags_early, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
