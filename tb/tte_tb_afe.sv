`timescale 1ns/1ps

module tte_tb_afe #(
  parameter int LANE = 0
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic [5:0] afe_rot,
  output logic       clk_lane,
  output logic [7:0] afe_sample
);
  import tte_tb_pkg::*;

  localparam longint SPAN_FS = 6 * SYMBOL_FS;
  localparam longint CHANNEL_DELAY_FS = 8 * SYMBOL_FS;

  real    gain = 3.5;
  longint period_fs = SYMBOL_FS;
  longint origin_fs;
  longint edge_count;
  longint last_edge_fs;
  longint skew_fs;
  real    ppm;
  int     applied_steps;
  longint stop_until_fs;
  bit     stop_request;
  longint step_request_fs;

  longint change_time_fs [$];
  int     change_delta [$];
  logic [5:0] last_code;
  longint core_edge_fs;
  longint step_count_up;
  longint step_count_down;

  int     step_min_cycles = 32;
  longint core_period_fs = 64'd8_000_000;
  longint last_step_fs;

  function automatic real waveform(longint time_fs);
    longint relative_fs;
    longint first;
    longint last;
    longint offset_fs;
    real sum;
    relative_fs = time_fs - CHANNEL_DELAY_FS - skew_fs;
    first = floor_div(relative_fs - SPAN_FS + SYMBOL_FS - 1, SYMBOL_FS);
    last = floor_div(relative_fs + SPAN_FS, SYMBOL_FS);
    if (last >= tx_count)
      fail($sformatf("lane %0d channel model ahead of the transmitter (symbol %0d of %0d)", LANE, last, tx_count));
    if (first < 0)
      first = 0;
    if (first <= tx_count - HISTORY)
      fail($sformatf("lane %0d channel model behind the transmit history", LANE));
    sum = 0.0;
    for (longint symbol = first; symbol <= last; symbol++) begin
      offset_fs = relative_fs - symbol * SYMBOL_FS;
      sum += tx_level[LANE][int'(symbol % HISTORY)] * pulse[int'(floor_div(offset_fs + 500, 1000)) + PULSE_GRID];
    end
    return gain * sum;
  endfunction

  function automatic logic [7:0] quantize(real value);
    longint code;
    if (value >= 0.0)
      code = longint'($floor(value + 0.5));
    else
      code = longint'($ceil(value - 0.5));
    if (code > 127)
      code = 127;
    if (code < -128)
      code = -128;
    return 8'(code);
  endfunction

  // knobs
  function automatic void set_gain(real value);
    gain = value;
  endfunction

  function automatic void set_ppm(real value);
    longint new_period_fs;
    new_period_fs = longint'(real'(SYMBOL_FS) / (1.0 + value * 1.0e-6) + 0.5);
    origin_fs = origin_fs + edge_count * (period_fs - new_period_fs);
    period_fs = new_period_fs;
    ppm = value;
  endfunction

  function automatic void set_skew(real symbols);
    skew_fs = longint'(symbols * real'(SYMBOL_FS));
  endfunction

  function automatic void phase_step(real unit_intervals);
    step_request_fs += longint'(unit_intervals * real'(SYMBOL_FS));
  endfunction

  function automatic void stop_clock(real duration_ns);
    stop_until_fs = now_fs() + longint'(duration_ns * 1.0e6);
    stop_request = 1;
  endfunction

  function automatic real period_ns();
    return real'(period_fs) / 1.0e6;
  endfunction

  // rotator code changes, taken at the clk_core edge
  always @(posedge clk_core) begin
    core_edge_fs = now_fs();
    if (!rst_core_n) begin
      check(afe_rot == 0, $sformatf("afe_rot%0d is %0d with rst_core_n low", LANE, afe_rot));
      // a code that is already 0 when the reset comes gives no change event
      last_code = afe_rot;
    end
  end

  // an event wait, not always @(afe_rot), which a simulator may treat as combinational
  initial begin
    int delta;
    longint change_fs;
    forever begin
      @(afe_rot);
      change_fs = now_fs();
      delta = int'($signed(6'(afe_rot - last_code)));
      if (rst_core_n && change_fs != core_edge_fs)
        fail($sformatf("afe_rot%0d changed at %0.3f ns, away from a clk_core rising edge", LANE,
                       real'(change_fs) / 1.0e6));
      if (rst_core_n) begin
        check(delta == 1 || delta == -1, $sformatf("afe_rot%0d moved by %0d steps at once", LANE, delta));
        check(change_fs - last_step_fs >= longint'(step_min_cycles) * core_period_fs - 1000,
              $sformatf("afe_rot%0d stepped %0.1f ns after its last step", LANE,
                        real'(change_fs - last_step_fs) / 1.0e6));
      end
      if (delta > 0)
        step_count_up += delta;
      else
        step_count_down -= delta;
      last_step_fs = change_fs;
      change_time_fs.push_back(change_fs);
      change_delta.push_back(delta);
      last_code = afe_rot;
    end
  end

  // A code change applies from the first edge that comes at least 12 ns after it when timed at the
  // code before the change. The lane reference model reads the rule the same way.
  function automatic longint next_edge();
    longint edge_fs;
    edge_fs = origin_fs + edge_count * period_fs + longint'(applied_steps) * ROTATOR_STEP_FS;
    while (change_time_fs.size() > 0 && edge_fs >= change_time_fs[0] + ROTATOR_DELAY_FS) begin
      applied_steps += change_delta[0];
      edge_fs += longint'(change_delta[0]) * ROTATOR_STEP_FS;
      void'(change_time_fs.pop_front());
      void'(change_delta.pop_front());
    end
    return edge_fs;
  endfunction

  initial begin
    longint edge_fs;
    longint minimum_fs;
    logic [7:0] code;
    clk_lane = 1'b0;
    afe_sample = '0;
    if (!pulse_ready)
      build_pulse();
    origin_fs = 64'd3_000_000 + longint'(LANE) * 64'd2_300_000;
    last_edge_fs = -SYMBOL_FS;
    forever begin
      if (step_request_fs != 0) begin
        origin_fs += step_request_fs;
        step_request_fs = 0;
      end
      edge_fs = next_edge();
      if (stop_request) begin
        stop_request = 0;
        if (edge_fs < stop_until_fs) begin
          origin_fs += stop_until_fs - edge_fs;
          edge_fs = stop_until_fs;
        end
      end

      // a large rotator jump after a reset must not produce a runt pulse
      minimum_fs = last_edge_fs + period_fs / 2 + 64'd1_000_000;
      if (edge_fs < minimum_fs) begin
        origin_fs += minimum_fs - edge_fs;
        edge_fs = minimum_fs;
      end

      #(real'(edge_fs - now_fs()) / 1.0e6);
      clk_lane = 1'b1;
      last_edge_fs = edge_fs;
      code = quantize(waveform(edge_fs));
      #1.0;
      afe_sample = code;
      #(real'(edge_fs + period_fs / 2 - now_fs()) / 1.0e6);
      clk_lane = 1'b0;
      edge_count++;
    end
  end

endmodule
