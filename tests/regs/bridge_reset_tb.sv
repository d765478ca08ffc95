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
    .check_disable   (),
    .ffe_init_main   (),
    .ffe_pre_tap     (),
    .settle_length   (),
    .state           (4'd0),
    .data_mode       (1'b0),
    .lane_down       (4'd0),
    .lane_overflow   (4'd0),
    .failures        (8'd0),
    .check_failures  (8'd0),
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
  // Every access of the two registers of the cases is counted, and every CONTROL write that sets restart must
  // give one restart pulse.
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] BLIND_LEN = 12'h004;
  localparam logic [31:0] RESTART = 32'h0000_0002;
  localparam logic [31:0] BLIND_LEN_RESET = 32'h0000_1000;

  int  core_writes;
  int  core_reads;
  int  restart_pulses;
  int  acks;
  bit  trace = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n && bus_req && (bus_addr == CONTROL || bus_addr == BLIND_LEN)) begin
      if (bus_write) begin
        core_writes++;
      end else begin
        core_reads++;
      end
      if (trace) begin
        $display("  %9.3f ns  clk_core  %s of 0x%03x performed", $realtime, bus_write ? "write" : "read", bus_addr);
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
      $display("  %9.3f ns  clk_reg   core_rst_n %b  core_ready %b  core_up %b  reg_req %b  start %b  request_low %b  ack_seen %b  reg_ack %b",
               $realtime, core_rst_n, u_bridge.core_ready, u_bridge.core_up, reg_req, u_bridge.start, u_bridge.request_low,
               u_bridge.ack_seen, reg_ack);
    end
  end

  always @(posedge clk_core) begin
    if (trace) begin
      $display("  %9.3f ns  clk_core  core_rst_n %b  request_low_seen %b  holding %b  take %b  busy %b  withdrawn %b  ack_level %b",
               $realtime, core_rst_n, u_bridge.request_low_seen, u_bridge.holding, u_bridge.take, u_bridge.busy,
               u_bridge.withdrawn, u_bridge.ack_level);
    end
  end

  // starts against the core reset
  // clk_reg rises at 10 + 20k ns, so the edge number after the rise of rst_core_n follows from the times alone.
  // A start loads the command and lowers request_low at the same edge.
  real reset_fall_time = -1.0;
  real reset_rise_time = -1.0;
  int  starts_in_reset;
  int  early_starts;
  int  first_start_after_rise;

  function automatic int edge_index(input real time_ns);
    return int'($floor((time_ns - 10.0) / 20.0 + 0.0001));
  endfunction

  always @(negedge u_bridge.request_low) begin
    if (reg_rst_n && reset_fall_time >= 0.0) begin
      int edge_number;
      if (!core_rst_n) begin
        starts_in_reset++;
      end
      edge_number = (reset_rise_time < 0.0) ? 0 : edge_index($realtime) - edge_index(reset_rise_time);
      if (edge_number < 5) begin
        early_starts++;
      end
      if (first_start_after_rise == 0 && edge_number > 0) begin
        first_start_after_rise = edge_number;
      end
      if (trace) begin
        $display("  %9.3f ns  start at edge %0d after the rise", $realtime, edge_number);
      end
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

  // requester
  bit          acked;
  logic [31:0] read_data;

  task automatic finish_request();
    acked = 1'b0;
    for (int edge_count = 0; edge_count < 60; edge_count++) begin
      @(negedge clk_reg);
      if (reg_ack) begin
        acked = 1'b1;
        read_data = reg_rdata;
        break;
      end
    end
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
  endtask

  // writes to BLIND_LEN with reg_req held high from one transfer into the next
  task automatic write_back_to_back(input int count);
    @(posedge clk_reg);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = BLIND_LEN;
    for (int index = 0; index < count; index++) begin
      reg_wdata = 32'h0000_2000 + 32'(index);
      do begin
        @(negedge clk_reg);
      end while (!reg_ack);
      @(posedge clk_reg);
      #1;
    end
    reg_req = 1'b0;
  endtask

  // one case
  // The core reset is asserted delay ns after clk_reg edge 0 and lasts length ns. The requester raises reg_req
  // 1 ns after clk_reg edge request_edge, with a CONTROL write that sets restart or a read of BLIND_LEN. A read
  // follows back-to-back writes of BLIND_LEN, which end before edge 0. Each case checks one access and one
  // reg_ack for the transfer, no start while the core is in reset, no start before the 5th edge after the rise
  // of rst_core_n and the first start after it by the 7th.
  int case_count;
  int failed_cases;
  int double_cases;
  int start_cases;
  string first_failure = "";

  task automatic run_case(input string name, input bit read, input real phase, input real delay, input real length,
                          input int request_edge, input bit show = 1'b0);
    int writes_before;
    int reads_before;
    int restarts_before;
    int acks_before;
    int writes;
    int reads;
    int restarts;
    int acked_count;
    bit double_access;
    bit bad_start;
    string text;
    string problems;

    set_core_phase(phase);
    if (read) begin
      write_back_to_back(4);
    end
    repeat (6) @(posedge clk_reg);
    wait_even_edge();
    writes_before = core_writes;
    reads_before = core_reads;
    restarts_before = restart_pulses;
    acks_before = acks;
    starts_in_reset = 0;
    early_starts = 0;
    first_start_after_rise = 0;
    reset_fall_time = -1.0;
    reset_rise_time = -1.0;
    trace = show;

    fork
      if (length > 0.0) begin
        #(delay);
        rst_core_n = 1'b0;
        reset_fall_time = $realtime;
        if (show) begin
          $display("  %9.3f ns  rst_core_n asserted", $realtime);
        end
        #(length);
        rst_core_n = 1'b1;
        reset_rise_time = $realtime;
        if (show) begin
          $display("  %9.3f ns  rst_core_n released", $realtime);
        end
      end
      begin
        repeat (request_edge) @(posedge clk_reg);
        #1;
        reg_req = 1'b1;
        reg_write = !read;
        reg_addr = read ? BLIND_LEN : CONTROL;
        reg_wdata = read ? 32'h0 : RESTART;
        finish_request();
      end
    join

    repeat (12) @(posedge clk_reg);
    trace = 1'b0;
    reset_fall_time = -1.0;
    writes = core_writes - writes_before;
    reads = core_reads - reads_before;
    restarts = restart_pulses - restarts_before;
    acked_count = acks - acks_before;
    case_count++;

    problems = "";
    if (read) begin
      double_access = reads > 1;
      if (reads != 1 || writes != 0) begin
        problems = {problems, $sformatf(", %0d reads and %0d writes", reads, writes)};
      end
      if (acked && read_data !== (length > 0.0 ? BLIND_LEN_RESET : 32'h0000_2003)) begin
        problems = {problems, $sformatf(", read 0x%08x", read_data)};
      end
    end else begin
      double_access = writes > 1 || restarts > 1;
      if (writes != 1 || restarts != 1) begin
        problems = {problems, $sformatf(", %0d writes and %0d restart pulses", writes, restarts)};
      end
    end
    if (acked_count != 1) begin
      problems = {problems, $sformatf(", reg_ack %0d times", acked_count)};
    end
    bad_start = 1'b0;
    if (length > 0.0) begin
      if (starts_in_reset != 0) begin
        problems = {problems, $sformatf(", %0d starts while the core was in reset", starts_in_reset)};
        bad_start = 1'b1;
      end
      if (early_starts != 0) begin
        problems = {problems, $sformatf(", %0d starts before the 5th edge after the rise", early_starts)};
        bad_start = 1'b1;
      end
      if (first_start_after_rise == 0) begin
        problems = {problems, ", no start after the rise"};
        bad_start = 1'b1;
      end
      if (first_start_after_rise > 7) begin
        problems = {problems, $sformatf(", first start at edge %0d after the rise", first_start_after_rise)};
        bad_start = 1'b1;
      end
    end

    text = $sformatf("%s: %s, clk_core %0.2f ns after clk_reg edge 0, core reset from +%0.2f ns for %0.2f ns, reg_req raised after edge %0d, first start after the rise at edge %0d",
                     problems == "" ? "pass" : "FAIL", name, phase, delay, length, request_edge, first_start_after_rise);
    $display("%s%s", text, problems);
    if (problems != "") begin
      failed_cases++;
      if (double_access) begin
        double_cases++;
      end
      if (bad_start) begin
        start_cases++;
      end
      if (first_failure == "") begin
        first_failure = {text, problems};
      end
    end
    if (show) begin
      $display("");
    end
  endtask

  // a pulse that ends gap ns before clk_reg edge number, in ns after edge 0
  function automatic real before_edge(input int number, input real length, input real gap);
    return 20.0 * number - gap - length;
  endfunction

  // cases
  // The core phases keep every clk_core edge out of the pulses that end before edge 1.
  real read_phases [4] = '{0.3, 2.0, 4.0, 6.5};
  real wide_phases [3] = '{0.3, 1.0, 1.8};
  bit  show_all;

  initial begin
    show_all = $test$plusargs("trace");
    #3;
    rst_reg_n = 1'b1;
    #40;
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_reg);

    // controls
    run_case("no reset, write", 1'b0, 2.0, 0.0, 0.0, 1, show_all);
    run_case("no reset, read", 1'b1, 2.0, 0.0, 0.0, 1, show_all);
    run_case("reset over edges 1 and 2", 1'b0, 2.0, 1.0, 40.0, 1, show_all);
    run_case("reset released late", 1'b0, 2.0, 1.0, 17.5, 1, show_all);

    // restart writes raised at or just after a short core reset
    // On a bridge whose start waits only for the synchronized core state, the core leaves reset and samples the
    // idle request before the start of edge 1 or 2 arrives, takes it, and takes it again after the withdrawal.
    run_case("write, 6.0 ns reset", 1'b0, 2.0, 1.0, 6.0, 1, show_all);
    run_case("write, 22.5 ns reset", 1'b0, 7.99, 1.0, 22.5, 1, show_all);
    run_case("write, 1.0 ns reset", 1'b0, 3.0, 0.5, 1.0, 0, show_all);

    // pulses that end 0.1 ns before a clk_reg edge, the shorter ones with no clk_core edge inside, and a read of
    // the register written last raised at the first clk_reg edge after the rise
    foreach (read_phases[index]) begin
      run_case("read, 1.25 ns reset before an edge", 1'b1, read_phases[index], before_edge(1, 1.25, 0.1), 1.25, 1, show_all);
      run_case("write, 1.25 ns reset before an edge", 1'b0, read_phases[index], before_edge(1, 1.25, 0.1), 1.25, 1, show_all);
      run_case("read, 1.0 ns reset before an edge", 1'b1, read_phases[index], before_edge(1, 1.0, 0.1), 1.0, 1, show_all);
    end
    foreach (wide_phases[index]) begin
      run_case("read, 6.0 ns reset before an edge", 1'b1, wide_phases[index], before_edge(1, 6.0, 0.1), 6.0, 1, show_all);
      run_case("write, 6.0 ns reset before an edge", 1'b0, wide_phases[index], before_edge(1, 6.0, 0.1), 6.0, 1, show_all);
    end
    run_case("read, 22.5 ns reset before an edge", 1'b1, 2.0, before_edge(2, 22.5, 0.1), 22.5, 2, show_all);
    run_case("read, 22.5 ns reset before an edge", 1'b1, 7.99, before_edge(2, 22.5, 0.1), 22.5, 2, show_all);
    run_case("write, 22.5 ns reset before an edge", 1'b0, 2.0, before_edge(2, 22.5, 0.1), 22.5, 2, show_all);

    // a transfer started at edge 1, then a 1.25 ns reset before edge 2, with no clk_core edge inside
    run_case("requested write, 1.25 ns reset", 1'b0, 3.0, before_edge(2, 1.25, 0.1), 1.25, 0, show_all);
    run_case("requested read, 1.25 ns reset", 1'b1, 3.0, before_edge(2, 1.25, 0.1), 1.25, 0, show_all);

    if (failed_cases == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d of %0d cases (double access %0d, start against the core reset %0d), first %s",
               failed_cases, case_count, double_cases, start_cases, first_failure);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
