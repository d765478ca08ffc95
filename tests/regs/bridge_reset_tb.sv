`timescale 1ns/1ps

module bridge_reset_tb;

  // clocks
  // clk_reg rises at 10 + 20k ns. A low phase of clk_core can be stretched between cases, which moves the core
  // edges against the register edges without a short pulse.
  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  real  core_stretch = 0.0;

  initial begin
    #10;
    forever begin
      clk_reg = 1'b1;
      #10;
      clk_reg = 1'b0;
      #10;
    end
  end

  initial begin
    forever begin
      #(4.0 + core_stretch);
      core_stretch = 0.0;
      clk_core = 1'b1;
      #4;
      clk_core = 1'b0;
    end
  end

  // resets as at the top level
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  tte_reset_sync u_core_reset (.clk(clk_core), .rst_n_in(rst_core_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  tte_reset_sync u_reg_reset (.clk(clk_reg), .rst_n_in(rst_reg_n), .test_mode(1'b0), .rst_n_out(reg_rst_n));

  // bridge and register file
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        bus_req;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  logic        restart;

  tte_reg_bridge u_bridge (
    .clk_reg    (clk_reg),
    .reg_rst_n  (reg_rst_n),
    .test_mode  (1'b0),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk_core   (clk_core),
    .core_rst_n (core_rst_n),
    .bus_req    (bus_req),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_ack    (bus_ack),
    .bus_rdata  (bus_rdata)
  );

  tte_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .enable          (),
    .restart         (restart),
    .frame_period    (),
    .blind_length    (),
    .train_length    (),
    .kp_shift        (),
    .ki_shift        (),
    .mu_ffe_shift    (),
    .mu_dfe_shift    (),
    .rot_rate        (),
    .rot_latency     (),
    .message_timeout (),
    .max_retry       (),
    .fail_limit      (),
    .ffe_init_main   (),
    .ffe_pre_tap     (),
    .settle_length   (),
    .state           (4'd0),
    .data_mode       (1'b0),
    .lane_down       (4'd0),
    .lane_overflow   (4'd0),
    .failures        (8'd0),
    .fallback_used   (1'b0),
    .withhold        (20'd0),
    .frame_start     (36'd0),
    .message_status  (32'd0),
    .rot_code        (24'd0),
    .phase           (32'd0),
    .integrator      (64'd0),
    .snapshot_req    (),
    .snapshot_write  (),
    .snapshot_addr   (),
    .snapshot_wdata  (),
    .snapshot_ack    (1'b0),
    .snapshot_rdata  (32'd0),
    .message_req     (),
    .message_addr    (),
    .message_ack     (1'b0),
    .message_rdata   (32'd0),
    .window_req      (),
    .window_addr     (),
    .window_ack      (4'd0),
    .window_rdata    (128'd0)
  );

  // core-side monitor
  // Each CONTROL write with bit 1 set must reach the register file once and give one restart pulse.
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [31:0] RESTART = 32'h0000_0002;

  int  core_writes;
  int  restart_pulses;
  int  acks;
  bit  trace = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n && bus_req && bus_write && bus_addr == CONTROL) begin
      core_writes++;
      if (trace) begin
        $display("  %9.3f ns  clk_core  write of CONTROL performed (%0d)", $realtime, core_writes);
      end
    end
    if (restart) begin
      restart_pulses++;
    end
  end

  always @(posedge clk_reg) begin
    if (reg_ack) begin
      acks++;
    end
    if (trace) begin
      $display("  %9.3f ns  clk_reg   core_rst_n %b  core_up %b  reg_req %b  start %b  request_low %b  ack_seen %b  reg_ack %b",
               $realtime, core_rst_n, u_bridge.core_up, reg_req, u_bridge.start, u_bridge.request_low, u_bridge.ack_seen, reg_ack);
    end
  end

  always @(posedge clk_core) begin
    if (trace) begin
      $display("  %9.3f ns  clk_core  core_rst_n %b  request_low_seen %b  holding %b  take %b  busy %b  withdrawn %b  ack_level %b",
               $realtime, core_rst_n, u_bridge.request_low_seen, u_bridge.holding, u_bridge.take, u_bridge.busy,
               u_bridge.withdrawn, u_bridge.ack_level);
    end
  end

  // Core rising edges are placed at 10 + phase + 8k ns, so that they fall phase ns after every clk_reg edge at
  // 10 + 40k ns.
  task automatic set_core_phase(input real phase);
    real next_edge;
    real wanted;
    @(posedge clk_core);
    next_edge = $realtime + 8.0;
    wanted = 10.0 + phase;
    while (wanted < next_edge - 0.0005) begin
      wanted += 8.0;
    end
    core_stretch = wanted - next_edge;
  endtask

  task automatic wait_even_edge();
    @(posedge clk_reg);
    while (int'($realtime) % 40 != 10) begin
      @(posedge clk_reg);
    end
  endtask

  // one case
  // The core reset is asserted delay ns after clk_reg edge 0 and lasts length ns. The requester raises reg_req
  // 1 ns after clk_reg edge request_edge with a CONTROL write that sets restart.
  int case_count;
  int failed_cases;
  int double_cases;
  string first_failure = "";

  task automatic run_case(input string name, input real phase, input real delay, input real length,
                          input int request_edge, input bit show);
    int writes_before;
    int restarts_before;
    int acks_before;
    int writes;
    int restarts;
    int acked;
    string text;

    set_core_phase(phase);
    repeat (6) @(posedge clk_reg);
    wait_even_edge();
    writes_before = core_writes;
    restarts_before = restart_pulses;
    acks_before = acks;
    trace = show;

    fork
      if (length > 0.0) begin
        #(delay);
        rst_core_n = 1'b0;
        if (show) begin
          $display("  %9.3f ns  rst_core_n asserted", $realtime);
        end
        #(length);
        rst_core_n = 1'b1;
        if (show) begin
          $display("  %9.3f ns  rst_core_n released", $realtime);
        end
      end
      begin
        repeat (request_edge) @(posedge clk_reg);
        #1;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = CONTROL;
        reg_wdata = RESTART;
        for (int edge_count = 0; edge_count < 60; edge_count++) begin
          @(negedge clk_reg);
          if (reg_ack) begin
            break;
          end
        end
        @(posedge clk_reg);
        #1;
        reg_req = 1'b0;
      end
    join

    repeat (12) @(posedge clk_reg);
    trace = 1'b0;
    writes = core_writes - writes_before;
    restarts = restart_pulses - restarts_before;
    acked = acks - acks_before;
    case_count++;

    text = $sformatf("%s (clk_core %0.2f ns after clk_reg edge 0, core reset from +%0.1f ns for %0.1f ns, reg_req raised after edge %0d): writes %0d, restart pulses %0d, reg_ack %0d",
                     name, phase, delay, length, request_edge, writes, restarts, acked);
    $display("%s", text);
    if (writes != 1 || restarts != 1 || acked != 1) begin
      failed_cases++;
      if (writes > 1 || restarts > 1) begin
        double_cases++;
      end
      if (first_failure == "") begin
        first_failure = text;
      end
    end
    if (show) begin
      $display("");
    end
  endtask

  // cases
  initial begin
    #3;
    rst_reg_n = 1'b1;
    #40;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_reg);

    // controls
    // With the longer resets the core is still in reset, or has not yet sampled the idle request, when the bridge
    // starts at edge 2, so the withdrawal reaches it before it can take the request.
    run_case("no reset", 2.0, 0.0, 0.0, 1, 1'b0);
    run_case("reset over edges 1 and 2", 2.0, 1.0, 40.0, 1, 1'b0);
    run_case("reset released late", 2.0, 1.0, 17.5, 1, 1'b0);

    // short core resets
    // The core leaves reset and its request synchronizer samples the idle request before the start edge, while
    // core_up still shows the core up at that edge. The bridge starts, withdraws at the next edge and starts again.
    run_case("stale start at edge 2", 2.0, 1.0, 6.0, 1, 1'b1);
    run_case("stale start at edge 2", 7.99, 1.0, 22.5, 1, 1'b0);
    run_case("stale start at edge 1", 3.0, 0.5, 1.0, 0, 1'b0);

    if (failed_cases == 0) begin
      $display("BENCH PASS");
    end else if (double_cases != 0) begin
      $display("BENCH FAIL double write in %0d of %0d cases, first %s", double_cases, case_count, first_failure);
    end else begin
      $display("BENCH FAIL %0d of %0d cases, first %s", failed_cases, case_count, first_failure);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
