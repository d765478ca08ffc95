diff -ruN a/rtl/tte.sv b/rtl/tte.sv
--- a/rtl/tte.sv
+++ b/rtl/tte.sv
@@ -96,6 +96,8 @@
   logic [3:0]  cfg_rot_latency;
   logic [15:0] cfg_message_timeout;
   logic [3:0]  cfg_max_retry;
+  logic        cfg_check_disable;
+  logic [7:0]  message_check_failures;
   logic [3:0]  cfg_fail_limit;
   logic [15:0] cfg_ffe_init_main;
   logic [15:0] cfg_ffe_pre_tap;
@@ -448,6 +450,7 @@
     .ok          (message_ok),
     .timeout     (cfg_message_timeout),
     .max_retry   (cfg_max_retry),
+    .check_disable (cfg_check_disable),
     .bc_tx_data  (bc_tx_data),
     .bc_tx_valid (bc_tx_valid),
     .bc_tx_ready (bc_tx_ready),
@@ -455,6 +458,7 @@
     .bc_rx_valid (bc_rx_valid),
     .bc_rx_ready (bc_rx_ready),
     .msg_status  (message_status),
+    .check_failures (message_check_failures),
     .host_req    (message_req),
     .host_addr   (message_addr),
     .host_ack    (message_ack),
@@ -484,6 +488,7 @@
     .message_timeout (cfg_message_timeout),
     .max_retry       (cfg_max_retry),
     .fail_limit      (cfg_fail_limit),
+    .check_disable   (cfg_check_disable),
     .ffe_init_main   (cfg_ffe_init_main),
     .ffe_pre_tap     (cfg_ffe_pre_tap),
     .settle_length   (cfg_settle_length),
@@ -496,6 +501,7 @@
     .withhold        (seq_withhold),
     .frame_start     (correlate_frame_start),
     .message_status  (message_status),
+    .check_failures  (message_check_failures),
     .rot_code        (lane_rot_code),
     .phase           (lane_phase),
     .integrator      (lane_freq),
diff -ruN a/rtl/tte_regs.sv b/rtl/tte_regs.sv
--- a/rtl/tte_regs.sv
+++ b/rtl/tte_regs.sv
@@ -25,6 +25,7 @@
   output logic [15:0]  message_timeout,
   output logic [3:0]   max_retry,
   output logic [3:0]   fail_limit,
+  output logic         check_disable,
   output logic [15:0]  ffe_init_main,
   output logic [15:0]  ffe_pre_tap,
   output logic [7:0]   settle_length,
@@ -39,6 +40,7 @@
   input  logic [19:0]  withhold,
   input  logic [35:0]  frame_start,
   input  logic [31:0]  message_status,
+  input  logic [7:0]   check_failures,
   input  logic [23:0]  rot_code,
   input  logic [31:0]  phase,
   input  logic [63:0]  integrator,
@@ -104,6 +106,7 @@
   localparam logic [7:0] ADDR_LANE_STATUS1 = 8'h11;
   localparam logic [7:0] ADDR_LANE_STATUS2 = 8'h12;
   localparam logic [7:0] ADDR_LANE_STATUS3 = 8'h13;
+  localparam logic [7:0] ADDR_MSG_CHECK = 8'h14;
 
   logic        in_registers;
   logic        in_snapshot;
@@ -155,6 +158,7 @@
       message_timeout <= TIMEOUT_RESET;
       max_retry <= MAX_RETRY_RESET;
       fail_limit <= FAIL_LIMIT_RESET;
+      check_disable <= 1'b0;
       ffe_init_main <= FFE_INIT_MAIN_RESET;
       ffe_pre_tap <= FFE_PRE_TAP_RESET;
       settle_length <= SETTLE_RESET;
@@ -188,6 +192,7 @@
           message_timeout <= bus_wdata[15:0];
           max_retry <= bus_wdata[19:16];
           fail_limit <= bus_wdata[23:20];
+          check_disable <= bus_wdata[24];
         end
         ADDR_FFE_INIT: begin
           ffe_init_main <= bus_wdata[15:0];
@@ -247,7 +252,7 @@
         register_value[11:0] = {rot_latency, rot_rate};
       end
       ADDR_MSG_CONTROL: begin
-        register_value[23:0] = {fail_limit, max_retry, message_timeout};
+        register_value[24:0] = {check_disable, fail_limit, max_retry, message_timeout};
       end
       ADDR_FFE_INIT: begin
         register_value = {ffe_pre_tap, ffe_init_main};
@@ -284,6 +289,9 @@
       ADDR_LANE_STATUS3: begin
         register_value = {integrator[63:48], phase[31:24], 2'b00, rot_code[23:18]};
       end
+      ADDR_MSG_CHECK: begin
+        register_value[7:0] = check_failures;
+      end
       default: begin
       end
     endcase
diff -ruN a/rtl/tte_tap_transfer.sv b/rtl/tte_tap_transfer.sv
--- a/rtl/tte_tap_transfer.sv
+++ b/rtl/tte_tap_transfer.sv
@@ -11,6 +11,7 @@
   output logic        ok,
   input  logic [15:0] timeout,
   input  logic [3:0]  max_retry,
+  input  logic        check_disable,
   output logic [31:0] bc_tx_data,
   output logic        bc_tx_valid,
   input  logic        bc_tx_ready,
@@ -18,6 +19,7 @@
   input  logic        bc_rx_valid,
   output logic        bc_rx_ready,
   output logic [31:0] msg_status,
+  output logic [7:0]  check_failures,
   input  logic        host_req,
   input  logic [7:0]  host_addr,
   output logic        host_ack,
@@ -28,6 +30,11 @@
   localparam logic [3:0] CODE_ACK = 4'd8;
   localparam logic [3:0] CODE_NACK = 4'd9;
   localparam logic [1:0] LAST_WORD = 2'd3;
+  localparam logic [239:0] CHECK_ROWS = {
+    20'h3093C, 20'h9849E, 20'h4C24F, 20'h9681B, 20'hFBD31, 20'hCD7A4,
+    20'hE6BD2, 20'h735E9, 20'h093C8, 20'h849E4, 20'hC24F2, 20'h61279
+  };
+  localparam logic [11:0] CHECK_CONSTANT = 12'h110;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -67,6 +74,9 @@
 
   logic        rx_valid;
   logic [31:12] rx_data;
+  logic [11:0] rx_check;
+  logic        rx_field_ok;
+  (* keep *) logic rx_check_ok;  // one net, so that a patch of the routed netlist can gate the response code with it
   logic        rx_code_valid;
   logic        rx_match;
   logic        rx_ack;
@@ -83,6 +93,7 @@
   logic [7:0]  nack_count;
   logic [7:0]  timeout_count;
   logic [7:0]  drop_count;
+  logic [7:0]  check_fail_count;
 
   // message fields
   assign has_payload = (kind == TYPE_TAPS);
@@ -159,14 +170,31 @@
     if (!rst_n) begin
       rx_valid <= 1'b0;
       rx_data <= '0;
+      rx_field_ok <= 1'b0;
     end else begin
       rx_valid <= bc_rx_valid & bc_rx_ready;
       rx_data <= bc_rx_data[31:12];
+      rx_field_ok <= (rx_check == bc_rx_data[11:0]);
     end
   end
 
+  // check field: CRC-12 over [31:12]
+  // The serial CRC (polynomial 0x391, initial value 0xFFF, most significant bit first) is written as
+  // its matrix: check bit i is the parity of the payload bits in row i, inverted where the constant
+  // has a one. Each bit is then a balanced tree of at most 13 inputs instead of a 20-step chain.
+  // The check is made on the word at the port and registered beside it, so that rx_field_ok holds
+  // the result for the word in rx_data in every cycle, its reset value included (a word of zeros
+  // fails the check), and the response decode reads a register, not the check logic.
+  always_comb begin
+    for (int bit_index = 0; bit_index < 12; bit_index++) begin
+      rx_check[bit_index] = CHECK_CONSTANT[bit_index] ^ (^(bc_rx_data[31:12] & CHECK_ROWS[20*bit_index +: 20]));
+    end
+  end
+
+  assign rx_check_ok = check_disable | rx_field_ok;
+
   assign rx_code_valid = (rx_data[31:28] == CODE_ACK) | (rx_data[31:28] == CODE_NACK);
-  assign rx_match = rx_valid & rx_code_valid & (state != IDLE)
+  assign rx_match = rx_valid & rx_check_ok & rx_code_valid & (state != IDLE)
                   & (rx_data[27:24] == {2'b00, lane})
                   & (rx_data[23:16] == sequence_number)
                   & (rx_data[15:12] == kind);
@@ -294,6 +322,7 @@
       nack_count <= '0;
       timeout_count <= '0;
       drop_count <= '0;
+      check_fail_count <= '0;
     end else begin
       if (retry & !give_up & (resend_count != 8'hFF)) begin
         resend_count <= resend_count + 8'd1;
@@ -307,9 +336,13 @@
       if (rx_drop & (drop_count != 8'hFF)) begin
         drop_count <= drop_count + 8'd1;
       end
+      if (rx_valid & !rx_check_ok & (check_fail_count != 8'hFF)) begin
+        check_fail_count <= check_fail_count + 8'd1;
+      end
     end
   end
 
   assign msg_status = {drop_count, timeout_count, nack_count, resend_count};
+  assign check_failures = check_fail_count;
 
 endmodule
