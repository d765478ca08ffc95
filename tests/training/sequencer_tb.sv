`timescale 1ns/1ps

module sequencer_tb;

  localparam int LATENCY = 10;
  localparam int NEVER = 32'h7fff_ffff;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         enable = 1'b0;
  logic         restart = 1'b0;
  logic [8:0]   frame_period = 9'd41;
  logic [15:0]  blind_length = 16'd200;
  logic [15:0]  train_length = 16'd300;
  logic [7:0]   settle_length = 8'd16;
  logic [3:0]   fail_limit = 4'd2;
  logic [3:0]   state;
  logic         data_mode;
  logic [7:0]   failures;
  logic         fallback_used;
  logic [19:0]  withhold;
  logic [3:0]   lane_down = '0;
  logic [3:0]   lane_overflow;
  logic         lane_clear;
  logic         timing_enable;
  logic         adapt_ffe;
  logic         adapt_dfe;
  logic [3:0]   lane_valid;
  logic [3:0]   lane_mark;
  logic [1:0]   buffer_mode;
  logic         buffer_mark;
  logic         buffer_flush;
  logic         buffer_recenter;
  logic         strobe_enable;
  logic [3:0]   pop;
  logic         deskew_apply;
  logic         deskew_clear;
  logic         deskew_busy;
  logic         output_enable;
  logic         capture_arm;
  logic [3:0]   capture_done;
  logic         correlate_start;
  logic [8:0]   correlate_period;
  logic         correlate_done;
  logic [3:0]   correlate_found;
  logic [35:0]  correlate_frame_start;
  logic         watch_enable;
  logic         frame_normal;
  logic         frame_marked;
  logic         snapshot_store;
  logic         snapshot_restore;
  logic [2:0]   snapshot_slot;
  logic         snapshot_busy;
  logic         snapshot_done;
  logic         message_send;
  logic [3:0]   message_type;
  logic [1:0]   message_lane;
  logic [7:0]   message_argument;
  logic [63:0]  message_taps;
  logic [255:0] lane_taps;
  logic         message_busy;
  logic         message_done;
  logic         message_ok;

  always #4 clk = ~clk;

  tte_sequencer u_dut (.*);

  int errors = 0;

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : g_taps
    assign lane_taps[64*lane +: 64] = {16'h7a00 + 16'(lane), 48'h0123_4567_89ab};
  end

  // far end: one symbol index every 4 of 5 core cycles, frames of P symbols
  int cycle = 0;
  int far_index = 100;
  int period = 41;
  int marked_frame = NEVER;
  bit ignore_data_request = 1'b0;
  bit silence_before_marked = 1'b0;
  int marked_extra = 0;

  // lane buffers: lane N receives far-end symbol far_index - delay[N]
  int  delay [4];
  int  read_index [4];
  int  hold [4];
  bit  overflowed [4];
  bit  strobe;
  logic [3:0] has_data;

  function automatic int write_index(input int lane);
    return far_index - delay[lane];
  endfunction

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      has_data[lane] = (write_index(lane) > read_index[lane]) && !lane_down[lane];
    end
    strobe = strobe_enable && (&has_data);
    for (int lane = 0; lane < 4; lane++) begin
      pop[lane] = strobe && (hold[lane] == 0);
      lane_overflow[lane] = overflowed[lane];
    end
    deskew_busy = (hold[0] != 0) || (hold[1] != 0) || (hold[2] != 0) || (hold[3] != 0);
  end

  // lane pipelines
  bit   pipe_valid [4][LATENCY];
  bit   pipe_mark [4][LATENCY];
  int   pipe_index [4][LATENCY];
  logic [1:0] pipe_mode [4][LATENCY];
  int   out_index [4];
  logic [1:0] out_mode [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = pipe_valid[lane][LATENCY-1];
      lane_mark[lane] = pipe_mark[lane][LATENCY-1];
      out_index[lane] = pipe_index[lane][LATENCY-1];
      out_mode[lane] = pipe_mode[lane][LATENCY-1];
    end
  end

  always @(posedge clk) begin
    int next_read;
    cycle <= cycle + 1;
    if (cycle % 5 != 4) begin
      far_index <= far_index + 1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if ((buffer_flush || buffer_recenter) && pop[lane]) begin
        fail("pop during a flush or recenter");
      end
      next_read = read_index[lane];
      if (lane_down[lane] || buffer_flush) begin
        next_read = write_index(lane);
      end else if (buffer_recenter) begin
        if (write_index(lane) - read_index[lane] > 2) begin
          next_read = write_index(lane) - 2;
        end
      end else if (pop[lane]) begin
        next_read = read_index[lane] + 1;
      end
      if (write_index(lane) - next_read > 32) begin
        next_read = write_index(lane) - 32;
        overflowed[lane] <= 1'b1;
      end else if (buffer_flush) begin
        overflowed[lane] <= 1'b0;
      end
      read_index[lane] <= next_read;
      if (deskew_clear) begin
        hold[lane] <= 0;
      end else if (deskew_apply) begin
        hold[lane] <= int'(withhold[5*lane +: 5]);
      end else if (strobe && hold[lane] != 0) begin
        hold[lane] <= hold[lane] - 1;
      end
      for (int stage = LATENCY - 1; stage > 0; stage--) begin
        pipe_valid[lane][stage] <= pipe_valid[lane][stage-1];
        pipe_mark[lane][stage] <= pipe_mark[lane][stage-1];
        pipe_index[lane][stage] <= pipe_index[lane][stage-1];
        pipe_mode[lane][stage] <= pipe_mode[lane][stage-1];
      end
      pipe_valid[lane][0] <= pop[lane];
      pipe_mark[lane][0] <= pop[lane] && buffer_mark;
      pipe_index[lane][0] <= read_index[lane];
      pipe_mode[lane][0] <= buffer_mode;
    end
  end

  // pops and outputs in data mode
  int  outside_outputs = 0;
  int  first_data_pop = NEVER;
  int  first_output = NEVER;
  int  outputs = 0;
  bit  data_started = 1'b0;

  always @(negedge clk) begin
    if (state < 4'd11) begin
      data_started = 1'b0;
      first_data_pop = NEVER;
      first_output = NEVER;
      outputs = 0;
    end
    if (rst_n && pipe_valid[0][0]) begin
      if (pipe_mode[0][0] == 2'd2) begin
        if (!data_started) begin
          data_started = 1'b1;
          first_data_pop = pipe_index[0][0];
        end
      end else if (data_started && state == 4'd13) begin
        fail("training mode pop in DATA");
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && output_enable && (&lane_valid)) begin
      if (first_output == NEVER) begin
        first_output = out_index[0];
      end
      outputs++;
      for (int lane = 0; lane < 4; lane++) begin
        if (out_mode[lane] != 2'd2) begin
          fail($sformatf("lane %0d output enabled on a training symbol (index %0d)", lane, out_index[lane]));
        end
        if (out_index[lane] != out_index[0]) begin
          fail($sformatf("lane %0d output at far-end index %0d, lane 0 at %0d", lane, out_index[lane], out_index[0]));
        end
      end
    end
    if (rst_n && output_enable && ((|lane_down) || (|lane_overflow))) begin
      fail("output enabled with a lane error");
    end
    if (rst_n && output_enable && state != 4'd13) begin
      if (outside_outputs == 0) begin
        fail($sformatf("output enabled in state %0d", state));
      end
      outside_outputs++;
    end
  end

  // tap transfer: done after a fixed time, ok unless the message number is in the fail list
  int  message_count = 0;
  int  fail_messages [$];
  int  message_timer = 0;
  bit  message_result = 1'b1;
  string message_log = "";
  int  pending_type = 0;

  always @(posedge clk) begin
    message_done <= 1'b0;
    if (message_send) begin
      if (message_busy) begin
        fail("send while the tap transfer is busy");
      end
      message_count++;
      message_timer = 30;
      if (message_type == 4'd1 && state == 4'd1 && (fallback_used || message_argument != 8'd0)) begin
        fail($sformatf("REQ_PAM2 sends argument %0d with the fallback bit at %0d", message_argument, fallback_used));
      end
      if (message_type == 4'd1 && (snapshot_busy || snapshot_done)) begin
        fail("TRAIN_REQ sent while a snapshot operation runs");
      end
      pending_type = message_type;
      message_result = 1'b1;
      foreach (fail_messages[k]) begin
        if (fail_messages[k] == message_count) begin
          message_result = 1'b0;
        end
      end
      message_log = {message_log, $sformatf(" %0d.%0d.%0d", message_type, message_lane, message_argument)};
      if (message_type == 4'd2 && message_taps !== lane_taps[64*message_lane +: 64]) begin
        fail($sformatf("TAPS for lane %0d carries the wrong taps", message_lane));
      end
      message_busy <= 1'b1;
    end else if (message_timer > 0) begin
      message_timer--;
      if (message_timer == 0) begin
        message_busy <= 1'b0;
        message_done <= 1'b1;
        message_ok <= message_result;
        if (message_result) begin
          far_end_ack(pending_type);
        end
      end
    end
  end

  task automatic far_end_ack(input int kind);
    if (kind == 1) begin
      marked_frame = NEVER;
    end else if (kind == 3 && !ignore_data_request) begin
      marked_frame = (far_index + period - 1) / period + marked_extra;
    end
  endtask

  // snapshot: 34 cycles busy
  int    snapshot_timer = 0;
  string snapshot_log = "";

  always @(posedge clk) begin
    snapshot_done <= 1'b0;
    if (snapshot_store || snapshot_restore) begin
      if (snapshot_busy) begin
        fail("snapshot request while busy");
      end
      snapshot_timer = 33;
      snapshot_busy <= 1'b1;
      snapshot_log = {snapshot_log, $sformatf(" %s%0d", snapshot_store ? "s" : "r", snapshot_slot)};
      if (snapshot_store && (adapt_ffe || adapt_dfe)) begin
        fail("adaptation running at a snapshot store");
      end
    end else if (snapshot_timer > 0) begin
      snapshot_timer--;
      if (snapshot_timer == 0) begin
        snapshot_busy <= 1'b0;
        snapshot_done <= 1'b1;
      end
    end
  end

  // windows: 512 symbols from the lane mark after an arm
  bit  armed [4];
  int  captured [4];
  int  window_start [4];

  always @(posedge clk) begin
    capture_done <= '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (capture_arm) begin
        armed[lane] = 1'b1;
        captured[lane] = 0;
      end else if (lane_valid[lane]) begin
        if (armed[lane] && lane_mark[lane]) begin
          armed[lane] = 1'b0;
          window_start[lane] = out_index[lane];
          captured[lane] = 1;
        end else if (captured[lane] > 0 && captured[lane] < 512) begin
          captured[lane]++;
          if (captured[lane] == 512) begin
            capture_done[lane] <= 1'b1;
          end
        end
      end
    end
  end

  // correlator: frame start of each window; faults injected by count
  int  correlate_timer = 0;
  int  correlations = 0;
  int  not_found_at = NEVER;
  int  shifted_at = NEVER;

  always @(posedge clk) begin
    correlate_done <= 1'b0;
    if (correlate_start) begin
      correlate_timer = int'(correlate_period) + 20;
      correlations++;
      if (correlate_period != 9'(period)) begin
        fail("correlator period differs from the frame period");
      end
    end else if (correlate_timer > 0) begin
      correlate_timer--;
      if (correlate_timer == 0) begin
        correlate_done <= 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          correlate_found[lane] <= !(correlations == not_found_at && lane == 1);
          correlate_frame_start[9*lane +: 9] <= 9'(((period - window_start[lane] % period) % period
                                                    + ((correlations == shifted_at && lane == 3) ? 1 : 0)) % period);
        end
      end
    end
  end

  // frame verdicts in WATCH: 16 symbols after the marked frame start
  int verdict_timer = 0;
  int verdict_kind = 0;
  int verdicts = 0;

  always @(posedge clk) begin
    frame_normal <= 1'b0;
    frame_marked <= 1'b0;
    if (!watch_enable) begin
      verdict_timer = 0;
    end else if ((&lane_valid) && (&lane_mark)) begin
      verdict_timer = 16;
      verdict_kind = 0;
      if (out_index[0] % period == 0 && out_index[1] == out_index[0] && out_index[2] == out_index[0] && out_index[3] == out_index[0]) begin
        if (out_index[0] / period == marked_frame) begin
          verdict_kind = 2;
        end else if (out_index[0] / period < marked_frame && !(silence_before_marked && out_index[0] / period == marked_frame - 1)) begin
          verdict_kind = 1;
        end
      end
    end
    if (verdict_timer > 0 && (&lane_valid)) begin
      verdict_timer--;
      if (verdict_timer == 0) begin
        verdicts++;
        frame_normal <= verdict_kind == 1;
        frame_marked <= verdict_kind == 2;
      end
    end
  end

  // state trace
  string trace = "";
  logic [3:0] last_state = 4'd0;
  int done_cycle = 0;

  always @(negedge clk) begin
    if (correlate_done && state == 4'd7) begin
      done_cycle = cycle;
    end
    if (state == 4'd8 && last_state == 4'd7 && cycle - done_cycle != 18) begin
      fail($sformatf("DESKEW entered %0d cycles after the correlator's done", cycle - done_cycle));
    end
    if (state != last_state) begin
      trace = {trace, $sformatf(" %0d", state)};
      last_state = state;
    end
  end

  // lane controls by state
  int idle_clears = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (timing_enable != (state != 4'd0 && state != 4'd1 && state != 4'd3)) begin
        fail("timing_enable wrong");
      end
      if (adapt_dfe && (state == 4'd0 || state == 4'd1 || state == 4'd3 || state >= 4'd10)) begin
        fail($sformatf("DFE adapting in state %0d", state));
      end
      if (!adapt_ffe && (state == 4'd2 || state == 4'd4) && !snapshot_busy && !snapshot_done && !snapshot_store) begin
        if (u_dut.step == 4'd2) begin
          fail($sformatf("FFE not adapting in state %0d", state));
        end
      end
      if (buffer_mode != ((state <= 4'd2) ? 2'd0 : (state == 4'd13) ? 2'd2 : 2'd1) && !(state == 4'd12 && buffer_mode == 2'd2)) begin
        fail($sformatf("mode %0d in state %0d", buffer_mode, state));
      end
      if (lane_clear && state != 4'd2 && state != 4'd0) begin
        fail("lane clear outside BLIND and IDLE");
      end
      if (lane_clear && state == 4'd0) begin
        idle_clears++;
      end
    end
  end

  function automatic bit good_snapshot_now();
    return u_dut.good_snapshot;
  endfunction

  // core reset of the sequencer alone, with the link disabled and the stub units idle
  task automatic reset_sequencer();
    enable = 1'b0;
    wait_state(0, 100, "reset");
    while (snapshot_busy || message_busy) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic clear_logs();
    trace = "";
    message_log = "";
    snapshot_log = "";
    last_state = state;
    first_data_pop = NEVER;
    first_output = NEVER;
    data_started = 1'b0;
    outputs = 0;
  endtask

  task automatic wait_state(input int wanted, input int limit, input string name);
    int cycles = 0;
    while (state != 4'(wanted) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (state != 4'(wanted)) begin
      fail($sformatf("%s: state %0d after %0d cycles, waiting for %0d (trace%s)", name, state, limit, wanted, trace));
    end
  endtask

  task automatic expect_text(input string got, input string wanted, input string what, input string name);
    if (got != wanted) begin
      fail($sformatf("%s: %s '%s', expected '%s'", name, what, got, wanted));
    end
  endtask

  // data mode reached: first data symbol is the frame start after the marked frame, on every lane
  task automatic check_data(input string name);
    repeat (200) @(negedge clk);
    if (first_data_pop != (marked_frame + 1) * period) begin
      fail($sformatf("%s: first data pop at far-end index %0d, expected %0d", name, first_data_pop, (marked_frame + 1) * period));
    end
    if (first_output != (marked_frame + 1) * period) begin
      fail($sformatf("%s: first output at far-end index %0d, expected %0d", name, first_output, (marked_frame + 1) * period));
    end
    if (outputs < 100) begin
      fail($sformatf("%s: only %0d outputs in data mode", name, outputs));
    end
    if (!data_mode || failures != 0) begin
      fail($sformatf("%s: data_mode %0d failures %0d", name, data_mode, failures));
    end
  endtask

  task automatic check_withhold(input int expected [4], input string name);
    for (int lane = 0; lane < 4; lane++) begin
      if (int'(withhold[5*lane +: 5]) != expected[lane]) begin
        fail($sformatf("%s: lane %0d withholds %0d, expected %0d", name, lane, withhold[5*lane +: 5], expected[lane]));
      end
    end
  endtask

  task automatic start_link(input int frame, input int delays [4]);
    period = frame;
    frame_period = 9'(frame);
    delay = delays;
    enable = 1'b0;
    repeat (4) @(negedge clk);
    clear_logs();
    enable = 1'b1;
  endtask

  // full training: every state in order, deskew of the given line delays
  task automatic train(input int frame, input int delays [4], input int expected [4], input string name);
    start_link(frame, delays);
    wait_state(13, 40000, name);
    check_withhold(expected, name);
    check_data(name);
    expect_text(trace, " 1 2 3 4 5 6 7 8 6 9 10 11 12 13", "states", name);
    expect_text(message_log, " 1.0.0 1.0.1 2.0.0 2.1.0 2.2.0 2.3.0 3.0.0", "messages", name);
    expect_text(snapshot_log, " s0 s1 s2 s3", "snapshots", name);
  endtask

  initial begin
    int none [4] = '{0, 0, 0, 0};

    for (int lane = 0; lane < 4; lane++) begin
      read_index[lane] = far_index;
      hold[lane] = 0;
      overflowed[lane] = 1'b0;
      for (int stage = 0; stage < LATENCY; stage++) begin
        pipe_valid[lane][stage] = 1'b0;
        pipe_mark[lane][stage] = 1'b0;
      end
    end
    message_busy = 1'b0;
    message_ok = 1'b0;
    snapshot_busy = 1'b0;
    correlate_found = '0;
    correlate_frame_start = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    if (state != 4'd0 || output_enable || strobe_enable != 1'b1) begin
      fail("not idle after reset");
    end

    // line delays at P = 41: lane 1 late by 20, lane 2 early by 20 (no other lane late), wrap at the frame edge
    train(41, '{5, 25, 5, 5}, '{20, 0, 20, 20}, "P41 lane 1 late 20");
    train(41, '{25, 25, 5, 25}, '{0, 0, 20, 0}, "P41 lane 2 early 20");
    for (int offset = 16; offset <= 19; offset++) begin
      train(41, '{3, 3 + offset, 3, 3}, '{offset, 0, offset, offset}, $sformatf("P41 late %0d", offset));
      train(41, '{3 + offset, 3, 3 + offset, 3 + offset}, '{0, offset, 0, 0}, $sformatf("P41 early %0d", offset));
    end
    train(496, '{0, 16, 7, 20}, '{20, 4, 13, 0}, "P496 spread 20");
    train(127, '{2, 2, 2, 2}, none, "P127 no skew");

    // a spread of 30 in wrapped offsets is out of range: one failure, then training on a good line
    start_link(41, '{3, 18, 29, 3});
    wait_state(7, 40000, "too far");
    wait_state(1, 200, "too far");
    if (failures != 1) begin
      fail($sformatf("too far: %0d failures", failures));
    end
    delay = '{3, 13, 3, 3};
    wait_state(13, 40000, "after too far");
    check_withhold('{10, 0, 10, 10}, "after too far");
    check_data("after too far");
    expect_text(trace, " 1 2 3 4 5 6 7 1 2 3 4 5 6 7 8 6 9 10 11 12 13", "states", "after too far");

    // lane not found, then frame starts that differ after deskew
    fail_limit = 4'd0;
    start_link(41, '{1, 2, 3, 4});
    not_found_at = correlations + 1;
    shifted_at = correlations + 3;
    wait_state(13, 80000, "correlation failures");
    check_data("correlation failures");
    expect_text(trace, " 1 2 3 4 5 6 7 1 2 3 4 5 6 7 8 6 9 1 2 3 4 5 6 7 8 6 9 10 11 12 13", "states", "correlation failures");

    // failed TAPS message counts, a second failure in a row as well, data mode clears the count
    start_link(41, '{4, 0, 0, 4});
    fail_messages = '{message_count + 4, message_count + 8};
    wait_state(10, 40000, "first message failure");
    wait_state(1, 1000, "first message failure");
    wait_state(2, 1000, "first message failure");
    if (failures != 1) begin
      fail($sformatf("message failure: %0d failures", failures));
    end
    wait_state(13, 80000, "message failures");
    expect_text(message_log, " 1.0.0 1.0.1 2.0.0 2.1.0 1.0.0 1.0.1 2.0.0 2.1.0 1.0.0 1.0.1 2.0.0 2.1.0 2.2.0 2.3.0 3.0.0", "messages", "message failures");
    check_data("message failures");

    // restart and fallback: two failed TRAIN_REQ reach the limit, the next attempt restores slot 3
    fail_limit = 4'd2;
    clear_logs();
    fail_messages = '{message_count + 1, message_count + 2};
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    if (output_enable) begin
      fail("restart: output still enabled");
    end
    wait_state(13, 80000, "fallback");
    check_data("fallback");
    expect_text(trace, " 1 3 4 5 6 7 8 6 9 10 11 12 13", "states", "fallback");
    expect_text(message_log, " 1.0.0 1.0.0 1.0.1 2.0.0 2.1.0 2.2.0 2.3.0 3.0.0", "messages", "fallback");
    expect_text(snapshot_log, " r3 s1 s2 s3", "snapshots", "fallback");
    if (!fallback_used) begin
      fail("fallback not reported");
    end

    // lane down in TRAIN: no request until it is back, then a normal attempt
    start_link(41, '{0, 6, 0, 0});
    wait_state(4, 40000, "lane down");
    repeat (50) @(negedge clk);
    lane_down[2] = 1'b1;
    repeat (300) @(negedge clk);
    if (state != 4'd1 || message_busy) begin
      fail($sformatf("lane down: state %0d, message busy %0d", state, message_busy));
    end
    lane_down[2] = 1'b0;
    wait_state(13, 80000, "lane down");
    check_data("lane down");
    expect_text(trace, " 1 2 3 4 1 2 3 4 5 6 7 8 6 9 10 11 12 13", "states", "lane down");
    if (fallback_used || failures != 0) begin
      fail("lane down counted as a failure");
    end

    // overflow in data mode
    clear_logs();
    overflowed[3] = 1'b1;
    #1;
    if (output_enable) begin
      fail("overflow: output still enabled");
    end
    wait_state(1, 10, "overflow");
    wait_state(13, 80000, "overflow");
    check_data("overflow");

    // stopped lane in data mode: the other buffers fill, their write pointers stop, and they read as down
    // with overflow until a flush empties them
    clear_logs();
    lane_down[1] = 1'b1;
    wait_state(1, 10, "stopped lane");
    repeat (40) @(negedge clk);
    lane_down = 4'b1111;
    overflowed[0] = 1'b1;
    overflowed[2] = 1'b1;
    overflowed[3] = 1'b1;
    for (int waited = 0; waited < 200 && !buffer_flush; waited++) begin
      @(negedge clk);
    end
    if (!buffer_flush) begin
      fail("stopped lane: full buffers never flushed");
    end
    @(negedge clk);
    lane_down = 4'b0010;
    repeat (300) @(negedge clk);
    lane_down = 4'b0000;
    wait_state(13, 80000, "stopped lane");
    check_data("stopped lane");

    // far end never sends the marked frame: eight frame starts in WATCH, then a failure
    clear_logs();
    ignore_data_request = 1'b1;
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    wait_state(12, 80000, "no marked frame");
    wait_state(1, 20 * 41, "no marked frame");
    if (failures != 1) begin
      fail($sformatf("no marked frame: %0d failures", failures));
    end
    ignore_data_request = 1'b0;

    // a frame start with neither verdict in WATCH
    silence_before_marked = 1'b1;
    marked_extra = 3;
    wait_state(12, 80000, "silent frame");
    wait_state(1, 20 * 41, "silent frame");
    if (failures != 2) begin
      fail($sformatf("silent frame: %0d failures", failures));
    end
    silence_before_marked = 1'b0;
    marked_extra = 0;

    // enable low: IDLE, east port off, enable again trains with fallback (two failures, good snapshot)
    wait_state(4, 40000, "disable");
    idle_clears = 0;
    enable = 1'b0;
    wait_state(0, 5, "disable");
    @(negedge clk);
    if (idle_clears != 1) begin
      fail($sformatf("%0d lane clears on the way to IDLE", idle_clears));
    end
    clear_logs();
    enable = 1'b1;
    wait_state(13, 80000, "enable again");
    check_data("enable again");
    expect_text(trace, " 1 3 4 5 6 7 8 6 9 10 11 12 13", "states", "enable again");

    // a failed fallback attempt is followed by a normal one, and a failed normal attempt by a fallback again
    clear_logs();
    fail_messages = '{message_count + 1, message_count + 2, message_count + 3, message_count + 4};
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    wait_state(13, 80000, "failed fallback");
    check_data("failed fallback");
    expect_text(trace, " 1 3 1 3 4 5 6 7 8 6 9 10 11 12 13", "states", "failed fallback");
    expect_text(message_log, " 1.0.0 1.0.0 1.0.1 1.0.0 1.0.1 2.0.0 2.1.0 2.2.0 2.3.0 3.0.0", "messages",
                "failed fallback");
    expect_text(snapshot_log, " r3 r3 s1 s2 s3", "snapshots", "failed fallback");

    // a fallback attempt that fails again and again still leaves every second attempt normal
    clear_logs();
    fail_messages.delete();
    for (int k = 1; k <= 9; k++) begin
      fail_messages.push_back(message_count + k);
    end
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    wait_state(13, 80000, "fallback failing");
    check_data("fallback failing");
    expect_text(message_log, " 1.0.0 1.0.0 1.0.1 1.0.0 1.0.1 1.0.0 1.0.1 1.0.0 1.0.1 1.0.0 1.0.1 2.0.0 2.1.0 2.2.0 2.3.0 3.0.0",
                "messages", "fallback failing");

    // a return during the slot 3 store of DATA entry: the store ends and makes slot 3 good
    for (int cut = 0; cut < 4; cut++) begin
      int after [4] = '{1, 16, 33, 5};
      string name;
      name = (cut < 3) ? $sformatf("restart %0d cycles into the slot 3 store", after[cut])
                       : "lane down 5 cycles after the first output";
      reset_sequencer();
      start_link(41, '{2, 5, 1, 3});
      wait_state(13, 40000, name);
      if (cut < 3) begin
        while (!snapshot_store) begin
          @(negedge clk);
        end
        repeat (after[cut]) @(negedge clk);
      end else begin
        while (first_output == NEVER) begin
          @(negedge clk);
        end
        repeat (after[cut]) @(negedge clk);
      end
      if (!snapshot_busy || good_snapshot_now()) begin
        fail($sformatf("%s: the store is not running (busy %0d)", name, snapshot_busy));
      end
      fail_messages = '{message_count + 1, message_count + 2};
      if (cut < 3) begin
        restart = 1'b1;
        @(negedge clk);
        restart = 1'b0;
      end else begin
        lane_down[2] = 1'b1;
        repeat (20) @(negedge clk);
        lane_down[2] = 1'b0;
      end
      clear_logs();
      wait_state(13, 80000, name);
      check_data(name);
      expect_text(trace, " 3 4 5 6 7 8 6 9 10 11 12 13", "states", name);
      expect_text(message_log, " 1.0.0 1.0.0 1.0.1 2.0.0 2.1.0 2.2.0 2.3.0 3.0.0", "messages", name);
      expect_text(snapshot_log, " r3 s1 s2 s3", "snapshots", name);
    end

    // enable cleared during a fallback restore: the lanes are cleared again once the restore is done
    clear_logs();
    fail_messages = '{message_count + 1, message_count + 2};
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    while (!snapshot_restore) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    enable = 1'b0;
    while (!snapshot_done) begin
      @(negedge clk);
    end
    idle_clears = 0;
    repeat (3) @(negedge clk);
    if (state != 4'd0 || idle_clears != 1) begin
      fail($sformatf("restore cut by IDLE: state %0d, %0d lane clears after its done", state, idle_clears));
    end
    enable = 1'b1;
    wait_state(13, 80000, "after the cut restore");
    check_data("after the cut restore");

    // A lane reset that reaches current and step one edge before output_on: the return is taken, the
    // east port flop keeps 1, and no later leave clears it. The port must stay closed through the retraining.
    clear_logs();
    outside_outputs = 0;
    repeat (50) @(negedge clk);
    lane_down[0] = 1'b1;
    force u_dut.output_on = 1'b1;
    @(negedge clk);
    if (state != 4'd1 || u_dut.output_on !== 1'b1) begin
      fail($sformatf("split lane reset: state %0d, output_on %0d", state, u_dut.output_on));
    end
    release u_dut.output_on;
    repeat (100) @(negedge clk);
    lane_down[0] = 1'b0;
    wait_state(13, 80000, "split lane reset");
    check_data("split lane reset");
    if (outside_outputs != 0) begin
      fail($sformatf("split lane reset: output enabled in %0d cycles outside DATA", outside_outputs));
    end

    $display("training runs done, %0d verdicts, %0d messages", verdicts, message_count);
    if (errors == 0) begin
      $display("BENCH PASS sequencer");
    end else begin
      $display("BENCH FAIL sequencer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #30ms;
    $display("BENCH FAIL sequencer: watchdog");
    $finish;
  end

endmodule
