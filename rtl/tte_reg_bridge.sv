module tte_reg_bridge (
  // register side
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  logic        request_low;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic        ack_seen;
  logic        core_ready;
  logic        core_up;
  logic        start;
  logic        complete;

  logic        request_low_seen;
  logic        take;
  logic        holding;
  logic        busy;
  logic        withdrawn;
  logic        ack_level;
  logic [31:0] response_data;

  // core state seen from the register side
  // The reset synchronizer holds a core reset of any length until the second clk_reg edge after the core leaves
  // it, so that a waiting request is always withdrawn. The synchronizer behind it makes the asynchronous
  // assertion safe to sample for the withdrawal and the acknowledge.
  tte_reset_sync u_core_state (
    .clk       (clk_reg),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_ready)
  );

  tte_sync #(.WIDTH(1), .STAGES(2)) u_core_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (core_ready),
    .q     (core_up)
  );

  tte_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // register side
  // A late acknowledge synchronizer could otherwise restart a finished transfer from the values still held in the
  // reg_ack cycle.
  // A start also needs core_ready, which falls with the core reset, because core_up lags the reset by two edges
  // and the core could take a start from that lag after its reset and then again once it is withdrawn and raised.
  // An edge that meets the fall of core_ready may start or not. The core is then in reset and takes nothing
  // until it has seen the withdrawal, and the command is loaded again at the next start.
  assign start = request_low & reg_req & !reg_ack & !ack_seen & core_up & core_ready;
  assign complete = !request_low & core_up & ack_seen;

  // a request is withdrawn while the core is in reset and raised again once it is out
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_low <= 1'b1;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request_low <= 1'b0;
      end else if (!core_up | ack_seen) begin
        request_low <= 1'b1;
      end
      reg_ack <= complete;
      if (complete) begin
        reg_rdata <= response_data;
      end
    end
  end

  // The command has no reset, because a register reset may land while the core copies it and a half-cleared
  // address would be written. It changes only at a start, at least two clk_reg cycles after the core last saw a
  // request, and the core copies it within three of its own cycles.
  always_ff @(posedge clk_reg) begin
    if (start) begin
      command_write <= reg_write;
      command_addr <= reg_addr;
      command_wdata <= reg_wdata;
    end
  end

  // core side
  // The request crosses inverted, so the synchronizer's reset value reads as a raised request and the core takes
  // nothing until it has seen the request low after its own reset.
  tte_sync #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (request_low),
    .q     (request_low_seen)
  );

  assign take = !holding & !busy & !request_low_seen;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      holding <= 1'b1;
      busy <= 1'b0;
      withdrawn <= 1'b0;
      ack_level <= 1'b0;
      bus_req <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_req <= take;
      if (take) begin
        busy <= 1'b1;
        withdrawn <= 1'b0;
        bus_write <= command_write;
        bus_addr <= command_addr;
        bus_wdata <= command_wdata;
      end else if (busy) begin
        if (request_low_seen) begin
          withdrawn <= 1'b1;
        end
        // a request dropped during the access gets no acknowledge
        if (bus_ack) begin
          busy <= 1'b0;
          holding <= !(withdrawn | request_low_seen);
          ack_level <= !(withdrawn | request_low_seen);
        end
      end else if (holding & request_low_seen) begin
        holding <= 1'b0;
        ack_level <= 1'b0;
      end
    end
  end

  // read data, kept through a core reset
  always_ff @(posedge clk_core) begin
    if (busy & bus_ack & !withdrawn & !request_low_seen) begin
      response_data <= bus_rdata;
    end
  end

  ack_when_busy: assert property (@(posedge clk_core) disable iff (!core_rst_n) !(bus_ack && !busy));

endmodule
