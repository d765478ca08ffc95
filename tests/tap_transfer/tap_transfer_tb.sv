`timescale 1ns / 1ps

module tap_transfer_tb;

  localparam int HOST_WAIT_LIMIT = 7;
  localparam logic [3:0] TRAIN_REQ = 4'd1;
  localparam logic [3:0] TAPS = 4'd2;
  localparam logic [3:0] DATA_REQ = 4'd3;
  localparam logic [3:0] ACK = 4'd8;
  localparam logic [3:0] NACK = 4'd9;

  typedef enum {
    ANSWER_ACK,
    ANSWER_NACK,
    ANSWER_NONE,
    ANSWER_CORRUPT_PAYLOAD,
    ANSWER_CORRUPT_HEADER,
    ANSWER_ACK_ERROR,
    ANSWER_NACK_ERROR
  } answer_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        send = 1'b0;
  logic [3:0]  msg_type = '0;
  logic [1:0]  msg_lane = '0;
  logic [7:0]  msg_arg = '0;
  logic [63:0] taps_q = '0;
  logic        busy;
  logic        done;
  logic        ok;
  logic [15:0] timeout = 16'd40;
  logic [3:0]  max_retry = 4'd3;
  logic        check_disable = 1'b0;
  logic [31:0] bc_tx_data;
  logic        bc_tx_valid;
  logic        bc_tx_ready = 1'b1;
  logic [31:0] bc_rx_data = '0;
  logic        bc_rx_valid = 1'b0;
  logic        bc_rx_ready;
  logic [31:0] msg_status;
  logic [7:0]  check_failures;
  logic        host_req = 1'b0;
  logic [7:0]  host_addr = '0;
  logic        host_ack;
  logic [31:0] host_rdata;

  always #4 clk = ~clk;

  tte_tap_transfer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .send        (send),
    .msg_type    (msg_type),
    .msg_lane    (msg_lane),
    .msg_arg     (msg_arg),
    .taps_q      (taps_q),
    .busy        (busy),
    .done        (done),
    .ok          (ok),
    .timeout     (timeout),
    .max_retry   (max_retry),
    .check_disable (check_disable),
    .bc_tx_data  (bc_tx_data),
    .bc_tx_valid (bc_tx_valid),
    .bc_tx_ready (bc_tx_ready),
    .bc_rx_data  (bc_rx_data),
    .bc_rx_valid (bc_rx_valid),
    .bc_rx_ready (bc_rx_ready),
    .msg_status  (msg_status),
    .check_failures (check_failures),
    .host_req    (host_req),
    .host_addr   (host_addr),
    .host_ack    (host_ack),
    .host_rdata  (host_rdata)
  );

  // stand-alone crc instance for the word vectors
  logic        crc_clear = 1'b0;
  logic        crc_enable = 1'b0;
  logic [31:0] crc_data = '0;
  logic [15:0] crc_value;

  tte_crc16 u_crc_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (crc_clear),
    .enable (crc_enable),
    .data   (crc_data),
    .crc    (crc_value)
  );

  int errors = 0;
  int cycle = 0;
  string test_name;

  // The bench samples and drives at the falling edge only, so nothing races the
  // design's rising edge. A word seen there with valid and ready moves at the next rising edge.

  task automatic fail(input string text);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, text);
  endtask

  // reference crc, one bit at a time
  function automatic logic [15:0] crc_word(input logic [15:0] start, input logic [31:0] word);
    logic [15:0] value;
    logic feedback;
    value = start;
    for (int i = 31; i >= 0; i--) begin
      feedback = value[15] ^ word[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  function automatic logic [15:0] crc_words(input logic [31:0] words[$], input int count);
    logic [15:0] value;
    value = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      value = crc_word(value, words[i]);
    end
    return value;
  endfunction

  // response check field, crc-12 over [31:12] (polynomial 0x391, initial value 0xFFF)
  function automatic logic [11:0] response_check(input logic [19:0] payload);
    logic [11:0] value;
    logic feedback;
    value = 12'hFFF;
    for (int i = 19; i >= 0; i--) begin
      feedback = value[11] ^ payload[i];
      value = {value[10:0], 1'b0} ^ (feedback ? 12'h391 : 12'h000);
    end
    return value;
  endfunction

  // expected message
  logic [31:0] expected[$];
  logic [7:0]  expected_sequence = '0;

  function automatic void build_expected(input logic [3:0] kind, input logic [1:0] lane,
                                         input logic [7:0] argument, input logic [63:0] taps);
    logic [31:0] header;
    header = {kind, 2'b00, lane, expected_sequence, (kind == TAPS) ? 8'd2 : 8'd0, argument};
    expected = {header};
    if (kind == TAPS) begin
      expected.push_back(taps[63:32]);
      expected.push_back(taps[31:0]);
    end
    expected.push_back({16'd0, crc_words(expected, expected.size())});
  endfunction

  // far end: answer plan per copy, then ACK
  // An ERROR answer takes its bit errors from error_plan.
  answer_t     plan[$];
  logic [31:0] error_plan[$];
  logic        old_format = 1'b0;
  int          answer_delay = 2;
  int          copies = 0;
  int          last_word_cycle = 0;
  logic [31:0] incoming[$];
  logic [31:0] responses[$];
  int          response_due[$];
  logic        check_copies = 1'b1;

  function automatic logic [31:0] response_word(input logic [3:0] code, input logic [31:0] header_word);
    logic [31:0] word;
    word = {code, header_word[27:24], header_word[23:16], header_word[31:28], 12'd0};
    if (!old_format) begin
      word[11:0] = response_check(word[31:12]);
    end
    return word;
  endfunction

  task automatic answer(input logic [3:0] code, input logic [31:0] header_word, input int delay,
                        input logic [31:0] error = 32'd0);
    responses.push_back(response_word(code, header_word) ^ error);
    response_due.push_back(cycle + delay);
  endtask

  task automatic far_end_take();
    begin
      incoming.push_back(bc_tx_data);
      if (incoming.size() == 2 + int'(incoming[0][15:8])) begin
        answer_t action;
        logic [31:0] received[$];
        logic [15:0] crc;
        last_word_cycle = cycle;
        received = incoming;
        incoming = {};
        if (check_copies) begin
          if (received.size() != expected.size()) begin
            fail($sformatf("copy of %0d words, expected %0d", received.size(), expected.size()));
          end else begin
            for (int i = 0; i < received.size(); i++) begin
              if (received[i] !== expected[i]) begin
                fail($sformatf("word %0d is %08x, expected %08x", i, received[i], expected[i]));
              end
            end
          end
        end
        copies++;
        action = (plan.size() > 0) ? plan.pop_front() : ANSWER_ACK;
        if (action == ANSWER_CORRUPT_PAYLOAD) begin
          received[received.size() - 2] = received[received.size() - 2] ^ 32'h0000_0100;
        end
        if (action == ANSWER_CORRUPT_HEADER) begin
          received[0] ^= 32'h0001_0000;
        end
        crc = crc_words(received, received.size() - 1);
        if (action == ANSWER_NONE) begin
        end else if (action == ANSWER_ACK_ERROR) begin
          answer(ACK, received[0], answer_delay, error_plan.pop_front());
        end else if (action == ANSWER_NACK_ERROR) begin
          answer(NACK, received[0], answer_delay, error_plan.pop_front());
        end else if ((action == ANSWER_NACK) | (received[received.size() - 1] != {16'd0, crc})) begin
          answer(NACK, received[0], answer_delay);
        end else begin
          answer(ACK, received[0], answer_delay);
        end
      end
    end
  endtask

  // falling-edge process: ready pattern, far end, response driver, port checks;
  // the test tasks wait for tick, so they always run after it
  event        tick;
  int          ready_percent = 100;
  int          done_count = 0;
  logic        done_ok = 1'b0;
  logic        done_before = 1'b0;
  logic        rx_moving = 1'b0;
  int          response_cycle = 0;
  int          done_cycle = 0;
  logic        held_valid = 1'b0;
  logic [31:0] held_data = '0;
  logic        host_ack_before = 1'b0;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      bc_rx_valid = 1'b0;
      rx_moving = 1'b0;
      held_valid = 1'b0;
    end else begin
      if (held_valid & !bc_tx_valid) begin
        fail("bc_tx_valid dropped before the word moved");
      end
      if (held_valid & bc_tx_valid & (bc_tx_data !== held_data)) begin
        fail("bc_tx_data changed before the word moved");
      end
      bc_tx_ready = ($urandom_range(99) < ready_percent);
      held_valid = bc_tx_valid & !bc_tx_ready;
      held_data = bc_tx_data;
      if (bc_tx_valid & bc_tx_ready) begin
        far_end_take();
      end

      if (!bc_rx_valid | rx_moving) begin
        bc_rx_valid = 1'b0;
        if ((responses.size() > 0) && (response_due[0] <= cycle)) begin
          bc_rx_valid = 1'b1;
          bc_rx_data = responses.pop_front();
          void'(response_due.pop_front());
        end
      end
      rx_moving = bc_rx_valid & bc_rx_ready;
      if (rx_moving) begin
        response_cycle = cycle;
      end

      if (done) begin
        done_count = done_count + 1;
        done_ok = ok;
        done_cycle = cycle;
        if (busy) begin
          fail("busy high with done");
        end
        if (done_before) begin
          fail("done longer than one cycle");
        end
      end
    end
    // host port: one acknowledge for each request, a single-cycle pulse while the request is held
    if (rst_n & host_ack & !host_req) begin
      fail("host_ack without a held request");
    end
    if (rst_n & host_ack & host_ack_before) begin
      fail("host_ack longer than one cycle");
    end
    done_before = rst_n & done;
    host_ack_before = rst_n & host_ack;
    -> tick;
  end

  // sequencer side
  logic [63:0] taps_memory [64];

  task automatic start_message(input logic [3:0] kind, input logic [1:0] lane, input logic [7:0] argument,
                               input logic [63:0] taps);
    @(tick);
    while (busy) begin
      @(tick);
    end
    build_expected(kind, lane, argument, taps);
    taps_memory[expected_sequence[5:0]] = taps;
    msg_type = kind;
    msg_lane = lane;
    msg_arg = argument;
    taps_q = taps;
    send = 1'b1;
    @(tick);
    send = 1'b0;
    msg_type = $urandom();
    msg_lane = $urandom();
    msg_arg = $urandom();
    taps_q = {$urandom(), $urandom()};
    if (!busy) begin
      fail("busy low after send");
    end
  endtask

  task automatic finish_message(input logic expect_ok, input int expect_copies);
    int start;
    start = cycle;
    while (done_count == 0) begin
      @(tick);
      if (cycle - start > 20000) begin
        fail("no done");
        return;
      end
    end
    if (done_count != 1) begin
      fail($sformatf("%0d done pulses for one message", done_count));
    end
    if (done_ok !== expect_ok) begin
      fail($sformatf("ok is %0b, expected %0b", done_ok, expect_ok));
    end
    if ((expect_copies > 0) && (copies != expect_copies)) begin
      fail($sformatf("%0d copies sent, expected %0d", copies, expect_copies));
    end
    done_count = 0;
    copies = 0;
    expected_sequence++;
  endtask

  task automatic message(input logic [3:0] kind, input logic [1:0] lane, input logic [7:0] argument,
                         input logic [63:0] taps, input logic expect_ok, input int expect_copies);
    start_message(kind, lane, argument, taps);
    finish_message(expect_ok, expect_copies);
  endtask

  task automatic random_message(input logic expect_ok, input int expect_copies);
    int pick;
    pick = $urandom_range(3);
    case (pick)
      0: message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, expect_ok, expect_copies);
      1: message(TRAIN_REQ, 2'd0, 8'd1, 64'd0, expect_ok, expect_copies);
      2: message(DATA_REQ, 2'd0, 8'd0, 64'd0, expect_ok, expect_copies);
      default: message(TAPS, 2'($urandom_range(3)), 8'd0, {$urandom(), $urandom()}, expect_ok, expect_copies);
    endcase
  endtask

  task automatic expect_status(input int resends, input int nacks, input int timeouts, input int drops);
    logic [31:0] wanted;
    wanted = {8'(drops), 8'(timeouts), 8'(nacks), 8'(resends)};
    @(tick);
    if (msg_status !== wanted) begin
      fail($sformatf("msg_status %08x, expected %08x", msg_status, wanted));
    end
  endtask

  task automatic expect_check_failures(input int count);
    @(tick);
    if (check_failures !== 8'(count)) begin
      fail($sformatf("check_failures %0d, expected %0d", check_failures, count));
    end
  endtask

  task automatic wait_idle_responses();
    while (responses.size() > 0 || bc_rx_valid) begin
      @(tick);
    end
    repeat (3) @(tick);
  endtask

  // host port
  int host_worst = 0;

  task automatic host_read(input logic [7:0] address, output logic [31:0] data);
    int start;
    @(tick);
    host_req = 1'b1;
    host_addr = address;
    start = cycle;
    do begin
      @(tick);
    end while (!host_ack);
    data = host_rdata;
    host_req = 1'b0;
    host_addr = $urandom();
    if (cycle - start > host_worst) begin
      host_worst = cycle - start;
    end
    if (cycle - start > HOST_WAIT_LIMIT) begin
      fail($sformatf("host waited %0d cycles", cycle - start));
    end
  endtask

  function automatic logic [31:0] slot_word(input logic [7:0] sequence_number, input int index,
                                            input logic [3:0] kind, input logic [1:0] lane,
                                            input logic [7:0] argument);
    logic [31:0] words[$];
    logic [63:0] taps;
    taps = taps_memory[sequence_number[5:0]];
    words = {{kind, 2'b00, lane, sequence_number, (kind == TAPS) ? 8'd2 : 8'd0, argument}};
    words.push_back((kind == TAPS) ? taps[63:32] : 32'd0);
    words.push_back((kind == TAPS) ? taps[31:0] : 32'd0);
    words.push_back({16'd0, crc_words(words, (kind == TAPS) ? 3 : 1)});
    return words[index];
  endfunction

  task automatic check_slot(input logic [7:0] sequence_number, input logic [3:0] kind,
                            input logic [1:0] lane, input logic [7:0] argument);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) begin
      host_read({sequence_number[5:0], 2'(i)}, data);
      if (data !== slot_word(sequence_number, i, kind, lane, argument)) begin
        fail($sformatf("slot %0d word %0d reads %08x, expected %08x", sequence_number[5:0], i, data,
                       slot_word(sequence_number, i, kind, lane, argument)));
      end
    end
  endtask

  task automatic reset_dut();
    rst_n = 1'b0;
    repeat (3) @(tick);
    rst_n = 1'b1;
    @(tick);
  endtask

  // word vectors of the crc generator
  logic [31:0] crc_vectors [256];

  task automatic check_crc_vectors();
    int index;
    int count;
    int vectors;
    logic [15:0] reference;
    logic [31:0] words[$];
    $readmemh("tests/cases/crc16_words.txt", crc_vectors);
    index = 0;
    vectors = 0;
    while (crc_vectors[index] != 32'd0) begin
      count = int'(crc_vectors[index]);
      words = {};
      for (int i = 0; i < count; i++) begin
        words.push_back(crc_vectors[index + 1 + i]);
      end
      reference = crc_words(words, count);
      if ({16'd0, reference} !== crc_vectors[index + 1 + count]) begin
        fail($sformatf("bench crc %04x differs from vector %08x", reference, crc_vectors[index + 1 + count]));
      end
      for (int i = 0; i < count; i++) begin
        @(tick);
        crc_clear = (i == 0);
        crc_enable = 1'b1;
        crc_data = words[i];
      end
      @(tick);
      crc_clear = 1'b0;
      crc_enable = 1'b0;
      if ({16'd0, crc_value} !== crc_vectors[index + 1 + count]) begin
        fail($sformatf("tte_crc16 gives %04x, vector %08x", crc_value, crc_vectors[index + 1 + count]));
      end
      index += count + 2;
      vectors++;
    end
    if (vectors < 10) begin
      fail("crc vectors missing");
    end
  endtask

  // message vectors of the crc generator
  logic [7:0] forced_sequence = '0;

  task automatic check_message_vectors();
    logic [31:0] vector [256];
    int index;
    int count;
    int vectors;
    $readmemh("tests/cases/crc16_messages.txt", vector);
    index = 0;
    vectors = 0;
    max_retry = 4'd0;
    while (vector[index] != 32'd0) begin
      logic [31:0] header;
      count = int'(vector[index]);
      header = vector[index + 1];
      expected_sequence = header[23:16];
      forced_sequence = header[23:16];
      force dut.sequence_number = forced_sequence;
      start_message(header[31:28], header[25:24], header[7:0], {vector[index + 2], vector[index + 3]});
      expected = {};
      for (int i = 0; i < count; i++) begin
        expected.push_back(vector[index + 1 + i]);
      end
      finish_message(1'b1, 1);
      release dut.sequence_number;
      index += count + 1;
      vectors++;
    end
    if (vectors < 6) begin
      fail("message vectors missing");
    end
  endtask

  // tests

  // cycles from the send cycle to the crc word, and from the ACK to done
  task automatic timed_message(input logic [3:0] kind, input logic [1:0] lane, input logic [63:0] taps,
                               input int crc_latency);
    int send_cycle;
    start_message(kind, lane, 8'd0, taps);
    send_cycle = cycle - 1;
    finish_message(1'b1, 1);
    if (last_word_cycle - send_cycle != crc_latency) begin
      fail($sformatf("crc word %0d cycles after send, expected %0d", last_word_cycle - send_cycle, crc_latency));
    end
    if (done_cycle - response_cycle != 2) begin
      fail($sformatf("done %0d cycles after the ACK, expected 2", done_cycle - response_cycle));
    end
  endtask

  task automatic test_ack();
    logic [63:0] taps;
    check_crc_vectors();
    answer_delay = 1;
    timed_message(TRAIN_REQ, 2'd0, 64'd0, 12);
    timed_message(TAPS, 2'd1, {$urandom(), $urandom()}, 20);
    expected_sequence = 8'd0;
    reset_dut();
    message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);
    check_slot(8'd0, TRAIN_REQ, 2'd0, 8'd0);
    message(TRAIN_REQ, 2'd0, 8'd1, 64'd0, 1'b1, 1);
    check_slot(8'd1, TRAIN_REQ, 2'd0, 8'd1);
    for (int lane = 0; lane < 4; lane++) begin
      taps = {$urandom(), $urandom()};
      answer_delay = $urandom_range(1, 30);
      message(TAPS, 2'(lane), 8'd0, taps, 1'b1, 1);
      check_slot(8'(2 + lane), TAPS, 2'(lane), 8'd0);
    end
    message(DATA_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);
    check_slot(8'd6, DATA_REQ, 2'd0, 8'd0);
    expect_status(0, 0, 0, 0);
  endtask

  task automatic test_nack();
    max_retry = 4'd3;
    plan = {ANSWER_NACK, ANSWER_NACK};
    message(TAPS, 2'd1, 8'd0, 64'h0102_0304_0506_0708, 1'b1, 3);
    expect_status(2, 2, 0, 0);
    max_retry = 4'd2;
    plan = {ANSWER_NACK, ANSWER_NACK, ANSWER_NACK};
    message(TRAIN_REQ, 2'd0, 8'd1, 64'd0, 1'b0, 3);
    expect_status(4, 5, 0, 0);
    message(DATA_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);
    expect_status(4, 5, 0, 0);
  endtask

  task automatic test_crc_error();
    max_retry = 4'd3;
    plan = {ANSWER_CORRUPT_PAYLOAD};
    message(TAPS, 2'd2, 8'd0, {$urandom(), $urandom()}, 1'b1, 2);
    expect_status(1, 1, 0, 0);

    // a NACK that carries the damaged header matches nothing, so the copy times out
    plan = {ANSWER_CORRUPT_HEADER};
    message(TAPS, 2'd3, 8'd0, {$urandom(), $urandom()}, 1'b1, 2);
    expect_status(2, 1, 1, 1);
    plan = {ANSWER_CORRUPT_HEADER, ANSWER_CORRUPT_PAYLOAD};
    message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 3);
    expect_status(4, 2, 2, 2);
  endtask

  task automatic test_timeout();
    int resend_start;
    int crc_cycle;
    timeout = 16'd25;
    max_retry = 4'd3;

    // resend comes timeout + 5 cycles after the crc word moved
    plan = {ANSWER_NONE};
    start_message(TRAIN_REQ, 2'd0, 8'd0, 64'd0);
    while (copies == 0) begin
      @(tick);
    end
    crc_cycle = last_word_cycle;
    do begin
      @(tick);
    end while (bc_tx_valid);
    while (!bc_tx_valid) begin
      @(tick);
    end
    resend_start = cycle;
    if (resend_start - crc_cycle != int'(timeout) + 5) begin
      fail($sformatf("resend %0d cycles after the crc word, expected %0d", resend_start - crc_cycle,
                     int'(timeout) + 5));
    end
    finish_message(1'b1, 2);
    expect_status(1, 0, 1, 0);

    // an answer moving timeout cycles after the crc word is still in time
    answer_delay = int'(timeout);
    message(TRAIN_REQ, 2'd0, 8'd1, 64'd0, 1'b1, 1);
    expect_status(1, 0, 1, 0);

    // one cycle later it comes during the resend and completes the message after that copy
    answer_delay = int'(timeout) + 1;
    check_copies = 1'b1;
    message(DATA_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 2);
    wait_idle_responses();
    expect_status(2, 0, 2, 1);
    answer_delay = 2;
  endtask

  task automatic test_retry_exhaustion();
    int started;
    timeout = 16'd12;
    for (int retries = 0; retries < 4; retries++) begin
      max_retry = 4'(retries);
      for (int i = 0; i <= retries; i++) begin
        plan.push_back(ANSWER_NONE);
      end
      started = cycle;
      message(TAPS, 2'(retries), 8'd0, {$urandom(), $urandom()}, 1'b0, retries + 1);
    end
    expect_status(6, 0, 10, 0);
    message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);
    max_retry = 4'd15;
    plan = {ANSWER_NACK, ANSWER_NONE, ANSWER_NACK, ANSWER_NONE, ANSWER_CORRUPT_PAYLOAD};
    message(TRAIN_REQ, 2'd0, 8'd1, 64'd0, 1'b1, 6);
    expect_status(11, 3, 12, 0);

    // the counters saturate
    for (int i = 0; i < 18; i++) begin
      for (int j = 0; j < 16; j++) begin
        plan.push_back(ANSWER_NONE);
      end
      message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b0, 16);
    end
    expect_status(255, 3, 255, 0);
    for (int i = 0; i < 18; i++) begin
      for (int j = 0; j < 16; j++) begin
        plan.push_back(ANSWER_NACK);
      end
      message(DATA_REQ, 2'd0, 8'd0, 64'd0, 1'b0, 16);
    end
    expect_status(255, 255, 255, 0);
  endtask

  task automatic test_stale();
    logic [31:0] header;
    answer_delay = 1;
    message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);

    // responses that do not match the outstanding message
    plan = {ANSWER_NONE};
    timeout = 16'd200;
    start_message(TRAIN_REQ, 2'd0, 8'd0, 64'd0);
    while (copies == 0) begin
      @(tick);
    end
    header = expected[0];
    answer(ACK, {header[31:24], header[23:16] - 8'd1, header[15:0]}, 1);
    answer(ACK, {header[31:28], 4'd1, header[23:0]}, 2);
    answer(ACK, {TAPS, header[27:0]}, 3);
    answer(4'hA, header, 4);
    answer(NACK, {header[31:24], header[23:16] + 8'd1, header[15:0]}, 5);
    answer(ACK, header, 30);
    finish_message(1'b1, 1);
    expect_status(0, 0, 0, 5);

    // responses with no message outstanding
    answer(ACK, header, 1);
    answer(NACK, header, 2);
    wait_idle_responses();
    expect_status(0, 0, 0, 7);

    // the counter saturates
    for (int i = 0; i < 260; i++) begin
      answer(ACK, header, 1);
    end
    wait_idle_responses();
    expect_status(0, 0, 0, 255);
  endtask

  task automatic test_unexpected();
    logic [31:0] header;

    // a matching NACK while a copy is being sent does not start another resend
    ready_percent = 0;
    start_message(TAPS, 2'd1, 8'd0, {$urandom(), $urandom()});
    repeat (5) @(tick);
    header = {TAPS, 2'b00, 2'd1, expected_sequence, 8'd2, 8'd0};
    answer(NACK, header, 0);
    repeat (10) @(tick);
    ready_percent = 100;
    finish_message(1'b1, 1);
    expect_status(0, 1, 0, 0);

    // a matching ACK while a copy is being sent completes the message after that copy
    ready_percent = 0;
    plan = {ANSWER_NONE};
    start_message(TAPS, 2'd2, 8'd0, {$urandom(), $urandom()});
    repeat (5) @(tick);
    header = {TAPS, 2'b00, 2'd2, expected_sequence, 8'd2, 8'd0};
    answer(ACK, header, 0);
    repeat (10) @(tick);
    ready_percent = 100;
    finish_message(1'b1, 1);
    expect_status(0, 1, 0, 0);
  endtask

  task automatic test_backpressure();
    logic [31:0] data;
    max_retry = 4'd15;
    timeout = 16'd60;
    for (int i = 0; i < 40; i++) begin
      ready_percent = $urandom_range(10, 90);
      answer_delay = $urandom_range(1, 40);
      plan = {};
      for (int j = 0; j < $urandom_range(3); j++) begin
        plan.push_back(answer_t'($urandom_range(1, 4)));
      end
      random_message(1'b1, plan.size() + 1);
      wait_idle_responses();
    end
    ready_percent = 100;
  endtask

  task automatic test_host();
    logic [1:0] lanes [64];
    logic [31:0] data;
    logic [7:0] address;
    logic [7:0] slot_sequence;
    max_retry = 4'd15;
    timeout = 16'd30;

    // reads of finished slots while messages are built and sent
    for (int i = 0; i < 30; i++) begin
      ready_percent = $urandom_range(20, 100);
      plan = {};
      if ($urandom_range(1) == 1) begin
        plan.push_back(ANSWER_NACK);
      end
      lanes[expected_sequence[5:0]] = 2'(i);
      start_message(TAPS, 2'(i), 8'd0, {$urandom(), $urandom()});
      while (busy) begin
        if (i > 0) begin
          slot_sequence = 8'($urandom_range(i - 1));
          address = {slot_sequence[5:0], 2'($urandom())};
          host_read(address, data);
          if (data !== slot_word(slot_sequence, int'(address[1:0]), TAPS, lanes[address[7:2]], 8'd0)) begin
            fail($sformatf("host read of %02x gave %08x", address, data));
          end
        end else begin
          @(tick);
        end
      end
      finish_message(1'b1, 0);
      wait_idle_responses();
    end

    // the longest wait: a request raised with the send
    for (int i = 0; i < 8; i++) begin
      fork
        start_message(TRAIN_REQ, 2'd0, 8'd0, 64'd0);
        begin
          repeat (i) @(tick);
          host_read(8'h00, data);
        end
      join
      finish_message(1'b1, 1);
    end
    $display("longest host wait %0d cycles", host_worst);
    if (host_worst != HOST_WAIT_LIMIT) begin
      fail($sformatf("longest host wait %0d, bound %0d", host_worst, HOST_WAIT_LIMIT));
    end
    ready_percent = 100;
  endtask

  task automatic test_reset();
    logic [31:0] data;

    // core reset in the middle of a copy
    ready_percent = 30;
    answer_delay = 1;
    plan = {ANSWER_NACK};
    message(TRAIN_REQ, 2'd0, 8'd1, 64'd0, 1'b1, 2);
    ready_percent = 30;
    start_message(TAPS, 2'd0, 8'd0, {$urandom(), $urandom()});
    repeat (7) @(tick);
    check_copies = 1'b0;
    #1;
    rst_n = 1'b0;
    #1;
    if (bc_tx_valid | bc_rx_ready | busy | done) begin
      fail("outputs not cleared in reset");
    end
    repeat (3) @(tick);
    if (bc_tx_valid | bc_rx_ready | busy | (msg_status != 32'd0)) begin
      fail("outputs not held in reset");
    end
    incoming = {};
    responses = {};
    response_due = {};
    plan = {};
    copies = 0;
    expected_sequence = '0;

    // send, host read and a response in the first cycle after reset
    ready_percent = 100;
    check_copies = 1'b1;
    @(tick);
    rst_n = 1'b1;
    build_expected(TRAIN_REQ, 2'd0, 8'd0, 64'd0);
    send = 1'b1;
    msg_type = TRAIN_REQ;
    msg_lane = 2'd0;
    msg_arg = 8'd0;
    host_req = 1'b1;
    host_addr = 8'h00;
    bc_rx_valid = 1'b1;
    bc_rx_data = {ACK, 4'd0, 8'h55, TRAIN_REQ, 12'd0};
    @(tick);
    if (!busy) begin
      fail("send in the first cycle after reset not taken");
    end
    send = 1'b0;
    if (!bc_rx_ready) begin
      fail("bc_rx_ready low in the second cycle after reset");
    end
    @(tick);
    bc_rx_valid = 1'b0;
    if (!host_ack) begin
      fail("host read in the first cycle after reset not acknowledged after two cycles");
    end
    host_req = 1'b0;
    finish_message(1'b1, 1);
    expect_status(0, 0, 0, 1);
    check_slot(8'd0, TRAIN_REQ, 2'd0, 8'd0);
  endtask

  // sequence wrap, and the stale answer that the model found
  task automatic test_wrap();
    logic [31:0] data;
    logic [31:0] old_header;
    answer_delay = 1;
    timeout = 16'd8;
    max_retry = 4'd0;

    // an answer that outlives its message is dropped while the numbers differ
    plan = {ANSWER_NONE};
    message(TRAIN_REQ, 2'd0, 8'd1, 64'd0, 1'b0, 1);
    old_header = {TRAIN_REQ, 4'd0, expected_sequence - 8'd1, 16'd1};
    for (int i = 0; i < 255; i++) begin
      if (i == 3) begin
        answer(ACK, old_header, 0);
        plan = {ANSWER_NONE};
        message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b0, 1);
      end else begin
        message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);
      end
    end
    expect_status(0, 0, 2, 1);

    // 256 messages later the same number returns, and the old answer completes the new message
    if (expected_sequence != old_header[23:16]) begin
      fail("sequence number did not wrap after 256 messages");
    end
    plan = {ANSWER_NONE};
    start_message(TRAIN_REQ, 2'd0, 8'd0, 64'd0);
    answer(ACK, old_header, 0);
    finish_message(1'b1, 1);
    check_slot(expected_sequence - 8'd1, TRAIN_REQ, 2'd0, 8'd0);
  endtask

  // check field tests
  int check_count = 0;

  task automatic restart_counts();
    reset_dut();
    expected_sequence = '0;
    check_count = 0;
  endtask

  // one TAPS message whose first answer carries the given bit errors, which must be dropped and counted, so
  // that the copy times out and goes again
  task automatic errored_message(input logic nack, input logic [31:0] error);
    if (check_count == 100) begin
      restart_counts();
    end
    plan = {nack ? ANSWER_NACK_ERROR : ANSWER_ACK_ERROR};
    error_plan = {error};
    message(TAPS, 2'($urandom_range(3)), 8'd0, {$urandom(), $urandom()}, 1'b1, 2);
    check_count++;
    expect_status(check_count, 0, check_count, check_count);
    expect_check_failures(check_count);
    if (errors > 0) begin
      fail($sformatf("%s with error pattern %08x", nack ? "NACK" : "ACK", error));
    end
  endtask

  task automatic test_check_single();
    timeout = 16'd12;
    max_retry = 4'd3;
    answer_delay = 1;
    for (int error_bit = 0; error_bit < 32 && errors == 0; error_bit++) begin
      errored_message(1'b0, 32'd1 << error_bit);
      errored_message(1'b1, 32'd1 << error_bit);
    end
  endtask

  // every double error, triple errors in bursts and at random, on an ACK and on a NACK
  task automatic test_check_multi();
    logic [31:0] patterns[$];
    logic [31:0] pattern;
    timeout = 16'd12;
    max_retry = 4'd3;
    answer_delay = 1;
    for (int first = 0; first < 32; first++) begin
      for (int second = first + 1; second < 32; second++) begin
        patterns.push_back((32'd1 << first) | (32'd1 << second));
      end
    end
    for (int first = 0; first < 30; first++) begin
      patterns.push_back(32'd7 << first);
    end
    while (patterns.size() < 496 + 30 + 100) begin
      pattern = (32'd1 << $urandom_range(31)) | (32'd1 << $urandom_range(31)) | (32'd1 << $urandom_range(31));
      if ($countones(pattern) == 3) begin
        patterns.push_back(pattern);
      end
    end
    for (int index = 0; index < patterns.size() && errors == 0; index++) begin
      errored_message(1'b0, patterns[index]);
      errored_message(1'b1, patterns[index]);
    end
  endtask

  // with check_disable the block acts as release 1.1, so the field is not read and a NACK with bit 28 flipped
  // completes its message
  task automatic test_check_disable();
    check_disable = 1'b1;
    timeout = 16'd12;
    max_retry = 4'd3;
    answer_delay = 1;
    old_format = 1'b1;
    message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);
    old_format = 1'b0;
    plan = {ANSWER_ACK_ERROR};
    error_plan = {32'h0000_0801};
    message(TAPS, 2'd1, 8'd0, {$urandom(), $urandom()}, 1'b1, 1);
    plan = {ANSWER_NACK_ERROR};
    error_plan = {32'h1000_0000};
    message(TAPS, 2'd2, 8'd0, {$urandom(), $urandom()}, 1'b1, 1);
    plan = {ANSWER_NACK_ERROR};
    error_plan = {32'h0000_0040};
    message(TAPS, 2'd3, 8'd0, {$urandom(), $urandom()}, 1'b1, 2);
    expect_status(1, 1, 0, 0);
    expect_check_failures(0);
    check_disable = 1'b0;
  endtask

  // a far end of the 1.1 format fails the check with every response, so the message fails after its resends
  task automatic test_check_old_format();
    timeout = 16'd12;
    max_retry = 4'd2;
    answer_delay = 1;
    old_format = 1'b1;
    plan = {ANSWER_NACK};
    message(TAPS, 2'd0, 8'd0, {$urandom(), $urandom()}, 1'b0, 3);
    expect_status(2, 0, 3, 3);
    expect_check_failures(3);
    old_format = 1'b0;
    message(TRAIN_REQ, 2'd0, 8'd1, 64'd0, 1'b1, 1);
    expect_status(2, 0, 3, 3);
  endtask

  // the check-failure counter saturates at 255
  task automatic test_check_saturation();
    logic [31:0] header;
    header = {TRAIN_REQ, 4'd0, 8'd0, 16'd0};
    for (int i = 0; i < 254; i++) begin
      answer(ACK, header, 1, 32'h0000_0001 << (i % 32));
    end
    wait_idle_responses();
    expect_check_failures(254);
    for (int i = 0; i < 6; i++) begin
      answer(NACK, header, 1, 32'h8000_0000 >> i);
    end
    wait_idle_responses();
    expect_check_failures(255);
    expect_status(0, 0, 0, 255);
  endtask

  // core reset in an exchange whose answers fail the check, then a host read and an answer with a bad
  // check in the first cycle after it
  task automatic test_check_reset();
    logic [31:0] header;
    int start;
    timeout = 16'd30;
    max_retry = 4'd3;
    answer_delay = 1;
    ready_percent = 100;
    plan = {ANSWER_ACK_ERROR, ANSWER_NACK_ERROR};
    error_plan = {32'h0000_0003, 32'h1000_0000};
    start_message(TAPS, 2'd1, 8'd0, {$urandom(), $urandom()});
    start = cycle;
    while (check_failures != 8'd2) begin
      @(tick);
      if (cycle - start > 1000) begin
        fail("the errored answers were not counted");
        break;
      end
    end
    expect_status(1, 0, 1, 2);
    #1;
    rst_n = 1'b0;
    #1;
    if (check_failures != 8'd0 | msg_status != 32'd0) begin
      fail("counters not cleared by the core reset");
    end
    repeat (3) @(tick);
    incoming = {};
    responses = {};
    response_due = {};
    plan = {};
    copies = 0;
    expected_sequence = '0;

    @(tick);
    rst_n = 1'b1;
    header = {TAPS, 4'd1, 8'd0, 16'd0};
    bc_rx_valid = 1'b1;
    bc_rx_data = response_word(ACK, header) ^ 32'h0000_0100;
    host_req = 1'b1;
    host_addr = 8'h00;
    @(tick);
    @(tick);
    bc_rx_valid = 1'b0;
    if (!host_ack) begin
      fail("host read in the first cycle after reset not acknowledged after two cycles");
    end
    host_req = 1'b0;
    repeat (2) @(tick);
    expect_check_failures(1);
    expect_status(0, 0, 0, 1);
    message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);
    expect_check_failures(1);
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "ack";
    end
    reset_dut();
    case (test_name)
      "ack": test_ack();
      "vectors": check_message_vectors();
      "nack": test_nack();
      "crc_error": test_crc_error();
      "timeout": test_timeout();
      "retry_exhaustion": test_retry_exhaustion();
      "stale": test_stale();
      "unexpected": test_unexpected();
      "backpressure": test_backpressure();
      "host": test_host();
      "reset": test_reset();
      "wrap": test_wrap();
      "check_single": test_check_single();
      "check_multi": test_check_multi();
      "check_disable": test_check_disable();
      "check_old_format": test_check_old_format();
      "check_saturation": test_check_saturation();
      "check_reset": test_check_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(tick);
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
