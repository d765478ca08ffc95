module tte_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [23:0] in_delta,
  input  logic               phase_step,
  input  logic               phase_step_dir,
  input  logic [7:0]         rot_rate,
  output logic [7:0]         phase,
  output logic [5:0]         rot_code,
  output logic               rot_step,
  output logic               rot_dir
);

  localparam logic signed [7:0] CENTRE_LIMIT = 8'sd3;
  localparam logic [7:0]        TAG_LIMIT = 8'd64;

  logic [23:0]       accumulator;
  logic [7:0]        count;
  logic signed [7:0] centre;
  logic              allowed;
  logic              step_pending;
  logic              step_up;
  logic              step_down;
  logic [23:0]       loop_term;
  logic [23:0]       step_term;

  assign phase = accumulator[23:16];
  assign centre = accumulator[23:16];

  // the buffer holds one step tag, so a step waits until the previous one has
  // left the phase. a tag dropped by a lane reset or a clear is given up after
  // TAG_LIMIT samples, more than the 61 that a kept tag can take.
  assign allowed = in_valid & (count >= rot_rate) & (~step_pending | (count >= TAG_LIMIT));

  // the rotator steps where the interpolator phase reaches +/-3, which also
  // hands the frequency over as the phase ramps. the limit must stay above half
  // a step (2) or the code would toggle.
  assign step_up = allowed & (centre >= CENTRE_LIMIT);
  assign step_down = allowed & (centre <= -CENTRE_LIMIT);

  // a rotator step reaches the interpolator with the first sample taken at the new code
  assign loop_term = in_valid ? in_delta : 24'd0;
  assign step_term = ~phase_step ? 24'd0 : phase_step_dir ? 24'hFC0000 : 24'h040000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      count <= '0;
    end else if (clear) begin
      accumulator <= '0;
      count <= '0;
    end else begin
      accumulator <= accumulator + loop_term + step_term;
      if (in_valid) begin
        if (step_up || step_down) begin
          count <= '0;
        end else if (count != 8'd255) begin
          count <= count + 8'd1;
        end
      end
    end
  end

  // a clear keeps the pending step, because its tag can still be in the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_pending <= 1'b0;
    end else if (step_up || step_down) begin
      step_pending <= 1'b1;
    end else if (phase_step) begin
      step_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_code <= '0;
      rot_step <= 1'b0;
      rot_dir <= 1'b0;
    end else begin
      rot_step <= step_up | step_down;
      if (step_up) begin
        rot_code <= rot_code + 6'd1;
        rot_dir <= 1'b1;
      end else if (step_down) begin
        rot_code <= rot_code - 6'd1;
        rot_dir <= 1'b0;
      end
    end
  end

endmodule
