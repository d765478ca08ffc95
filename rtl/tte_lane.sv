module tte_lane #(
  parameter int FFE_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_sample,
  input  logic        in_rot_step,
  input  logic        in_rot_dir,
  input  logic [1:0]  in_mode,
  input  logic        in_mark,
  input  logic        clear,
  input  logic        adapt_ffe,
  input  logic        adapt_dfe,
  input  logic        timing_en,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [3:0]  mu_ffe_shift,
  input  logic [3:0]  mu_dfe_shift,
  input  logic [7:0]  rot_rate,
  input  logic [15:0] ffe_init_main,
  input  logic [15:0] ffe_pre_tap,
  input  logic [2:0]  coef_index,
  output logic [31:0] coef_rdata,
  input  logic        coef_write,
  input  logic [31:0] coef_wdata,
  output logic        out_valid,
  output logic        out_mark,
  output logic [11:0] out_value,
  output logic [3:0]  out_symbol,
  output logic [7:0]  out_raw,
  output logic [7:0]  out_phase,
  output logic [63:0] dfe_taps_q,
  output logic [5:0]  rot_code,
  output logic        rot_step,
  output logic        rot_dir,
  output logic [15:0] freq
);

  logic [3:0]  config_kp_shift;
  logic [3:0]  config_ki_shift;
  logic [3:0]  config_mu_ffe_shift;
  logic [3:0]  config_mu_dfe_shift;
  logic [7:0]  config_rot_rate;
  logic [15:0] config_init_main;
  logic [15:0] config_pre_tap;

  logic [7:0] phase;
  logic       phase_step;
  logic       phase_step_dir;

  logic [2:1]        interp_inner_valid;
  logic              interp_valid;
  logic signed [10:0] interp_value;
  logic [1:0]        interp_mode;
  logic              interp_mark;
  logic [7:0]        interp_raw;
  logic [7:0]        interp_phase;

  logic               ffe_mid_valid;
  logic               ffe_valid;
  logic signed [19:0] ffe_sum;
  logic [1:0]         ffe_mode;
  logic               ffe_mark;
  logic [7:0]         ffe_raw;
  logic [7:0]         ffe_phase;
  logic [5*16-1:0]    ffe_taps;
  logic signed [14:0] older_feedback;
  logic signed [12:0] second_feedback;

  logic               slicer_valid;
  logic signed [11:0] slicer_value;
  logic               error_valid;
  logic signed [7:0]  error_value;
  logic signed [7:0]  error_level;
  logic               error_data;
  logic [8*16-1:0]    dfe_taps;

  logic               ted_valid;
  logic signed [16:0] ted_error;

  logic               nco_load;
  logic signed [23:0] nco_delta;
  logic signed [15:0] integrator;

  // settings, registered once in the lane because the register file sits across
  // the die; a change takes effect one cycle later. every lane loads the same
  // values, and keep stops synthesis from merging the four copies into one.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_kp_shift <= '0;
      config_ki_shift <= '0;
      config_mu_ffe_shift <= '0;
      config_mu_dfe_shift <= '0;
      config_rot_rate <= '0;
      config_init_main <= '0;
      config_pre_tap <= '0;
    end else begin
      config_kp_shift <= kp_shift;
      config_ki_shift <= ki_shift;
      config_mu_ffe_shift <= mu_ffe_shift;
      config_mu_dfe_shift <= mu_dfe_shift;
      config_rot_rate <= rot_rate;
      config_init_main <= ffe_init_main;
      config_pre_tap <= ffe_pre_tap;
    end
  end

  tte_interp u_interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .in_valid      (in_valid),
    .in_sample     (in_sample),
    .in_rot_step   (in_rot_step),
    .in_rot_dir    (in_rot_dir),
    .in_mode       (in_mode),
    .in_mark       (in_mark),
    .phase         (phase),
    .phase_step    (phase_step),
    .phase_step_dir(phase_step_dir),
    .inner_valid   (interp_inner_valid),
    .out_valid     (interp_valid),
    .out_value     (interp_value),
    .out_mode      (interp_mode),
    .out_mark      (interp_mark),
    .out_raw       (interp_raw),
    .out_phase     (interp_phase)
  );

  tte_ffe #(
    .FFE_TAPS(FFE_TAPS)
  ) u_ffe (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (interp_valid),
    .in_value  (interp_value),
    .in_mode   (interp_mode),
    .in_mark   (interp_mark),
    .in_raw    (interp_raw),
    .in_phase  (interp_phase),
    .pre_tap   (config_pre_tap),
    .init_main (config_init_main),
    .older_feedback(older_feedback),
    .second_feedback(second_feedback),
    .mid_valid (ffe_mid_valid),
    .out_valid (ffe_valid),
    .out_sum   (ffe_sum),
    .out_mode  (ffe_mode),
    .out_mark  (ffe_mark),
    .out_raw   (ffe_raw),
    .out_phase (ffe_phase),
    .lms_valid (error_valid),
    .lms_error (error_value),
    .lms_data  (error_data),
    .adapt     (adapt_ffe),
    .mu_shift  (config_mu_ffe_shift),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .taps      (ffe_taps)
  );

  tte_dfe u_dfe (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (clear),
    .pipe_valid({ffe_mid_valid, interp_valid, interp_inner_valid}),
    .early_mode(interp_mode),
    .older_feedback(older_feedback),
    .second_feedback(second_feedback),
    .in_valid  (ffe_valid),
    .in_sum    (ffe_sum),
    .in_mode   (ffe_mode),
    .in_mark   (ffe_mark),
    .in_raw    (ffe_raw),
    .in_phase  (ffe_phase),
    .out_valid (slicer_valid),
    .out_value (slicer_value),
    .out_symbol(out_symbol),
    .out_mark  (out_mark),
    .out_raw   (out_raw),
    .out_phase (out_phase),
    .error_valid(error_valid),
    .error_value(error_value),
    .error_level(error_level),
    .error_data(error_data),
    .adapt     (adapt_dfe),
    .mu_shift  (config_mu_dfe_shift),
    .coef_write(coef_write),
    .coef_index(coef_index),
    .coef_wdata(coef_wdata),
    .taps      (dfe_taps),
    .taps_q    (dfe_taps_q)
  );

  assign out_valid = slicer_valid;
  assign out_value = slicer_value;

  tte_ted u_ted (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .in_valid (error_valid),
    .in_error (error_value),
    .in_level (error_level),
    .out_valid(ted_valid),
    .out_error(ted_error)
  );

  tte_loop_filter u_loop_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .timing_en    (timing_en),
    .kp_shift     (config_kp_shift),
    .ki_shift     (config_ki_shift),
    .in_valid     (ted_valid),
    .in_error     (ted_error),
    .write        (coef_write && coef_index == 3'd7),
    .write_value  (coef_wdata[31:16]),
    .out_valid    (nco_load),
    .out_delta    (nco_delta),
    .integrator   (integrator)
  );

  tte_nco u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .in_valid      (nco_load),
    .in_delta      (nco_delta),
    .phase_step    (phase_step),
    .phase_step_dir(phase_step_dir),
    .rot_rate      (config_rot_rate),
    .phase         (phase),
    .rot_code      (rot_code),
    .rot_step      (rot_step),
    .rot_dir       (rot_dir)
  );

  assign freq = integrator;

  // coefficient record
  always_comb begin
    case (coef_index)
      3'd0: coef_rdata = {ffe_taps[15:0], config_pre_tap};
      3'd1: coef_rdata = {ffe_taps[47:32], ffe_taps[31:16]};
      3'd2: coef_rdata = {ffe_taps[79:64], ffe_taps[63:48]};
      3'd3: coef_rdata = {dfe_taps[31:16], dfe_taps[15:0]};
      3'd4: coef_rdata = {dfe_taps[63:48], dfe_taps[47:32]};
      3'd5: coef_rdata = {dfe_taps[95:80], dfe_taps[79:64]};
      3'd6: coef_rdata = {dfe_taps[127:112], dfe_taps[111:96]};
      default: coef_rdata = {integrator, 2'b00, rot_code, phase};
    endcase
  end

  // every popped sample, and nothing else, loads the nco phase at the end of
  // cycle LOOP_CYCLES - 1 after its pop, whatever the strobe pattern. the first
  // sample interpolated with that phase is popped LOOP_CYCLES cycles after it.
  localparam int LOOP_CYCLES = 11;
  localparam int LOOP_LIMIT = 12;

  // a reset shorter than the loop leaves pops from before it in the history of
  // $past, so the comparison waits until the pipeline has refilled. the counter
  // has no load in the netlist.
  logic [3:0] loop_settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_settle <= '0;
    end else if (loop_settle != 4'(LOOP_CYCLES - 1)) begin
      loop_settle <= loop_settle + 4'd1;
    end
  end

  loop_latency: assert property (@(posedge clk) disable iff (!rst_n)
    loop_settle != 4'(LOOP_CYCLES - 1) || nco_load == $past(in_valid, LOOP_CYCLES - 1));
  loop_limit: assert property (@(posedge clk) LOOP_CYCLES <= LOOP_LIMIT);

endmodule
