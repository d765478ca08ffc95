module tte_regs (
  input  logic         clk,
  input  logic         rst_n,

  // bus from the bridge, held from bus_req until bus_ack
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,

  // configuration
  output logic         enable,
  output logic         restart,
  output logic [8:0]   frame_period,
  output logic [15:0]  blind_length,
  output logic [15:0]  train_length,
  output logic [3:0]   kp_shift,
  output logic [3:0]   ki_shift,
  output logic [3:0]   mu_ffe_shift,
  output logic [3:0]   mu_dfe_shift,
  output logic [7:0]   rot_rate,
  output logic [3:0]   rot_latency,
  output logic [15:0]  message_timeout,
  output logic [3:0]   max_retry,
  output logic [3:0]   fail_limit,
  output logic         check_disable,
  output logic [15:0]  ffe_init_main,
  output logic [15:0]  ffe_pre_tap,
  output logic [7:0]   settle_length,

  // status
  input  logic [3:0]   state,
  input  logic         data_mode,
  input  logic [3:0]   lane_down,
  input  logic [3:0]   lane_overflow,
  input  logic [7:0]   failures,
  input  logic         fallback_used,
  input  logic [19:0]  withhold,
  input  logic [35:0]  frame_start,
  input  logic [31:0]  message_status,
  input  logic [7:0]   check_failures,
  input  logic [23:0]  rot_code,
  input  logic [31:0]  phase,
  input  logic [63:0]  integrator,

  // snapshot memory
  output logic         snapshot_req,
  output logic         snapshot_write,
  output logic [7:0]   snapshot_addr,
  output logic [31:0]  snapshot_wdata,
  input  logic         snapshot_ack,
  input  logic [31:0]  snapshot_rdata,

  // message memory
  output logic         message_req,
  output logic [7:0]   message_addr,
  input  logic         message_ack,
  input  logic [31:0]  message_rdata,

  // training windows, lane N at bit N
  output logic [3:0]   window_req,
  output logic [8:0]   window_addr,
  input  logic [3:0]   window_ack,
  input  logic [127:0] window_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5454_4501;

  localparam logic [8:0]  FRAME_PERIOD_RESET = 9'd127;
  localparam logic [8:0]  FRAME_PERIOD_MIN = 9'd41;
  localparam logic [8:0]  FRAME_PERIOD_MAX = 9'd496;
  localparam logic [15:0] BLIND_LENGTH_RESET = 16'd4096;
  localparam logic [15:0] TRAIN_LENGTH_RESET = 16'd4096;
  localparam logic [3:0]  KP_SHIFT_RESET = 4'd6;
  localparam logic [3:0]  KI_SHIFT_RESET = 4'd5;
  localparam logic [3:0]  MU_FFE_SHIFT_RESET = 4'd12;
  localparam logic [3:0]  MU_DFE_SHIFT_RESET = 4'd12;
  localparam logic [7:0]  ROT_RATE_RESET = 8'd32;
  localparam logic [3:0]  ROT_LATENCY_RESET = 4'd4;
  localparam logic [15:0] TIMEOUT_RESET = 16'd2000;
  localparam logic [3:0]  MAX_RETRY_RESET = 4'd3;
  localparam logic [3:0]  FAIL_LIMIT_RESET = 4'd2;
  localparam logic [15:0] FFE_INIT_MAIN_RESET = 16'd18725;
  localparam logic [15:0] FFE_PRE_TAP_RESET = 16'd0;
  localparam logic [7:0]  SETTLE_RESET = 8'd64;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAME_PERIOD = 8'h03;
  localparam logic [7:0] ADDR_BLIND_LEN = 8'h04;
  localparam logic [7:0] ADDR_TRAIN_LEN = 8'h05;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h06;
  localparam logic [7:0] ADDR_LMS_STEP = 8'h07;
  localparam logic [7:0] ADDR_ROTATOR = 8'h08;
  localparam logic [7:0] ADDR_MSG_CONTROL = 8'h09;
  localparam logic [7:0] ADDR_FFE_INIT = 8'h0A;
  localparam logic [7:0] ADDR_DESKEW = 8'h0B;
  localparam logic [7:0] ADDR_FRAME_START01 = 8'h0C;
  localparam logic [7:0] ADDR_FRAME_START23 = 8'h0D;
  localparam logic [7:0] ADDR_MSG_STATUS = 8'h0E;
  localparam logic [7:0] ADDR_SETTLE = 8'h0F;
  localparam logic [7:0] ADDR_LANE_STATUS0 = 8'h10;
  localparam logic [7:0] ADDR_LANE_STATUS1 = 8'h11;
  localparam logic [7:0] ADDR_LANE_STATUS2 = 8'h12;
  localparam logic [7:0] ADDR_LANE_STATUS3 = 8'h13;
  localparam logic [7:0] ADDR_MSG_CHECK = 8'h14;

  logic        in_registers;
  logic        in_snapshot;
  logic        in_message;
  logic        in_window;
  logic [1:0]  window_lane;
  logic        memory_access;
  logic        register_write;
  logic        register_ack;
  logic        memory_ack;
  logic [31:0] register_value;
  logic [31:0] read_value;
  logic [8:0]  period_written;

  // address decode
  assign in_registers = bus_addr[11:8] == 4'h0;
  assign in_snapshot = bus_addr[11:8] == 4'h1;
  assign in_message = bus_addr[11:8] == 4'h2;
  assign in_window = bus_addr[11];
  assign window_lane = bus_addr[10:9];

  // writes to read-only memories are answered here without touching them
  assign memory_access = in_snapshot | (!bus_write & (in_message | in_window));
  assign register_write = bus_req & bus_write & in_registers;

  // configuration registers
  always_comb begin
    if (bus_wdata[31:9] != '0 || bus_wdata[8:0] > FRAME_PERIOD_MAX) begin
      period_written = FRAME_PERIOD_MAX;
    end else if (bus_wdata[8:0] < FRAME_PERIOD_MIN) begin
      period_written = FRAME_PERIOD_MIN;
    end else begin
      period_written = bus_wdata[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      frame_period <= FRAME_PERIOD_RESET;
      blind_length <= BLIND_LENGTH_RESET;
      train_length <= TRAIN_LENGTH_RESET;
      kp_shift <= KP_SHIFT_RESET;
      ki_shift <= KI_SHIFT_RESET;
      mu_ffe_shift <= MU_FFE_SHIFT_RESET;
      mu_dfe_shift <= MU_DFE_SHIFT_RESET;
      rot_rate <= ROT_RATE_RESET;
      rot_latency <= ROT_LATENCY_RESET;
      message_timeout <= TIMEOUT_RESET;
      max_retry <= MAX_RETRY_RESET;
      fail_limit <= FAIL_LIMIT_RESET;
      check_disable <= 1'b0;
      ffe_init_main <= FFE_INIT_MAIN_RESET;
      ffe_pre_tap <= FFE_PRE_TAP_RESET;
      settle_length <= SETTLE_RESET;
    end else if (register_write) begin
      case (bus_addr[7:0])
        ADDR_CONTROL: begin
          enable <= bus_wdata[0];
        end
        ADDR_FRAME_PERIOD: begin
          frame_period <= period_written;
        end
        ADDR_BLIND_LEN: begin
          blind_length <= bus_wdata[15:0];
        end
        ADDR_TRAIN_LEN: begin
          train_length <= bus_wdata[15:0];
        end
        ADDR_LOOP_GAIN: begin
          kp_shift <= bus_wdata[3:0];
          ki_shift <= bus_wdata[7:4];
        end
        ADDR_LMS_STEP: begin
          mu_ffe_shift <= bus_wdata[3:0];
          mu_dfe_shift <= bus_wdata[7:4];
        end
        ADDR_ROTATOR: begin
          rot_rate <= bus_wdata[7:0];
          rot_latency <= bus_wdata[11:8];
        end
        ADDR_MSG_CONTROL: begin
          message_timeout <= bus_wdata[15:0];
          max_retry <= bus_wdata[19:16];
          fail_limit <= bus_wdata[23:20];
          check_disable <= bus_wdata[24];
        end
        ADDR_FFE_INIT: begin
          ffe_init_main <= bus_wdata[15:0];
          ffe_pre_tap <= bus_wdata[31:16];
        end
        ADDR_SETTLE: begin
          settle_length <= bus_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= register_write & (bus_addr[7:0] == ADDR_CONTROL) & bus_wdata[1];
    end
  end

  // register read
  always_comb begin
    register_value = '0;
    case (bus_addr[7:0])
      ADDR_ID: begin
        register_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        register_value[0] = enable;
      end
      ADDR_STATUS: begin
        register_value[3:0] = state;
        register_value[4] = data_mode;
        register_value[11:8] = lane_down;
        register_value[15:12] = lane_overflow;
        register_value[23:16] = failures;
        register_value[24] = fallback_used;
      end
      ADDR_FRAME_PERIOD: begin
        register_value[8:0] = frame_period;
      end
      ADDR_BLIND_LEN: begin
        register_value[15:0] = blind_length;
      end
      ADDR_TRAIN_LEN: begin
        register_value[15:0] = train_length;
      end
      ADDR_LOOP_GAIN: begin
        register_value[7:0] = {ki_shift, kp_shift};
      end
      ADDR_LMS_STEP: begin
        register_value[7:0] = {mu_dfe_shift, mu_ffe_shift};
      end
      ADDR_ROTATOR: begin
        register_value[11:0] = {rot_latency, rot_rate};
      end
      ADDR_MSG_CONTROL: begin
        register_value[24:0] = {check_disable, fail_limit, max_retry, message_timeout};
      end
      ADDR_FFE_INIT: begin
        register_value = {ffe_pre_tap, ffe_init_main};
      end
      ADDR_DESKEW: begin
        register_value[4:0] = withhold[4:0];
        register_value[12:8] = withhold[9:5];
        register_value[20:16] = withhold[14:10];
        register_value[28:24] = withhold[19:15];
      end
      ADDR_FRAME_START01: begin
        register_value[8:0] = frame_start[8:0];
        register_value[24:16] = frame_start[17:9];
      end
      ADDR_FRAME_START23: begin
        register_value[8:0] = frame_start[26:18];
        register_value[24:16] = frame_start[35:27];
      end
      ADDR_MSG_STATUS: begin
        register_value = message_status;
      end
      ADDR_SETTLE: begin
        register_value[7:0] = settle_length;
      end
      ADDR_LANE_STATUS0: begin
        register_value = {integrator[15:0], phase[7:0], 2'b00, rot_code[5:0]};
      end
      ADDR_LANE_STATUS1: begin
        register_value = {integrator[31:16], phase[15:8], 2'b00, rot_code[11:6]};
      end
      ADDR_LANE_STATUS2: begin
        register_value = {integrator[47:32], phase[23:16], 2'b00, rot_code[17:12]};
      end
      ADDR_LANE_STATUS3: begin
        register_value = {integrator[63:48], phase[31:24], 2'b00, rot_code[23:18]};
      end
      ADDR_MSG_CHECK: begin
        register_value[7:0] = check_failures;
      end
      default: begin
      end
    endcase
  end

  // memory requests, held until the owner acknowledges
  assign snapshot_write = bus_write;
  assign snapshot_addr = bus_addr[7:0];
  assign snapshot_wdata = bus_wdata;
  assign message_addr = bus_addr[7:0];
  assign window_addr = bus_addr[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_req <= 1'b0;
      message_req <= 1'b0;
      window_req <= '0;
      register_ack <= 1'b0;
    end else begin
      if (bus_req & memory_access & in_snapshot) begin
        snapshot_req <= 1'b1;
      end else if (snapshot_ack) begin
        snapshot_req <= 1'b0;
      end
      if (bus_req & memory_access & in_message) begin
        message_req <= 1'b1;
      end else if (message_ack) begin
        message_req <= 1'b0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (bus_req & memory_access & in_window & (window_lane == 2'(lane))) begin
          window_req[lane] <= 1'b1;
        end else if (window_ack[lane]) begin
          window_req[lane] <= 1'b0;
        end
      end
      register_ack <= bus_req & !memory_access;
    end
  end

  // acknowledge and read data
  assign memory_ack = (snapshot_req & snapshot_ack) | (message_req & message_ack) | (|(window_req & window_ack));
  assign bus_ack = register_ack | memory_ack;

  always_comb begin
    read_value = '0;
    if (in_registers) begin
      read_value = register_value;
    end else if (in_snapshot) begin
      read_value = snapshot_rdata;
    end else if (in_message) begin
      read_value = message_rdata;
    end else if (in_window) begin
      read_value = window_rdata[32*window_lane +: 32];
    end
  end

  assign bus_rdata = bus_write ? '0 : read_value;

  one_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(bus_req && (register_ack || snapshot_req || message_req || window_req != '0)));

endmodule
