`timescale 1ns/1ps

module tte_tb;
  import tte_tb_pkg::*;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic [3:0]  clk_lane;
  logic [3:0]  rst_lane_n = '0;
  logic [7:0]  afe_sample [4];
  logic [5:0]  afe_rot [4];
  logic [47:0] dec_value;
  logic [15:0] dec_symbol;
  logic        dec_valid;
  logic [31:0] bc_tx_data;
  logic        bc_tx_valid;
  logic        bc_tx_ready;
  logic [31:0] bc_rx_data;
  logic        bc_rx_valid;
  logic        bc_rx_ready;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  tte dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_lane0    (clk_lane[0]),
    .clk_lane1    (clk_lane[1]),
    .clk_lane2    (clk_lane[2]),
    .clk_lane3    (clk_lane[3]),
    .rst_lane0_n  (rst_lane_n[0]),
    .rst_lane1_n  (rst_lane_n[1]),
    .rst_lane2_n  (rst_lane_n[2]),
    .rst_lane3_n  (rst_lane_n[3]),
    .afe_sample0  (afe_sample[0]),
    .afe_sample1  (afe_sample[1]),
    .afe_sample2  (afe_sample[2]),
    .afe_sample3  (afe_sample[3]),
    .afe_rot0     (afe_rot[0]),
    .afe_rot1     (afe_rot[1]),
    .afe_rot2     (afe_rot[2]),
    .afe_rot3     (afe_rot[3]),
    .dec_value    (dec_value),
    .dec_symbol   (dec_symbol),
    .dec_valid    (dec_valid),
    .bc_tx_data   (bc_tx_data),
    .bc_tx_valid  (bc_tx_valid),
    .bc_tx_ready  (bc_tx_ready),
    .bc_rx_data   (bc_rx_data),
    .bc_rx_valid  (bc_rx_valid),
    .bc_rx_ready  (bc_rx_ready),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  tte_tb_afe #(.LANE(0)) u_afe0 (
    .clk_core, .rst_core_n, .afe_rot(afe_rot[0]), .clk_lane(clk_lane[0]), .afe_sample(afe_sample[0]));
  tte_tb_afe #(.LANE(1)) u_afe1 (
    .clk_core, .rst_core_n, .afe_rot(afe_rot[1]), .clk_lane(clk_lane[1]), .afe_sample(afe_sample[1]));
  tte_tb_afe #(.LANE(2)) u_afe2 (
    .clk_core, .rst_core_n, .afe_rot(afe_rot[2]), .clk_lane(clk_lane[2]), .afe_sample(afe_sample[2]));
  tte_tb_afe #(.LANE(3)) u_afe3 (
    .clk_core, .rst_core_n, .afe_rot(afe_rot[3]), .clk_lane(clk_lane[3]), .afe_sample(afe_sample[3]));

  tte_tb_far_end u_far_end (
    .clk_core, .rst_core_n, .bc_tx_data, .bc_tx_valid, .bc_tx_ready, .bc_rx_data, .bc_rx_valid, .bc_rx_ready);

  tte_tb_host u_host (
    .clk_reg, .rst_reg_n, .rst_core_n, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata);

  tte_tb_east_monitor u_east (
    .clk_core, .rst_core_n, .dec_valid, .dec_value, .dec_symbol);

  // run settings
  real    core_period_ns = 8.0;
  real    watchdog_us = 2500.0;
  int     frame_period = 127;
  int     blind_length = 4096;
  int     train_length = 2048;
  real    lane_ppm [4] = '{0.0, 0.0, 0.0, 0.0};
  real    lane_skew [4] = '{0.0, 0.0, 0.0, 0.0};
  int     capture_targets [$];
  string  tests [$];
  int     msg_timeout = 2000;
  int     msg_max_retry = 3;
  int     msg_fail_limit = 2;
  bit     msg_check_disable;
  real    attempt_us = 600.0;
  real    phase_step_ui = 0.015625;
  logic [11:0] reserved_addresses [5] = '{12'h015, 12'h0A7, 12'h0FF, 12'h300, 12'h7FF};
  logic [31:0] period_writes [9] = '{32'd0, 32'd40, 32'd41, 32'd127, 32'd496, 32'd497, 32'd511, 32'd1000,
                                     32'hFFFF_FFFF};
  logic [31:0] period_reads [9] = '{32'd41, 32'd41, 32'd41, 32'd127, 32'd496, 32'd496, 32'd496, 32'd496, 32'd496};
  longint core_cycles;
  bit     finished;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core)
    core_cycles++;

  longint last_valid_cycle;

  always @(posedge clk_core)
    if (dec_valid)
      last_valid_cycle = core_cycles;

  initial begin
    #3.1;
    forever begin
      #10.0;
      clk_reg = ~clk_reg;
    end
  end

  // lane model access
  function automatic void set_lane_ppm(int lane, real ppm);
    case (lane)
      0: u_afe0.set_ppm(ppm);
      1: u_afe1.set_ppm(ppm);
      2: u_afe2.set_ppm(ppm);
      default: u_afe3.set_ppm(ppm);
    endcase
  endfunction

  function automatic void set_lane_skew(int lane, real symbols);
    case (lane)
      0: u_afe0.set_skew(symbols);
      1: u_afe1.set_skew(symbols);
      2: u_afe2.set_skew(symbols);
      default: u_afe3.set_skew(symbols);
    endcase
  endfunction

  function automatic void set_lane_gain(int lane, real codes_per_level);
    case (lane)
      0: u_afe0.set_gain(codes_per_level);
      1: u_afe1.set_gain(codes_per_level);
      2: u_afe2.set_gain(codes_per_level);
      default: u_afe3.set_gain(codes_per_level);
    endcase
  endfunction

  function automatic void lane_phase_step(int lane, real unit_intervals);
    case (lane)
      0: u_afe0.phase_step(unit_intervals);
      1: u_afe1.phase_step(unit_intervals);
      2: u_afe2.phase_step(unit_intervals);
      default: u_afe3.phase_step(unit_intervals);
    endcase
  endfunction

  function automatic void stop_lane_clock(int lane, real duration_ns);
    case (lane)
      0: u_afe0.stop_clock(duration_ns);
      1: u_afe1.stop_clock(duration_ns);
      2: u_afe2.stop_clock(duration_ns);
      default: u_afe3.stop_clock(duration_ns);
    endcase
  endfunction

  function automatic longint lane_net_steps(int lane);
    case (lane)
      0: return u_afe0.step_count_up - u_afe0.step_count_down;
      1: return u_afe1.step_count_up - u_afe1.step_count_down;
      2: return u_afe2.step_count_up - u_afe2.step_count_down;
      default: return u_afe3.step_count_up - u_afe3.step_count_down;
    endcase
  endfunction

  function automatic real lane_period_ns(int lane);
    case (lane)
      0: return u_afe0.period_ns();
      1: return u_afe1.period_ns();
      2: return u_afe2.period_ns();
      default: return u_afe3.period_ns();
    endcase
  endfunction

  // plusarg lists
  function automatic void split_list(string text, ref string items [$]);
    int start;
    items.delete();
    start = 0;
    for (int position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text.getc(position) == ",") begin
        if (position > start)
          items.push_back(text.substr(start, position - 1));
        start = position + 1;
      end
    end
  endfunction

  function automatic void real_list(string name, ref real values [4]);
    string text;
    string items [$];
    if ($value$plusargs({name, "=%s"}, text)) begin
      split_list(text, items);
      if (items.size() != 4)
        fail($sformatf("+%s needs four values", name));
      foreach (items[index])
        if (index < 4)
          values[index] = items[index].atoreal();
    end
  endfunction

  // register access
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    u_host.transfer(1'b1, address, data, ignored, done);
    if (!done)
      fail($sformatf("write of 0x%03h did not complete", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit done;
    u_host.transfer(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("read of 0x%03h did not complete", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: 0x%03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
  endtask

  task automatic read_state(output int state, output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    state = int'(status[3:0]);
    check(status[4] == (state == STATE_DATA), $sformatf("STATUS %08h: data mode bit against state", status));
  endtask

  task automatic wait_state(input int code, input real limit_us, output bit reached);
    int state;
    logic [31:0] status;
    real deadline;
    deadline = now_ns() + limit_us * 1000.0;
    reached = 0;
    while (now_ns() < deadline && !reached) begin
      read_state(state, status);
      reached = (state == code);
    end
  endtask

  task automatic wait_cycles(input longint cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic set_message_control(input int timeout, input int max_retry, input int fail_limit);
    msg_timeout = timeout;
    msg_max_retry = max_retry;
    msg_fail_limit = fail_limit;
    write_register(ADDR_MSG_CONTROL, {7'h00, msg_check_disable, 4'(fail_limit), 4'(max_retry), 16'(timeout)});
    u_far_end.block_timeout = timeout;
    u_far_end.block_max_retry = max_retry;
    u_far_end.block_check = !msg_check_disable;
  endtask

  // link bring-up
  task automatic configure_link();
    write_register(ADDR_FRAME_PERIOD, 32'(frame_period));
    write_register(ADDR_BLIND_LEN, 32'(blind_length));
    write_register(ADDR_TRAIN_LEN, 32'(train_length));
    set_message_control(msg_timeout, msg_max_retry, msg_fail_limit);
  endtask

  task automatic enable_link();
    write_register(ADDR_CONTROL, 32'h0000_0001);
  endtask

  task automatic restart_link();
    write_register(ADDR_CONTROL, 32'h0000_0003);
  endtask

  // waits for the east port to deliver words of a data session newer than the given one
  task automatic wait_data(input int after_session, input real limit_us, output bit reached);
    real deadline;
    logic [31:0] status;
    deadline = now_ns() + limit_us * 1000.0;
    reached = 0;
    while (now_ns() < deadline && !reached) begin
      #1000.0;
      reached = (u_east.session > after_session && u_east.session_words >= 256);
    end
    if (!reached) begin
      read_register(ADDR_STATUS, status);
      fail($sformatf("no data mode within %0.1f us (STATUS %08h)", limit_us, status));
    end
  endtask

  task automatic expect_data_status(input int failures);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    check(status[3:0] == STATE_DATA && status[4], $sformatf("STATUS %08h in data mode", status));
    check(status[15:8] == 0, $sformatf("STATUS %08h shows a lane down or an overflow in data mode", status));
    check(int'(status[23:16]) == failures, $sformatf("STATUS %08h, expected %0d training failures", status, failures));
  endtask

  task automatic expect_message_status();
    logic [31:0] value;
    int failures;
    failures = u_far_end.expected_check_failures > 255 ? 255 : u_far_end.expected_check_failures;
    read_register(ADDR_MSG_CHECK, value);
    check(value == 32'(failures), $sformatf("MSG_CHECK %08h, expected %0d check failures", value, failures));
    read_register(ADDR_MSG_STATUS, value);
    check(int'(value[7:0]) == u_far_end.expected_resends && int'(value[15:8]) == u_far_end.expected_nacks &&
          int'(value[23:16]) == u_far_end.expected_timeouts && int'(value[31:24]) == u_far_end.expected_dropped,
          $sformatf("MSG_STATUS %08h, expected dropped %0d time-outs %0d NACKs %0d resends %0d", value,
                    u_far_end.expected_dropped, u_far_end.expected_timeouts, u_far_end.expected_nacks,
                    u_far_end.expected_resends));
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_lane_n = '0;
    #53.0;
    rst_lane_n = 4'b1111;
    #37.0;
    rst_reg_n = 1'b1;
    #41.0;
    rst_core_n = 1'b1;
    #200.0;
  endtask

  task automatic bring_up(output bit reached);
    int session;
    session = u_east.session;
    if (!rst_core_n)
      reset_all();
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after reset");
    expect_register(ADDR_CONTROL, '1, 32'h0, "CONTROL after reset");
    expect_register(ADDR_STATUS, 32'h0000_000F, STATE_IDLE, "STATUS after reset");
    configure_link();
    enable_link();
    wait_data(session, watchdog_us, reached);
  endtask

  // deskew registers against the first correlation
  task automatic check_deskew(input logic [31:0] starts01, input logic [31:0] starts23, input logic [31:0] deskew,
                              output int late_start);
    int starts [4];
    int offsets [4];
    int latest;
    int late_lane;
    int expected;
    starts = '{int'(starts01[8:0]), int'(starts01[24:16]), int'(starts23[8:0]), int'(starts23[24:16])};
    latest = -1000;
    late_lane = 0;
    for (int lane = 0; lane < 4; lane++) begin
      offsets[lane] = wrap_offset(starts[lane] - starts[0], frame_period);
      if (offsets[lane] > latest)
        latest = offsets[lane];
      if (lane_skew[lane] > lane_skew[late_lane])
        late_lane = lane;
    end
    for (int lane = 0; lane < 4; lane++) begin
      expected = latest - offsets[lane];
      check(int'(deskew[8*lane +: 5]) == expected,
            $sformatf("DESKEW lane %0d is %0d, frame starts %0d %0d %0d %0d give %0d", lane, deskew[8*lane +: 5],
                      starts[0], starts[1], starts[2], starts[3], expected));
      expected = int'($floor(lane_skew[lane] + 0.5)) - int'($floor(lane_skew[0] + 0.5));
      check(offsets[lane] >= expected - 2 && offsets[lane] <= expected + 2,
            $sformatf("lane %0d frame start offset %0d, line skew gives %0d", lane, offsets[lane], expected));
    end
    late_start = starts[late_lane];
    note($sformatf("first correlation: frame starts %0d %0d %0d %0d, withhold %0d %0d %0d %0d", starts[0], starts[1],
                   starts[2], starts[3], deskew[4:0], deskew[12:8], deskew[20:16], deskew[28:24]));
  endtask

  task automatic check_aligned_starts();
    logic [31:0] starts01;
    logic [31:0] starts23;
    read_register(ADDR_FRAME_START01, starts01);
    read_register(ADDR_FRAME_START23, starts23);
    check(starts01[8:0] == starts01[24:16] && starts01[8:0] == starts23[8:0] && starts01[8:0] == starts23[24:16],
          $sformatf("frame starts after deskew differ: FRAME_START01 %08h FRAME_START23 %08h", starts01, starts23));
  endtask

  task automatic check_lane_status();
    logic [31:0] value;
    logic [5:0] code;
    for (int lane = 0; lane < 4; lane++) begin
      code = afe_rot[lane];
      read_register(ADDR_LANE_STATUS + 12'(lane), value);
      check(value[5:0] == code || 6'(value[5:0] - code) == 6'd1 || 6'(code - value[5:0]) == 6'd1,
            $sformatf("LANE_STATUS %0d rotator code %0d, afe_rot%0d is %0d", lane, value[5:0], lane, code));
    end
  endtask

  // Every lane model has the same channel, so the taps that one lane trained must agree with the
  // other lanes' to within the LMS dither. The limits are in the record units (1.0 = 4096).
  task automatic check_lane_taps(input int slot);
    logic [31:0] word;
    int taps [4][3];
    int limits [3] = '{768, 768, 256};
    string names [3] = '{"c0", "c1", "h1"};
    int others;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(ADDR_SNAPSHOT + 12'(32 * slot + 8 * lane), word);
      taps[lane][0] = int'($signed(word[31:16]));
      read_register(ADDR_SNAPSHOT + 12'(32 * slot + 8 * lane + 1), word);
      taps[lane][1] = int'($signed(word[15:0]));
      read_register(ADDR_SNAPSHOT + 12'(32 * slot + 8 * lane + 3), word);
      taps[lane][2] = int'($signed(word[15:0]));
    end
    for (int tap = 0; tap < 3; tap++)
      for (int lane = 0; lane < 4; lane++) begin
        others = 0;
        for (int other = 0; other < 4; other++)
          if (other != lane)
            others += taps[other][tap];
        check(3 * taps[lane][tap] - others <= 3 * limits[tap] && others - 3 * taps[lane][tap] <= 3 * limits[tap],
              $sformatf("snapshot slot %0d: lane %0d %s is %0d, the other lanes %0d %0d %0d", slot, lane, names[tap],
                        taps[lane][tap], taps[(lane + 1) % 4][tap], taps[(lane + 2) % 4][tap],
                        taps[(lane + 3) % 4][tap]));
      end
    note($sformatf("snapshot slot %0d c1 by lane: %0d %0d %0d %0d", slot, taps[0][1], taps[1][1], taps[2][1],
                   taps[3][1]));
  endtask

  // training helpers
  task automatic ensure_data();
    logic [31:0] control;
    bit reached;
    if (u_east.session > 0 && u_east.in_data && data_active)
      return;
    read_register(ADDR_CONTROL, control);
    if (!control[0]) begin
      configure_link();
      enable_link();
    end
    wait_data(u_east.session, attempt_us, reached);
  endtask

  function automatic void check_state_order(int states [$]);
    int order [14] = '{1, 2, 3, 4, 5, 6, 7, 8, 6, 9, 10, 11, 12, 13};
    int position;
    bit found;
    position = 0;
    foreach (states[index]) begin
      if (states[index] == STATE_IDLE && position == 0)
        continue;
      found = 0;
      while (position < 14 && !found) begin
        found = (order[position] == states[index]);
        if (!found)
          position++;
      end
      check(found, $sformatf("STATUS state %0d seen out of the training order", states[index]));
      if (!found)
        return;
    end
  endfunction

  function automatic void check_training_messages(int first, int train_requests);
    int count [4];
    int taps_lane;
    count = '{0, 0, 0, 0};
    taps_lane = 0;
    for (int index = first; index < u_far_end.message_log.size(); index++) begin
      if (u_far_end.message_log[index].resend)
        continue;
      count[u_far_end.message_log[index].kind]++;
      if (u_far_end.message_log[index].kind == MSG_TAPS) begin
        check(int'(u_far_end.message_log[index].lane) == taps_lane,
              $sformatf("TAPS for lane %0d, expected lane %0d", u_far_end.message_log[index].lane, taps_lane));
        taps_lane++;
      end
    end
    check(count[MSG_TRAIN_REQ] == train_requests && count[MSG_TAPS] == 4 && count[MSG_DATA_REQ] == 1,
          $sformatf("training sent %0d TRAIN_REQ, %0d TAPS, %0d DATA_REQ", count[MSG_TRAIN_REQ], count[MSG_TAPS],
                    count[MSG_DATA_REQ]));
  endfunction

  // training word in a window against its frame position and the training slicer
  function automatic void check_window_word(int lane, int index, logic [31:0] word, int frame_start, string when);
    int value;
    int decision;
    int position;
    value = int'($signed(word[23:12]));
    decision = (value >>> 5) + 8;
    if (decision < 0)
      decision = 0;
    if (decision > 15)
      decision = 15;
    check(decision == int'(word[11:8]),
          $sformatf("%s: window %0d word %0d value %0d with decision %0d", when, lane, index, value, word[11:8]));
    position = (index - frame_start) % frame_period;
    if (position < 0)
      position += frame_period;
    check(word[11:8] == training_index(position),
          $sformatf("%s: window %0d word %0d decision %0d, frame position %0d sends %0d", when, lane, index,
                    word[11:8], position, training_index(position)));
  endfunction

  // sustained workload
  task automatic test_workload();
    int session;
    real rate;
    longint first_cycle;
    ensure_data();
    if (u_east.session == 0)
      return;
    session = u_east.session;
    wait_cycles(1000);
    u_east.start_window();
    first_cycle = core_cycles;
    $display("FIGURE workload_from_ns %0.1f", $realtime);
    wait_cycles(22000);
    rate = u_east.stop_window();
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    $display("FIGURE msym_per_s %0.3f", rate);
    note($sformatf("workload: %0d words over %0d core cycles", u_east.window_words, core_cycles - first_cycle));
    check(u_east.session == session, "link retrained during the workload");
    check(rate > 399.0 && rate < 401.0, $sformatf("east port delivered %0.3f Msym/s", rate));
    expect_data_status(0);
  endtask

  // full training from blind PAM-2, then data with rotator steps and a phase step
  task automatic test_training();
    int states [$];
    int state;
    int session;
    int first_message;
    int late_start;
    longint steps [4];
    longint first_symbol;
    longint net;
    real expected;
    logic [31:0] status;
    logic [31:0] starts01;
    logic [31:0] starts23;
    logic [31:0] deskew;
    logic [31:0] deskew_after;
    bit deskew_seen;
    bit blind_step;
    real deadline;

    session = u_east.session;
    first_message = u_far_end.message_log.size();
    blind_step = 0;
    u_far_end.ready_percent = 70;
    u_far_end.response_delay = 37;
    configure_link();
    enable_link();
    deadline = now_ns() + attempt_us * 1000.0;
    deskew_seen = 0;
    while (now_ns() < deadline && !(u_east.session > session && u_east.session_words >= 256)) begin
      read_state(state, status);
      if (states.size() == 0 || states[$] != state)
        states.push_back(state);

      // a large phase step before lock must only be absorbed by acquisition
      if (state == STATE_BLIND && !blind_step) begin
        lane_phase_step(2, 0.3);
        blind_step = 1;
      end
      if (state == STATE_DESKEW && !deskew_seen) begin
        read_register(ADDR_FRAME_START01, starts01);
        read_register(ADDR_FRAME_START23, starts23);
        read_register(ADDR_DESKEW, deskew);
        check_deskew(starts01, starts23, deskew, late_start);
        deskew_seen = 1;
      end
    end
    check(u_east.session > session, "training did not reach data mode");
    if (u_east.session == session)
      return;
    check(deskew_seen, "DESKEW state never seen while polling");
    check_state_order(states);
    check_training_messages(first_message, 2);
    expect_data_status(0);
    check_aligned_starts();
    for (int slot = 0; slot < 4; slot++)
      check_lane_taps(slot);
    read_register(ADDR_DESKEW, deskew_after);
    if (deskew_seen)
      check(deskew_after == deskew, $sformatf("DESKEW changed from %08h to %08h after the verify capture", deskew,
                                                deskew_after));
    check_lane_status();

    // rotator follows each lane's offset
    for (int lane = 0; lane < 4; lane++)
      steps[lane] = lane_net_steps(lane);
    first_symbol = tx_count;
    wait_cycles(12000);
    for (int lane = 0; lane < 4; lane++) begin
      net = lane_net_steps(lane) - steps[lane];
      expected = lane_ppm[lane] * 1.0e-6 * 64.0 * real'(tx_count - first_symbol);
      check(real'(net) >= expected - 0.15 * (expected < 0 ? -expected : expected) - 34.0 &&
            real'(net) <= expected + 0.15 * (expected < 0 ? -expected : expected) + 34.0,
            $sformatf("lane %0d rotator moved %0d steps, %0.1f ppm needs %0.1f", lane, net, lane_ppm[lane], expected));
      note($sformatf("lane %0d: %0d rotator steps for %0.1f expected", lane, net, expected));
    end
    check_lane_status();

    // one lane's phase step
    lane_phase_step(1, phase_step_ui);
    wait_cycles(6000);
    check(u_east.session == session + 1, "link retrained after the phase step");
    expect_data_status(0);
    u_far_end.ready_percent = 100;
    u_far_end.response_delay = 24;
  endtask

  // nack, corrupted message, time-out, stale and duplicate responses
  task automatic test_protocol();
    logic [31:0] value;
    int session;
    bit reached;
    session = u_east.session;
    read_register(ADDR_CONTROL, value);
    if (!value[0])
      configure_link();
    set_message_control(600, 3, 2);
    u_far_end.clear_injections();
    u_far_end.inject(u_far_end.INJECT_NACK, MSG_TRAIN_REQ);
    u_far_end.inject(u_far_end.INJECT_CORRUPT, MSG_TRAIN_REQ);
    u_far_end.inject(u_far_end.INJECT_STALE, MSG_TRAIN_REQ);
    u_far_end.inject(u_far_end.INJECT_WRONG_LANE, MSG_TRAIN_REQ);
    u_far_end.inject(u_far_end.INJECT_DROP, MSG_TAPS);
    u_far_end.inject(u_far_end.INJECT_WRONG_TYPE, MSG_TAPS);
    u_far_end.inject(u_far_end.INJECT_LATE, MSG_TAPS);
    u_far_end.inject(u_far_end.INJECT_DELAY, MSG_TAPS, u_far_end.response_delay);

    // the first copy's ACK lands while the resend is on the port, so the resend's own ACK is dropped
    u_far_end.inject(u_far_end.INJECT_DELAY, MSG_TAPS, 600 + 10);
    u_far_end.inject(u_far_end.INJECT_DOUBLE, MSG_DATA_REQ);
    if (value[0])
      restart_link();
    else
      enable_link();
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    check(u_far_end.inject_kind.size() == 0, $sformatf("%0d injected faults never applied", u_far_end.inject_kind.size()));
    wait_cycles(msg_timeout + 200);
    read_register(ADDR_MSG_STATUS, value);
    note($sformatf("MSG_STATUS %08h after the injected faults", value));
    expect_message_status();
    check(value[15:8] >= 2 && value[31:24] >= 4 && value[23:16] >= 2 && value[7:0] >= 4,
          $sformatf("MSG_STATUS %08h counts fewer events than were injected", value));
    expect_data_status(0);

    // response with nothing outstanding
    u_far_end.send_unsolicited(u_far_end.response_word(RESPONSE_ACK, 4'd0, 8'h77, MSG_TRAIN_REQ));
    u_far_end.send_unsolicited(u_far_end.response_word(RESPONSE_NACK, 4'd2, 8'h00, MSG_TAPS));
    wait_cycles(100);
    expect_message_status();
    check(u_east.session == session + 1, "stray responses disturbed data mode");
  endtask

  // retries used up twice, then the fallback attempt from the last good snapshot
  task automatic test_fallback();
    logic [31:0] status;
    int session;
    int first_message;
    int state;
    bit fallback_seen;
    bit failures_seen;
    bit after_failures;
    real deadline;
    ensure_data();
    session = u_east.session;
    set_message_control(300, 1, 2);
    u_far_end.clear_injections();
    repeat (4)
      u_far_end.inject(u_far_end.INJECT_DROP, MSG_TRAIN_REQ);
    first_message = u_far_end.message_log.size();
    restart_link();
    deadline = now_ns() + attempt_us * 1000.0;
    fallback_seen = 0;
    failures_seen = 0;
    while (now_ns() < deadline && !(u_east.session > session && u_east.session_words >= 256)) begin
      read_state(state, status);
      if (status[23:16] == 8'd2)
        failures_seen = 1;
      if (status[24] && status[23:16] == 8'd2)
        fallback_seen = 1;
    end
    check(u_east.session > session, "no data mode after the fallback attempt");
    check(failures_seen, "STATUS never showed two training failures");
    check(fallback_seen, "STATUS never showed the fallback in use");

    // after the four lost TRAIN_REQ transmissions the next message asks for PAM-16 directly
    after_failures = 0;
    for (int index = first_message; index < u_far_end.message_log.size(); index++) begin
      if (index < first_message + 4) begin
        check(u_far_end.message_log[index].kind == MSG_TRAIN_REQ && u_far_end.message_log[index].argument == 0,
              "failing attempts did not send TRAIN_REQ for PAM-2");
      end else if (!after_failures) begin
        after_failures = 1;
        check(u_far_end.message_log[index].kind == MSG_TRAIN_REQ && u_far_end.message_log[index].argument == 1,
              $sformatf("fallback attempt began with type %0d argument %0d, not TRAIN_REQ for PAM-16",
                        u_far_end.message_log[index].kind, u_far_end.message_log[index].argument));
      end
    end
    check(after_failures, "no message after the failed attempts");
    expect_data_status(0);
    expect_message_status();
    set_message_control(2000, 3, 2);
  endtask

  // The far end stays silent until fail_limit attempts have failed and then answers over a shorter cable
  // (4.5 ADC codes per level unit instead of 3.5). The fallback from slot 3 then fails, and the link must
  // train again without the host through a normal attempt.
  task automatic test_changed_channel();
    logic [31:0] status;
    int session;
    int first_message;
    int state;
    int saved_train_length;
    int fallback_requests;
    int normal_requests;
    bit fallback_seen;
    bit reached;
    real deadline;
    ensure_data();
    session = u_east.session;
    saved_train_length = train_length;
    train_length = 4096;
    write_register(ADDR_TRAIN_LEN, 32'(train_length));
    set_message_control(2000, 1, 2);
    u_far_end.clear_injections();
    repeat (4)
      u_far_end.inject(u_far_end.INJECT_DROP, MSG_TRAIN_REQ);
    first_message = u_far_end.message_log.size();
    restart_link();
    while (u_far_end.inject_kind.size() > 0)
      @(posedge clk_core);
    for (int lane = 0; lane < 4; lane++)
      set_lane_gain(lane, 4.5);

    deadline = now_ns() + 1500.0 * 1000.0;
    fallback_seen = 0;
    while (now_ns() < deadline && !(u_east.session > session && u_east.session_words >= 256)) begin
      read_state(state, status);
      if (status[24] && status[23:16] >= 8'd2)
        fallback_seen = 1;
    end
    check(u_east.session > session && u_east.session_words >= 256,
          $sformatf("no data mode within 1.5 ms over the changed channel (STATUS %08h)", status));
    check(fallback_seen, "STATUS never showed the fallback in use");

    // the first answered attempt is the fallback, and a normal attempt follows it
    fallback_requests = 0;
    normal_requests = 0;
    for (int index = first_message + 4; index < u_far_end.message_log.size(); index++) begin
      if (u_far_end.message_log[index].resend || u_far_end.message_log[index].kind != MSG_TRAIN_REQ)
        continue;
      if (index == first_message + 4)
        check(u_far_end.message_log[index].argument == 1,
              "the attempt after two failures did not start with TRAIN_REQ for PAM-16");
      if (u_far_end.message_log[index].argument == 0)
        normal_requests++;
      else if (normal_requests == 0)
        fallback_requests++;
    end
    check(normal_requests >= 1, "no normal attempt after the failed fallback attempt");
    check(fallback_requests == 1, $sformatf("%0d fallback requests before the normal attempt", fallback_requests));
    note($sformatf("changed channel: %0d normal TRAIN_REQ after the fallback", normal_requests));
    if (u_east.session > session) begin
      expect_data_status(0);
      expect_register(ADDR_STATUS, 32'h0100_0000, 32'h0, "fallback bit after a normal attempt");
    end

    write_register(ADDR_CONTROL, 32'h0);
    for (int lane = 0; lane < 4; lane++)
      set_lane_gain(lane, 3.5);
    train_length = saved_train_length;
    write_register(ADDR_TRAIN_LEN, 32'(train_length));
    set_message_control(2000, 3, 2);
  endtask

  // A return inside the slot 3 store of DATA entry: the store runs to its end and slot 3 counts as written,
  // so the third attempt after two failures restores it. The host fills slot 3 after the core reset, which
  // does not count, and the stored record must replace every word of it. Restarts land 15 to 35 cycles after
  // the first dec_valid word, and one lane reset 5 cycles after it.
  task automatic slot3_return_trial(input int delay, input bit lane_reset);
    logic [31:0] word;
    logic [31:0] status;
    int session;
    int first_message;
    int landed;
    int replaced;
    longint first_word;
    bit reached;
    real deadline;
    reset_all();
    configure_link();
    set_message_control(200, 0, 2);
    for (int index = 0; index < 32; index++)
      write_register(ADDR_SNAPSHOT + 12'(96 + index), 32'hA5C3_0000 + 32'(index));
    u_far_end.clear_injections();
    session = u_east.session;
    enable_link();
    deadline = now_ns() + attempt_us * 1000.0;
    while (u_east.session == session && now_ns() < deadline)
      @(posedge clk_core);
    check(u_east.session > session, "slot 3 return: no data mode after the core reset");
    if (u_east.session == session)
      return;
    first_word = core_cycles;
    u_far_end.inject(u_far_end.INJECT_DROP, MSG_TRAIN_REQ);
    u_far_end.inject(u_far_end.INJECT_DROP, MSG_TRAIN_REQ);
    first_message = u_far_end.message_log.size();
    wait_cycles(delay);
    if (lane_reset) begin
      #2.5;
      rst_lane_n[2] = 1'b0;
      #150.0;
      rst_lane_n[2] = 1'b1;
    end else begin
      restart_link();
    end
    wait_cycles(64);
    landed = int'(last_valid_cycle - first_word) + 1;
    check(lane_reset || (landed >= 15 && landed <= 35),
          $sformatf("slot 3 return: restart took effect %0d cycles after the first word, not 15 to 35", landed));
    wait_data(u_east.session, attempt_us, reached);
    if (!reached)
      return;

    // two lost TRAIN_REQ for PAM-2, then the fallback asks for PAM-16 at once
    check(u_far_end.message_log.size() >= first_message + 3, "slot 3 return: fewer than three attempts");
    for (int index = first_message; index < u_far_end.message_log.size() && index < first_message + 3; index++)
      check(u_far_end.message_log[index].kind == MSG_TRAIN_REQ
            && u_far_end.message_log[index].argument == ((index == first_message + 2) ? 1 : 0),
            $sformatf("slot 3 return %0d cycles after the first word: message %0d is type %0d argument %0d", landed,
                      index - first_message, u_far_end.message_log[index].kind, u_far_end.message_log[index].argument));
    replaced = 0;
    for (int index = 0; index < 32; index++) begin
      read_register(ADDR_SNAPSHOT + 12'(96 + index), word);
      if (word != 32'hA5C3_0000 + 32'(index))
        replaced++;
    end
    check(replaced == 32, $sformatf("slot 3 return: %0d of 32 words of slot 3 replaced by the store", replaced));
    read_register(ADDR_STATUS, status);
    note($sformatf("slot 3 return %0d cycles after the first word: STATUS %08h", landed, status));
  endtask

  task automatic test_slot3_return();
    int delays [$] = '{7, 14, 21, 5};
    foreach (delays[trial])
      slot3_return_trial(delays[trial], trial == 3);
    set_message_control(2000, 3, 2);
  endtask

  // deskew with the capture steered to land 1 to 16 symbols before the late lane's frame start
  task automatic test_deskew();
    logic [31:0] starts01;
    logic [31:0] starts23;
    logic [31:0] deskew;
    logic [31:0] control;
    int session;
    int late_start;
    int constant;
    int target;
    int requests;
    bit reached;
    for (int attempt = 0; attempt <= capture_targets.size(); attempt++) begin
      session = u_east.session;
      requests = u_far_end.count_messages(MSG_TRAIN_REQ, 1);
      if (attempt == 0) begin
        read_register(ADDR_CONTROL, control);
        if (!control[0]) begin
          configure_link();
          enable_link();
        end else begin
          restart_link();
        end
      end else begin
        target = capture_targets[attempt - 1];
        u_far_end.train16_rephase = ((constant - target) % frame_period + frame_period) % frame_period;
        restart_link();
      end
      wait_state(STATE_DESKEW, attempt_us, reached);
      check(reached, "DESKEW state not reached");
      if (!reached)
        return;
      read_register(ADDR_FRAME_START01, starts01);
      read_register(ADDR_FRAME_START23, starts23);
      read_register(ADDR_DESKEW, deskew);
      check_deskew(starts01, starts23, deskew, late_start);
      if (attempt > 0)
        note($sformatf("capture target %0d symbols before the late lane's frame start, reached %0d", target,
                       late_start));
      constant = late_start + u_far_end.train16_position;
      wait_data(session, attempt_us, reached);
      if (!reached)
        return;
      if (u_far_end.count_messages(MSG_TRAIN_REQ, 1) != requests + 1)
        note($sformatf("deskew attempt %0d needed %0d requests for PAM-16 training", attempt,
                       u_far_end.count_messages(MSG_TRAIN_REQ, 1) - requests));
      check_aligned_starts();
      expect_data_status(0);
      wait_cycles(2000);
    end
    u_far_end.train16_rephase = -1;
  endtask

  // core reset at each phase of a read and a write, link idle
  task automatic test_core_reset_phases();
    logic [31:0] data;
    logic [31:0] value;
    bit done;
    int latency;
    int early_acks;
    int late_acks;
    longint assert_fs;
    longint release_fs;
    longint ack_fs;
    read_register(ADDR_ID, data);
    latency = u_host.latency;
    early_acks = 0;
    late_acks = 0;
    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase <= latency + 2; phase++) begin
        value = 32'(1000 + phase);
        if (!write)
          write_register(ADDR_FRAME_PERIOD, 32'd100);
        fork
          u_host.transfer(1'(write), write ? ADDR_BLIND_LEN : ADDR_FRAME_PERIOD, value, data, done, 1'b0, 1'b0, 0);
          begin
            repeat (phase + 1) @(posedge clk_reg);
            #7.0;
            rst_core_n = 1'b0;
            assert_fs = now_fs();
            #150.0;
            rst_core_n = 1'b1;
            release_fs = now_fs();
          end
        join
        ack_fs = u_host.last_ack_fs;
        check(done, $sformatf("%s in flight at a core reset (phase %0d) never completed", write ? "write" : "read",
                              phase));

        // an acknowledge before the release carries the access made before the reset
        if (ack_fs < release_fs)
          early_acks++;
        else
          late_acks++;
        repeat (12)
          @(posedge clk_reg);
        if (write) begin
          read_register(ADDR_BLIND_LEN, data);
          if (ack_fs < release_fs)
            check(data[15:0] == 16'd4096,
                  $sformatf("BLIND_LEN %0d after a write acknowledged before the core reset ended (phase %0d)",
                            data[15:0], phase));
          else
            check(data[15:0] == value[15:0],
                  $sformatf("BLIND_LEN %0d after a write acknowledged after the core reset (phase %0d), wrote %0d",
                            data[15:0], phase, value[15:0]));
        end else begin
          if (ack_fs < release_fs)
            check(data[8:0] == 9'd100, $sformatf("FRAME_PERIOD read across a core reset (phase %0d) gave %0d before it ended",
                                                 phase, data[8:0]));
          else
            check(data[8:0] == 9'd127, $sformatf("FRAME_PERIOD read across a core reset (phase %0d) gave %0d after it",
                                                 phase, data[8:0]));
        end
      end
    end
    note($sformatf("core reset phases: %0d transfers acknowledged before the release, %0d after", early_acks, late_acks));
    check(early_acks > 0 && late_acks > 0, "core reset phases did not reach both outcomes");

    // an access that starts as the core reset ends
    #13.0;
    rst_core_n = 1'b0;
    #120.0;
    rst_core_n = 1'b1;
    u_host.transfer(1'b0, ADDR_ID, '0, data, done, 1'b1, 1'b0, 5, 7);
    check(done && data == ID_VALUE, $sformatf("ID read started with the core reset release gave %08h", data));
    repeat (4)
      @(posedge clk_reg);
    expect_register(ADDR_FRAME_PERIOD, 32'h1FF, 32'd127, "FRAME_PERIOD after core reset");
  endtask

  // register reset at each phase of a read and a write, link in data mode
  task automatic test_register_reset_phases();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit done;
    bit done_after;
    int latency;
    int session;
    ensure_data();
    session = u_east.session;
    read_register(ADDR_SETTLE, old_value);
    latency = u_host.latency;
    for (int write = 0; write < 2; write++) begin
      for (int phase = 0; phase <= latency + 2; phase++) begin
        read_register(ADDR_SETTLE, old_value);
        new_value = {24'h0, old_value[7:0] ^ 8'h01};
        fork
          u_host.transfer(1'(write), ADDR_SETTLE, new_value, data, done, 1'b0, 1'b0, 0);
          begin
            repeat (phase + 1) @(posedge clk_reg);
            #5.0;
            rst_reg_n = 1'b0;
          end
        join
        if (done && !write)
          check(data[7:0] == old_value[7:0], $sformatf("SETTLE read %02h, holds %02h", data[7:0], old_value[7:0]));
        repeat (2) @(posedge clk_reg);
        #9.0;
        check(!reg_ack && reg_rdata == 0, "register port active during the register reset");
        rst_reg_n = 1'b1;
        u_host.transfer(1'b0, ADDR_SETTLE, '0, data, done_after, 1'b1, 1'b0, 5, 6);
        check(done_after, "read started with the register reset release never completed");
        if (write && done)
          check(data[7:0] == new_value[7:0], $sformatf("SETTLE %02h after an acknowledged write of %02h", data[7:0],
                                                       new_value[7:0]));
        else if (write)
          check(data[7:0] == new_value[7:0] || data[7:0] == old_value[7:0],
                $sformatf("SETTLE %02h after a write of %02h cut by a register reset", data[7:0], new_value[7:0]));
        else
          check(data[7:0] == old_value[7:0], $sformatf("SETTLE %02h changed by a read", data[7:0]));
      end
    end
    write_register(ADDR_SETTLE, 32'd64);
    check(u_east.session == session && u_east.in_data, "register resets disturbed data mode");
    expect_data_status(0);
  endtask

  // core reset in data mode, with a response offered during it and a register read at its release
  task automatic test_core_reset_traffic();
    logic [31:0] data;
    bit done;
    int session;
    bit reached;
    ensure_data();
    session = u_east.session;
    #37.0;
    rst_core_n = 1'b0;
    #100.0;
    u_far_end.present_now(u_far_end.response_word(RESPONSE_ACK, 4'd0, 8'h00, MSG_TRAIN_REQ));
    #200.0;
    check(!dec_valid && !bc_rx_ready && !bc_tx_valid, "core outputs active during the core reset");
    rst_core_n = 1'b1;
    u_host.transfer(1'b0, ADDR_CONTROL, '0, data, done, 1'b1, 1'b0, 5, 7);
    check(done && data == 32'h0, $sformatf("CONTROL read at the core reset release gave %08h", data));
    wait_cycles(20);
    expect_register(ADDR_STATUS, 32'h0000_001F, STATE_IDLE, "STATUS after a core reset in data mode");
    expect_message_status();
    check(u_far_end.expected_dropped == 1, "response offered during the core reset was not delivered after it");
    configure_link();
    enable_link();
    wait_data(session, attempt_us, reached);
    expect_data_status(0);
  endtask

  // core reset with a TAPS message cut after two of its four words
  task automatic test_core_reset_message();
    int session;
    bit reached;
    real deadline;
    ensure_data();
    session = u_east.session;
    u_far_end.cut_kind = MSG_TAPS;
    u_far_end.cut_words = 2;
    restart_link();
    deadline = now_ns() + attempt_us * 1000.0;
    while (now_ns() < deadline && !(u_far_end.words.size() == 2 && u_far_end.words[0][31:28] == MSG_TAPS))
      @(posedge clk_core);
    check(u_far_end.words.size() == 2, "no TAPS message to cut");
    wait_cycles(5);
    check(bc_tx_valid, "bc_tx_valid dropped inside a message");
    #3.0;
    rst_core_n = 1'b0;
    #100.0;
    u_far_end.cut_words = 0;
    rst_core_n = 1'b1;
    repeat (12)
      @(posedge clk_reg);
    configure_link();
    enable_link();
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    expect_data_status(0);
    expect_message_status();
    check(u_far_end.expected_dropped >= 1 && u_far_end.expected_timeouts >= 1,
          "the far end's answer to the cut message was not dropped and timed out");
  endtask

  // each lane reset alone in data mode
  task automatic test_lane_resets();
    logic [31:0] data;
    bit done;
    int session;
    bit reached;
    longint words;
    for (int lane = 0; lane < 4; lane++) begin
      ensure_data();
      session = u_east.session;
      #(23.0 + 7.0 * lane);
      rst_lane_n[lane] = 1'b0;
      wait_cycles(16);
      words = u_east.words;
      #(150.0 - 16.0 * core_period_ns);
      rst_lane_n[lane] = 1'b1;
      u_host.transfer(1'b0, ADDR_STATUS, '0, data, done, 1'b1);
      check(done && data[3:0] != STATE_DATA && !data[4],
            $sformatf("STATUS %08h right after a reset of lane %0d", data, lane));
      wait_data(session, attempt_us, reached);
      if (!reached)
        return;
      check(u_east.words - words == u_east.session_words,
            $sformatf("%0d words reached the east port more than 16 cycles after the reset of lane %0d",
                      u_east.words - words - u_east.session_words, lane));
      expect_data_status(0);
      check_aligned_starts();
    end
  endtask

  // one lane clock stopped for 1 us in data mode
  task automatic test_lane_stop();
    logic [31:0] data;
    int session;
    bit reached;
    ensure_data();
    session = u_east.session;
    stop_lane_clock(2, 1000.0);
    #1000.0;
    read_register(ADDR_STATUS, data);
    check(data[3:0] != STATE_DATA && !data[4], $sformatf("STATUS %08h with lane 2 stopped", data));
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    expect_data_status(0);
    check_aligned_starts();
  endtask

  // withhold counts of the next attempt against its frame starts
  task automatic check_next_deskew(input string when);
    logic [31:0] starts01;
    logic [31:0] starts23;
    logic [31:0] deskew;
    int late_start;
    bit reached;
    wait_state(STATE_DESKEW, attempt_us, reached);
    check(reached, $sformatf("DESKEW state not reached after %s", when));
    if (!reached)
      return;
    read_register(ADDR_FRAME_START01, starts01);
    read_register(ADDR_FRAME_START23, starts23);
    read_register(ADDR_DESKEW, deskew);
    check_deskew(starts01, starts23, deskew, late_start);
  endtask

  // lane 1 reset in the middle of the first and then of the verify capture, which leaves its window
  // short of the others; the return is no training failure and opens with a PAM-2 request
  task automatic test_capture_lane_reset();
    logic [31:0] status;
    int session;
    int first;
    bit reached;
    for (int capture = 0; capture < 2; capture++) begin
      ensure_data();
      session = u_east.session;
      restart_link();
      if (capture == 1) begin
        wait_state(STATE_DESKEW, attempt_us, reached);
        check(reached, "DESKEW state not reached before the verify capture");
        if (!reached)
          return;
      end
      wait_state(STATE_CAPTURE, attempt_us, reached);
      check(reached, $sformatf("CAPTURE state not reached for capture %0d", capture));
      if (!reached)
        return;
      wait_cycles(200);
      first = u_far_end.message_log.size();
      rst_lane_n[1] = 1'b0;
      wait_cycles(16);
      read_register(ADDR_STATUS, status);
      check(status[3:0] == STATE_REQ_PAM2 && status[9] && status[23:16] == 8'd0 && !status[24],
            $sformatf("STATUS %08h with lane 1 in reset since capture %0d", status, capture));
      expect_register(ADDR_DESKEW, '1, 32'h0, "DESKEW after the return from a capture");
      #1000.0;
      rst_lane_n[1] = 1'b1;

      check_next_deskew($sformatf("the lane reset in capture %0d", capture));
      wait_data(session, attempt_us, reached);
      if (!reached)
        return;
      check(u_far_end.message_log.size() > first && u_far_end.message_log[first].kind == MSG_TRAIN_REQ &&
            u_far_end.message_log[first].argument == 0,
            $sformatf("the return from capture %0d did not open with a TRAIN_REQ for PAM-2", capture));
      check_training_messages(first, 2);
      expect_data_status(0);
      check_aligned_starts();
    end
  endtask

  // restart while the correlator runs
  task automatic test_correlate_restart();
    logic [31:0] status;
    int session;
    int first;
    bit reached;
    ensure_data();
    session = u_east.session;
    restart_link();
    wait_state(STATE_CORRELATE, attempt_us, reached);
    check(reached, "CORRELATE state not reached");
    if (!reached)
      return;
    first = u_far_end.message_log.size();
    restart_link();
    read_register(ADDR_STATUS, status);
    check((status[3:0] == STATE_REQ_PAM2 || status[3:0] == STATE_BLIND) && status[23:16] == 8'd0,
          $sformatf("STATUS %08h after a restart in CORRELATE", status));
    expect_register(ADDR_DESKEW, '1, 32'h0, "DESKEW after a restart in CORRELATE");

    check_next_deskew("the restart in CORRELATE");
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    check(u_far_end.message_log.size() > first && u_far_end.message_log[first].kind == MSG_TRAIN_REQ &&
          u_far_end.message_log[first].argument == 0,
          "the return from CORRELATE did not open with a TRAIN_REQ for PAM-2");
    check_training_messages(first, 2);
    expect_data_status(0);
    check_aligned_starts();
  endtask

  // one lane clock stopped for less than the down time, so only the earliest lane's buffer overflows
  task automatic test_overflow();
    logic [31:0] deskew;
    logic [31:0] data;
    int counts [4];
    int early;
    int late;
    int second;
    int gap;
    int session;
    bit reached;
    ensure_data();
    session = u_east.session;
    read_register(ADDR_DESKEW, deskew);
    early = 0;
    late = 0;
    for (int lane = 0; lane < 4; lane++) begin
      counts[lane] = int'(deskew[8*lane +: 5]);
      if (counts[lane] > counts[early])
        early = lane;
      if (counts[lane] < counts[late])
        late = lane;
    end
    second = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lane != early && counts[lane] > second)
        second = counts[lane];

    // The gap is kept to 18 samples at most, because a longer one can make the stopped lane read as
    // down, which returns the link to training whether or not the overflow flag works.
    gap = 34 - counts[early];
    check(counts[late] == 0 && gap <= 18 && second + gap <= 28,
          $sformatf("DESKEW %08h leaves no single lane to overflow", deskew));
    if (!(counts[late] == 0 && gap <= 18 && second + gap <= 28))
      return;
    note($sformatf("lane %0d clock stopped for %0d samples, lane %0d withheld %0d must overflow", late, gap, early,
                   counts[early]));
    stop_lane_clock(late, 10.0 * gap);
    #1000.0;
    read_register(ADDR_STATUS, data);
    check(data[3:0] != STATE_DATA && !data[4], $sformatf("STATUS %08h after lane %0d overflowed", data, early));
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    expect_data_status(0);
    check_aligned_starts();
  endtask

  // marked frame with one lane left normal: a failed frame check, and no switch
  task automatic test_marked_lane();
    logic [31:0] status;
    int session;
    int state;
    int data_requests;
    int pam2_requests;
    int first;
    int index;
    bit counted;
    real deadline;
    for (int lane = 0; lane < 4; lane++) begin
      ensure_data();
      session = u_east.session;
      data_requests = u_far_end.count_messages(MSG_DATA_REQ, -1);
      pam2_requests = u_far_end.count_messages(MSG_TRAIN_REQ, 0);
      first = u_far_end.message_log.size();
      u_far_end.marked_fault = 4'(1 << lane);
      restart_link();
      deadline = now_ns() + 2.0 * attempt_us * 1000.0;
      counted = 0;
      while (now_ns() < deadline && !(u_east.session > session && u_east.session_words >= 256)) begin
        read_state(state, status);
        if (status[23:16] == 8'd1)
          counted = 1;
      end
      check(u_far_end.marked_fault == 0 && u_far_end.faulty_session > session,
            $sformatf("far end sent no marked frame with lane %0d left normal", lane));
      check(!u_east.session_seen.exists(u_far_end.faulty_session),
            $sformatf("east port delivered the data behind a marked frame with lane %0d left normal", lane));
      check(u_east.session > u_far_end.faulty_session, $sformatf("no data mode after lane %0d failed the frame check",
                                                               lane));
      check(counted, $sformatf("STATUS never showed the failed frame check of lane %0d", lane));

      // the failed check returns at once, long before eight frames without a marked one would
      index = first;
      while (index < u_far_end.message_log.size() && !(u_far_end.message_log[index].kind == MSG_TRAIN_REQ &&
             u_far_end.message_log[index].first_cycle > u_far_end.faulty_cycle))
        index++;
      check(index < u_far_end.message_log.size() && u_far_end.message_log[index].first_cycle -
            u_far_end.faulty_cycle <= longint'(3 * frame_period * 10 / 8),
            $sformatf("no TRAIN_REQ within 3 frames of the marked frame with lane %0d left normal", lane));
      check(u_far_end.count_messages(MSG_DATA_REQ, -1) == data_requests + 2 &&
            u_far_end.count_messages(MSG_TRAIN_REQ, 0) == pam2_requests + 2,
            $sformatf("lane %0d failed the frame check, but %0d DATA_REQ and %0d TRAIN_REQ for PAM-2 followed", lane,
                      u_far_end.count_messages(MSG_DATA_REQ, -1) - data_requests,
                      u_far_end.count_messages(MSG_TRAIN_REQ, 0) - pam2_requests));
      expect_data_status(0);
    end
  endtask

  // far end acknowledges DATA_REQ and keeps sending training frames: eight frames in WATCH fail the attempt
  task automatic test_watch_timeout();
    int session;
    int first;
    int request;
    int retrain;
    int data_requests;
    longint delay;
    bit reached;
    ensure_data();
    session = u_east.session;
    first = u_far_end.message_log.size();
    data_requests = u_far_end.count_messages(MSG_DATA_REQ, -1);
    u_far_end.clear_injections();
    u_far_end.inject(u_far_end.INJECT_IGNORE, MSG_DATA_REQ);
    restart_link();
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    request = first;
    while (request < u_far_end.message_log.size() && u_far_end.message_log[request].kind != MSG_DATA_REQ)
      request++;
    retrain = request;
    while (retrain < u_far_end.message_log.size() && u_far_end.message_log[retrain].kind != MSG_TRAIN_REQ)
      retrain++;
    check(retrain < u_far_end.message_log.size() && u_far_end.message_log[retrain].argument == 0,
          "no TRAIN_REQ for PAM-2 after a DATA_REQ that the far end ignored");
    if (retrain < u_far_end.message_log.size()) begin
      delay = u_far_end.message_log[retrain].first_cycle - u_far_end.message_log[request].last_cycle;
      note($sformatf("ignored DATA_REQ: TRAIN_REQ %0d core cycles after it", delay));
      check(delay >= longint'(7 * frame_period * 10 / 8) && delay <= longint'(10 * frame_period * 10 / 8),
            $sformatf("TRAIN_REQ %0d core cycles after an ignored DATA_REQ, eight frames are %0d", delay,
                      8 * frame_period * 10 / 8));
    end
    check(u_far_end.count_messages(MSG_DATA_REQ, -1) == data_requests + 2,
          $sformatf("%0d DATA_REQ around an ignored one, expected 2",
                    u_far_end.count_messages(MSG_DATA_REQ, -1) - data_requests));
    expect_data_status(0);
  endtask

  // lets a stopped lane clock run for the given number of edges, then stops it again
  task automatic run_lane_edges(input int lane, input int edges, input real hold_ns);
    repeat (edges)
      case (lane)
        0: @(posedge clk_lane[0]);
        1: @(posedge clk_lane[1]);
        2: @(posedge clk_lane[2]);
        default: @(posedge clk_lane[3]);
      endcase
    stop_lane_clock(lane, hold_ns);
  endtask

  task automatic run_all_lane_edges(input int edges, input real hold_ns);
    fork
      run_lane_edges(0, edges, hold_ns);
      run_lane_edges(1, edges, hold_ns);
      run_lane_edges(2, edges, hold_ns);
      run_lane_edges(3, edges, hold_ns);
    join
  endtask

  // lane resets and a core reset with the lane clocks stopped, so that the few samples captured at
  // the release were taken in the reset or were not written yet and must leave every lane down
  task automatic test_stopped_resets();
    logic [31:0] status;
    #5.0;
    rst_core_n = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      stop_lane_clock(lane, 1600.0);
    #200.0;
    rst_core_n = 1'b1;
    #900.0;
    read_register(ADDR_STATUS, status);
    check(status[11:8] == 4'hF, $sformatf("STATUS %08h with every lane clock stopped since the core reset", status));

    // one edge captures the sample taken in the core reset
    run_all_lane_edges(1, 2500.0);
    repeat (3) begin
      read_register(ADDR_STATUS, status);
      check(status[11:8] == 4'hF, $sformatf("STATUS %08h after one lane edge that captured a sample from the core reset",
                                            status));
    end
    #3000.0;
    read_register(ADDR_STATUS, status);
    check(status[11:8] == 4'h0, $sformatf("STATUS %08h with every lane clock running again", status));

    // three edges after a lane reset capture one sample, which is written only at the fourth
    for (int lane = 0; lane < 4; lane++)
      stop_lane_clock(lane, 1500.0);
    #30.0;
    rst_lane_n = 4'b0000;
    #150.0;
    rst_lane_n = 4'b1111;
    run_all_lane_edges(3, 2500.0);
    repeat (3) begin
      read_register(ADDR_STATUS, status);
      check(status[11:8] == 4'hF, $sformatf("STATUS %08h after three lane edges that followed a lane reset", status));
    end
    #3000.0;
    read_register(ADDR_STATUS, status);
    check(status[11:8] == 4'h0, $sformatf("STATUS %08h with every lane clock running again", status));
  endtask

  // register map, link idle
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] ignored;
    bit done;
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, '1, 32'h0, "CONTROL reset value");
    expect_register(ADDR_FRAME_PERIOD, 32'h1FF, 32'd127, "FRAME_PERIOD reset value");
    expect_register(ADDR_BLIND_LEN, 32'hFFFF, 32'd4096, "BLIND_LEN reset value");
    expect_register(ADDR_TRAIN_LEN, 32'hFFFF, 32'd4096, "TRAIN_LEN reset value");
    expect_register(ADDR_ROTATOR, 32'hFF, 32'd32, "ROTATOR reset value");
    expect_register(ADDR_MSG_CONTROL, '1, 32'h0023_07D0, "MSG_CONTROL reset value");
    expect_register(ADDR_FFE_INIT, 32'hFFFF_0000, 32'h0, "FFE_INIT pre-cursor");
    expect_register(ADDR_SETTLE, 32'hFF, 32'd64, "SETTLE reset value");
    expect_register(ADDR_MSG_STATUS, '1, 32'h0, "MSG_STATUS reset value");
    expect_register(ADDR_MSG_CHECK, '1, 32'h0, "MSG_CHECK reset value");

    // reserved and read-only addresses
    foreach (reserved_addresses[index]) begin
      write_register(reserved_addresses[index], 32'hFFFF_FFFF);
      expect_register(reserved_addresses[index], '1, 32'h0, "reserved address");
    end
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h0000_001F, STATE_IDLE, "STATUS after a write");
    write_register(ADDR_MSG_CHECK, 32'hFFFF_FFFF);
    expect_register(ADDR_MSG_CHECK, '1, 32'h0, "MSG_CHECK after a write");

    // frame period saturation
    foreach (period_writes[index]) begin
      write_register(ADDR_FRAME_PERIOD, period_writes[index]);
      expect_register(ADDR_FRAME_PERIOD, 32'h1FF, period_reads[index],
                      $sformatf("FRAME_PERIOD after writing %0d", period_writes[index]));
    end

    // reserved bits of configuration registers
    write_register(ADDR_BLIND_LEN, 32'hFFFF_FFFF);
    expect_register(ADDR_BLIND_LEN, '1, 32'h0000_FFFF, "BLIND_LEN after writing all ones");
    write_register(ADDR_BLIND_LEN, 32'd4096);
    write_register(ADDR_SETTLE, 32'hFFFF_FFFF);
    expect_register(ADDR_SETTLE, '1, 32'h0000_00FF, "SETTLE after writing all ones");
    write_register(ADDR_MSG_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_MSG_CONTROL, '1, 32'h01FF_FFFF, "MSG_CONTROL after writing all ones");
    write_register(ADDR_MSG_CONTROL, 32'h0023_07D0);
    read_register(ADDR_ROTATOR, data);
    write_register(ADDR_ROTATOR, data | 32'hFFFF_F000);
    expect_register(ADDR_ROTATOR, '1, data & 32'h0000_0FFF, "ROTATOR after writing its reserved bits");

    // restart reads 0
    write_register(ADDR_CONTROL, 32'h2);
    expect_register(ADDR_CONTROL, '1, 32'h0, "CONTROL after a restart with enable low");

    // back-to-back transfers with reg_req held
    u_host.transfer(1'b1, ADDR_SETTLE, 32'd70, ignored, done, 1'b0, 1'b1);
    u_host.transfer(1'b0, ADDR_SETTLE, '0, data, done, 1'b0, 1'b1);
    u_host.transfer(1'b1, ADDR_SETTLE, 32'd64, ignored, done, 1'b0, 1'b1);
    u_host.transfer(1'b0, ADDR_BLIND_LEN, '0, ignored, done);
    check(data[7:0] == 8'd70, $sformatf("back-to-back read of SETTLE gave %0d", data[7:0]));
    expect_register(ADDR_SETTLE, 32'hFF, 32'd64, "SETTLE after back-to-back writes");

    // memories
    for (int slot = 4; slot < 8; slot++) begin
      write_register(ADDR_SNAPSHOT + 12'(32 * slot + 3 * slot), snapshot_pattern(slot));
    end
    for (int slot = 4; slot < 8; slot++)
      expect_register(ADDR_SNAPSHOT + 12'(32 * slot + 3 * slot), '1, snapshot_pattern(slot), "snapshot memory");
    read_register(ADDR_MESSAGE + 12'd3, data);
    write_register(ADDR_MESSAGE + 12'd3, ~data);
    expect_register(ADDR_MESSAGE + 12'd3, '1, data, "message memory after an ignored write");
    for (int lane = 0; lane < 4; lane++) begin
      read_register(ADDR_WINDOW + 12'(512 * lane + 7), data);
      write_register(ADDR_WINDOW + 12'(512 * lane + 7), ~data);
      expect_register(ADDR_WINDOW + 12'(512 * lane + 7), '1, data, "window after an ignored write");
    end
    write_register(ADDR_FRAME_PERIOD, 32'(frame_period));
  endtask

  function automatic logic [31:0] snapshot_pattern(int slot);
    return 32'hA5C3_0000 | 32'(slot * 4099);
  endfunction

  // host reads that meet the function on the windows and the snapshot and message memories
  task automatic test_collisions();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] starts01;
    logic [31:0] starts23;
    logic [31:0] deskew;
    logic [31:0] snapshot_early [4];
    logic [31:0] snapshot_final;
    logic [31:0] capture_words [4];
    logic [31:0] again;
    bit snapshot_read [4];
    bit word_read [4] = '{0, 0, 0, 0};
    int window_index [4] = '{5, 200, 300, 17};
    int frame_starts [4];
    int state;
    int previous;
    int session;
    int capture_count;
    int late_start;
    bit capture_read;
    bit correlate_read;
    bit deskew_read;
    int message_reads;
    int first_message;
    real deadline;

    test_registers();
    session = u_east.session;
    first_message = u_far_end.message_log.size();
    for (int slot = 0; slot < 4; slot++) begin
      write_register(ADDR_SNAPSHOT + 12'(32 * slot), snapshot_pattern(slot));
      snapshot_read[slot] = 0;
    end
    write_register(ADDR_SETTLE, 32'd255);
    configure_link();
    enable_link();

    deadline = now_ns() + attempt_us * 1000.0;
    previous = 0;
    capture_count = 0;
    capture_read = 0;
    correlate_read = 0;
    deskew_read = 0;
    message_reads = 0;
    while (now_ns() < deadline && !(u_east.session > session && u_east.session_words >= 256)) begin
      read_state(state, status);
      if (state == STATE_CAPTURE && previous != STATE_CAPTURE)
        capture_count++;

      // window reads during the first capture and the first correlation
      if (state == STATE_CAPTURE && capture_count == 1 && !capture_read) begin
        read_register(ADDR_WINDOW + 12'(window_index[0]), capture_words[0]);
        word_read[0] = 1;
        note($sformatf("window 0 read during the capture waited %0d clk_reg cycles", u_host.latency));
        capture_read = 1;
      end
      if (state == STATE_CORRELATE && capture_count == 1 && !correlate_read) begin
        for (int lane = 1; lane < 4; lane++) begin
          read_register(ADDR_WINDOW + 12'(512 * lane + window_index[lane]), capture_words[lane]);
          word_read[lane] = 1;
          note($sformatf("window %0d read during the correlation waited %0d clk_reg cycles", lane, u_host.latency));
        end
        correlate_read = 1;
      end
      if (state == STATE_DESKEW && !deskew_read) begin
        read_register(ADDR_FRAME_START01, starts01);
        read_register(ADDR_FRAME_START23, starts23);
        read_register(ADDR_DESKEW, deskew);
        check_deskew(starts01, starts23, deskew, late_start);
        frame_starts = '{int'(starts01[8:0]), int'(starts01[24:16]), int'(starts23[8:0]), int'(starts23[24:16])};
        if (capture_read) begin
          read_register(ADDR_WINDOW + 12'(window_index[0]), again);
          check(again == capture_words[0], $sformatf("window 0 word %0d read %08h during the capture, %08h after",
                                                     window_index[0], capture_words[0], again));
        end
        deskew_read = 1;
      end

      // snapshot slots around their stores
      if (state == STATE_REQ_PAM16 && !snapshot_read[0]) begin
        read_register(ADDR_SNAPSHOT, snapshot_early[0]);
        snapshot_read[0] = 1;
      end
      if (state == STATE_RECENTER && !snapshot_read[1]) begin
        read_register(ADDR_SNAPSHOT + 12'd32, snapshot_early[1]);
        snapshot_read[1] = 1;
      end
      if (state == STATE_CAPTURE && capture_count == 2 && !snapshot_read[2]) begin
        read_register(ADDR_SNAPSHOT + 12'd64, snapshot_early[2]);
        snapshot_read[2] = 1;
      end
      if (state == STATE_DATA && !snapshot_read[3]) begin
        read_register(ADDR_SNAPSHOT + 12'd96, snapshot_early[3]);
        snapshot_read[3] = 1;
      end

      // message memory while messages go out
      if ((state == STATE_TAPS || state == STATE_REQ_DATA) && message_reads < 8) begin
        read_register(ADDR_MESSAGE + 12'(message_reads), data);
        message_reads++;
      end
      previous = state;
    end
    check(u_east.session > session, "no data mode in the collision run");
    if (u_east.session == session)
      return;
    check(capture_read && correlate_read && deskew_read, "capture, correlation or deskew state missed while polling");
    check(u_far_end.count_messages(MSG_TRAIN_REQ, 0) == 1, "collision run needed more than one training attempt");

    // window words of the first capture against the training frame
    if (deskew_read)
      for (int lane = 0; lane < 4; lane++)
        if (word_read[lane])
          check_window_word(lane, window_index[lane], capture_words[lane], frame_starts[lane], "first capture");

    // the verify capture holds the same frame position at one index on all lanes
    check_aligned_starts();
    read_register(ADDR_FRAME_START01, starts01);
    for (int lane = 0; lane < 4; lane++)
      for (int index = 0; index < 512; index += 97) begin
        read_register(ADDR_WINDOW + 12'(512 * lane + index), data);
        check_window_word(lane, index, data, int'(starts01[8:0]), "verify capture");
      end

    // every snapshot read gave the host's pattern or the stored record
    for (int slot = 0; slot < 4; slot++) begin
      read_register(ADDR_SNAPSHOT + 12'(32 * slot), snapshot_final);
      check(snapshot_final != snapshot_pattern(slot), $sformatf("snapshot slot %0d never stored", slot));
      if (snapshot_read[slot])
        check(snapshot_early[slot] == snapshot_final || snapshot_early[slot] == snapshot_pattern(slot),
              $sformatf("snapshot slot %0d read %08h during its store, holds %08h", slot, snapshot_early[slot],
                        snapshot_final));
    end
    for (int slot = 4; slot < 8; slot++)
      expect_register(ADDR_SNAPSHOT + 12'(32 * slot + 3 * slot), '1, snapshot_pattern(slot),
                      "snapshot slot unused by the function");
    check_message_memory(first_message);
    write_register(ADDR_SETTLE, 32'd64);
    expect_data_status(0);
  endtask

  // protocol counterexample: a late ACK of a resent TRAIN_REQ arrives during the next message
  task automatic test_stale_ack();
    logic [31:0] control;
    int session;
    int dropped;
    bit reached;
    session = u_east.session;
    read_register(ADDR_CONTROL, control);
    if (!control[0])
      configure_link();
    set_message_control(200, 3, 2);
    u_far_end.clear_injections();
    u_far_end.inject(u_far_end.INJECT_DELAY, MSG_TRAIN_REQ, 300);
    u_far_end.inject(u_far_end.INJECT_HOLD, MSG_TRAIN_REQ);
    dropped = u_far_end.expected_dropped;
    if (control[0])
      restart_link();
    else
      enable_link();
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    check(u_far_end.expected_dropped == dropped + 1, "the late ACK did not arrive during the PAM-16 request");
    expect_message_status();
    expect_data_status(0);
    set_message_control(2000, 3, 2);
  endtask

  // protocol counterexample: 255 lost retrain requests wrap the sequence number onto an accepted request
  task automatic test_sequence_wrap();
    logic [31:0] status;
    int session;
    int duplicates;
    int state;
    bit saturated;
    real deadline;
    ensure_data();
    session = u_east.session;
    u_far_end.response_delay = 6;
    set_message_control(16, 0, 0);
    u_far_end.clear_injections();
    u_far_end.inject(u_far_end.INJECT_DELAY, MSG_TRAIN_REQ, 6);
    u_far_end.inject(u_far_end.INJECT_DROP, MSG_TRAIN_REQ);
    repeat (255)
      u_far_end.inject(u_far_end.INJECT_LOSE, MSG_TRAIN_REQ);
    duplicates = u_far_end.far_duplicates;
    restart_link();
    deadline = now_ns() + attempt_us * 1000.0;
    saturated = 0;
    while (now_ns() < deadline && !(u_east.session > session && u_east.session_words >= 256)) begin
      read_state(state, status);
      if (status[23:16] == 8'd255)
        saturated = 1;
    end
    check(u_east.session > session, "no data mode after the sequence number wrapped");
    check(u_far_end.lost_messages >= 255, $sformatf("only %0d requests were lost", u_far_end.lost_messages));
    check(u_far_end.far_duplicates == duplicates, "far end took the wrapped request for a resend");
    check(saturated, "STATUS training failures did not saturate at 255");
    expect_data_status(0);
    u_far_end.response_delay = 24;
    set_message_control(2000, 3, 2);
  endtask

  // protocol counterexamples: the marked frame before the DATA_REQ ACK, and a DATA_REQ that fails after it
  task automatic test_data_request();
    int session;
    int first;
    int index;
    bit reached;
    ensure_data();
    session = u_east.session;
    first = u_far_end.message_log.size();
    u_far_end.clear_injections();
    u_far_end.inject(u_far_end.INJECT_DELAY, MSG_DATA_REQ, (2 * frame_period * 10 + 7) / 8);
    restart_link();
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    check_training_messages(first, 2);
    expect_data_status(0);

    session = u_east.session;
    first = u_far_end.message_log.size();
    set_message_control(300, 1, 2);
    u_far_end.inject(u_far_end.INJECT_DROP, MSG_DATA_REQ);
    u_far_end.inject(u_far_end.INJECT_DROP, MSG_DATA_REQ);
    restart_link();
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    // the marked frame shows the far end took DATA_REQ, so losing both ACKs must not end data mode
    wait_cycles(4 * 300 + 200);
    index = first;
    while (index < u_far_end.message_log.size() && u_far_end.message_log[index].kind != MSG_DATA_REQ)
      index++;
    check(index + 1 < u_far_end.message_log.size() && u_far_end.message_log[index + 1].kind == MSG_DATA_REQ &&
          u_far_end.message_log[index + 1].resend,
          "a DATA_REQ whose ACK was lost was not resent");
    check(index + 2 >= u_far_end.message_log.size(),
          "a DATA_REQ that failed after the switch to data mode was followed by another message");
    check(u_east.session == session + 1, "data mode ended after a DATA_REQ failed behind the marked frame");
    expect_data_status(0);
    // the far end counts a time-out when the next message arrives, and none follows this one
    u_far_end.expected_timeouts++;
    expect_message_status();
    set_message_control(2000, 3, 2);
  endtask

  // protocol counterexample: a lane reset in TRAIN and in TAPS opens the return with an acknowledged TRAIN_REQ
  task automatic test_lane_reset_training();
    logic [31:0] status;
    int session;
    int state;
    int first;
    int lane;
    longint delivered;
    bit reached;
    real deadline;
    ensure_data();
    for (int step = 0; step < 2; step++) begin
      session = u_east.session;
      lane = step + 1;
      u_far_end.clear_injections();
      if (step == 1)
        u_far_end.inject(u_far_end.INJECT_DELAY, MSG_TAPS, 400);
      restart_link();
      wait_state(step == 0 ? STATE_TRAIN : STATE_TAPS, attempt_us, reached);
      check(reached, $sformatf("state %0d not reached", step == 0 ? STATE_TRAIN : STATE_TAPS));
      if (!reached)
        return;
      u_far_end.clear_injections();
      u_far_end.inject(u_far_end.INJECT_DELAY, MSG_TRAIN_REQ, 1000);
      first = u_far_end.message_log.size();
      rst_lane_n[lane] = 1'b0;
      #150.0;
      rst_lane_n[lane] = 1'b1;

      // the return waits in REQ_PAM2 until its TRAIN_REQ is acknowledged
      deadline = now_ns() + 100000.0;
      while (now_ns() < deadline && !(u_far_end.message_log.size() > first &&
             u_far_end.message_log[$].kind == MSG_TRAIN_REQ))
        @(posedge clk_core);
      check(u_far_end.message_log.size() > first && u_far_end.message_log[$].kind == MSG_TRAIN_REQ &&
            u_far_end.message_log[$].argument == 0,
            $sformatf("no TRAIN_REQ for PAM-2 after the reset of lane %0d", lane));
      delivered = u_far_end.delivered;
      wait_cycles(40);
      while (u_far_end.delivered == delivered && now_ns() < deadline) begin
        read_state(state, status);
        if (u_far_end.delivered == delivered)
          check(state == STATE_REQ_PAM2, $sformatf("state %0d while the TRAIN_REQ is not acknowledged", state));
      end
      wait_data(session, attempt_us, reached);
      if (!reached)
        return;
      expect_data_status(0);
    end
  endtask

  // line skew beyond the deskew range: the first correlation finds every lane and fails the attempt
  task automatic test_far_skew();
    logic [31:0] status;
    logic [31:0] starts01;
    logic [31:0] starts23;
    logic [31:0] deskew;
    int starts [4];
    int offset;
    int expected;
    int state;
    bit deskew_seen;
    real deadline;
    configure_link();
    enable_link();
    deadline = now_ns() + attempt_us * 1000.0;
    deskew_seen = 0;
    status = '0;
    while (now_ns() < deadline && status[23:16] == 8'd0 && !deskew_seen) begin
      read_state(state, status);
      if (state == STATE_DESKEW || state == STATE_VERIFY)
        deskew_seen = 1;
    end
    check(status[23:16] == 8'd1, $sformatf("STATUS %08h, expected one training failure for a skew beyond the range",
                                             status));
    check(!deskew_seen, "deskew applied to a lane beyond the deskew range");
    check(u_far_end.count_messages(MSG_TAPS, -1) == 0 && u_far_end.count_messages(MSG_DATA_REQ, -1) == 0,
          "TAPS or DATA_REQ sent with a lane beyond the deskew range");
    deadline = now_ns() + 5000.0;
    while (now_ns() < deadline && u_far_end.count_messages(MSG_TRAIN_REQ, 0) < 2)
      @(posedge clk_core);
    check(u_far_end.count_messages(MSG_TRAIN_REQ, 0) >= 2, "no new attempt after the failed correlation");

    // every lane was found, so the failure is the range
    read_register(ADDR_FRAME_START01, starts01);
    read_register(ADDR_FRAME_START23, starts23);
    read_register(ADDR_DESKEW, deskew);
    starts = '{int'(starts01[8:0]), int'(starts01[24:16]), int'(starts23[8:0]), int'(starts23[24:16])};
    for (int lane = 1; lane < 4; lane++) begin
      offset = wrap_offset(starts[lane] - starts[0], frame_period);
      expected = int'($floor(lane_skew[lane] + 0.5)) - int'($floor(lane_skew[0] + 0.5));
      check(offset >= expected - 2 && offset <= expected + 2,
            $sformatf("lane %0d frame start offset %0d, line skew gives %0d", lane, offset, expected));
    end
    check(deskew == 32'h0, $sformatf("DESKEW %08h after the failed correlation", deskew));
    note($sformatf("skew beyond the range: frame starts %0d %0d %0d %0d, STATUS %08h", starts[0], starts[1], starts[2],
                   starts[3], status));
    write_register(ADDR_CONTROL, 32'h0);
  endtask

  // cubic weights {a, b, c, d} of the interpolator at u = phase mod 256
  function automatic void interpolator_weights(int u, output int weights [4]);
    longint position;
    position = longint'(u);
    weights[0] = int'((2 * position * (256 - position) * (512 - position) + 393216) / 786432);
    weights[2] = int'((2 * (position + 256) * position * (512 - position) + 131072) / 262144);
    weights[3] = int'((2 * (position + 256) * position * (256 - position) + 393216) / 786432);
    weights[1] = 256 + weights[0] + weights[3] - weights[2];
  endfunction

  // interpolated sample in quarter codes from the raw samples and the phase of window word index
  function automatic int interpolated(int raw [$], int phase [$], int index);
    int weights [4];
    int first;
    int sum;
    interpolator_weights(phase[index] & 255, weights);
    first = (phase[index] < 0) ? index - 2 : index - 1;
    sum = -weights[0] * raw[first] + weights[1] * raw[first + 1] + weights[2] * raw[first + 2]
          - weights[3] * raw[first + 3];
    return (sum + 32) >>> 6;
  endfunction

  // With both LMS steps at zero the taps stay where the clear at the start of BLIND put them: c0 from
  // FFE_INIT, c-1 from FFE_INIT, c1 and every DFE tap at zero. Each captured value is then fixed by the
  // window's own raw samples and phases, which checks the FFE and the slicer arithmetic bit for bit.
  task automatic test_frozen_equalizer();
    localparam int WORDS = 160;
    localparam logic [31:0] FROZEN_INIT = 32'hFC00_4925;
    logic [31:0] data;
    logic [31:0] status;
    int raw [$];
    int phase [$];
    int value [$];
    int decision [$];
    int state;
    int failures;
    int main_high;
    int pre_high;
    int expected;
    int product_sum;
    int wrong;
    real deadline;
    write_register(ADDR_LMS_STEP, 32'h0000_00FF);
    write_register(ADDR_FFE_INIT, FROZEN_INIT);
    write_register(ADDR_FRAME_PERIOD, 32'(frame_period));
    write_register(ADDR_BLIND_LEN, 32'd64);
    write_register(ADDR_TRAIN_LEN, 32'd64);
    read_state(state, status);
    failures = int'(status[23:16]);
    enable_link();

    // stop at the correlation, which leaves the first capture in the windows
    deadline = now_ns() + attempt_us * 1000.0;
    while (now_ns() < deadline && state != STATE_CORRELATE && int'(status[23:16]) == failures)
      read_state(state, status);
    write_register(ADDR_CONTROL, 32'h0);
    check(state == STATE_CORRELATE || int'(status[23:16]) != failures,
          $sformatf("STATUS %08h, no capture with the taps frozen", status));
    main_high = int'($signed(FROZEN_INIT[15:4]));
    pre_high = int'($signed(FROZEN_INIT[31:20]));

    for (int lane = 0; lane < 4; lane++) begin
      raw.delete();
      phase.delete();
      value.delete();
      decision.delete();
      for (int index = 0; index < WORDS + 3; index++) begin
        read_register(ADDR_WINDOW + 12'(512 * lane + index), data);
        raw.push_back(int'($signed(data[31:24])));
        value.push_back(int'($signed(data[23:12])));
        decision.push_back(int'(data[11:8]));
        phase.push_back(int'($signed(data[7:0])));
      end
      wrong = 0;
      for (int index = 2; index < WORDS; index++) begin
        product_sum = main_high * interpolated(raw, phase, index) + pre_high * interpolated(raw, phase, index + 1);
        expected = ((product_sum >>> 7) + 4) >>> 3;
        if (expected > 2047)
          expected = 2047;
        if (expected < -2048)
          expected = -2048;
        if (value[index] != expected) begin
          wrong++;
          if (wrong <= 3)
            fail($sformatf("window %0d word %0d: value %0d, raw samples and phase %0d give %0d", lane, index,
                           value[index], phase[index], expected));
        end
        check(decision[index] == ((value[index] >>> 5) + 8 < 0 ? 0 : (value[index] >>> 5) + 8 > 15 ? 15 :
                                  (value[index] >>> 5) + 8),
              $sformatf("window %0d word %0d: decision %0d for value %0d", lane, index, decision[index], value[index]));
      end
      check(wrong == 0, $sformatf("window %0d: %0d of %0d values differ from the frozen taps", lane, wrong, WORDS - 2));
    end
    write_register(ADDR_LMS_STEP, 32'h0000_00CC);
    write_register(ADDR_FFE_INIT, 32'h0000_4925);
    write_register(ADDR_BLIND_LEN, 32'(blind_length));
    write_register(ADDR_TRAIN_LEN, 32'(train_length));
  endtask

  // message memory against the messages seen on the back channel
  task automatic check_message_memory(int first);
    logic [31:0] data;
    logic [31:0] expected [4];
    logic [15:0] crc;
    int count;
    for (int index = first; index < u_far_end.message_log.size(); index++) begin
      count = (u_far_end.message_log[index].kind == MSG_TAPS) ? 2 : 0;
      expected[0] = {u_far_end.message_log[index].kind, u_far_end.message_log[index].lane,
                     u_far_end.message_log[index].sequence_number, 8'(count), u_far_end.message_log[index].argument};
      expected[1] = u_far_end.message_log[index].payload0;
      expected[2] = u_far_end.message_log[index].payload1;
      crc = crc16_word(16'hFFFF, expected[0]);
      for (int word = 1; word <= count; word++)
        crc = crc16_word(crc, expected[word]);
      expected[3] = {16'h0000, crc};
      for (int word = 0; word < 4; word++) begin
        read_register(ADDR_MESSAGE + 12'(4 * (u_far_end.message_log[index].sequence_number % 64) + word), data);
        check(data == expected[word], $sformatf("message memory word %0d of sequence %0d is %08h, sent %08h", word,
                                                u_far_end.message_log[index].sequence_number, data, expected[word]));
      end
    end
  endtask

  // first TAPS message of the attempt in the far end's log, and whether its next transmission is a resend
  function automatic bit taps_resent(int first);
    int index;
    index = first;
    while (index < u_far_end.message_log.size() && u_far_end.message_log[index].kind != MSG_TAPS)
      index++;
    return index + 1 < u_far_end.message_log.size() && u_far_end.message_log[index + 1].kind == MSG_TAPS &&
           u_far_end.message_log[index + 1].resend;
  endfunction

  // A NACK of a TAPS message with bit 28 flipped reads as an ACK. The check must drop it, so the copy
  // times out and is resent, and the far end takes the taps from the resend.
  task automatic test_nack_bit28();
    int session;
    int first;
    int check_failures;
    bit reached;
    ensure_data();
    session = u_east.session;
    set_message_control(300, 3, 2);
    u_far_end.clear_injections();
    u_far_end.inject(u_far_end.INJECT_NACK_FLIP, MSG_TAPS, 32'h1000_0000);
    first = u_far_end.message_log.size();
    check_failures = u_far_end.expected_check_failures;
    restart_link();
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    check(u_far_end.inject_kind.size() == 0, "the NACK with bit 28 flipped was never sent");
    check(u_far_end.expected_check_failures == check_failures + 1, "the NACK with bit 28 flipped was not refused");
    check(taps_resent(first), "the TAPS message whose NACK had bit 28 flipped was not resent");
    check_training_messages(first, 2);
    expect_message_status();
    expect_data_status(0);
    set_message_control(2000, 3, 2);
  endtask

  // a far end of the release 1.1 format fails the check with every response, so the request fails after its resends
  task automatic test_old_format();
    logic [31:0] status;
    int session;
    int first;
    int state;
    int copies;
    int check_failures;
    longint delivered;
    bit reached;
    real deadline;
    ensure_data();
    session = u_east.session;
    set_message_control(200, 2, 0);
    u_far_end.clear_injections();
    u_far_end.old_format = 1;
    first = u_far_end.message_log.size();
    delivered = u_far_end.delivered;
    check_failures = u_far_end.expected_check_failures;
    restart_link();
    deadline = now_ns() + 100000.0;
    status = '0;
    while (now_ns() < deadline && status[23:16] == 8'd0) begin
      read_state(state, status);
      check(state == STATE_REQ_PAM2, $sformatf("state %0d with every response in the 1.1 format", state));
    end
    check(status[23:16] == 8'd1, $sformatf("STATUS %08h, the request did not fail on 1.1-format responses", status));
    copies = 0;
    for (int index = first; index < u_far_end.message_log.size(); index++)
      if (u_far_end.message_log[index].kind == MSG_TRAIN_REQ && u_far_end.message_log[index].sequence_number ==
          u_far_end.message_log[first].sequence_number)
        copies++;
    check(copies == 3, $sformatf("the refused request was sent %0d times, expected 3", copies));
    check(u_far_end.expected_check_failures - check_failures == int'(u_far_end.delivered - delivered),
          "a 1.1-format response passed the check");
    u_far_end.old_format = 0;
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    expect_message_status();
    expect_data_status(0);
    set_message_control(2000, 3, 2);
  endtask

  // With check_disable set the block behaves as release 1.1, so a far end of the 1.1 format trains the link
  // and a NACK with bit 28 flipped completes its TAPS message.
  task automatic test_check_disabled();
    int session;
    int first;
    int check_failures;
    bit reached;
    ensure_data();
    session = u_east.session;
    msg_check_disable = 1;
    set_message_control(300, 3, 2);
    u_far_end.clear_injections();
    u_far_end.old_format = 1;
    u_far_end.inject(u_far_end.INJECT_NACK_FLIP, MSG_TAPS, 32'h1000_0000);
    first = u_far_end.message_log.size();
    check_failures = u_far_end.expected_check_failures;
    restart_link();
    wait_data(session, attempt_us, reached);
    if (reached) begin
      check(u_far_end.inject_kind.size() == 0, "the NACK with bit 28 flipped was never sent");
      check(!taps_resent(first), "a TAPS message was resent after a NACK with bit 28 flipped and the check off");
      check_training_messages(first, 2);
      check(u_far_end.expected_check_failures == check_failures, "check failures counted with the check off");
      expect_message_status();
      expect_data_status(0);
    end
    u_far_end.old_format = 0;
    msg_check_disable = 0;
    set_message_control(2000, 3, 2);
  endtask

  // a MSG_CONTROL write in the release 1.1 layout (0 in [31:24]) leaves the check on
  task automatic test_check_layout();
    logic [31:0] control;
    int session;
    int check_failures;
    bit reached;
    expect_register(ADDR_MSG_CONTROL, '1, 32'h0023_07D0, "MSG_CONTROL before the 1.1-layout write");
    write_register(ADDR_MSG_CONTROL, 32'h0123_07D0);
    expect_register(ADDR_MSG_CONTROL, '1, 32'h0123_07D0, "MSG_CONTROL with check_disable set");
    write_register(ADDR_MSG_CONTROL, 32'h0023_1388);
    expect_register(ADDR_MSG_CONTROL, '1, 32'h0023_1388, "MSG_CONTROL after a write of the 1.1 layout");
    msg_timeout = 5000;
    u_far_end.block_timeout = 5000;
    u_far_end.block_check = 1;

    // one check bit in error on the ACK of the first request
    session = u_east.session;
    check_failures = u_far_end.expected_check_failures;
    u_far_end.clear_injections();
    u_far_end.inject(u_far_end.INJECT_FLIP, MSG_TRAIN_REQ, 32'h0000_0800);
    read_register(ADDR_CONTROL, control);
    if (control[0])
      restart_link();
    else
      enable_link();
    wait_data(session, attempt_us, reached);
    if (!reached)
      return;
    check(u_far_end.expected_check_failures == check_failures + 1,
          "the ACK with a check bit in error was not refused after the 1.1-layout write");
    expect_message_status();
    expect_data_status(0);
    set_message_control(2000, 3, 2);
  endtask

  // core reset in an exchange whose responses fail the check, then a MSG_CHECK read and a response
  // offered in the first cycle after it
  task automatic test_check_reset();
    logic [31:0] data;
    logic [31:0] control;
    bit done;
    bit reached;
    real deadline;
    set_message_control(400, 3, 2);
    u_far_end.clear_injections();
    repeat (2)
      u_far_end.inject(u_far_end.INJECT_FLIP, MSG_TRAIN_REQ, 32'h0000_0003);
    read_register(ADDR_CONTROL, control);
    if (control[0])
      restart_link();
    else
      enable_link();

    // the reset lands while the second copy's errored ACK is on its way
    deadline = now_ns() + 50000.0;
    while (now_ns() < deadline && !(u_far_end.expected_check_failures >= 1 && u_far_end.inject_kind.size() == 0))
      @(posedge clk_core);
    check(u_far_end.inject_kind.size() == 0, "the second errored ACK was never sent");
    wait_cycles(u_far_end.response_delay / 2);
    #3.0;
    rst_core_n = 1'b0;
    #120.0;
    check(!bc_rx_ready, "bc_rx_ready high during the core reset");
    rst_core_n = 1'b1;
    u_far_end.present_now(u_far_end.response_word(RESPONSE_NACK, 4'd1, 8'h03, MSG_TAPS) ^ 32'h0000_0100);

    // The response moves at the fourth core edge after the release and the read reaches the core at the
    // fifth clk_reg edge at the earliest, so the read counts it and nothing from before the reset.
    u_host.transfer(1'b0, ADDR_MSG_CHECK, '0, data, done, 1'b1, 1'b0, 5, 7);
    check(done && data == 32'h1, $sformatf("MSG_CHECK read at the core reset release gave %08h", data));
    wait_cycles(20);
    check(u_far_end.expected_check_failures >= 1, "the response offered at the release was not delivered");
    expect_message_status();

    // the next exchange after the reset
    configure_link();
    enable_link();
    wait_state(STATE_BLIND, 100.0, reached);
    check(reached, "no BLIND after the core reset in an errored exchange");
    expect_message_status();
    write_register(ADDR_CONTROL, 32'h0);
    set_message_control(2000, 3, 2);
  endtask

  // The shortest lengths that the register map allows are P = 48, the least P at which BLIND_LEN may be below
  // 4096, and no pops in BLIND, TRAIN and SETTLE. The far end answers 5 cycles after a message.
  task automatic set_short_attempts(output int saved [3]);
    saved = '{frame_period, blind_length, train_length};
    frame_period = 48;
    u_far_end.frame_period = 48;
    u_host.frame_period = 48;
    blind_length = 0;
    train_length = 0;
    u_far_end.response_delay = 5;
    u_far_end.clear_injections();
    write_register(ADDR_SETTLE, 32'd0);
    configure_link();
  endtask

  task automatic clear_short_attempts(input int saved [3]);
    write_register(ADDR_CONTROL, 32'h0);
    frame_period = saved[0];
    u_far_end.frame_period = saved[0];
    u_host.frame_period = saved[0];
    blind_length = saved[1];
    train_length = saved[2];
    u_far_end.response_delay = 24;
    write_register(ADDR_SETTLE, 32'd64);
    configure_link();
  endtask

  // waits for the block to take the ACK of a TRAIN_REQ for PAM-16
  task automatic wait_train16_ack(output bit reached);
    int acks;
    real deadline;
    acks = u_far_end.train16_acks;
    deadline = now_ns() + 20000.0;
    while (u_far_end.train16_acks == acks && now_ns() < deadline)
      @(posedge clk_core);
    reached = u_far_end.train16_acks > acks;
    check(reached, "no TRAIN_REQ for PAM-16 acknowledged within 20 us");
  endtask

  // returns 1 ns after the edge that ends the given number of core cycles after that ACK
  task automatic wait_after_train16_ack(input int cycles);
    while (u_far_end.cycle < u_far_end.train16_ack_cycle + longint'(cycles)) begin
      @(posedge clk_core);
      #1.0;
    end
  endtask

  // A capture cut by a lane reset runs on in its window, and at the shortest lengths the next attempt arms
  // its first capture about 100 pops after the cut. Cuts 540 to 579 cycles after the PAM-16 ACK leave about
  // as many pops of the cut capture, so its capture_done meets the next arm. A capture lasts 512 pops, so no
  // message may go out between the ACK and the next cut.
  task automatic test_capture_cut();
    int saved [3];
    int messages;
    int offset;
    bit reached;
    set_short_attempts(saved);
    restart_link();
    for (offset = 540; offset < 580; offset++) begin
      wait_train16_ack(reached);
      if (!reached)
        break;
      messages = u_far_end.message_log.size();
      wait_after_train16_ack(offset);
      check(u_far_end.message_log.size() == messages && u_far_end.words.size() == 0,
            $sformatf("message sent within %0d cycles of the PAM-16 ACK, before a capture of 512 pops ended", offset));
      #2.5;
      rst_lane_n[1] = 1'b0;
      #150.0;
      rst_lane_n[1] = 1'b1;
    end
    wait_train16_ack(reached);
    messages = u_far_end.message_log.size();
    wait_after_train16_ack(580);
    check(u_far_end.message_log.size() == messages && u_far_end.words.size() == 0,
          "message sent within 580 cycles of the last PAM-16 ACK");
    expect_register(ADDR_STATUS, 32'h00FF_0000, 32'h0, "STATUS after captures cut by lane resets");
    clear_short_attempts(saved);
  endtask

  // A lane reset in the cycle that arms a capture leaves it no marked pop. The window must not stay armed,
  // because a host read of it waits while a capture is armed.
  task automatic test_arm_reset();
    logic [31:0] data;
    int saved [3];
    int limit;
    bit done;
    bit reached;
    set_short_attempts(saved);
    restart_link();
    limit = u_host.ack_limit;
    u_host.ack_limit = 400;
    for (int offset = 32; offset < 48; offset++) begin
      wait_train16_ack(reached);
      if (!reached)
        break;
      wait_after_train16_ack(offset);
      #2.5;
      rst_lane_n[1] = 1'b0;
      #150.0;
      rst_lane_n[1] = 1'b1;
      write_register(ADDR_CONTROL, 32'h0);
      u_host.transfer(1'b0, ADDR_WINDOW + 12'(512 * offset[1:0] + 7), '0, data, done);
      check(done, $sformatf("window %0d read waited past the capture cut %0d cycles after the PAM-16 ACK",
                            offset[1:0], offset));
      enable_link();
    end
    u_host.ack_limit = limit;
    clear_short_attempts(saved);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "training": test_training();
      "protocol": test_protocol();
      "fallback": test_fallback();
      "changed_channel": test_changed_channel();
      "slot3_return": test_slot3_return();
      "deskew": test_deskew();
      "core_reset_phases": test_core_reset_phases();
      "register_reset_phases": test_register_reset_phases();
      "core_reset": test_core_reset_traffic();
      "core_reset_message": test_core_reset_message();
      "lane_resets": test_lane_resets();
      "lane_stop": test_lane_stop();
      "capture_lane_reset": test_capture_lane_reset();
      "correlate_restart": test_correlate_restart();
      "overflow": test_overflow();
      "marked_lane": test_marked_lane();
      "watch_timeout": test_watch_timeout();
      "stopped_resets": test_stopped_resets();
      "registers": test_registers();
      "collisions": test_collisions();
      "stale_ack": test_stale_ack();
      "sequence_wrap": test_sequence_wrap();
      "data_request": test_data_request();
      "lane_reset_training": test_lane_reset_training();
      "far_skew": test_far_skew();
      "frozen_equalizer": test_frozen_equalizer();
      "nack_bit28": test_nack_bit28();
      "old_format": test_old_format();
      "check_disabled": test_check_disabled();
      "check_layout": test_check_layout();
      "check_reset": test_check_reset();
      "capture_cut": test_capture_cut();
      "arm_reset": test_arm_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // end of run
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", core_cycles);
    note($sformatf("%0d checks, %0d errors, %0d east words, %0d symbol errors, worst slicer error %0d LSB",
                   check_count, error_count, u_east.words, u_east.symbol_errors, u_east.worst_error));
    note($sformatf("host: %0d transfers, longest %0d clk_reg cycles", u_host.transfers, u_host.max_latency));
    note($sformatf("precoder output range %0.3f .. %0.3f", u_far_end.precoded_min, u_far_end.precoded_max));
    if (error_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(watchdog_us * 1000.0 + 1.0);
    fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
    finish_run();
  end

  always @(posedge clk_core)
    if (error_count >= 25)
      finish_run();

  initial begin
    string text;
    string items [$];
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("frame_period=%d", frame_period));
    void'($value$plusargs("blind_len=%d", blind_length));
    void'($value$plusargs("train_len=%d", train_length));
    void'($value$plusargs("attempt_us=%f", attempt_us));
    void'($value$plusargs("phase_step_ui=%f", phase_step_ui));
    real_list("ppm", lane_ppm);
    real_list("skew", lane_skew);
    if ($value$plusargs("targets=%s", text)) begin
      split_list(text, items);
      foreach (items[index])
        capture_targets.push_back(items[index].atoi());
    end
    if ($value$plusargs("test=%s", text))
      split_list(text, tests);
    if (tests.size() == 0)
      fail("no +test given");

    for (int lane = 0; lane < 4; lane++) begin
      set_lane_ppm(lane, lane_ppm[lane]);
      set_lane_skew(lane, lane_skew[lane]);
    end
    u_afe0.core_period_fs = longint'(core_period_ns * 1.0e6);
    u_afe1.core_period_fs = longint'(core_period_ns * 1.0e6);
    u_afe2.core_period_fs = longint'(core_period_ns * 1.0e6);
    u_afe3.core_period_fs = longint'(core_period_ns * 1.0e6);
    u_far_end.frame_period = frame_period;
    u_host.frame_period = frame_period;
    note($sformatf("clk_core %0.3f ns, lanes %0.4f %0.4f %0.4f %0.4f ns, skew %0.2f %0.2f %0.2f %0.2f symbols, P %0d",
                   core_period_ns, lane_period_ns(0), lane_period_ns(1), lane_period_ns(2), lane_period_ns(3),
                   lane_skew[0], lane_skew[1], lane_skew[2], lane_skew[3], frame_period));

    reset_all();
    foreach (tests[index]) begin
      note($sformatf("test %s", tests[index]));
      run_test(tests[index]);
    end
    finish_run();
  end

endmodule
