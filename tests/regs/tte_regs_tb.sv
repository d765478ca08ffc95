`timescale 1ns/1ps

module tte_regs_tb;

  // clocks
  // The register clock is 20.013 ns so that its phase against the core clock sweeps every value during a run.
  real core_half = 4.0;
  real reg_half = 10.0065;
  real reg_phase = 3.0;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    int phase_seed;
    if ($value$plusargs("seed=%d", phase_seed)) begin
      reg_phase = real'((phase_seed * 7919) % 20000) / 1000.0;
    end
    #(reg_phase);
    forever #(reg_half) clk_reg = ~clk_reg;
  end

  // resets as at the top level
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  tte_reset_sync u_core_reset (.clk(clk_core), .rst_n_in(rst_core_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  tte_reset_sync u_reg_reset (.clk(clk_reg), .rst_n_in(rst_reg_n), .test_mode(1'b0), .rst_n_out(reg_rst_n));

  // register port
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

  // configuration and status
  logic         enable;
  logic         restart;
  logic [8:0]   frame_period;
  logic [15:0]  blind_length;
  logic [15:0]  train_length;
  logic [3:0]   kp_shift;
  logic [3:0]   ki_shift;
  logic [3:0]   mu_ffe_shift;
  logic [3:0]   mu_dfe_shift;
  logic [7:0]   rot_rate;
  logic [3:0]   rot_latency;
  logic [15:0]  message_timeout;
  logic [3:0]   max_retry;
  logic [3:0]   fail_limit;
  logic         check_disable;
  logic [15:0]  ffe_init_main;
  logic [15:0]  ffe_pre_tap;
  logic [7:0]   settle_length;

  logic [3:0]   state = '0;
  logic         data_mode = 1'b0;
  logic [3:0]   lane_down = '0;
  logic [3:0]   lane_overflow = '0;
  logic [7:0]   failures = '0;
  logic         fallback_used = 1'b0;
  logic [19:0]  withhold = '0;
  logic [35:0]  frame_start = '0;
  logic [31:0]  message_status = '0;
  logic [7:0]   check_failures = '0;
  logic [23:0]  rot_code = '0;
  logic [31:0]  phase = '0;
  logic [63:0]  integrator = '0;

  logic         snapshot_req;
  logic         snapshot_write;
  logic [7:0]   snapshot_addr;
  logic [31:0]  snapshot_wdata;
  logic         snapshot_ack;
  logic [31:0]  snapshot_rdata;
  logic         message_req;
  logic [7:0]   message_addr;
  logic         message_ack;
  logic [31:0]  message_rdata;
  logic [3:0]   window_req;
  logic [8:0]   window_addr;
  logic [3:0]   window_ack;
  logic [127:0] window_rdata;

  tte_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bus_req         (bus_req),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ack         (bus_ack),
    .bus_rdata       (bus_rdata),
    .enable          (enable),
    .restart         (restart),
    .frame_period    (frame_period),
    .blind_length    (blind_length),
    .train_length    (train_length),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .mu_ffe_shift    (mu_ffe_shift),
    .mu_dfe_shift    (mu_dfe_shift),
    .rot_rate        (rot_rate),
    .rot_latency     (rot_latency),
    .message_timeout (message_timeout),
    .max_retry       (max_retry),
    .fail_limit      (fail_limit),
    .check_disable   (check_disable),
    .ffe_init_main   (ffe_init_main),
    .ffe_pre_tap     (ffe_pre_tap),
    .settle_length   (settle_length),
    .state           (state),
    .data_mode       (data_mode),
    .lane_down       (lane_down),
    .lane_overflow   (lane_overflow),
    .failures        (failures),
    .fallback_used   (fallback_used),
    .withhold        (withhold),
    .frame_start     (frame_start),
    .message_status  (message_status),
    .check_failures  (check_failures),
    .rot_code        (rot_code),
    .phase           (phase),
    .integrator      (integrator),
    .snapshot_req    (snapshot_req),
    .snapshot_write  (snapshot_write),
    .snapshot_addr   (snapshot_addr),
    .snapshot_wdata  (snapshot_wdata),
    .snapshot_ack    (snapshot_ack),
    .snapshot_rdata  (snapshot_rdata),
    .message_req     (message_req),
    .message_addr    (message_addr),
    .message_ack     (message_ack),
    .message_rdata   (message_rdata),
    .window_req      (window_req),
    .window_addr     (window_addr),
    .window_ack      (window_ack),
    .window_rdata    (window_rdata)
  );

  // failure reporting
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    if (errors > 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endtask

  // host port models
  // Each memory acknowledges after a set number of core cycles with the request high, as the owners' ports do
  // when the function holds the memory. The contents are not reset, like the SRAM behind them.
  logic [31:0] snapshot_memory [256];
  logic [31:0] message_memory [256];
  logic [31:0] window_memory [4][512];
  int          snapshot_wait = 2;
  int          message_wait = 2;
  int          window_wait [4] = '{2, 2, 2, 2};
  int          snapshot_count;
  int          message_count;
  int          window_count [4];
  int          message_requests_on_write = 0;
  logic        snapshot_req_d;
  logic [7:0]  snapshot_addr_d;
  logic [31:0] snapshot_wdata_d;
  logic        snapshot_write_d;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_ack <= 1'b0;
      snapshot_count <= 0;
      snapshot_req_d <= 1'b0;
    end else begin
      snapshot_ack <= 1'b0;
      snapshot_req_d <= snapshot_req;
      snapshot_addr_d <= snapshot_addr;
      snapshot_wdata_d <= snapshot_wdata;
      snapshot_write_d <= snapshot_write;
      if (snapshot_req_d & snapshot_req & !snapshot_ack) begin
        if (snapshot_addr != snapshot_addr_d || snapshot_wdata != snapshot_wdata_d || snapshot_write != snapshot_write_d) begin
          fail("snapshot request changed while held");
        end
      end
      if (snapshot_req & !snapshot_ack) begin
        if (snapshot_count + 1 >= snapshot_wait) begin
          snapshot_ack <= 1'b1;
          snapshot_count <= 0;
          if (snapshot_write) begin
            snapshot_memory[snapshot_addr] <= snapshot_wdata;
          end
          snapshot_rdata <= snapshot_memory[snapshot_addr];
        end else begin
          snapshot_count <= snapshot_count + 1;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      message_ack <= 1'b0;
      message_count <= 0;
    end else begin
      message_ack <= 1'b0;
      if (message_req & bus_write) begin
        message_requests_on_write <= message_requests_on_write + 1;
      end
      if (message_req & !message_ack) begin
        if (message_count + 1 >= message_wait) begin
          message_ack <= 1'b1;
          message_count <= 0;
          message_rdata <= message_memory[message_addr];
        end else begin
          message_count <= message_count + 1;
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_window
    logic [31:0] rdata;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        window_ack[lane] <= 1'b0;
        window_count[lane] <= 0;
      end else begin
        window_ack[lane] <= 1'b0;
        if (window_req[lane] & !window_ack[lane]) begin
          if (window_count[lane] + 1 >= window_wait[lane]) begin
            window_ack[lane] <= 1'b1;
            window_count[lane] <= 0;
            rdata <= window_memory[lane][window_addr];
          end else begin
            window_count[lane] <= window_count[lane] + 1;
          end
        end
      end
    end

    assign window_rdata[32*lane +: 32] = rdata;
  end

  // monitors
  // Core-side accesses are logged so that the reset tests can count how often a write was performed.
  int          core_writes = 0;
  int          restart_pulses = 0;
  logic        restart_d = 1'b0;
  longint      reg_edge = 0;
  longint      start_edge = -1;
  longint      ack_edge = -1;
  int          core_in_reset_acks = 0;

  int withdrawn_accesses = 0;

  always @(posedge clk_core) begin
    if (core_rst_n && u_bridge.busy && bus_ack && (u_bridge.withdrawn || u_bridge.request_low_seen)) begin
      withdrawn_accesses++;
    end
    if (core_rst_n && bus_req && bus_write) begin
      core_writes++;
    end
    if (restart && restart_d) begin
      fail("restart longer than one cycle");
    end
    if (restart) begin
      restart_pulses++;
    end
    restart_d = restart;
  end

  always @(posedge clk_reg) begin
    reg_edge++;
  end

  longint core_reset_edge = 0;

  real    core_reset_time = 0.0;

  always @(negedge core_rst_n) begin
    core_reset_edge = reg_edge;
    core_reset_time = $realtime;
  end

  // a start lowers request_low; one at the very instant of the reset may go either way
  always @(negedge u_bridge.request_low) begin
    if (reg_rst_n && !core_rst_n && $realtime - core_reset_time > 0.05) begin
      fail("start while the core is in reset");
    end
  end

  // the requester sits in the register domain and is reset with it
  bit requester_reset = 1'b0;

  always @(negedge rst_reg_n) begin
    requester_reset = 1'b1;
    reg_req = 1'b0;
  end

  // start and ack are taken mid-cycle, so the edge that acts is the next one for a start and the last one for an ack
  logic reg_ack_d = 1'b0;

  always @(negedge clk_reg) begin
    if (reg_rst_n && u_bridge.start) begin
      start_edge = reg_edge + 1;
    end
    if (reg_ack && !reg_ack_d) begin
      ack_edge = reg_edge;
    end
    if (reg_ack && reg_ack_d) begin
      fail("reg_ack longer than one cycle");
    end
    if (reg_rst_n && u_bridge.complete && !u_bridge.core_up) begin
      fail("bridge decided an acknowledge while it saw the core in reset");
    end
    // an acknowledge already on its way may show in the first edges of a core reset, never later
    if (reg_ack && !reg_ack_d && !core_rst_n && reg_edge - core_reset_edge > 3) begin
      core_in_reset_acks++;
      fail("reg_ack while the core is in reset");
    end
    reg_ack_d = reg_ack;
  end

  // requester
  logic [31:0] read_data;
  bit          acked;

  // the last two commands that the requester issued; the core may perform no other
  logic [44:0] issued [2];

  always @(posedge clk_core) begin
    if (core_rst_n && bus_req) begin
      if (!(bus_write == issued[0][44] && bus_addr == issued[0][43:32] && (!bus_write || bus_wdata == issued[0][31:0]))
          && !(bus_write == issued[1][44] && bus_addr == issued[1][43:32] && (!bus_write || bus_wdata == issued[1][31:0]))) begin
        fail($sformatf("core performed %s of 0x%03x, which was not requested", bus_write ? "a write" : "a read", bus_addr));
      end
    end
  end

  task automatic request(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    @(posedge clk_reg);
    #1;
    issued[1] = issued[0];
    issued[0] = {write, addr, wdata};
    requester_reset = 1'b0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
  endtask

  // waits for reg_ack, gives up at a register reset or after the limit
  task automatic finish_request(input int limit);
    acked = 1'b0;
    for (int edge_count = 0; edge_count < limit; edge_count++) begin
      @(negedge clk_reg);
      if (requester_reset) begin
        break;
      end
      if (reg_ack) begin
        read_data = reg_rdata;
        acked = 1'b1;
        break;
      end
    end
    @(posedge clk_reg);
    #1;
    reg_req = 1'b0;
  endtask

  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    request(write, addr, wdata);
    finish_request(3000);
    if (!acked) begin
      fail($sformatf("no reg_ack for %s of 0x%03x", write ? "write" : "read", addr));
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata);
    transfer(1'b1, addr, wdata);
    if (acked && read_data != 32'h0) begin
      fail($sformatf("write of 0x%03x returned data 0x%08x", addr, read_data));
    end
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    transfer(1'b0, addr, 32'h0);
    if (acked && read_data !== expected) begin
      fail($sformatf("%s: read 0x%03x gave 0x%08x, expected 0x%08x", what, addr, read_data, expected));
    end
  endtask

  // register model
  localparam int REGISTERS = 21;

  logic [31:0] reset_value [REGISTERS];
  logic [31:0] write_mask [REGISTERS];

  initial begin
    reset_value = '{32'h5454_4501, 32'h0, 32'h0, 32'h7F, 32'h1000, 32'h1000, 32'h56, 32'hCC, 32'h420,
                    32'h0023_07D0, 32'h0000_4925, 32'h0, 32'h0, 32'h0, 32'h0, 32'h40, 32'h0, 32'h0, 32'h0, 32'h0,
                    32'h0};
    write_mask = '{32'h0, 32'h1, 32'h0, 32'h1FF, 32'hFFFF, 32'hFFFF, 32'hFF, 32'hFF, 32'hFFF,
                   32'h1FF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'hFF, 32'h0, 32'h0, 32'h0, 32'h0,
                   32'h0};
  end

  function automatic logic [31:0] status_value(input int index);
    logic [31:0] value;
    value = '0;
    case (index)
      2: value = {7'b0, fallback_used, failures, lane_overflow, lane_down, 3'b0, data_mode, state};
      11: value = {3'b0, withhold[19:15], 3'b0, withhold[14:10], 3'b0, withhold[9:5], 3'b0, withhold[4:0]};
      12: value = {7'b0, frame_start[17:9], 7'b0, frame_start[8:0]};
      13: value = {7'b0, frame_start[35:27], 7'b0, frame_start[26:18]};
      14: value = message_status;
      16, 17, 18, 19: value = {integrator[16*(index-16) +: 16], phase[8*(index-16) +: 8], 2'b0, rot_code[6*(index-16) +: 6]};
      20: value = {24'b0, check_failures};
      default: value = '0;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] configuration_value(input int index);
    case (index)
      1: return {31'b0, enable};
      3: return {23'b0, frame_period};
      4: return {16'b0, blind_length};
      5: return {16'b0, train_length};
      6: return {24'b0, ki_shift, kp_shift};
      7: return {24'b0, mu_dfe_shift, mu_ffe_shift};
      8: return {20'b0, rot_latency, rot_rate};
      9: return {7'b0, check_disable, fail_limit, max_retry, message_timeout};
      10: return {ffe_pre_tap, ffe_init_main};
      15: return {24'b0, settle_length};
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] saturate_period(input logic [31:0] value);
    if (value < 32'd41) begin
      return 32'd41;
    end
    if (value > 32'd496) begin
      return 32'd496;
    end
    return value;
  endfunction

  task automatic randomize_status();
    state = 4'($urandom);
    data_mode = 1'($urandom);
    lane_down = 4'($urandom);
    lane_overflow = 4'($urandom);
    failures = 8'($urandom);
    fallback_used = 1'($urandom);
    withhold = 20'($urandom);
    frame_start = {4'($urandom), 32'($urandom)};
    message_status = $urandom;
    // derived rather than drawn, to keep the random sequence of the reset-phase tests as it was
    check_failures = 8'(message_status[7:0] ^ 8'h5A);
    rot_code = 24'($urandom);
    phase = $urandom;
    integrator = {32'($urandom), 32'($urandom)};
  endtask

  // resets
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_reg);
  endtask

  // tests
  task automatic test_reset_values();
    randomize_status();
    for (int index = 0; index < REGISTERS; index++) begin
      if (write_mask[index] != 0 || index == 0) begin
        check_read(12'(index), reset_value[index], "reset value");
        if (index != 0 && configuration_value(index) !== reset_value[index]) begin
          fail($sformatf("configuration port of register %0d is 0x%08x after reset", index, configuration_value(index)));
        end
      end else begin
        check_read(12'(index), status_value(index), "status");
      end
    end
  endtask

  logic [11:0] reserved [6] = '{12'h015, 12'h020, 12'h0FF, 12'h300, 12'h5A5, 12'h7FF};

  task automatic test_access();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] previous_value;

    // read-write registers
    for (int round = 0; round < 3; round++) begin
      for (int index = 1; index < REGISTERS; index++) begin
        if (write_mask[index] == 0) begin
          continue;
        end
        value = $urandom;
        if (round == 2) begin
          value = 32'hFFFF_FFFF;
        end
        if (index == 1) begin
          value[1] = 1'b0;
        end
        expected = value & write_mask[index];
        if (index == 3) begin
          expected = saturate_period(value);
        end
        write_register(12'(index), value);
        check_read(12'(index), expected, "read-write register");
        if (configuration_value(index) !== expected) begin
          fail($sformatf("configuration port of register %0d is 0x%08x, expected 0x%08x", index, configuration_value(index), expected));
        end
      end
    end

    // read-only registers ignore writes
    for (int index = 0; index < REGISTERS; index++) begin
      if (write_mask[index] != 0) begin
        continue;
      end
      randomize_status();
      previous_value = (index == 0) ? reset_value[0] : status_value(index);
      write_register(12'(index), ~previous_value);
      check_read(12'(index), previous_value, "read-only register after write");
    end

    // reserved addresses
    for (int i = 0; i < 6; i++) begin
      write_register(reserved[i], $urandom);
      check_read(reserved[i], 32'h0, "reserved address");
    end
  endtask

  task automatic test_saturation();
    logic [31:0] written [12] = '{32'd0, 32'd1, 32'd40, 32'd41, 32'd42, 32'd127, 32'd495, 32'd496, 32'd497,
                                  32'd511, 32'd512, 32'hFFFF_FFFF};
    for (int i = 0; i < 12; i++) begin
      write_register(12'h003, written[i]);
      check_read(12'h003, saturate_period(written[i]), $sformatf("FRAME_PERIOD written %0d", written[i]));
    end
    write_register(12'h003, 32'h0000_1029);
    check_read(12'h003, 32'd496, "FRAME_PERIOD written 0x1029");
  endtask

  task automatic test_restart();
    int pulses_before;
    pulses_before = restart_pulses;
    write_register(12'h001, 32'h3);
    check_read(12'h001, 32'h1, "CONTROL after restart");
    write_register(12'h001, 32'h2);
    check_read(12'h001, 32'h0, "CONTROL after restart with enable 0");
    write_register(12'h001, 32'h1);
    write_register(12'h001, 32'h0);
    repeat (4) @(posedge clk_core);
    if (restart_pulses - pulses_before != 2) begin
      fail($sformatf("%0d restart pulses for 2 writes", restart_pulses - pulses_before));
    end
    if (enable !== 1'b0) begin
      fail("enable not 0");
    end
  endtask

  // register latency, and the memory latency against its wait
  int memory_excess = 0;

  task automatic check_latency(input int memory_cycles, input string what);
    longint latency;
    int extra;
    latency = ack_edge - start_edge;
    extra = (memory_cycles * 2 + 4) / 5;
    if (latency < 4 + (memory_cycles * 2) / 5 || latency > 6 + extra) begin
      fail($sformatf("%s: reg_ack at edge %0d after the start, %0d memory cycles", what, latency, memory_cycles));
    end
    if (latency - 4 - extra > memory_excess) begin
      memory_excess = int'(latency - 4 - extra);
    end
  endtask

  int latency_histogram [16];
  int gap_histogram [16];

  task automatic test_timing();
    longint previous_ack;
    longint gap;
    for (int i = 0; i < 400; i++) begin
      request(1'b0, 12'h000, 32'h0);
      finish_request(100);
      if (!acked || read_data != 32'h5454_4501) begin
        fail("ID read in timing test");
      end
      check_latency(0, "register read");
      if (ack_edge - start_edge < 16) begin
        latency_histogram[ack_edge - start_edge]++;
      end
    end

    // reg_req held high from one transfer into the next
    for (int i = 0; i < 200; i++) begin
      @(posedge clk_reg);
      #1;
      issued[1] = issued[0];
      issued[0] = {1'b0, 12'h000, 32'h0};
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = 12'h000;
      previous_ack = -1;
      for (int transfer_count = 0; transfer_count < 2; transfer_count++) begin
        do begin
          @(negedge clk_reg);
          #1;
        end while (!reg_ack);
        if (reg_rdata != (transfer_count == 0 ? 32'h5454_4501 : {ffe_pre_tap, ffe_init_main})) begin
          fail($sformatf("back-to-back read %0d gave 0x%08x", transfer_count, reg_rdata));
        end
        if (transfer_count == 1) begin
          gap = start_edge - previous_ack;
          if (gap < 3 || gap > 5) begin
            fail($sformatf("next transfer started %0d edges after the reg_ack edge", gap));
          end
          if (gap < 16) begin
            gap_histogram[gap]++;
          end
        end
        previous_ack = ack_edge;
        @(posedge clk_reg);
        #1;
        issued[1] = issued[0];
        issued[0] = {1'b0, 12'h00A, 32'h0};
        reg_addr = 12'h00A;
      end
      reg_req = 1'b0;
    end
  endtask

  task automatic test_memories();
    logic [31:0] value;
    int address;
    int lane;

    for (int i = 0; i < 256; i++) begin
      snapshot_memory[i] = $urandom;
      message_memory[i] = $urandom;
    end
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 512; i++) begin
        window_memory[l][i] = $urandom;
      end
    end

    // snapshot read and write
    for (int i = 0; i < 120; i++) begin
      address = $urandom_range(0, 255);
      snapshot_wait = $urandom_range(1, 40);
      if (i % 3 == 0) begin
        value = $urandom;
        write_register(12'h100 + 12'(address), value);
        check_latency(snapshot_wait, "snapshot write");
        if (snapshot_memory[address] !== value) begin
          fail($sformatf("snapshot word %0d not written", address));
        end
      end else begin
        check_read(12'h100 + 12'(address), snapshot_memory[address], "snapshot read");
        check_latency(snapshot_wait, "snapshot read");
      end
    end

    // message memory, writes ignored
    for (int i = 0; i < 60; i++) begin
      address = $urandom_range(0, 255);
      message_wait = $urandom_range(1, 12);
      if (i % 4 == 0) begin
        value = message_memory[address];
        write_register(12'h200 + 12'(address), ~value);
        check_latency(0, "message write");
        if (message_memory[address] !== value) begin
          fail("message memory changed by a write");
        end
      end else begin
        check_read(12'h200 + 12'(address), message_memory[address], "message read");
        check_latency(message_wait, "message read");
      end
    end
    if (message_requests_on_write != 0) begin
      fail("message memory requested for a write");
    end

    // windows, writes ignored
    for (int i = 0; i < 200; i++) begin
      lane = $urandom_range(0, 3);
      address = $urandom_range(0, 511);
      window_wait[lane] = (i % 10 == 0) ? $urandom_range(100, 1300) : $urandom_range(1, 30);
      if (i % 5 == 0) begin
        value = window_memory[lane][address];
        write_register(12'h800 + 12'(lane * 512 + address), ~value);
        check_latency(0, "window write");
        if (window_memory[lane][address] !== value) begin
          fail("window changed by a write");
        end
      end else begin
        check_read(12'h800 + 12'(lane * 512 + address), window_memory[lane][address], $sformatf("window %0d read", lane));
        check_latency(window_wait[lane], "window read");
      end
      window_wait[lane] = 2;
    end
  endtask

  // resets in mid-transfer
  typedef enum int {WAITING, REQUESTED, TAKEN, ACK_FLIGHT, ACKNOWLEDGED, RETURNING} phase_t;

  localparam logic [11:0] TARGET = 12'h004;
  localparam logic [11:0] SENTINEL = 12'h005;
  localparam logic [11:0] STATUS_TARGET = 12'h00E;
  localparam logic [11:0] WINDOW_TARGET = 12'hFF3;
  localparam logic [31:0] LENGTH_RESET = 32'h1000;

  int phase_hits [2][6];

  function automatic bit in_phase(input phase_t phase_wanted);
    case (phase_wanted)
      REQUESTED: return !u_bridge.request_low && !u_bridge.busy && !u_bridge.ack_level;
      TAKEN: return u_bridge.busy;
      ACK_FLIGHT: return u_bridge.ack_level && !u_bridge.request_low;
      ACKNOWLEDGED: return reg_ack;
      RETURNING: return acked && !reg_ack && (u_bridge.ack_level || u_bridge.ack_seen);
      default: return 1'b1;
    endcase
  endfunction

  // the phase at the instant the reset is asserted
  function automatic phase_t phase_now();
    if (reg_ack) begin
      return ACKNOWLEDGED;
    end
    if (acked) begin
      return RETURNING;
    end
    if (u_bridge.request_low) begin
      return WAITING;
    end
    if (u_bridge.ack_level) begin
      return ACK_FLIGHT;
    end
    if (u_bridge.busy) begin
      return TAKEN;
    end
    return REQUESTED;
  endfunction

  task automatic wait_phase(input phase_t phase_wanted);
    int limit;
    for (int step = 0; step < 10000; step++) begin
      if (in_phase(phase_wanted)) begin
        break;
      end
      #0.25;
    end
    // land anywhere inside the phase, which lasts from 2 to about 40 ns
    limit = $urandom_range(0, 40);
    for (int step = 0; step < limit; step++) begin
      #0.5;
      if (!in_phase(phase_wanted)) begin
        break;
      end
    end
  endtask

  task automatic pulse_reset(input bit core, input real length);
    if (core) begin
      rst_core_n = 1'b0;
      message_status = ~message_status;
      #(length);
      rst_core_n = 1'b1;
    end else begin
      rst_reg_n = 1'b0;
      #(length);
      rst_reg_n = 1'b1;
    end
  endtask

  // A core reset asserted just before a clk_reg edge leaves the first stages of the core-state and acknowledge
  // synchronizers free to resolve either way. One of them is made to keep the old value for that edge.
  int metastable_cases [2];

  task automatic resolve_late(input bit core_path, input logic old_value);
    @(posedge clk_reg);
    #0.05;
    if (core_path) begin
      force u_bridge.u_core_sync.sync_stage1 = old_value;
    end else begin
      force u_bridge.u_ack_sync.sync_stage1 = old_value;
    end
    #(2.0 * reg_half - 0.15);
    if (core_path) begin
      release u_bridge.u_core_sync.sync_stage1;
    end else begin
      release u_bridge.u_ack_sync.sync_stage1;
    end
  endtask

  // one write or read with a reset of one domain landing in a chosen phase
  int dropped_access_delay = 0;

  task automatic reset_during_transfer(input bit core, input bit write, input bit use_window, input phase_t phase_wanted,
                                       input bit metastable = 1'b0, input bit core_path_late = 1'b0);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] sentinel;
    logic [31:0] status_before;
    logic [31:0] window_word;
    logic [31:0] result;
    logic [11:0] address;
    int writes_at_reset;
    int writes_before;
    int executed_after;
    real length;
    phase_t phase_seen;
    bit got_ack;

    old_value = 32'($urandom_range(1, 16'hFFFE));
    new_value = 32'($urandom_range(1, 16'hFFFE));
    sentinel = 32'($urandom_range(1, 16'hFFFE));
    write_register(TARGET, old_value);
    write_register(SENTINEL, sentinel);
    message_status = $urandom;
    status_before = message_status;
    window_word = $urandom;
    window_memory[3][9'(WINDOW_TARGET - 12'hE00)] = window_word;
    window_wait[3] = use_window ? $urandom_range(2, 200) : 2;
    address = write ? TARGET : (use_window ? WINDOW_TARGET : STATUS_TARGET);
    // short pulses test the stretch of a core reset that the register clock could miss
    length = ($urandom_range(0, 2) == 0) ? 0.5 + $urandom_range(0, 12) : 13.0 + $urandom_range(0, 110);
    writes_before = core_writes;

    if (phase_wanted == WAITING) begin
      if (core) begin
        rst_core_n = 1'b0;
        message_status = ~message_status;
        writes_at_reset = core_writes;
        request(write, address, new_value);
        #(length);
        rst_core_n = 1'b1;
      end else begin
        request(write, address, new_value);
        writes_at_reset = core_writes;
        pulse_reset(1'b0, length);
      end
      phase_seen = WAITING;
      finish_request(3000);
    end else begin
      request(write, address, new_value);
      acked = 1'b0;
      fork
        finish_request(3000);
      join_none
      wait_phase(phase_wanted);
      if (metastable) begin
        @(posedge clk_reg);
        #(2.0 * reg_half - 0.2);
        fork
          resolve_late(core_path_late, core_path_late ? u_bridge.core_ready : u_bridge.ack_level);
        join_none
        metastable_cases[core_path_late]++;
      end
      phase_seen = phase_now();
      writes_at_reset = core_writes;
      pulse_reset(core, length);
      wait fork;
    end
    phase_hits[core][phase_seen]++;
    got_ack = acked;
    result = read_data;

    // a core reset never loses the transfer; a register reset leaves the requester to give up
    if (core && !got_ack) begin
      fail($sformatf("transfer lost at a core reset in phase %0d", phase_seen));
    end
    if (!core && got_ack && phase_seen < ACKNOWLEDGED) begin
      fail($sformatf("reg_ack after a register reset in phase %0d", phase_seen));
    end

    // read data
    if (!write && got_ack) begin
      if (use_window) begin
        if (result !== window_word) begin
          fail($sformatf("window read at a reset in phase %0d gave 0x%08x", phase_seen, result));
        end
      end else if (core) begin
        // data read before the reset only comes with an acknowledge that was already on its way
        if (result !== ~status_before && !(result === status_before && phase_seen >= ACK_FLIGHT)) begin
          fail($sformatf("status read at a core reset in phase %0d gave 0x%08x", phase_seen, result));
        end
      end else if (result !== status_before) begin
        fail($sformatf("status read at a register reset in phase %0d gave 0x%08x", phase_seen, result));
      end
    end

    // the first access after the reset ends is the read-back
    // A memory access that a register reset drops still completes in the core, and the read-back waits for it.
    wait (rst_core_n && rst_reg_n);
    transfer(1'b0, TARGET, 32'h0);
    if (!core && acked) begin
      if (ack_edge - start_edge > 6 + (2 * window_wait[3] + 4) / 5) begin
        fail($sformatf("read-back after a register reset acknowledged at edge %0d after its start, window wait %0d",
                       ack_edge - start_edge, window_wait[3]));
      end
      if (ack_edge - start_edge > dropped_access_delay) begin
        dropped_access_delay = int'(ack_edge - start_edge);
      end
    end
    executed_after = core_writes - writes_at_reset;
    if (core) begin
      if (write) begin
        case (phase_seen)
          WAITING, REQUESTED, TAKEN: begin
            if (read_data !== new_value || executed_after != 1) begin
              fail($sformatf("write at a core reset in phase %0d: value 0x%08x, %0d accesses after the reset", phase_seen, read_data, executed_after));
            end
          end
          ACK_FLIGHT: begin
            if (!(read_data === new_value && executed_after == 1) && !(read_data === LENGTH_RESET && executed_after == 0)) begin
              fail($sformatf("write at a core reset with its ack in flight: value 0x%08x, %0d accesses after the reset", read_data, executed_after));
            end
          end
          default: begin
            if (read_data !== LENGTH_RESET || executed_after != 0) begin
              fail($sformatf("write at a core reset in phase %0d: value 0x%08x, %0d accesses after the reset", phase_seen, read_data, executed_after));
            end
          end
        endcase
      end else if (read_data !== LENGTH_RESET) begin
        fail("register not at its reset value after a core reset");
      end
      check_read(SENTINEL, LENGTH_RESET, "other register after a core reset");
    end else begin
      if (write) begin
        if (phase_seen == WAITING && (read_data !== old_value || executed_after != 0)) begin
          fail("write took effect although it never started");
        end
        if (phase_seen == REQUESTED && !(read_data === new_value && executed_after == 1) && !(read_data === old_value && executed_after == 0)) begin
          fail($sformatf("requested write at a register reset: value 0x%08x, %0d accesses", read_data, executed_after));
        end
        if (phase_seen >= TAKEN && read_data !== new_value) begin
          fail($sformatf("taken write lost at a register reset in phase %0d", phase_seen));
        end
        if (core_writes - writes_before - 1 > 1) begin
          fail($sformatf("write performed %0d times at a register reset", core_writes - writes_before - 1));
        end
      end else if (read_data !== old_value) begin
        fail("register changed by a read at a register reset");
      end
      check_read(12'h000, 32'h5454_4501, "read after the register reset");
      check_read(SENTINEL, sentinel, "other register after a register reset");
    end
    window_wait[3] = 2;
  endtask

  task automatic test_resets();
    for (int round = 0; round < 16; round++) begin
      for (int p = 0; p < 6; p++) begin
        for (int core = 0; core < 2; core++) begin
          for (int write = 0; write < 2; write++) begin
            reset_during_transfer(core[0], write[0], round[0], phase_t'(p));
          end
        end
      end
    end
    // core resets from requested to acknowledged, with either synchronizer resolving late
    for (int round = 0; round < 24; round++) begin
      for (int p = 1; p < 5; p++) begin
        for (int write = 0; write < 2; write++) begin
          reset_during_transfer(1'b1, write[0], round[1], phase_t'(p), 1'b1, round[0]);
        end
      end
    end
  endtask

  // an access that starts in the first clk_reg cycle after a reset ends
  int first_start_histogram [2][16];

  task automatic test_first_access();
    longint release_edge;
    for (int i = 0; i < 64; i++) begin
      bit core;
      core = i[0];
      write_register(SENTINEL, 32'h0000_5A5A);
      if (core) begin
        rst_core_n = 1'b0;
      end else begin
        rst_reg_n = 1'b0;
      end
      #($urandom_range(1, 100));
      if (i[1]) begin
        // request already waiting when the reset ends
        request(1'b0, core ? SENTINEL : 12'h000, 32'h0);
      end
      #($urandom_range(0, 19));
      if (core) begin
        rst_core_n = 1'b1;
      end else begin
        rst_reg_n = 1'b1;
      end
      release_edge = reg_edge;
      if (!i[1]) begin
        request(1'b0, core ? SENTINEL : 12'h000, 32'h0);
      end
      finish_request(200);
      if (!acked) begin
        fail("no reg_ack for the first access after a reset");
      end else if (read_data !== (core ? LENGTH_RESET : 32'h5454_4501)) begin
        fail($sformatf("first access after a %s reset gave 0x%08x", core ? "core" : "register", read_data));
      end
      if (i[1] && start_edge - release_edge < 16) begin
        first_start_histogram[core][start_edge - release_edge]++;
      end
      // the first start of a request that waits through the reset, against Timing
      if (i[1] && (start_edge - release_edge < 5 || start_edge - release_edge > (core ? 7 : 6))) begin
        fail($sformatf("first start at edge %0d after the %s reset rises", start_edge - release_edge, core ? "core" : "register"));
      end
    end
  endtask

  // bench
  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reset_both();
    if (test_name == "all" || test_name == "values") begin
      test_reset_values();
    end
    if (test_name == "all" || test_name == "access") begin
      test_access();
      test_saturation();
      test_restart();
    end
    if (test_name == "all" || test_name == "timing") begin
      test_timing();
      $display("register access, reg_ack set at edge: 3:%0d 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d", latency_histogram[3], latency_histogram[4], latency_histogram[5],
               latency_histogram[6], latency_histogram[7], latency_histogram[8]);
      $display("reg_req held high, next start after the reg_ack edge: 3:%0d 4:%0d", gap_histogram[3], gap_histogram[4]);
    end
    if (test_name == "all" || test_name == "memories") begin
      test_memories();
      $display("memory access, most edges beyond 4 + ceil(2n/5): %0d", memory_excess);
    end
    if (test_name == "all" || test_name == "resets") begin
      test_resets();
      for (int core = 0; core < 2; core++) begin
        $display("%s reset phases hit: waiting %0d, requested %0d, taken %0d, ack in flight %0d, acknowledged %0d, returning %0d",
                 core ? "core" : "register", phase_hits[core][0], phase_hits[core][1], phase_hits[core][2],
                 phase_hits[core][3], phase_hits[core][4], phase_hits[core][5]);
      end
      $display("accesses completed without acknowledge after a register reset: %0d", withdrawn_accesses);
      $display("first transfer after a register reset, latest reg_ack edge after its start: %0d", dropped_access_delay);
      $display("core resets with a late core-state path %0d, with a late acknowledge path %0d", metastable_cases[1], metastable_cases[0]);
      test_first_access();
      for (int core = 0; core < 2; core++) begin
        $display("%s reset: first start at edge after the port rises: 4:%0d 5:%0d 6:%0d 7:%0d 8:%0d",
                 core ? "core" : "register", first_start_histogram[core][4], first_start_histogram[core][5],
                 first_start_histogram[core][6], first_start_histogram[core][7], first_start_histogram[core][8]);
      end
    end
    if (core_in_reset_acks != 0) begin
      fail("reg_ack while the core was in reset");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
