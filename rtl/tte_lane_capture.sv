module tte_lane_capture (
  input  logic         clk_lane,
  input  logic         rst_lane_n,
  input  logic         test_mode,
  input  logic         rst_core_n,
  input  logic         read_ready,
  input  logic [7:0]   sample,
  input  logic [5:0]   rd_gray,
  input  logic         overflow_clear,
  output logic [5:0]   wr_gray,
  output logic [255:0] wr_words,
  output logic         overflow
);

  logic       lane_rst_n;
  logic       write_rst_n;
  logic [7:0] sample_q;
  logic       sample_valid;
  logic [5:0] wr_ptr;
  logic [5:0] wr_ptr_next;
  logic [5:0] rd_gray_sync;
  logic       clear_sync;
  logic       full;

  // resets
  tte_reset_sync u_lane_reset (
    .clk       (clk_lane),
    .rst_n_in  (rst_lane_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n)
  );

  // The write side also waits for the read side, which sees a lane reset two core cycles late. read_ready
  // repeats a short lane reset here, so that rd_gray is zero again before the writer leaves reset. test_mode
  // keeps the core's flop out of the scan reset.
  tte_reset_sync u_core_ready (
    .clk       (clk_lane),
    .rst_n_in  (rst_core_n & rst_lane_n & (read_ready | test_mode)),
    .test_mode (test_mode),
    .rst_n_out (write_rst_n)
  );

  // input register
  always_ff @(posedge clk_lane or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= sample;
    end
  end

  // on the write side's reset, so that no storage word is written while the pointer is held
  always_ff @(posedge clk_lane or negedge write_rst_n) begin
    if (!write_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
    end
  end

  // read pointer and clear from the core
  tte_sync #(.WIDTH(6)) u_rd_sync (
    .clk   (clk_lane),
    .rst_n (write_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  tte_sync u_clear_sync (
    .clk   (clk_lane),
    .rst_n (write_rst_n),
    .d     (overflow_clear),
    .q     (clear_sync)
  );

  // full at 32 entries: top two Gray bits differ, the rest agree
  assign full = (wr_gray == {~rd_gray_sync[5:4], rd_gray_sync[3:0]});

  assign wr_ptr_next = wr_ptr + 6'd1;

  // write side
  always_ff @(posedge clk_lane or negedge write_rst_n) begin
    if (!write_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (sample_valid && !full) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // The storage has no reset. The core may still pop entries below its synchronised pointer for two cycles
  // after a lane reset, and those words must not change under it.
  always_ff @(posedge clk_lane) begin
    if (sample_valid && !full) begin
      for (int entry = 0; entry < 32; entry++) begin
        if (wr_ptr[4:0] == 5'(entry)) begin
          wr_words[8*entry +: 8] <= sample_q;
        end
      end
    end
  end

  // sticky overflow
  always_ff @(posedge clk_lane or negedge write_rst_n) begin
    if (!write_rst_n) begin
      overflow <= 1'b0;
    end else if (clear_sync) begin
      overflow <= 1'b0;
    end else if (sample_valid && full) begin
      overflow <= 1'b1;
    end
  end

endmodule
