`timescale 1ns/1ps

module laneclock_tb;

  localparam real UI = 10.0;
  localparam real GAIN = 3.5;
  localparam real BETA = 0.5;
  localparam real PI = 3.141592653589793;
  localparam int  MAX_SYMBOLS = 120000;
  localparam int  MAX_EDGES = 120000;
  localparam int  FRAME_PERIOD = 127;
  localparam int  ACK_DELAY = 24;
  localparam int  BLOCK_WORDS = 1024;
  localparam int  OFFSET_RANGE = 24;

  // a tag one sample off costs one rotator step (4/256 UI) for one symbol and is allowed.
  // the limits add 2/256 UI for the phase truncation and the loop's own motion over the window.
  localparam real STEP_LIMIT = 6.0;
  localparam real OFFSET_LIMIT = 2.0;
  localparam real EXCURSION_LIMIT = 2.5;

  // run options
  real   ppm [4];
  real   tau [4];
  real   start [4];
  int    window_cycles;
  int    data_timeout_us;
  int    jump_lane;
  real   jump_ns;
  real   jump_fraction;
  string fault;
  int    fault_lane;
  real   fault_ppm;
  int    verbose;
  bit    options_ready = 0;

  // ports
  logic        clk_core = 0;
  logic        clk_reg = 0;
  logic        rst_core_n = 0;
  logic        rst_reg_n = 0;
  logic [3:0]  clk_lane = 0;
  logic [3:0]  rst_lane_n = 0;
  logic [7:0]  afe_sample [4] = '{8'd0, 8'd0, 8'd0, 8'd0};
  logic [5:0]  afe_rot [4];
  logic [47:0] dec_value;
  logic [15:0] dec_symbol;
  logic        dec_valid;
  logic [31:0] bc_tx_data;
  logic        bc_tx_valid;
  logic [31:0] bc_rx_data = '0;
  logic        bc_rx_valid = 0;
  logic        bc_rx_ready;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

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
    .afe_sample0 (afe_sample[0]),
    .afe_sample1 (afe_sample[1]),
    .afe_sample2 (afe_sample[2]),
    .afe_sample3 (afe_sample[3]),
    .afe_rot0    (afe_rot[0]),
    .afe_rot1    (afe_rot[1]),
    .afe_rot2    (afe_rot[2]),
    .afe_rot3    (afe_rot[3]),
    .dec_value   (dec_value),
    .dec_symbol  (dec_symbol),
    .dec_valid   (dec_valid),
    .bc_tx_data  (bc_tx_data),
    .bc_tx_valid (bc_tx_valid),
    .bc_tx_ready (1'b1),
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

  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // verdict
  string failures [$];
  int    failure_count = 0;

  function automatic void fail(string reason);
    failure_count++;
    if (failures.size() < 30) begin
      failures.push_back(reason);
      $display("%t ERROR %s", $realtime, reason);
    end
  endfunction

  // run phases
  int  core_cycle = 0;
  bit  in_data = 0;
  bit  left_data = 0;
  bit  window_open = 0;
  bit  window_done = 0;
  int  window_cycle = 0;
  real window_start_ns;

  // far-end transmitter
  typedef enum int {PAM2, PAM16, MARKED, DATA} frame_kind_t;

  real         level [4][MAX_SYMBOLS];
  real         ideal [4][MAX_SYMBOLS];
  byte         symbol_index [4][MAX_SYMBOLS];
  int          generated = 0;
  frame_kind_t frame_kind = PAM2;
  int          pending_training = -1;
  bit          pending_data = 0;
  bit          data_next = 0;
  int          first_data_symbol = -1;
  logic [14:0] prbs;
  int          taps [4][8];
  int unsigned random_state = 32'h1234_5678;

  function automatic bit prbs_bit();
    bit value;
    value = prbs[14] ^ prbs[13];
    prbs = {prbs[13:0], value};
    return value;
  endfunction

  function automatic int random_index();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state[27:24]);
  endfunction

  function automatic void generate_symbol();
    int k;
    int index;
    k = generated;
    if (k >= MAX_SYMBOLS) begin
      $fatal(1, "LANECLOCK FAIL: symbol store of %0d exhausted", MAX_SYMBOLS);
    end
    if (k % FRAME_PERIOD == 0) begin
      prbs = '1;
      if (pending_data) begin
        frame_kind = MARKED;
        pending_data = 0;
        data_next = 1;
      end else if (data_next) begin
        frame_kind = DATA;
        data_next = 0;
        first_data_symbol = k;
      end else if (pending_training >= 0) begin
        frame_kind = (pending_training == 1) ? PAM16 : PAM2;
        pending_training = -1;
      end
      if (verbose > 1 || verbose > 0 && (frame_kind == MARKED || k == first_data_symbol)) begin
        $display("%t far end symbol %0d starts a %s frame", $realtime, k, frame_kind.name());
      end
    end
    case (frame_kind)
      PAM2: begin
        index = prbs_bit() ? 15 : 0;
        for (int lane = 0; lane < 4; lane++) begin
          symbol_index[lane][k] = byte'(index);
          level[lane][k] = 2.0 * index - 15.0;
          ideal[lane][k] = level[lane][k];
        end
      end
      PAM16, MARKED: begin
        index = 0;
        for (int b = 0; b < 4; b++) begin
          index = (index << 1) | int'(prbs_bit());
        end
        if (frame_kind == MARKED) begin
          index = 15 - index;
        end
        for (int lane = 0; lane < 4; lane++) begin
          symbol_index[lane][k] = byte'(index);
          level[lane][k] = 2.0 * index - 15.0;
          ideal[lane][k] = level[lane][k];
        end
      end
      default: begin
        for (int lane = 0; lane < 4; lane++) begin
          real value;
          real modulo;
          index = random_index();
          value = 2.0 * index - 15.0;
          // the history reaches back into the marked frame for the first eight data symbols
          for (int j = 1; j <= 8; j++) begin
            value -= (taps[lane][j - 1] / 128.0) * level[lane][k - j];
          end
          modulo = $floor(value / 32.0 + 0.5);
          symbol_index[lane][k] = byte'(index);
          level[lane][k] = value - 32.0 * modulo;
          ideal[lane][k] = 2.0 * index - 15.0 - 32.0 * modulo;
        end
      end
    endcase
    generated++;
  endfunction

  // reference channel
  int clipped [4];

  function automatic real raised_cosine(real u);
    real denominator;
    real sinc;
    if (u > -1e-9 && u < 1e-9) begin
      sinc = 1.0;
    end else begin
      sinc = $sin(PI * u) / (PI * u);
    end
    denominator = 1.0 - (2.0 * BETA * u) ** 2;
    if (denominator > -1e-9 && denominator < 1e-9) begin
      return PI / 4.0 * $sin(PI / (2.0 * BETA)) / (PI / (2.0 * BETA));
    end
    return sinc * $cos(PI * BETA * u) / denominator;
  endfunction

  function automatic real pulse(real u);
    return 0.10 * raised_cosine(u + 1.0) + 1.00 * raised_cosine(u) + 0.40 * raised_cosine(u - 1.0)
         + 0.20 * raised_cosine(u - 2.0) - 0.10 * raised_cosine(u - 3.0) + 0.05 * raised_cosine(u - 4.0);
  endfunction

  function automatic logic [7:0] adc(int lane, real time_ns);
    real u;
    real x;
    int  code;
    u = time_ns / UI - tau[lane];
    x = 0.0;
    for (int k = $rtoi($floor(u)) - 6; k <= $rtoi($floor(u)) + 7; k++) begin
      if (k >= 0 && u - k <= 6.0 && u - k >= -6.0) begin
        while (generated <= k) begin
          generate_symbol();
        end
        x += level[lane][k] * pulse(u - k);
      end
    end
    code = $rtoi($floor(GAIN * x + 0.5));
    if (code > 127 || code < -128) begin
      clipped[lane]++;
    end
    if (code > 127) code = 127;
    if (code < -128) code = -128;
    return code[7:0];
  endfunction

  // lane clocks and the AFE
  real edge_time [4][MAX_EDGES];
  int  entry_edge [4][32];
  real step_due [4][$];
  int  step_direction [4][$];
  int  step_edges [4][$];
  int  step_total [4];
  int  overflow_attempts [4];
  int  jump_edge = -1;
  bit  fault_applied = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_afe
    initial begin
      real period;
      real last;
      real next;
      int  edge_count;
      bit  jumped;
      bit  dropped;
      logic [7:0] value;
      for (int entry = 0; entry < 32; entry++) begin
        entry_edge[lane][entry] = -1;
      end
      wait (options_ready);
      period = UI * (1.0 + ppm[lane] * 1e-6);
      last = start[lane] - period;
      edge_count = 0;
      jumped = 0;
      dropped = 0;
      forever begin
        next = last + period;
        if (next - 4.0 > $realtime) begin
          #(next - 4.0 - $realtime);
        end

        // a new code takes effect at the first edge 12 ns or more after its core edge
        while (step_due[lane].size() > 0 && step_due[lane][0] <= next) begin
          next += step_direction[lane][0] * UI / 64.0;
          void'(step_due[lane].pop_front());
          void'(step_direction[lane].pop_front());
          if (in_data && !window_done) begin
            step_edges[lane].push_back(edge_count);
          end
          step_total[lane]++;
        end

        // phase step and faults
        if (lane == jump_lane && !jumped && window_open && window_cycle >= jump_fraction * window_cycles) begin
          next += jump_ns;
          jumped = 1;
          jump_edge = edge_count;
          $display("%t lane %0d clock phase steps by %0.3f ns at edge %0d", $realtime, lane, jump_ns, edge_count);
        end
        if (lane == fault_lane && window_open && window_cycle >= window_cycles / 4) begin
          if (fault == "ppm" && !fault_applied) begin
            period = UI * (1.0 + (ppm[lane] + fault_ppm) * 1e-6);
            fault_applied = 1;
            $display("%t fault: lane %0d clock moves to %0.0f ppm", $realtime, lane, ppm[lane] + fault_ppm);
          end
          if (fault == "drop" && !dropped) begin
            dropped = 1;
            fault_applied = 1;
            $display("%t fault: lane %0d clock skips one edge", $realtime, lane);
            #(next - $realtime);
            last = next;
            continue;
          end
        end

        // the entry written at this edge holds the sample taken two edges earlier
        if (dut.g_lane[lane].u_capture.write_rst_n && dut.g_lane[lane].u_capture.sample_valid) begin
          if (dut.g_lane[lane].u_capture.full) begin
            overflow_attempts[lane]++;
            if (in_data) begin
              fail($sformatf("lane %0d sample of edge %0d met a full buffer", lane, edge_count - 2));
            end
          end else begin
            entry_edge[lane][dut.g_lane[lane].u_capture.wr_ptr[4:0]] = edge_count - 2;
          end
        end

        if (edge_count >= MAX_EDGES) begin
          $fatal(1, "LANECLOCK FAIL: edge store of %0d exhausted", MAX_EDGES);
        end
        #(next - $realtime);
        clk_lane[lane] = 1'b1;
        edge_time[lane][edge_count] = next;
        value = adc(lane, next);
        #1.0;
        afe_sample[lane] = value;
        #(period / 2.0 - 1.0);
        clk_lane[lane] = 1'b0;
        last = next;
        edge_count++;
      end
    end
  end

  // back channel far end
  logic [31:0] received [$];
  logic [31:0] last_accepted [$];
  logic [31:0] responses [$];
  int          response_due [$];
  int          idle_cycles = 0;
  int          messages = 0;
  int          bad_messages = 0;

  function automatic logic [15:0] crc16(logic [31:0] words [$]);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    foreach (words[w]) begin
      for (int b = 31; b >= 0; b--) begin
        feedback = crc[15] ^ words[w][b];
        crc = {crc[14:0], 1'b0};
        if (feedback) begin
          crc ^= 16'h1021;
        end
      end
    end
    return crc;
  endfunction

  // response check field, crc-12 over [31:12] (polynomial 0x391, initial value 0xFFF)
  function automatic logic [11:0] response_check(logic [19:0] payload);
    logic [11:0] value;
    logic feedback;
    value = 12'hFFF;
    for (int i = 19; i >= 0; i--) begin
      feedback = value[11] ^ payload[i];
      value = {value[10:0], 1'b0} ^ (feedback ? 12'h391 : 12'h000);
    end
    return value;
  endfunction

  function automatic void far_end_word(logic [31:0] word);
    logic [31:0] header;
    logic [31:0] body [$];
    bit          good;
    bit          duplicate;
    logic [19:0] payload;
    received.push_back(word);
    header = received[0];
    if (received.size() < int'(header[15:8]) + 2) begin
      return;
    end
    body = received[0:received.size() - 2];
    good = (word == {16'd0, crc16(body)});
    duplicate = good && (received == last_accepted);
    messages++;
    if (verbose > 1) begin
      $display("%t far end got type %0d lane %0d sequence %0d argument %0d%s%s", $realtime, header[31:28],
               header[27:24], header[23:16], header[7:0], good ? "" : " bad CRC", duplicate ? " (resend)" : "");
    end
    if (good && !duplicate) begin
      last_accepted = received;
      case (header[31:28])
        4'd1: pending_training = int'(header[0]);
        4'd2: begin
          for (int j = 0; j < 4; j++) begin
            taps[header[25:24]][j] = int'($signed(received[1][31 - 8 * j -: 8]));
            taps[header[25:24]][4 + j] = int'($signed(received[2][31 - 8 * j -: 8]));
          end
        end
        4'd3: pending_data = 1;
        default: fail($sformatf("far end got unknown message type %0d", header[31:28]));
      endcase
    end
    if (!good) begin
      bad_messages++;
    end
    payload = {good ? 4'd8 : 4'd9, header[27:24], header[23:16], header[31:28]};
    responses.push_back({payload, response_check(payload)});
    response_due.push_back(core_cycle + ACK_DELAY);
    received.delete();
  endfunction

  // buffer and interpolator observation
  logic [3:0] capture_overflow;

  for (genvar lane = 0; lane < 4; lane++) begin : g_overflow
    assign capture_overflow[lane] = dut.g_lane[lane].u_capture.overflow;
  end

  int  last_pop_edge [4];
  bit  pop_jump_allowed [4];
  int  interp_window [4][5];
  int  cursor_edges [4][$];
  int  tag_edges [4][$];
  int  underflow_attempts [4];
  int  stale_pops [4];
  int  lost_pops [4];
  int  fill_min [4];
  int  fill_max [4];
  real effective_at [4][MAX_EDGES];
  real phase_at [4][MAX_EDGES];
  bit  phase_known [4][MAX_EDGES];
  real phase_previous [4];
  real phase_track [4];
  bit  phase_started [4];
  real phase_low [4];
  real phase_high [4];
  int  lane_down_cycles [4];
  int  overflow_flag_cycles [4];

  function automatic void observe_lane(int lane, bit pop, int read_entry, bit strobe, bit has_data,
                                       bit arrival, bit arrival_tag, logic [7:0] phase, int fill,
                                       bit jump_allowed);
    // the lane takes the sample popped one cycle earlier and interpolates around the one two places back
    if (arrival) begin
      int  centre;
      real grid;
      real phase_lsb;
      real difference;
      for (int position = 4; position > 0; position--) begin
        interp_window[lane][position] = interp_window[lane][position - 1];
      end
      interp_window[lane][0] = last_pop_edge[lane];
      cursor_edges[lane].push_back(interp_window[lane][3]);
      if (arrival_tag && in_data) begin
        tag_edges[lane].push_back(last_pop_edge[lane]);
      end
      centre = interp_window[lane][2];
      if (centre >= 0) begin
        effective_at[lane][centre] = edge_time[lane][centre] + $itor($signed(phase)) / 256.0 * UI;
        grid = effective_at[lane][centre] / UI - tau[lane];
        phase_lsb = 256.0 * (grid - $floor(grid));
        if (phase_lsb >= 128.0) phase_lsb -= 256.0;
        if (phase_started[lane]) begin
          difference = phase_lsb - phase_previous[lane];
          if (difference >= 128.0) difference -= 256.0;
          if (difference < -128.0) difference += 256.0;
          phase_track[lane] += difference;
        end else begin
          phase_track[lane] = phase_lsb;
          phase_started[lane] = 1;
        end
        phase_previous[lane] = phase_lsb;
        phase_at[lane][centre] = phase_track[lane];
        phase_known[lane][centre] = 1;
        if (window_open) begin
          if (phase_at[lane][centre] < phase_low[lane]) phase_low[lane] = phase_at[lane][centre];
          if (phase_at[lane][centre] > phase_high[lane]) phase_high[lane] = phase_at[lane][centre];
        end
      end
    end

    // every pop must take the next sample taken by the AFE, except across a flush or recenter
    if (jump_allowed) begin
      pop_jump_allowed[lane] = 1;
    end
    if (pop) begin
      int popped;
      popped = entry_edge[lane][read_entry];
      if (popped < 0 || popped <= last_pop_edge[lane]) begin
        stale_pops[lane]++;
        if (in_data) begin
          fail($sformatf("lane %0d popped a stale entry (edge %0d after edge %0d)", lane, popped, last_pop_edge[lane]));
        end
      end else if (popped != last_pop_edge[lane] + 1 && !pop_jump_allowed[lane] && last_pop_edge[lane] >= 0) begin
        lost_pops[lane]++;
        if (in_data) begin
          fail($sformatf("lane %0d popped edge %0d after edge %0d", lane, popped, last_pop_edge[lane]));
        end
      end
      pop_jump_allowed[lane] = 0;
      last_pop_edge[lane] = popped;
    end
    if (strobe && !has_data) begin
      underflow_attempts[lane]++;
      if (in_data) begin
        fail($sformatf("lane %0d read strobe while its buffer is empty", lane));
      end
    end
    if (window_open) begin
      if (fill < fill_min[lane]) fill_min[lane] = fill;
      if (fill > fill_max[lane]) fill_max[lane] = fill;
    end
  endfunction

  // east port
  int  words = 0;
  int  output_edge [4];
  int  word_edge [4];
  byte decided [4][$];
  int  misaligned [4];
  int  symbol_errors [4];
  int  errors_start [4];
  int  errors_jump [4];
  int  jump_word = -1;
  real value_error_square [4];
  real value_error_worst [4];
  int  value_error_count [4];

  function automatic void observe_east();
    int symbol;
    if (!in_data) begin
      fail("dec_valid outside data mode");
      return;
    end
    if (first_data_symbol < 0) begin
      fail("dec_valid before the far end sent data");
      return;
    end
    symbol = first_data_symbol + words;
    if (jump_lane >= 0 && jump_lane < 4 && jump_edge >= 0 && jump_word < 0 && word_edge[jump_lane] >= jump_edge) begin
      jump_word = words;
    end
    for (int lane = 0; lane < 4; lane++) begin
      int sampled;
      int edge_index;
      edge_index = word_edge[lane];
      sampled = -1;
      if (edge_index >= 0 && phase_known[lane][edge_index]) begin
        sampled = $rtoi($floor(effective_at[lane][edge_index] / UI - tau[lane] + 0.5));
      end
      if (sampled != symbol) begin
        misaligned[lane]++;
        if (misaligned[lane] <= 3) begin
          fail($sformatf("word %0d lane %0d was sampled from far-end symbol %0d, the word is symbol %0d", words,
                         lane, sampled, symbol));
        end
      end
      decided[lane].push_back(byte'(dec_symbol[4 * lane +: 4]));
      if (symbol < generated && words >= 8 && !(lane == jump_lane && jump_word >= 0 && words < jump_word + 4000)) begin
        real error;
        error = $itor($signed(dec_value[12 * lane +: 12])) - 16.0 * ideal[lane][symbol];
        value_error_square[lane] += error * error;
        value_error_count[lane]++;
        if (magnitude(error) > value_error_worst[lane]) value_error_worst[lane] = magnitude(error);
      end
      if (symbol >= generated || int'(dec_symbol[4 * lane +: 4]) != int'(symbol_index[lane][symbol])) begin
        symbol_errors[lane]++;
        if (words < 8) begin
          errors_start[lane]++;
        end else if (lane == jump_lane && jump_word >= 0 && words < jump_word + 4000) begin
          errors_jump[lane]++;
        end else if (verbose > 0) begin
          $display("%t word %0d lane %0d: dec_symbol %0d, far-end symbol %0d was %0d, dec_value %0d", $realtime,
                   words, lane, dec_symbol[4 * lane +: 4], symbol, symbol_index[lane][symbol],
                   $signed(dec_value[12 * lane +: 12]));
        end
      end
    end
    words++;
  endfunction

  // sequencer and lane flags
  string state_names [14] = '{"IDLE", "REQ_PAM2", "BLIND", "REQ_PAM16", "TRAIN", "RECENTER", "CAPTURE",
                              "CORRELATE", "DESKEW", "VERIFY", "TAPS", "REQ_DATA", "WATCH", "DATA"};
  logic [3:0] state_last = 0;
  logic [5:0] rotator_seen [4];

  function automatic void observe_core();
    logic [3:0] state;
    bit         jump_allowed;

    state = dut.seq_state;
    if (state != state_last) begin
      if (verbose > 0) begin
        $display("%t state %s -> %s", $realtime, state_names[state_last], state_names[state]);
      end
      if (in_data && state != 4'd13) begin
        left_data = 1;
        if (window_open) begin
          fail($sformatf("link left DATA for %s in window cycle %0d", state_names[state], window_cycle));
        end
      end
      state_last = state;
    end
    if (state == 4'd13 && !in_data && !left_data) begin
      in_data = 1;
      window_open = 1;
      window_start_ns = $realtime;
      $display("%t data mode, counting %0d core cycles", $realtime, window_cycles);
    end

    jump_allowed = dut.seq_buffer_flush | dut.seq_buffer_recenter;
    observe_lane(0, dut.g_lane[0].u_ebuf.pop, int'(dut.g_lane[0].u_ebuf.rd_ptr[4:0]), dut.strobe_pop[0],
                 dut.ebuf_has_data[0], dut.g_lane[0].ebuf_valid, dut.g_lane[0].ebuf_rot_step,
                 dut.g_lane[0].u_lane.phase, int'(dut.g_lane[0].fill), jump_allowed);
    observe_lane(1, dut.g_lane[1].u_ebuf.pop, int'(dut.g_lane[1].u_ebuf.rd_ptr[4:0]), dut.strobe_pop[1],
                 dut.ebuf_has_data[1], dut.g_lane[1].ebuf_valid, dut.g_lane[1].ebuf_rot_step,
                 dut.g_lane[1].u_lane.phase, int'(dut.g_lane[1].fill), jump_allowed);
    observe_lane(2, dut.g_lane[2].u_ebuf.pop, int'(dut.g_lane[2].u_ebuf.rd_ptr[4:0]), dut.strobe_pop[2],
                 dut.ebuf_has_data[2], dut.g_lane[2].ebuf_valid, dut.g_lane[2].ebuf_rot_step,
                 dut.g_lane[2].u_lane.phase, int'(dut.g_lane[2].fill), jump_allowed);
    observe_lane(3, dut.g_lane[3].u_ebuf.pop, int'(dut.g_lane[3].u_ebuf.rd_ptr[4:0]), dut.strobe_pop[3],
                 dut.ebuf_has_data[3], dut.g_lane[3].ebuf_valid, dut.g_lane[3].ebuf_rot_step,
                 dut.g_lane[3].u_lane.phase, int'(dut.g_lane[3].fill), jump_allowed);

    if (window_open) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (dut.ebuf_down[lane]) begin
          lane_down_cycles[lane]++;
          if (lane_down_cycles[lane] == 1) fail($sformatf("lane %0d down in window cycle %0d", lane, window_cycle));
        end
        if (dut.ebuf_overflow[lane] || capture_overflow[lane]) begin
          overflow_flag_cycles[lane]++;
          if (overflow_flag_cycles[lane] == 1) begin
            fail($sformatf("lane %0d overflow flag in window cycle %0d", lane, window_cycle));
          end
        end
      end
    end

    // the east register was loaded at the last edge from the lane outputs seen one cycle earlier
    if (dec_valid) begin
      observe_east();
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (dut.lane_valid[lane]) begin
        output_edge[lane] = (cursor_edges[lane].size() > 0) ? cursor_edges[lane].pop_front() : -1;
      end
    end
    if (&dut.lane_valid) begin
      word_edge = output_edge;
    end

    // rotator codes that changed at the last core edge
    for (int lane = 0; lane < 4; lane++) begin
      if (afe_rot[lane] !== rotator_seen[lane]) begin
        if (afe_rot[lane] == rotator_seen[lane] + 6'd1) begin
          step_direction[lane].push_back(1);
        end else if (afe_rot[lane] == rotator_seen[lane] - 6'd1) begin
          step_direction[lane].push_back(-1);
        end else begin
          step_direction[lane].push_back(0);
          if (rst_core_n) fail($sformatf("lane %0d rotator jumped from %0d to %0d", lane, rotator_seen[lane], afe_rot[lane]));
        end
        step_due[lane].push_back($realtime - 7.0 + 12.0);
        rotator_seen[lane] = afe_rot[lane];
      end
    end

    // back-channel words move at the coming edge
    if (bc_tx_valid) begin
      idle_cycles = 0;
      far_end_word(bc_tx_data);
    end else if (received.size() > 0) begin
      idle_cycles++;
      if (idle_cycles >= 16) begin
        received.delete();
      end
    end

    if (window_open) begin
      window_cycle++;
      if (window_cycle >= window_cycles) begin
        window_open = 0;
        window_done = 1;
      end
    end
  endfunction

  // core clock, every observation 1 ns before its rising edge
  initial begin
    bit rx_moves;
    for (int lane = 0; lane < 4; lane++) begin
      last_pop_edge[lane] = -1;
      fill_min[lane] = 99;
      fill_max[lane] = -1;
      phase_low[lane] = 1e9;
      phase_high[lane] = -1e9;
      rotator_seen[lane] = '0;
      word_edge[lane] = -1;
      for (int position = 0; position < 5; position++) begin
        interp_window[lane][position] = -1;
      end
    end
    forever begin
      #3.0;
      observe_core();
      rx_moves = bc_rx_valid && bc_rx_ready;
      #1.0;
      clk_core = 1'b1;
      core_cycle++;
      #1.0;
      if (rx_moves) begin
        bc_rx_valid = 1'b0;
      end
      if (!bc_rx_valid && responses.size() > 0 && core_cycle >= response_due[0]) begin
        bc_rx_data = responses.pop_front();
        void'(response_due.pop_front());
        bc_rx_valid = 1'b1;
      end
      #3.0;
      clk_core = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #10.0;
      clk_reg = ~clk_reg;
    end
  end

  // register port
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(posedge clk_reg);
    #1.0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge clk_reg);
    end while (!reg_ack);
    read_data = reg_rdata;
    @(posedge clk_reg);
    #1.0;
    reg_req = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  // analysis
  function automatic bit phases_known(int lane, int first, int last);
    if (first < 0 || last >= MAX_EDGES) begin
      return 0;
    end
    for (int centre = first; centre <= last; centre++) begin
      if (!phase_known[lane][centre]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // the reference is the mean phase of five symbols ending four before the first sample at the new code
  function automatic void step_error(int lane, int first, output real transient, output real offset,
                                     output int excursions);
    real reference;
    real after;
    reference = 0.0;
    for (int centre = first - 8; centre <= first - 4; centre++) begin
      reference += phase_at[lane][centre] / 5.0;
    end
    transient = 0.0;
    excursions = 0;
    for (int centre = first - 3; centre <= first + 4; centre++) begin
      if (magnitude(phase_at[lane][centre] - reference) > transient) begin
        transient = magnitude(phase_at[lane][centre] - reference);
      end
      if (magnitude(phase_at[lane][centre] - reference) > EXCURSION_LIMIT) begin
        excursions++;
      end
    end
    after = 0.0;
    for (int centre = first + 2; centre <= first + 6; centre++) begin
      after += phase_at[lane][centre] / 5.0;
    end
    offset = magnitude(after - reference);
  endfunction

  task automatic report();
    logic [31:0] status;
    logic [31:0] deskew;
    logic [31:0] message_status;
    int  tags_exact [4];
    int  tags_early [4];
    int  tags_late [4];
    int  tags_missing [4];
    real worst_transient [4];
    real worst_offset [4];
    int  measured [4];
    int  excluded [4];
    int  stepped_off [4];
    int  blocks [4];
    int  blocks_aligned [4];
    real worst_match [4];

    register_read(12'h002, status);
    register_read(12'h00B, deskew);
    register_read(12'h00E, message_status);

    // rotator steps of the window, each against its tag and its phase error
    for (int lane = 0; lane < 4; lane++) begin
      int next_tag;
      next_tag = 0;
      foreach (step_edges[lane][s]) begin
        int  first;
        real transient;
        real offset;
        int  excursions;
        first = step_edges[lane][s];
        if (lane == jump_lane && jump_edge >= 0 && first > jump_edge - 12 && first < jump_edge + 12) begin
          excluded[lane]++;
        end else if (phases_known(lane, first - 8, first + 6)) begin
          step_error(lane, first, transient, offset, excursions);
          measured[lane]++;
          if (transient > worst_transient[lane]) worst_transient[lane] = transient;
          if (offset > worst_offset[lane]) worst_offset[lane] = offset;
          if (excursions > 0) stepped_off[lane]++;
          if (transient > STEP_LIMIT || offset > OFFSET_LIMIT || excursions > 1) begin
            fail($sformatf("lane %0d rotator step at edge %0d: phase error %0.2f/256 UI, %0d symbols beyond %0.1f/256 UI, %0.2f/256 UI after it",
                           lane, first, transient, excursions, EXCURSION_LIMIT, offset));
          end
        end else begin
          excluded[lane]++;
        end
        while (next_tag < tag_edges[lane].size() && tag_edges[lane][next_tag] < first - 2) begin
          next_tag++;
        end
        if (next_tag < tag_edges[lane].size() && tag_edges[lane][next_tag] <= first + 2) begin
          if (tag_edges[lane][next_tag] < first) tags_early[lane]++;
          else if (tag_edges[lane][next_tag] == first) tags_exact[lane]++;
          else tags_late[lane]++;
          next_tag++;
        end else begin
          tags_missing[lane]++;
        end
      end
      if (excluded[lane] > 2 + (lane == jump_lane ? 1 : 0)) begin
        fail($sformatf("lane %0d: %0d rotator steps had no measurable phase", lane, excluded[lane]));
      end
      if (tags_missing[lane] > 0 || tags_exact[lane] < 0.99 * step_edges[lane].size()) begin
        fail($sformatf("lane %0d: %0d of %0d rotator steps tagged on the first sample at the new code, %0d not tagged",
                       lane, tags_exact[lane], step_edges[lane].size(), tags_missing[lane]));
      end
    end

    // decisions against the far-end symbols at neighbouring offsets, block by block
    for (int lane = 0; lane < 4; lane++) begin
      worst_match[lane] = 1.0;
      for (int block = 0; block + BLOCK_WORDS <= decided[lane].size(); block += BLOCK_WORDS) begin
        int best_offset;
        int best_count;
        best_offset = 0;
        best_count = -1;
        for (int offset = -OFFSET_RANGE; offset <= OFFSET_RANGE; offset++) begin
          int count;
          count = 0;
          for (int w = block; w < block + BLOCK_WORDS; w++) begin
            int symbol;
            symbol = first_data_symbol + w + offset;
            if (symbol >= 0 && symbol < generated && decided[lane][w] == symbol_index[lane][symbol]) begin
              count++;
            end
          end
          if (count > best_count) begin
            best_count = count;
            best_offset = offset;
          end
        end
        blocks[lane]++;
        if (best_offset == 0 && best_count * 2 >= BLOCK_WORDS) begin
          blocks_aligned[lane]++;
          if ($itor(best_count) / BLOCK_WORDS < worst_match[lane]) worst_match[lane] = $itor(best_count) / BLOCK_WORDS;
        end else begin
          fail($sformatf("lane %0d words %0d to %0d match the far end best at offset %0d (%0d of %0d)", lane, block,
                         block + BLOCK_WORDS - 1, best_offset, best_count, BLOCK_WORDS));
        end
      end
    end

    $display("");
    $display("Lane-clock run: %0d core cycles in data mode from %0.1f us, %0d words on the east port.", window_cycle,
             window_start_ns / 1000.0, words);
    $display("");
    $display("| lane | ppm | skew (UI) | fill min | fill max | overflow | underflow attempts | lost pops | stale pops | rotator steps | worst step error (1/256 UI) | worst offset after a step (1/256 UI) |");
    $display("|---|---|---|---|---|---|---|---|---|---|---|---|");
    for (int lane = 0; lane < 4; lane++) begin
      $display("| %0d | %0.0f | %0.2f | %0d | %0d | %0d | %0d | %0d | %0d | %0d | %0.2f | %0.2f |", lane, ppm[lane],
               tau[lane], fill_min[lane], fill_max[lane], overflow_attempts[lane], underflow_attempts[lane],
               lost_pops[lane], stale_pops[lane], step_edges[lane].size(), worst_transient[lane], worst_offset[lane]);
    end
    $display("");
    $display("| lane | tags exact/early/late/missing | steps measured | steps off by one symbol | phase range (1/256 UI) | misaligned words | aligned blocks | worst block match | symbol errors (first 8 words / phase step / other) | value error rms / worst (LSB) | clipped samples |");
    $display("|---|---|---|---|---|---|---|---|---|---|---|");
    for (int lane = 0; lane < 4; lane++) begin
      $display("| %0d | %0d/%0d/%0d/%0d | %0d | %0d | %0.1f to %0.1f | %0d | %0d of %0d | %0.3f | %0d / %0d / %0d | %0.1f / %0.0f | %0d |", lane,
               tags_exact[lane], tags_early[lane], tags_late[lane], tags_missing[lane], measured[lane],
               stepped_off[lane], phase_low[lane], phase_high[lane], misaligned[lane], blocks_aligned[lane], blocks[lane],
               worst_match[lane], errors_start[lane], errors_jump[lane],
               symbol_errors[lane] - errors_start[lane] - errors_jump[lane],
               (value_error_count[lane] > 0) ? $sqrt(value_error_square[lane] / value_error_count[lane]) : 0.0,
               value_error_worst[lane], clipped[lane]);
    end

    // the phase step of one lane
    if (jump_lane >= 0 && jump_lane < 4) begin
      if (jump_edge < 0 || !phases_known(jump_lane, jump_edge - 40, jump_edge - 9)) begin
        fail("the lane phase step did not take place in the window");
      end else begin
        real baseline;
        real peak;
        int  returned;
        baseline = 0.0;
        for (int centre = jump_edge - 40; centre < jump_edge - 8; centre++) begin
          baseline += phase_at[jump_lane][centre] / 32.0;
        end
        peak = 0.0;
        returned = -1;
        for (int centre = jump_edge; centre < jump_edge + 4000 && centre < MAX_EDGES; centre++) begin
          if (phase_known[jump_lane][centre]) begin
            if (magnitude(phase_at[jump_lane][centre] - baseline) > magnitude(peak)) begin
              peak = phase_at[jump_lane][centre] - baseline;
            end
            if (returned < 0 && centre > jump_edge + 8 && magnitude(phase_at[jump_lane][centre] - baseline) < 4.0) begin
              returned = centre - jump_edge;
            end
          end
        end
        $display("");
        $display("Lane %0d clock phase step of %0.3f ns (%0.1f/256 UI) at edge %0d: peak phase error %0.1f/256 UI, back within 4/256 UI after %0d symbols.",
                 jump_lane, jump_ns, jump_ns / UI * 256.0, jump_edge, peak, returned);
        if (returned < 0) begin
          fail($sformatf("lane %0d phase not back within 4/256 UI 4000 symbols after its phase step", jump_lane));
        end
      end
    end

    // throughput and rotator activity
    if (window_done && words < $rtoi(window_cycles * 8.0 / UI) - 40) begin
      fail($sformatf("%0d words in %0d core cycles, fewer than 100 MSym/s allows", words, window_cycles));
    end
    $display("");
    for (int lane = 0; lane < 4; lane++) begin
      real expected;
      expected = magnitude(ppm[lane]) * 1e-6 * 64.0 * window_cycle * 8.0 / UI;
      $display("Lane %0d took %0d rotator steps in the window (%0.0f expected from its offset) and %0d in the whole run.",
               lane, step_edges[lane].size(), expected, step_total[lane]);
      if (fault == "none" && window_done && (step_edges[lane].size() < expected * 0.9 - 4
          || step_edges[lane].size() > expected * 1.1 + 12)) begin
        fail($sformatf("lane %0d took %0d rotator steps, %0.0f expected", lane, step_edges[lane].size(), expected));
      end
    end
    $display("STATUS %08h: state %0d, lane down %04b, overflow %04b, training failures %0d.", status, status[3:0],
             status[11:8], status[15:12], status[23:16]);
    $display("DESKEW %08h: withhold %0d %0d %0d %0d.", deskew, deskew[4:0], deskew[12:8], deskew[20:16], deskew[28:24]);
    $display("MSG_STATUS %08h: the far end took %0d messages, %0d with a bad CRC.", message_status, messages,
             bad_messages);
  endtask

  // run
  initial begin
    logic [31:0] value;
    real         option;
    real         limit_ns;
    int          rotator_latency;

    ppm = '{-200.0, -70.0, 90.0, 200.0};
    tau = '{0.30, 7.55, 16.20, 4.80};
    start = '{0.7, 3.1, 5.9, 8.3};
    for (int lane = 0; lane < 4; lane++) begin
      if ($value$plusargs($sformatf("ppm%0d=%%f", lane), option)) ppm[lane] = option;
      if ($value$plusargs($sformatf("tau%0d=%%f", lane), option)) tau[lane] = option;
      if ($value$plusargs($sformatf("start%0d=%%f", lane), option)) start[lane] = option;
      if (ppm[lane] < -200.0 || ppm[lane] > 200.0) begin
        $fatal(1, "LANECLOCK FAIL: lane %0d offset %0.1f ppm is outside +/-200 ppm", lane, ppm[lane]);
      end
    end
    if (!$value$plusargs("cycles=%d", window_cycles)) window_cycles = 40000;
    if (!$value$plusargs("data_timeout_us=%d", data_timeout_us)) data_timeout_us = 300;
    if (!$value$plusargs("jump_lane=%d", jump_lane)) jump_lane = 1;
    if (!$value$plusargs("jump_ns=%f", jump_ns)) jump_ns = 0.625;
    if (!$value$plusargs("jump_at=%f", jump_fraction)) jump_fraction = 0.5;
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("fault_lane=%d", fault_lane)) fault_lane = 2;
    if (!$value$plusargs("fault_ppm=%f", fault_ppm)) fault_ppm = 20000.0;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 1;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) random_state = 32'h1234_5678 ^ seed;
    end
    if (fault != "none" && fault != "ppm" && fault != "drop") begin
      $fatal(1, "LANECLOCK FAIL: unknown fault '%s'", fault);
    end
    options_ready = 1;
    $display("Lane clocks at %0.0f, %0.0f, %0.0f and %0.0f ppm, line skew %0.2f, %0.2f, %0.2f and %0.2f UI, fault %s.",
             ppm[0], ppm[1], ppm[2], ppm[3], tau[0], tau[1], tau[2], tau[3], fault);

    // resets released with every clock running
    #60.0;
    rst_lane_n = 4'hF;
    #40.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    register_read(12'h000, value);
    if (value != 32'h5454_4501) fail($sformatf("ID reads %08h", value));
    register_write(12'h004, 32'd3000);
    register_write(12'h005, 32'd1000);
    register_read(12'h004, value);
    if (value != 32'd3000) fail($sformatf("BLIND_LEN reads %0d", value));
    register_read(12'h005, value);
    if (value != 32'd1000) fail($sformatf("TRAIN_LEN reads %0d", value));
    if ($value$plusargs("rot_latency=%d", rotator_latency)) begin
      register_write(12'h008, {20'd0, rotator_latency[3:0], 8'd32});
    end
    register_write(12'h001, 32'd1);

    // watchdogs on the way to data mode and on the window
    limit_ns = data_timeout_us * 1000.0;
    while (!in_data && $realtime < limit_ns) begin
      #1000.0;
    end
    if (!in_data) begin
      fail($sformatf("data mode not reached in %0d us", data_timeout_us));
    end else begin
      limit_ns = $realtime + window_cycles * 8.0 * 1.1 + 2000.0;
      while (!window_done && $realtime < limit_ns) begin
        #1000.0;
      end
      if (!window_done) begin
        fail("the window of core cycles did not complete");
      end
    end

    report();
    $display("");
    if (failure_count == 0) begin
      $display("LANECLOCK PASS");
      $finish;
    end else begin
      $display("%0d failures, the first ones:", failure_count);
      foreach (failures[f]) begin
        $display("  %s", failures[f]);
      end
      $display("LANECLOCK FAIL");
      $fatal(1, "lane-clock run failed");
    end
  end

endmodule
