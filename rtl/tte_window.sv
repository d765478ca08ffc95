module tte_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_mark,
  input  logic [7:0]  in_raw,
  input  logic [7:0]  in_phase,
  input  logic [11:0] in_value,
  input  logic [3:0]  in_symbol,
  input  logic        capture_arm,
  input  logic        capture_cancel,
  output logic        capture_busy,
  output logic        capture_done,
  input  logic        corr_rd,
  input  logic [8:0]  corr_addr,
  output logic [31:0] corr_data,
  output logic        corr_data_valid,
  input  logic        host_req,
  input  logic [8:0]  host_addr,
  output logic        host_ack,
  output logic [31:0] host_rdata
);

  logic        armed;
  logic        writing;
  logic        finishing;
  logic [8:0]  write_index;
  logic        start;
  logic        take;
  logic        last;
  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic        host_issue;
  logic        host_read_d1;
  logic        corr_read_d1;
  logic        rd_en;
  logic [8:0]  rd_addr;
  logic [31:0] rd_data;

  // capture control
  assign start = (armed | capture_arm) & in_valid & in_mark & ~capture_cancel;
  assign take = in_valid & ~capture_cancel & (start | (writing & ~capture_arm));
  assign last = take & ~start & (write_index == 9'd511);

  // an arm always restarts the capture, so a window never mixes two captures
  // A buffer flush ends an armed or running capture. Left running after a return to training, it could pulse
  // capture_done in the cycle that arms the next capture, or hold capture_busy, and host reads, until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      writing <= 1'b0;
      write_index <= '0;
    end else if (capture_cancel) begin
      armed <= 1'b0;
      writing <= 1'b0;
      write_index <= '0;
    end else if (start) begin
      armed <= 1'b0;
      writing <= 1'b1;
      write_index <= 9'd1;
    end else if (capture_arm) begin
      armed <= 1'b1;
      writing <= 1'b0;
      write_index <= '0;
    end else if (take) begin
      writing <= ~last;
      write_index <= write_index + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      finishing <= last;
      capture_done <= finishing;
    end
  end

  assign capture_busy = armed | writing | finishing;

  // port A write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      wr_addr_q <= '0;
      wr_data_q <= '0;
    end else begin
      wr_en_q <= take;
      if (take) begin
        wr_addr_q <= start ? 9'd0 : write_index;
        wr_data_q <= {in_raw, in_value, in_symbol, in_phase};
      end
    end
  end

  // port B, correlator first
  assign host_issue = host_req & ~host_read_d1 & ~host_ack & ~corr_rd & ~capture_busy & ~capture_arm;
  assign rd_en = corr_rd | host_issue;
  assign rd_addr = corr_rd ? corr_addr : host_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_d1 <= 1'b0;
      host_ack <= 1'b0;
      corr_read_d1 <= 1'b0;
      corr_data_valid <= 1'b0;
    end else begin
      host_read_d1 <= host_issue;
      host_ack <= host_read_d1;
      corr_read_d1 <= corr_rd;
      corr_data_valid <= corr_read_d1;
    end
  end

  tte_sram_2p512x32 u_sram (
    .clk     (clk),
    .wr_en   (wr_en_q),
    .wr_addr (wr_addr_q),
    .wr_data (wr_data_q),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  assign corr_data = rd_data;
  assign host_rdata = rd_data;

  no_read_at_write: assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && wr_en_q && rd_addr == wr_addr_q));

endmodule
