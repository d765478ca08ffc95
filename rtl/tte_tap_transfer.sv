module tte_tap_transfer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        send,
  input  logic [3:0]  msg_type,
  input  logic [1:0]  msg_lane,
  input  logic [7:0]  msg_arg,
  input  logic [63:0] taps_q,
  output logic        busy,
  output logic        done,
  output logic        ok,
  input  logic [15:0] timeout,
  input  logic [3:0]  max_retry,
  input  logic        check_disable,
  output logic [31:0] bc_tx_data,
  output logic        bc_tx_valid,
  input  logic        bc_tx_ready,
  input  logic [31:0] bc_rx_data,
  input  logic        bc_rx_valid,
  output logic        bc_rx_ready,
  output logic [31:0] msg_status,
  output logic [7:0]  check_failures,
  input  logic        host_req,
  input  logic [7:0]  host_addr,
  output logic        host_ack,
  output logic [31:0] host_rdata
);

  localparam logic [3:0] TYPE_TAPS = 4'd2;
  localparam logic [3:0] CODE_ACK = 4'd8;
  localparam logic [3:0] CODE_NACK = 4'd9;
  localparam logic [1:0] LAST_WORD = 2'd3;
  localparam logic [239:0] CHECK_ROWS = {
    20'h3093C, 20'h9849E, 20'h4C24F, 20'h9681B, 20'hFBD31, 20'hCD7A4,
    20'hE6BD2, 20'h735E9, 20'h093C8, 20'h849E4, 20'hC24F2, 20'h61279
  };
  localparam logic [11:0] CHECK_CONSTANT = 12'h110;

  typedef enum logic [2:0] {
    IDLE,
    BUILD,
    READ,
    FETCH,
    LOAD,
    OFFER,
    WAIT
  } state_t;

  state_t      state;
  logic [1:0]  word;
  logic [7:0]  sequence_number;
  logic [3:0]  kind;
  logic [1:0]  lane;
  logic [7:0]  argument;
  logic [63:0] taps;
  logic [3:0]  retries;
  logic        acked;
  logic [15:0] elapsed;

  logic        has_payload;
  logic [31:0] header;
  logic [15:0] crc;
  logic        crc_clear;
  logic        crc_enable;

  logic        sram_en;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;
  logic        function_access;
  logic        host_issue;
  logic [1:0]  host_pipe;

  logic        rx_valid;
  logic [31:12] rx_data;
  logic [11:0] rx_check;
  logic        rx_field_ok;
  (* keep *) logic rx_check_ok;  // one net, so that a patch of the routed netlist can gate the response code with it
  logic        rx_code_valid;
  logic        rx_match;
  logic        rx_ack;
  logic        rx_nack;
  logic        rx_drop;
  logic        tx_move;
  logic        last_moved;
  logic        timed_out;
  logic        retry;
  logic        give_up;
  logic        finish_ok;

  logic [7:0]  resend_count;
  logic [7:0]  nack_count;
  logic [7:0]  timeout_count;
  logic [7:0]  drop_count;
  logic [7:0]  check_fail_count;

  // message fields
  assign has_payload = (kind == TYPE_TAPS);
  assign header = {kind, 2'b00, lane, sequence_number, 6'd0, has_payload, 1'b0, argument};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= '0;
      lane <= '0;
      argument <= '0;
      taps <= '0;
    end else if (send & (state == IDLE)) begin
      kind <= msg_type;
      lane <= msg_lane;
      argument <= msg_arg;
      taps <= taps_q;
    end
  end

  // crc over header and payload as they are written
  assign crc_clear = (state == BUILD) & (word == 2'd0);
  assign crc_enable = (state == BUILD) & ((word == 2'd0) | (has_payload & (word != 2'd3)));

  tte_crc16 u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (crc_clear),
    .enable (crc_enable),
    .data   (sram_wdata),
    .crc    (crc)
  );

  // message memory: slot {sequence[5:0]} holds header, payload 0, payload 1, crc word
  assign function_access = (state == BUILD) | (state == READ);
  assign host_issue = host_req & !function_access & (host_pipe == 2'b00);

  always_comb begin
    sram_wdata = '0;
    case (word)
      2'd0: sram_wdata = header;
      2'd1: sram_wdata = has_payload ? taps[63:32] : 32'd0;
      2'd2: sram_wdata = has_payload ? taps[31:0] : 32'd0;
      default: sram_wdata = {16'd0, crc};
    endcase
  end

  assign sram_en = function_access | host_issue;
  assign sram_write = (state == BUILD);
  assign sram_addr = function_access ? {sequence_number[5:0], word} : host_addr;

  tte_sram_1p256x32 u_sram (
    .clk   (clk),
    .en    (sram_en),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // host reads take any cycle the function leaves free; data comes two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pipe <= '0;
    end else begin
      host_pipe <= {host_pipe[0], host_issue};
    end
  end

  assign host_ack = host_pipe[1];
  assign host_rdata = sram_rdata;

  // responses are registered at the port and compared in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_data <= '0;
      rx_field_ok <= 1'b0;
    end else begin
      rx_valid <= bc_rx_valid & bc_rx_ready;
      rx_data <= bc_rx_data[31:12];
      rx_field_ok <= (rx_check == bc_rx_data[11:0]);
    end
  end

  // check field: CRC-12 over [31:12]
  // The serial CRC (polynomial 0x391, initial value 0xFFF, most significant bit first) is written as
  // its matrix: check bit i is the parity of the payload bits in row i, inverted where the constant
  // has a one. Each bit is then a balanced tree of at most 13 inputs instead of a 20-step chain.
  // The check is made on the word at the port and registered beside it, so that rx_field_ok holds
  // the result for the word in rx_data in every cycle, its reset value included (a word of zeros
  // fails the check), and the response decode reads a register, not the check logic.
  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      rx_check[bit_index] = CHECK_CONSTANT[bit_index] ^ (^(bc_rx_data[31:12] & CHECK_ROWS[20*bit_index +: 20]));
    end
  end

  assign rx_check_ok = check_disable | rx_field_ok;

  assign rx_code_valid = (rx_data[31:28] == CODE_ACK) | (rx_data[31:28] == CODE_NACK);
  assign rx_match = rx_valid & rx_check_ok & rx_code_valid & (state != IDLE)
                  & (rx_data[27:24] == {2'b00, lane})
                  & (rx_data[23:16] == sequence_number)
                  & (rx_data[15:12] == kind);
  assign rx_ack = rx_match & (rx_data[31:28] == CODE_ACK);
  assign rx_nack = rx_match & (rx_data[31:28] == CODE_NACK);
  assign rx_drop = rx_valid & !rx_match;

  // stop and wait
  assign tx_move = bc_tx_valid & bc_tx_ready;
  assign last_moved = (state == OFFER) & tx_move & (word == LAST_WORD);
  assign timed_out = (state == WAIT) & !rx_match & (elapsed >= timeout);
  assign retry = ((state == WAIT) & rx_nack) | timed_out;
  assign give_up = retry & (retries >= max_retry);
  assign finish_ok = ((state == WAIT) & rx_ack) | (last_moved & (acked | rx_ack));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word <= '0;
      retries <= '0;
      acked <= 1'b0;
      elapsed <= '0;
      sequence_number <= '0;
      done <= 1'b0;
      ok <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (send) begin
            state <= BUILD;
            word <= 2'd0;
            retries <= '0;
            acked <= 1'b0;
          end
        end

        BUILD: begin
          word <= word + 2'd1;
          if (word == LAST_WORD) begin
            state <= READ;
          end
        end

        READ: begin
          state <= FETCH;
        end

        FETCH: begin
          state <= LOAD;
        end

        LOAD: begin
          state <= OFFER;
        end

        OFFER: begin
          if (tx_move) begin
            if (word != LAST_WORD) begin
              word <= has_payload ? word + 2'd1 : LAST_WORD;
              state <= READ;
            end else if (!finish_ok) begin
              elapsed <= '0;
              state <= WAIT;
            end
          end
        end

        WAIT: begin
          elapsed <= elapsed + 16'd1;
          if (retry & !give_up) begin
            retries <= retries + 4'd1;
            word <= 2'd0;
            state <= READ;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (rx_ack) begin
        acked <= 1'b1;
      end

      if (finish_ok | give_up) begin
        state <= IDLE;
        word <= 2'd0;
        done <= 1'b1;
        ok <= finish_ok;
        sequence_number <= sequence_number + 8'd1;
      end
    end
  end

  assign busy = (state != IDLE);

  // output word register, loaded two cycles after its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_tx_data <= '0;
      bc_tx_valid <= 1'b0;
    end else if (state == LOAD) begin
      bc_tx_data <= sram_rdata;
      bc_tx_valid <= 1'b1;
    end else if (tx_move) begin
      bc_tx_valid <= 1'b0;
    end
  end

  // ready one cycle after reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_rx_ready <= 1'b0;
    end else begin
      bc_rx_ready <= 1'b1;
    end
  end

  // saturating counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_count <= '0;
      nack_count <= '0;
      timeout_count <= '0;
      drop_count <= '0;
      check_fail_count <= '0;
    end else begin
      if (retry & !give_up & (resend_count != 8'hFF)) begin
        resend_count <= resend_count + 8'd1;
      end
      if (rx_nack & (nack_count != 8'hFF)) begin
        nack_count <= nack_count + 8'd1;
      end
      if (timed_out & (timeout_count != 8'hFF)) begin
        timeout_count <= timeout_count + 8'd1;
      end
      if (rx_drop & (drop_count != 8'hFF)) begin
        drop_count <= drop_count + 8'd1;
      end
      if (rx_valid & !rx_check_ok & (check_fail_count != 8'hFF)) begin
        check_fail_count <= check_fail_count + 8'd1;
      end
    end
  end

  assign msg_status = {drop_count, timeout_count, nack_count, resend_count};
  assign check_failures = check_fail_count;

endmodule
