`timescale 1ns/1ps

module tte_tb_far_end (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [31:0] bc_tx_data,
  input  logic        bc_tx_valid,
  output logic        bc_tx_ready,
  output logic [31:0] bc_rx_data,
  output logic        bc_rx_valid,
  input  logic        bc_rx_ready
);
  import tte_tb_pkg::*;

  typedef enum int {SEND_PAM2, SEND_PAM16, SEND_MARKED, SEND_DATA} send_mode_t;

  typedef enum int {
    INJECT_NACK,
    INJECT_CORRUPT,
    INJECT_DROP,
    INJECT_STALE,
    INJECT_WRONG_TYPE,
    INJECT_WRONG_LANE,
    INJECT_LATE,
    INJECT_DOUBLE,
    INJECT_DELAY,
    INJECT_HOLD,
    INJECT_LOSE,
    INJECT_IGNORE,
    INJECT_FLIP,
    INJECT_NACK_FLIP
  } inject_t;

  typedef struct {
    longint     first_cycle;
    longint     last_cycle;
    logic [3:0] kind;
    logic [3:0] lane;
    logic [7:0] sequence_number;
    logic [7:0] argument;
    logic [31:0] payload0;
    logic [31:0] payload1;
    bit         resend;
    int         injection;
  } message_t;

  typedef struct {
    longint      due;
    logic [31:0] word;
  } response_t;

  // transmitter state
  int          frame_period = 127;
  send_mode_t  mode = SEND_PAM2;
  send_mode_t  pending_mode;
  bit          pending;
  int          frame_position;
  logic [14:0] prbs = '1;
  logic [30:0] data_state;
  logic [7:0]  taps [4][8];
  real         history [4][8];
  real         precoded_min = 0.0;
  real         precoded_max = 0.0;
  int          train16_rephase = -1;
  int          train16_position;

  // lanes that send a normal PAM-16 frame in place of the next marked frame
  logic [3:0]  marked_fault;
  logic [3:0]  marked_fault_active;
  int          faulty_session = -1;
  longint      faulty_cycle;

  // responder settings
  int response_delay = 24;
  int ready_percent = 100;
  logic [3:0] cut_kind;
  int cut_words;
  int block_timeout = 2000;
  int block_max_retry = 3;
  inject_t    inject_kind [$];
  logic [3:0] inject_type [$];
  int         inject_value [$];
  logic [31:0] held_responses [$];
  int         lost_messages;
  longint     delivered;

  // old_format sends zeros in [11:0] as release 1.1 did, and block_check mirrors MSG_CONTROL check_disable
  bit          old_format;
  bit          block_check = 1'b1;

  // ACKs of TRAIN_REQ for PAM-16 taken by the block, and the cycle of the last one
  int          train16_acks;
  longint      train16_ack_cycle;

  // received words, where the block's view restarts at a core reset and the far end's does not
  message_t    message_log [$];
  logic [31:0] words [$];
  logic [31:0] far_words [$];
  longint      word_first_cycle;
  longint      cycle;
  response_t   responses [$];
  bit          held_valid;
  logic [31:0] held_data;
  longint      core_release_cycle;
  bit          core_in_reset = 1'b1;

  // far-end duplicate detection
  bit          far_seen;
  logic [31:0] far_last [$];
  int          far_duplicates;

  // block-side protocol model
  bit          sequence_known;
  bit          outstanding;
  bit          acked;
  bit          nacked;
  longint      ack_cycle;
  longint      nack_cycle;
  logic [31:0] current_words [$];
  logic [7:0]  current_seq;
  logic [3:0]  current_kind;
  logic [3:0]  current_lane;
  logic [7:0]  current_argument;
  int          transmissions;
  longint      current_last_cycle;
  bit          first_after_reset = 1'b1;

  // expected MSG_STATUS counts since the last core reset
  int expected_resends;
  int expected_nacks;
  int expected_timeouts;
  int expected_dropped;
  int expected_check_failures;

  function automatic void reset_transmitter();
    mode = SEND_PAM2;
    pending = 0;
    marked_fault = '0;
    marked_fault_active = '0;
    frame_position = 0;
    prbs = '1;
    data_active = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int tap = 0; tap < 8; tap++) begin
        taps[lane][tap] = '0;
        history[lane][tap] = 0.0;
      end
  endfunction

  // transmitter
  function automatic void start_frame();
    prbs = '1;
    marked_fault_active = '0;
    if (pending) begin
      if (mode == SEND_DATA)
        data_active = 0;
      mode = pending_mode;
      pending = 0;
      if (mode == SEND_MARKED && marked_fault != '0) begin
        marked_fault_active = marked_fault;
        marked_fault = '0;
        faulty_session = data_session + 1;
        faulty_cycle = cycle;
        note($sformatf("far end: marked frame with lanes %b left normal", marked_fault_active));
      end
    end else if (mode == SEND_MARKED) begin
      mode = SEND_DATA;
      data_session++;
      data_active = 1;
      data_state = data_seed(data_session);
    end
  endfunction

  function automatic void emit_symbol();
    logic [3:0] index;
    real level;
    real normal_level;
    real value;
    real target;
    if (frame_position >= frame_period)
      frame_position = 0;
    if (frame_position == 0)
      start_frame();

    case (mode)
      SEND_PAM2: begin
        level = prbs15_next(prbs) ? 15.0 : -15.0;
      end
      SEND_PAM16: begin
        index = prbs15_symbol(prbs);
        level = real'(2 * int'(index) - 15);
      end
      SEND_MARKED: begin
        index = 4'd15 - prbs15_symbol(prbs);
        level = real'(2 * int'(index) - 15);
        normal_level = -level;
      end
      default: begin
        index = data_symbol(data_state);
        target = real'(2 * int'(index) - 15);
      end
    endcase

    for (int lane = 0; lane < 4; lane++) begin
      if (mode == SEND_DATA) begin
        value = target;
        for (int tap = 0; tap < 8; tap++)
          value -= real'($signed(taps[lane][tap])) / 128.0 * history[lane][tap];
        level = value - 32.0 * $floor(value / 32.0 + 0.5);
        if (level < -16.0 || level >= 16.0)
          fail($sformatf("precoder output %f outside [-16, 16)", level));
        if (level < precoded_min)
          precoded_min = level;
        if (level > precoded_max)
          precoded_max = level;
      end
      for (int tap = 7; tap > 0; tap--)
        history[lane][tap] = history[lane][tap - 1];
      history[lane][0] = (mode == SEND_MARKED && marked_fault_active[lane]) ? normal_level : level;
      tx_level[lane][int'(tx_count % HISTORY)] = history[lane][0];
    end
    tx_count++;
    frame_position++;
  endfunction

  initial begin
    reset_transmitter();
    forever begin
      emit_symbol();
      #(SYMBOL_NS);
    end
  end

  // responder queue
  function automatic void queue_response(longint due, logic [31:0] word);
    response_t entry;
    int position;
    entry.due = due;
    entry.word = word;
    position = responses.size();
    while (position > 0 && responses[position - 1].due > due)
      position--;
    responses.insert(position, entry);
  endfunction

  function automatic logic [31:0] response_word(logic [3:0] kind, logic [3:0] lane, logic [7:0] sequence_number,
                                                logic [3:0] message_kind);
    logic [31:0] word;
    word = {kind, lane, sequence_number, message_kind, 12'h000};
    if (!old_format)
      word[11:0] = response_check(word[31:12]);
    return word;
  endfunction

  // faults apply to the next message of that type (0 for any), and value is the delay of INJECT_DELAY
  // or the bit errors of INJECT_FLIP (on the ACK) and INJECT_NACK_FLIP (on a NACK)
  function automatic void inject(inject_t kind, logic [3:0] message_kind, int value = 0);
    inject_kind.push_back(kind);
    inject_type.push_back(message_kind);
    inject_value.push_back(value);
  endfunction

  function automatic void clear_injections();
    inject_kind.delete();
    inject_type.delete();
    inject_value.delete();
  endfunction

  function automatic void send_unsolicited(logic [31:0] word);
    queue_response(cycle, word);
  endfunction

  // drives the response port at once, for an access in the first cycle after a reset
  function automatic void present_now(logic [31:0] word);
    bc_rx_valid = 1'b1;
    bc_rx_data = word;
  endfunction

  function automatic int count_messages(logic [3:0] kind, int argument);
    int count;
    count = 0;
    foreach (message_log[index])
      if (message_log[index].kind == kind && (argument < 0 || message_log[index].argument == argument) &&
          !message_log[index].resend)
        count++;
    return count;
  endfunction

  // block-side rules for one complete transmission
  function automatic bit failed_current(longint first_cycle);
    if (transmissions < 1 + block_max_retry || acked)
      return 0;
    return nacked || (first_cycle - current_last_cycle >= longint'(block_timeout) - 2);
  endfunction

  function automatic void check_order(logic [3:0] kind, logic [3:0] lane, logic [7:0] argument);
    bit previous_acked;
    previous_acked = sequence_known && acked;
    case (kind)
      MSG_TRAIN_REQ: begin
        check(argument <= 1 && lane == 0, $sformatf("TRAIN_REQ with argument %0d lane %0d", argument, lane));
      end
      MSG_TAPS: begin
        if (lane == 0)
          check(previous_acked && current_kind == MSG_TRAIN_REQ && current_argument == 1,
                "TAPS lane 0 not preceded by an acknowledged TRAIN_REQ for PAM-16");
        else
          check(previous_acked && current_kind == MSG_TAPS && current_lane == lane - 1,
                $sformatf("TAPS lane %0d not preceded by an acknowledged TAPS lane %0d", lane, lane - 1));
      end
      MSG_DATA_REQ: begin
        check(previous_acked && current_kind == MSG_TAPS && current_lane == 3,
              "DATA_REQ not preceded by an acknowledged TAPS lane 3");
      end
      default: fail($sformatf("message of unknown type %0d", kind));
    endcase
  endfunction

  function automatic void check_transmission(message_t message);
    bit same;
    if (sequence_known && message.sequence_number == current_seq) begin
      same = (words.size() == current_words.size());
      if (same)
        foreach (words[index])
          if (words[index] != current_words[index])
            same = 0;
      check(same, $sformatf("resend of sequence %0d differs from the first transmission", current_seq));
      check(!acked || ack_cycle >= message.first_cycle - 2,
            $sformatf("sequence %0d resent after its ACK was delivered", current_seq));
      check(transmissions < 1 + block_max_retry,
            $sformatf("sequence %0d sent more than %0d times", current_seq, 1 + block_max_retry));
      if (nacked) begin
        check(message.first_cycle > nack_cycle, "resend started before the NACK was delivered");
      end else begin
        check(message.first_cycle - current_last_cycle >= longint'(block_timeout) - 2,
              $sformatf("resend %0d cycles after the last word, time-out is %0d",
                        message.first_cycle - current_last_cycle, block_timeout));
        check(message.first_cycle - current_last_cycle <= longint'(block_timeout) + 64,
              $sformatf("resend %0d cycles after the last word, time-out is %0d",
                        message.first_cycle - current_last_cycle, block_timeout));
        expected_timeouts++;
      end
      expected_resends++;
      transmissions++;
      nacked = 0;
      current_last_cycle = message.last_cycle;
    end else begin
      if (sequence_known) begin
        check(message.sequence_number == current_seq + 8'd1,
              $sformatf("sequence number %0d after %0d", message.sequence_number, current_seq));
        check(acked || failed_current(message.first_cycle),
              $sformatf("new message (sequence %0d) while sequence %0d was still outstanding",
                        message.sequence_number, current_seq));
        if (!acked && !nacked)
          expected_timeouts++;
      end
      check_order(message.kind, message.lane, message.argument);
      sequence_known = 1;
      current_seq = message.sequence_number;
      current_kind = message.kind;
      current_lane = message.lane;
      current_argument = message.argument;
      current_words = words;
      transmissions = 1;
      acked = 0;
      nacked = 0;
      current_last_cycle = message.last_cycle;
    end
    outstanding = 1;
  endfunction

  function automatic void response_delivered(logic [31:0] word);
    bit live;
    delivered++;
    if (block_check && word[11:0] != response_check(word[31:12])) begin
      expected_dropped++;
      expected_check_failures++;
      return;
    end
    live = outstanding && !acked && !(transmissions >= 1 + block_max_retry &&
           (nacked || cycle - current_last_cycle > longint'(block_timeout) + 2));
    if (live && word[23:16] == current_seq && word[15:12] == current_kind && word[27:24] == current_lane &&
        (word[31:28] == RESPONSE_ACK || word[31:28] == RESPONSE_NACK)) begin
      if (word[31:28] == RESPONSE_ACK) begin
        acked = 1;
        ack_cycle = cycle;
        outstanding = 0;
        if (current_kind == MSG_TRAIN_REQ && current_argument == 1) begin
          train16_acks++;
          train16_ack_cycle = cycle;
        end
      end else begin
        nacked = 1;
        nack_cycle = cycle;
        expected_nacks++;
        if (transmissions >= 1 + block_max_retry)
          outstanding = 0;
      end
    end else begin
      expected_dropped++;
    end
  endfunction

  // far end acts on a good message unless it equals the last accepted one word for word
  function automatic void act(logic [31:0] message [$]);
    logic [3:0] kind;
    logic [3:0] lane;
    logic [7:0] argument;
    logic [31:0] payload0;
    logic [31:0] payload1;
    if (far_seen && message == far_last) begin
      far_duplicates++;
      return;
    end
    far_seen = 1;
    far_last = message;
    kind = message[0][31:28];
    lane = message[0][27:24];
    argument = message[0][7:0];
    payload0 = message.size() > 2 ? message[1] : '0;
    payload1 = message.size() > 3 ? message[2] : '0;
    case (kind)
      MSG_TRAIN_REQ: begin
        pending_mode = argument[0] ? SEND_PAM16 : SEND_PAM2;
        pending = 1;

        // the frame phase set here steers where the receiver's capture lands
        if (argument[0]) begin
          if (train16_rephase >= 0)
            frame_position = train16_rephase;
          train16_position = frame_position;
        end
      end
      MSG_TAPS: begin
        if (lane < 4)
          taps[lane] = '{payload0[31:24], payload0[23:16], payload0[15:8], payload0[7:0], payload1[31:24],
                         payload1[23:16], payload1[15:8], payload1[7:0]};
      end
      MSG_DATA_REQ: begin
        pending_mode = SEND_MARKED;
        pending = 1;
      end
      default: ;
    endcase
  endfunction

  // block side format, crc and stop-and-wait rules
  function automatic void block_message();
    message_t message;
    logic [15:0] crc;
    logic [31:0] crc_word;
    int count;

    message.first_cycle = word_first_cycle;
    message.last_cycle = cycle;
    message.kind = words[0][31:28];
    message.lane = words[0][27:24];
    message.sequence_number = words[0][23:16];
    message.argument = words[0][7:0];
    count = int'(words[0][15:8]);
    message.payload0 = count > 0 ? words[1] : '0;
    message.payload1 = count > 1 ? words[2] : '0;
    message.injection = -1;

    crc = 16'hFFFF;
    for (int index = 0; index <= count; index++)
      crc = crc16_word(crc, words[index]);
    crc_word = words[count + 1];
    check(crc_word == {16'h0000, crc},
          $sformatf("message sequence %0d: CRC word %08h, expected %04h", message.sequence_number, crc_word, crc));
    case (message.kind)
      MSG_TRAIN_REQ, MSG_DATA_REQ: check(count == 0, $sformatf("type %0d with %0d payload words", message.kind, count));
      MSG_TAPS: begin
        check(count == 2, $sformatf("TAPS with %0d payload words", count));
        check(message.lane < 4, $sformatf("TAPS for lane %0d", message.lane));
        for (int tap = 0; tap < 4; tap++)
          check(message.payload0[8*tap +: 8] != 8'h80 && message.payload1[8*tap +: 8] != 8'h80,
                "quantized tap of -128 outside the saturation range");
      end
      default: ;
    endcase
    check(message.argument <= 1 && (message.kind == MSG_TRAIN_REQ || message.argument == 0),
          $sformatf("type %0d with argument %0d", message.kind, message.argument));
    check(message.lane == 0 || message.kind == MSG_TAPS, $sformatf("type %0d for lane %0d", message.kind, message.lane));
    if (first_after_reset)
      check(message.sequence_number == 0,
            $sformatf("first message after a core reset has sequence number %0d", message.sequence_number));
    first_after_reset = 0;
    check_transmission(message);
    message.resend = (transmissions > 1);
    message_log.push_back(message);
  endfunction

  // far-end crc check, injected faults, action and response
  function automatic void far_message();
    logic [31:0] received [$];
    logic [15:0] crc;
    logic [31:0] good;
    logic [3:0]  kind;
    logic [3:0]  lane;
    logic [7:0]  sequence_number;
    int count;
    int injection;
    int value;
    longint due;

    received = far_words;
    injection = -1;
    value = 0;
    kind = received[0][31:28];
    if (inject_kind.size() > 0 && (inject_type[0] == 0 || inject_type[0] == kind)) begin
      injection = int'(inject_kind[0]);
      value = inject_value[0];
      void'(inject_kind.pop_front());
      void'(inject_type.pop_front());
      void'(inject_value.pop_front());
    end
    if (message_log.size() > 0 && message_log[$].last_cycle == cycle)
      message_log[$].injection = injection;

    // responses held back for the next message go out shortly after it
    foreach (held_responses[index])
      queue_response(cycle + 5, held_responses[index]);
    held_responses.delete();
    if (injection == int'(INJECT_LOSE)) begin
      lost_messages++;
      return;
    end
    if (injection == int'(INJECT_CORRUPT))
      received[0] = received[0] ^ 32'h0000_0020;
    lane = received[0][27:24];
    sequence_number = received[0][23:16];
    count = int'(received[0][15:8]);
    crc = 16'hFFFF;
    for (int index = 0; index <= count; index++)
      crc = crc16_word(crc, received[index]);
    good = response_word(RESPONSE_ACK, lane, sequence_number, kind);
    due = cycle + response_delay;
    if (received[count + 1] != {16'h0000, crc} || injection == int'(INJECT_NACK) ||
        injection == int'(INJECT_NACK_FLIP)) begin
      queue_response(due, response_word(RESPONSE_NACK, lane, sequence_number, kind) ^
                          (injection == int'(INJECT_NACK_FLIP) ? 32'(value) : 32'h0));
      return;
    end
    if (injection != int'(INJECT_IGNORE))
      act(received);
    case (injection)
      int'(INJECT_DROP): ;
      int'(INJECT_STALE): begin
        queue_response(due, response_word(RESPONSE_ACK, lane, sequence_number - 8'd1, kind));
        queue_response(due + 6, good);
      end
      int'(INJECT_WRONG_TYPE): begin
        queue_response(due, response_word(RESPONSE_ACK, lane, sequence_number, kind == MSG_TAPS ? MSG_DATA_REQ : MSG_TAPS));
        queue_response(due + 6, good);
      end
      int'(INJECT_WRONG_LANE): begin
        queue_response(due, response_word(RESPONSE_ACK, lane ^ 4'd1, sequence_number, kind));
        queue_response(due + 6, good);
      end
      int'(INJECT_LATE): queue_response(cycle + block_timeout + 40, good);
      int'(INJECT_DELAY): queue_response(cycle + value, good);
      int'(INJECT_HOLD): held_responses.push_back(good);
      int'(INJECT_FLIP): queue_response(due, good ^ 32'(value));
      int'(INJECT_DOUBLE): begin
        queue_response(due, good);
        queue_response(due + 8, good);
      end
      default: queue_response(due, good);
    endcase
  endfunction

  function automatic void reset_protocol();
    if (words.size() > 0)
      note($sformatf("core reset cut a message after %0d words", words.size()));
    words.delete();
    first_after_reset = 1;
    sequence_known = 0;
    outstanding = 0;
    acked = 0;
    nacked = 0;
    transmissions = 0;
    held_valid = 0;
    expected_resends = 0;
    expected_nacks = 0;
    expected_timeouts = 0;
    expected_dropped = 0;
    expected_check_failures = 0;
  endfunction

  // message port
  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      check(!bc_tx_valid, "bc_tx_valid high while rst_core_n is low");
      check(!bc_rx_ready, "bc_rx_ready high while rst_core_n is low");
      if (!core_in_reset)
        reset_protocol();
      core_in_reset = 1;
    end else begin
      if (core_in_reset)
        core_release_cycle = cycle;
      core_in_reset = 0;
      if (cycle - core_release_cycle > 3)
        check(bc_rx_ready, "bc_rx_ready low with the core out of reset");
      if (held_valid)
        check(bc_tx_valid && bc_tx_data == held_data, "bc_tx word withdrawn or changed before it was taken");
      if (bc_tx_valid && bc_tx_ready) begin
        if (words.size() == 0)
          word_first_cycle = cycle;
        words.push_back(bc_tx_data);
        far_words.push_back(bc_tx_data);
        if (words.size() == 1 && words[0][15:8] > 2)
          fail($sformatf("message header %08h gives %0d payload words", words[0], words[0][15:8]));
        if (words.size() >= 2 + int'(words[0][15:8])) begin
          block_message();
          words.delete();
        end
        if (far_words.size() >= 2 + int'(far_words[0][15:8])) begin
          far_message();
          far_words.delete();
        end
      end
      held_valid = bc_tx_valid && !bc_tx_ready;
      held_data = bc_tx_data;
    end
    if (cut_words > 0 && words.size() >= cut_words && words[0][31:28] == cut_kind)
      bc_tx_ready <= 1'b0;
    else
      bc_tx_ready <= ($urandom_range(99) < ready_percent);
  end

  // response port
  always @(posedge clk_core) begin
    if (bc_rx_valid && bc_rx_ready) begin
      response_delivered(bc_rx_data);
      if (responses.size() > 0 && responses[0].due <= cycle) begin
        bc_rx_data <= responses[0].word;
        void'(responses.pop_front());
      end else begin
        bc_rx_valid <= 1'b0;
      end
    end else if (!bc_rx_valid && responses.size() > 0 && responses[0].due <= cycle) begin
      bc_rx_valid <= 1'b1;
      bc_rx_data <= responses[0].word;
      void'(responses.pop_front());
    end
  end

  initial begin
    bc_tx_ready = 1'b0;
    bc_rx_valid = 1'b0;
    bc_rx_data = '0;
  end

endmodule
