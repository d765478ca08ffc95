`timescale 1ns/1ps

package tte_tb_pkg;

  localparam real    SYMBOL_NS = 10.0;
  localparam longint SYMBOL_FS = 64'd10_000_000;
  localparam longint ROTATOR_STEP_FS = SYMBOL_FS / 64;
  localparam longint ROTATOR_DELAY_FS = 64'd12_000_000;
  localparam int     HISTORY = 256;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FRAME_PERIOD = 12'h003;
  localparam logic [11:0] ADDR_BLIND_LEN = 12'h004;
  localparam logic [11:0] ADDR_TRAIN_LEN = 12'h005;
  localparam logic [11:0] ADDR_LOOP_GAIN = 12'h006;
  localparam logic [11:0] ADDR_LMS_STEP = 12'h007;
  localparam logic [11:0] ADDR_ROTATOR = 12'h008;
  localparam logic [11:0] ADDR_MSG_CONTROL = 12'h009;
  localparam logic [11:0] ADDR_FFE_INIT = 12'h00A;
  localparam logic [11:0] ADDR_DESKEW = 12'h00B;
  localparam logic [11:0] ADDR_FRAME_START01 = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_START23 = 12'h00D;
  localparam logic [11:0] ADDR_MSG_STATUS = 12'h00E;
  localparam logic [11:0] ADDR_SETTLE = 12'h00F;
  localparam logic [11:0] ADDR_LANE_STATUS = 12'h010;
  localparam logic [11:0] ADDR_MSG_CHECK = 12'h014;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h100;
  localparam logic [11:0] ADDR_MESSAGE = 12'h200;
  localparam logic [11:0] ADDR_WINDOW = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5454_4501;

  // sequencer state codes
  localparam int STATE_IDLE = 0;
  localparam int STATE_REQ_PAM2 = 1;
  localparam int STATE_BLIND = 2;
  localparam int STATE_REQ_PAM16 = 3;
  localparam int STATE_TRAIN = 4;
  localparam int STATE_RECENTER = 5;
  localparam int STATE_CAPTURE = 6;
  localparam int STATE_CORRELATE = 7;
  localparam int STATE_DESKEW = 8;
  localparam int STATE_VERIFY = 9;
  localparam int STATE_TAPS = 10;
  localparam int STATE_REQ_DATA = 11;
  localparam int STATE_WATCH = 12;
  localparam int STATE_DATA = 13;

  // back-channel message types
  localparam logic [3:0] MSG_TRAIN_REQ = 4'd1;
  localparam logic [3:0] MSG_TAPS = 4'd2;
  localparam logic [3:0] MSG_DATA_REQ = 4'd3;
  localparam logic [3:0] RESPONSE_ACK = 4'd8;
  localparam logic [3:0] RESPONSE_NACK = 4'd9;

  // far-end transmit history, shared with the lane models
  real    tx_level [4][HISTORY];
  longint tx_count;
  int     data_session;
  bit     data_active;

  // channel pulse on a 1 ps grid over +/-6 symbols
  localparam int PULSE_GRID = 60_000;
  real pulse [0:2*PULSE_GRID];
  real shape [-110000:70000];
  bit  pulse_ready;

  int unsigned error_count;
  int unsigned check_count;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    check_count++;
    if (!condition)
      fail(text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // read through a real variable, because Verilator truncates $realtime to whole ns inside a cast
  function automatic real now_ns();
    real time_ns;
    time_ns = $realtime;
    return time_ns;
  endfunction

  function automatic longint now_fs();
    return longint'(now_ns() * 1.0e6);
  endfunction

  function automatic longint floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  // prbs-15 training sequence
  function automatic bit prbs15_next(ref logic [14:0] state);
    bit next;
    next = state[14] ^ state[13];
    state = {state[13:0], next};
    return next;
  endfunction

  function automatic logic [3:0] prbs15_symbol(ref logic [14:0] state);
    logic [3:0] index;
    for (int bit_index = 3; bit_index >= 0; bit_index--)
      index[bit_index] = prbs15_next(state);
    return index;
  endfunction

  // pam-16 training frame index at frame position
  function automatic logic [3:0] training_index(int position);
    logic [14:0] state;
    logic [3:0] index;
    state = '1;
    for (int step = 0; step <= position; step++)
      index = prbs15_symbol(state);
    return index;
  endfunction

  // data symbols from prbs-31, four bits a symbol
  function automatic logic [30:0] data_seed(int session);
    logic [30:0] seed;
    seed = 31'h2A5B_3C1D ^ 31'(session * 40503);
    if (seed == '0)
      seed = 31'h1;
    return seed;
  endfunction

  function automatic logic [3:0] data_symbol(ref logic [30:0] state);
    logic [3:0] index;
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      index[bit_index] = state[30] ^ state[27];
      state = {state[29:0], index[bit_index]};
    end
    return index;
  endfunction

  // crc-16/ccitt-false, word most significant byte first
  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ word[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // response check field, crc-12 over [31:12] (polynomial 0x391, initial value 0xFFF), most significant bit first
  function automatic logic [11:0] response_check(logic [19:0] payload);
    logic [11:0] remainder;
    logic feedback;
    remainder = 12'hFFF;
    for (int bit_index = 19; bit_index >= 0; bit_index--) begin
      feedback = remainder[11] ^ payload[bit_index];
      remainder = {remainder[10:0], 1'b0};
      if (feedback)
        remainder = remainder ^ 12'h391;
    end
    return remainder;
  endfunction

  // raised cosine, beta 0.5, tabulated once over the span that the six cursors need
  function automatic void build_pulse();
    localparam real PI = 3.14159265358979;
    localparam real BETA = 0.5;
    localparam int FIRST = -11 * 10000;
    localparam int LAST = 7 * 10000;
    real cursors [6] = '{0.10, 1.00, 0.40, 0.20, -0.10, 0.05};
    real u;
    real denominator;
    for (int index = FIRST; index <= LAST; index++) begin
      u = real'(index) / 10000.0;
      denominator = 1.0 - (2.0 * BETA * u) ** 2;
      if (index == 0)
        shape[index] = 1.0;
      else if (denominator > -1.0e-9 && denominator < 1.0e-9)
        shape[index] = PI / 4.0 * $sin(PI / (2.0 * BETA)) / (PI / (2.0 * BETA));
      else
        shape[index] = $sin(PI * u) / (PI * u) * $cos(PI * BETA * u) / denominator;
    end
    for (int index = 0; index <= 2 * PULSE_GRID; index++) begin
      pulse[index] = 0.0;
      for (int cursor = -1; cursor <= 4; cursor++)
        pulse[index] += cursors[cursor + 1] * shape[index - PULSE_GRID - 10000 * cursor];
    end
    pulse_ready = 1;
  endfunction

  function automatic int wrap_offset(int difference, int period);
    int offset;
    offset = difference % period;
    if (offset < 0)
      offset = offset + period;
    if (2 * offset >= period)
      offset = offset - period;
    return offset;
  endfunction

endpackage
