module tte_ebuf_read (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_lane_n,
  input  logic         test_mode,
  input  logic [5:0]   wr_gray,
  input  logic [255:0] wr_words,
  input  logic         overflow_lane,
  output logic [5:0]   rd_gray,
  output logic         overflow_clear,
  input  logic         rd_en,
  input  logic [1:0]   mode_in,
  input  logic         mark_in,
  input  logic         flush,
  input  logic         recenter,
  input  logic [3:0]   rot_latency,
  input  logic         rot_step,
  input  logic         rot_dir,
  output logic         has_data,
  output logic [5:0]   fill,
  output logic         down,
  output logic         overflow,
  output logic         read_ready,
  output logic         out_valid,
  output logic [7:0]   out_sample,
  output logic         out_rot_step,
  output logic         out_rot_dir,
  output logic [1:0]   out_mode,
  output logic         out_mark
);

  localparam logic [5:0] RECENTER_FILL = 6'd2;

  logic       lane_reset_n;
  logic [5:0] wr_gray_sync;
  logic [5:0] wr_gray_last;
  logic [5:0] wr_binary;
  logic [5:0] wr_ptr;
  logic [5:0] rd_ptr;
  logic [5:0] rd_ptr_next;
  logic       jump;
  logic [5:0] jump_target;
  logic [5:0] published;
  logic [5:0] published_next;
  logic       overflow_sync;
  logic       pop;
  logic       moved;
  logic [5:0] idle_count;
  logic       lane_up;
  logic       data_ready;
  logic [2:0] clear_count;
  logic       step_seen;
  logic       step_dir;
  logic       tag_valid;
  logic [5:0] tag_entry;
  logic       tag_dir;
  logic       tag_hit;
  logic       tag_dropped;

  // lane reset
  // The reset synchronizer stretches a short lane reset to at least one clk cycle, and the stage behind it
  // makes its assertion synchronous too. Everything else on this side sees the lane reset only as a
  // synchronous clear from read_ready, so no core flop samples a change inside the cycle.
  tte_reset_sync u_lane_reset (
    .clk       (clk),
    .rst_n_in  (rst_lane_n),
    .test_mode (test_mode),
    .rst_n_out (lane_reset_n)
  );

  tte_sync u_lane_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_reset_n),
    .q     (read_ready)
  );

  // lane to core
  tte_sync #(.WIDTH(6)) u_wr_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  tte_sync u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_lane),
    .q     (overflow_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      wr_binary[bit_index] = ^(wr_gray_sync >> bit_index);
    end
  end

  // registered so that the Gray decode is not in series with the read pointer
  // update. fill, flush and recenter see the pointer one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
    end else if (!read_ready) begin
      wr_ptr <= '0;
    end else begin
      wr_ptr <= wr_binary;
    end
  end

  assign fill = wr_ptr - rd_ptr;

  // read pointer
  assign pop = rd_en & has_data & ~flush & ~recenter;
  assign jump = flush | (recenter & (fill > RECENTER_FILL));
  assign jump_target = flush ? wr_ptr : wr_ptr - RECENTER_FILL;

  always_comb begin
    if (jump) begin
      rd_ptr_next = jump_target;
    end else if (pop) begin
      rd_ptr_next = rd_ptr + 6'd1;
    end else begin
      rd_ptr_next = rd_ptr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
    end else if (!read_ready) begin
      rd_ptr <= '0;
    end else begin
      rd_ptr <= rd_ptr_next;
    end
  end

  // a flush or recenter moves the read pointer by many entries at once. The copy
  // sent to the lane follows one entry per cycle, so rd_gray changes in one bit
  // and the lane only ever sees a pointer that is exact or behind.
  assign published_next = (published != rd_ptr_next) ? published + 6'd1 : published;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      published <= '0;
      rd_gray <= '0;
    end else if (!read_ready) begin
      published <= '0;
      rd_gray <= '0;
    end else begin
      published <= published_next;
      rd_gray <= published_next ^ (published_next >> 1);
    end
  end

  // wr_binary is what wr_ptr holds in the next cycle, which makes has_data
  // equal to fill != 0 while the lane is up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready <= 1'b0;
    end else if (!read_ready) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= (wr_binary != rd_ptr_next);
    end
  end

  assign has_data = data_ready & lane_up & read_ready;

  // lane activity
  assign moved = (wr_gray_sync != wr_gray_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gray_last <= '0;
      idle_count <= '0;
      lane_up <= 1'b0;
    end else if (!read_ready) begin
      wr_gray_last <= '0;
      idle_count <= '0;
      lane_up <= 1'b0;
    end else begin
      wr_gray_last <= wr_gray_sync;
      if (moved) begin
        idle_count <= '0;
      end else if (!idle_count[5]) begin
        idle_count <= idle_count + 6'd1;
      end
      lane_up <= moved | ~idle_count[5];
    end
  end

  assign down = ~(lane_up & read_ready);

  // overflow clear is held for at least eight cycles, longer than the round trip
  // through both synchronisers, so a stale flag is never taken as cleared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_clear <= 1'b0;
      clear_count <= '0;
    end else if (!read_ready) begin
      overflow_clear <= 1'b0;
      clear_count <= '0;
    end else if (flush) begin
      overflow_clear <= 1'b1;
      clear_count <= '0;
    end else if (overflow_clear) begin
      if (clear_count != 3'd7) begin
        clear_count <= clear_count + 3'd1;
      end else if (!overflow_sync) begin
        overflow_clear <= 1'b0;
      end
    end
  end

  assign overflow = overflow_sync & ~overflow_clear & read_ready;

  // rotator step tag
  // recorded one cycle after rot_step, when wr_ptr holds the pointer that
  // stage 1 sampled 8 ns before the code change. rot_latency is exact only for
  // a pointer sampled at that instant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_seen <= 1'b0;
      step_dir <= 1'b0;
    end else if (!read_ready) begin
      step_seen <= 1'b0;
    end else begin
      step_seen <= rot_step;
      step_dir <= rot_dir;
    end
  end

  assign tag_hit = tag_valid & (tag_entry == rd_ptr);
  assign tag_dropped = tag_valid & jump & ((tag_entry - rd_ptr) < (jump_target - rd_ptr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_entry <= '0;
      tag_dir <= 1'b0;
    end else if (!read_ready) begin
      tag_valid <= 1'b0;
    end else if (step_seen) begin
      tag_valid <= 1'b1;
      tag_entry <= wr_ptr + {2'b00, rot_latency};
      tag_dir <= step_dir;
    end else if (pop && tag_hit) begin
      tag_valid <= 1'b0;
    end else if (tag_dropped) begin
      tag_entry <= jump_target;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sample <= '0;
      out_rot_step <= 1'b0;
      out_rot_dir <= 1'b0;
      out_mode <= '0;
      out_mark <= 1'b0;
    end else if (!read_ready) begin
      out_valid <= 1'b0;
      out_rot_step <= 1'b0;
      out_mark <= 1'b0;
    end else begin
      out_valid <= pop;
      out_rot_step <= pop & tag_hit;
      out_mark <= pop & mark_in;
      if (pop) begin
        out_sample <= wr_words[8*rd_ptr[4:0] +: 8];
        out_rot_dir <= tag_dir;
        out_mode <= mode_in;
      end
    end
  end

  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n) !rd_en || has_data);
  one_step_pending: assert property (@(posedge clk) disable iff (!rst_n) !step_seen || !tag_valid || (pop && tag_hit));

endmodule
