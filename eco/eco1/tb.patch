diff -ruN a/tb/tte_tb.sv b/tb/tte_tb.sv
--- a/tb/tte_tb.sv
+++ b/tb/tte_tb.sv
@@ -101,9 +101,10 @@
   int     msg_timeout = 2000;
   int     msg_max_retry = 3;
   int     msg_fail_limit = 2;
+  bit     msg_check_disable;
   real    attempt_us = 600.0;
   real    phase_step_ui = 0.015625;
-  logic [11:0] reserved_addresses [5] = '{12'h014, 12'h0A7, 12'h0FF, 12'h300, 12'h7FF};
+  logic [11:0] reserved_addresses [5] = '{12'h015, 12'h0A7, 12'h0FF, 12'h300, 12'h7FF};
   logic [31:0] period_writes [9] = '{32'd0, 32'd40, 32'd41, 32'd127, 32'd496, 32'd497, 32'd511, 32'd1000,
                                      32'hFFFF_FFFF};
   logic [31:0] period_reads [9] = '{32'd41, 32'd41, 32'd41, 32'd127, 32'd496, 32'd496, 32'd496, 32'd496, 32'd496};
@@ -263,9 +264,10 @@
     msg_timeout = timeout;
     msg_max_retry = max_retry;
     msg_fail_limit = fail_limit;
-    write_register(ADDR_MSG_CONTROL, {8'h00, 4'(fail_limit), 4'(max_retry), 16'(timeout)});
+    write_register(ADDR_MSG_CONTROL, {7'h00, msg_check_disable, 4'(fail_limit), 4'(max_retry), 16'(timeout)});
     u_far_end.block_timeout = timeout;
     u_far_end.block_max_retry = max_retry;
+    u_far_end.block_check = !msg_check_disable;
   endtask
 
   // link bring-up
@@ -310,6 +312,10 @@
 
   task automatic expect_message_status();
     logic [31:0] value;
+    int failures;
+    failures = u_far_end.expected_check_failures > 255 ? 255 : u_far_end.expected_check_failures;
+    read_register(ADDR_MSG_CHECK, value);
+    check(value == 32'(failures), $sformatf("MSG_CHECK %08h, expected %0d check failures", value, failures));
     read_register(ADDR_MSG_STATUS, value);
     check(int'(value[7:0]) == u_far_end.expected_resends && int'(value[15:8]) == u_far_end.expected_nacks &&
           int'(value[23:16]) == u_far_end.expected_timeouts && int'(value[31:24]) == u_far_end.expected_dropped,
@@ -652,8 +658,8 @@
     expect_data_status(0);
 
     // response with nothing outstanding
-    u_far_end.send_unsolicited({RESPONSE_ACK, 4'd0, 8'h77, MSG_TRAIN_REQ, 12'h000});
-    u_far_end.send_unsolicited({RESPONSE_NACK, 4'd2, 8'h00, MSG_TAPS, 12'h000});
+    u_far_end.send_unsolicited(u_far_end.response_word(RESPONSE_ACK, 4'd0, 8'h77, MSG_TRAIN_REQ));
+    u_far_end.send_unsolicited(u_far_end.response_word(RESPONSE_NACK, 4'd2, 8'h00, MSG_TAPS));
     wait_cycles(100);
     expect_message_status();
     check(u_east.session == session + 1, "stray responses disturbed data mode");
@@ -900,7 +906,7 @@
     #37.0;
     rst_core_n = 1'b0;
     #100.0;
-    u_far_end.present_now({RESPONSE_ACK, 4'd0, 8'h00, MSG_TRAIN_REQ, 12'h000});
+    u_far_end.present_now(u_far_end.response_word(RESPONSE_ACK, 4'd0, 8'h00, MSG_TRAIN_REQ));
     #200.0;
     check(!dec_valid && !bc_rx_ready && !bc_tx_valid, "core outputs active during the core reset");
     rst_core_n = 1'b1;
@@ -1305,10 +1311,11 @@
     expect_register(ADDR_BLIND_LEN, 32'hFFFF, 32'd4096, "BLIND_LEN reset value");
     expect_register(ADDR_TRAIN_LEN, 32'hFFFF, 32'd4096, "TRAIN_LEN reset value");
     expect_register(ADDR_ROTATOR, 32'hFF, 32'd32, "ROTATOR reset value");
-    expect_register(ADDR_MSG_CONTROL, 32'hFF_FFFF, 32'h23_07D0, "MSG_CONTROL reset value");
+    expect_register(ADDR_MSG_CONTROL, '1, 32'h0023_07D0, "MSG_CONTROL reset value");
     expect_register(ADDR_FFE_INIT, 32'hFFFF_0000, 32'h0, "FFE_INIT pre-cursor");
     expect_register(ADDR_SETTLE, 32'hFF, 32'd64, "SETTLE reset value");
     expect_register(ADDR_MSG_STATUS, '1, 32'h0, "MSG_STATUS reset value");
+    expect_register(ADDR_MSG_CHECK, '1, 32'h0, "MSG_CHECK reset value");
 
     // reserved and read-only addresses
     foreach (reserved_addresses[index]) begin
@@ -1319,6 +1326,8 @@
     expect_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     expect_register(ADDR_STATUS, 32'h0000_001F, STATE_IDLE, "STATUS after a write");
+    write_register(ADDR_MSG_CHECK, 32'hFFFF_FFFF);
+    expect_register(ADDR_MSG_CHECK, '1, 32'h0, "MSG_CHECK after a write");
 
     // frame period saturation
     foreach (period_writes[index]) begin
@@ -1334,7 +1343,7 @@
     write_register(ADDR_SETTLE, 32'hFFFF_FFFF);
     expect_register(ADDR_SETTLE, '1, 32'h0000_00FF, "SETTLE after writing all ones");
     write_register(ADDR_MSG_CONTROL, 32'hFFFF_FFFF);
-    expect_register(ADDR_MSG_CONTROL, '1, 32'h00FF_FFFF, "MSG_CONTROL after writing all ones");
+    expect_register(ADDR_MSG_CONTROL, '1, 32'h01FF_FFFF, "MSG_CONTROL after writing all ones");
     write_register(ADDR_MSG_CONTROL, 32'h0023_07D0);
     read_register(ADDR_ROTATOR, data);
     write_register(ADDR_ROTATOR, data | 32'hFFFF_F000);
@@ -1846,6 +1855,313 @@
     end
   endtask
 
+  // first TAPS message of the attempt in the far end's log, and whether its next transmission is a resend
+  function automatic bit taps_resent(int first);
+    int index;
+    index = first;
+    while (index < u_far_end.message_log.size() && u_far_end.message_log[index].kind != MSG_TAPS)
+      index++;
+    return index + 1 < u_far_end.message_log.size() && u_far_end.message_log[index + 1].kind == MSG_TAPS &&
+           u_far_end.message_log[index + 1].resend;
+  endfunction
+
+  // A NACK of a TAPS message with bit 28 flipped reads as an ACK. The check must drop it, so the copy
+  // times out and is resent, and the far end takes the taps from the resend.
+  task automatic test_nack_bit28();
+    int session;
+    int first;
+    int check_failures;
+    bit reached;
+    ensure_data();
+    session = u_east.session;
+    set_message_control(300, 3, 2);
+    u_far_end.clear_injections();
+    u_far_end.inject(u_far_end.INJECT_NACK_FLIP, MSG_TAPS, 32'h1000_0000);
+    first = u_far_end.message_log.size();
+    check_failures = u_far_end.expected_check_failures;
+    restart_link();
+    wait_data(session, attempt_us, reached);
+    if (!reached)
+      return;
+    check(u_far_end.inject_kind.size() == 0, "the NACK with bit 28 flipped was never sent");
+    check(u_far_end.expected_check_failures == check_failures + 1, "the NACK with bit 28 flipped was not refused");
+    check(taps_resent(first), "the TAPS message whose NACK had bit 28 flipped was not resent");
+    check_training_messages(first, 2);
+    expect_message_status();
+    expect_data_status(0);
+    set_message_control(2000, 3, 2);
+  endtask
+
+  // a far end of the release 1.1 format fails the check with every response, so the request fails after its resends
+  task automatic test_old_format();
+    logic [31:0] status;
+    int session;
+    int first;
+    int state;
+    int copies;
+    int check_failures;
+    longint delivered;
+    bit reached;
+    real deadline;
+    ensure_data();
+    session = u_east.session;
+    set_message_control(200, 2, 0);
+    u_far_end.clear_injections();
+    u_far_end.old_format = 1;
+    first = u_far_end.message_log.size();
+    delivered = u_far_end.delivered;
+    check_failures = u_far_end.expected_check_failures;
+    restart_link();
+    deadline = now_ns() + 100000.0;
+    status = '0;
+    while (now_ns() < deadline && status[23:16] == 8'd0) begin
+      read_state(state, status);
+      check(state == STATE_REQ_PAM2, $sformatf("state %0d with every response in the 1.1 format", state));
+    end
+    check(status[23:16] == 8'd1, $sformatf("STATUS %08h, the request did not fail on 1.1-format responses", status));
+    copies = 0;
+    for (int index = first; index < u_far_end.message_log.size(); index++)
+      if (u_far_end.message_log[index].kind == MSG_TRAIN_REQ && u_far_end.message_log[index].sequence_number ==
+          u_far_end.message_log[first].sequence_number)
+        copies++;
+    check(copies == 3, $sformatf("the refused request was sent %0d times, expected 3", copies));
+    check(u_far_end.expected_check_failures - check_failures == int'(u_far_end.delivered - delivered),
+          "a 1.1-format response passed the check");
+    u_far_end.old_format = 0;
+    wait_data(session, attempt_us, reached);
+    if (!reached)
+      return;
+    expect_message_status();
+    expect_data_status(0);
+    set_message_control(2000, 3, 2);
+  endtask
+
+  // With check_disable set the block behaves as release 1.1, so a far end of the 1.1 format trains the link
+  // and a NACK with bit 28 flipped completes its TAPS message.
+  task automatic test_check_disabled();
+    int session;
+    int first;
+    int check_failures;
+    bit reached;
+    ensure_data();
+    session = u_east.session;
+    msg_check_disable = 1;
+    set_message_control(300, 3, 2);
+    u_far_end.clear_injections();
+    u_far_end.old_format = 1;
+    u_far_end.inject(u_far_end.INJECT_NACK_FLIP, MSG_TAPS, 32'h1000_0000);
+    first = u_far_end.message_log.size();
+    check_failures = u_far_end.expected_check_failures;
+    restart_link();
+    wait_data(session, attempt_us, reached);
+    if (reached) begin
+      check(u_far_end.inject_kind.size() == 0, "the NACK with bit 28 flipped was never sent");
+      check(!taps_resent(first), "a TAPS message was resent after a NACK with bit 28 flipped and the check off");
+      check_training_messages(first, 2);
+      check(u_far_end.expected_check_failures == check_failures, "check failures counted with the check off");
+      expect_message_status();
+      expect_data_status(0);
+    end
+    u_far_end.old_format = 0;
+    msg_check_disable = 0;
+    set_message_control(2000, 3, 2);
+  endtask
+
+  // a MSG_CONTROL write in the release 1.1 layout (0 in [31:24]) leaves the check on
+  task automatic test_check_layout();
+    logic [31:0] control;
+    int session;
+    int check_failures;
+    bit reached;
+    expect_register(ADDR_MSG_CONTROL, '1, 32'h0023_07D0, "MSG_CONTROL before the 1.1-layout write");
+    write_register(ADDR_MSG_CONTROL, 32'h0123_07D0);
+    expect_register(ADDR_MSG_CONTROL, '1, 32'h0123_07D0, "MSG_CONTROL with check_disable set");
+    write_register(ADDR_MSG_CONTROL, 32'h0023_1388);
+    expect_register(ADDR_MSG_CONTROL, '1, 32'h0023_1388, "MSG_CONTROL after a write of the 1.1 layout");
+    msg_timeout = 5000;
+    u_far_end.block_timeout = 5000;
+    u_far_end.block_check = 1;
+
+    // one check bit in error on the ACK of the first request
+    session = u_east.session;
+    check_failures = u_far_end.expected_check_failures;
+    u_far_end.clear_injections();
+    u_far_end.inject(u_far_end.INJECT_FLIP, MSG_TRAIN_REQ, 32'h0000_0800);
+    read_register(ADDR_CONTROL, control);
+    if (control[0])
+      restart_link();
+    else
+      enable_link();
+    wait_data(session, attempt_us, reached);
+    if (!reached)
+      return;
+    check(u_far_end.expected_check_failures == check_failures + 1,
+          "the ACK with a check bit in error was not refused after the 1.1-layout write");
+    expect_message_status();
+    expect_data_status(0);
+    set_message_control(2000, 3, 2);
+  endtask
+
+  // core reset in an exchange whose responses fail the check, then a MSG_CHECK read and a response
+  // offered in the first cycle after it
+  task automatic test_check_reset();
+    logic [31:0] data;
+    logic [31:0] control;
+    bit done;
+    bit reached;
+    real deadline;
+    set_message_control(400, 3, 2);
+    u_far_end.clear_injections();
+    repeat (2)
+      u_far_end.inject(u_far_end.INJECT_FLIP, MSG_TRAIN_REQ, 32'h0000_0003);
+    read_register(ADDR_CONTROL, control);
+    if (control[0])
+      restart_link();
+    else
+      enable_link();
+
+    // the reset lands while the second copy's errored ACK is on its way
+    deadline = now_ns() + 50000.0;
+    while (now_ns() < deadline && !(u_far_end.expected_check_failures >= 1 && u_far_end.inject_kind.size() == 0))
+      @(posedge clk_core);
+    check(u_far_end.inject_kind.size() == 0, "the second errored ACK was never sent");
+    wait_cycles(u_far_end.response_delay / 2);
+    #3.0;
+    rst_core_n = 1'b0;
+    #120.0;
+    check(!bc_rx_ready, "bc_rx_ready high during the core reset");
+    rst_core_n = 1'b1;
+    u_far_end.present_now(u_far_end.response_word(RESPONSE_NACK, 4'd1, 8'h03, MSG_TAPS) ^ 32'h0000_0100);
+
+    // The response moves at the fourth core edge after the release and the read reaches the core at the
+    // fifth clk_reg edge at the earliest, so the read counts it and nothing from before the reset.
+    u_host.transfer(1'b0, ADDR_MSG_CHECK, '0, data, done, 1'b1, 1'b0, 5, 7);
+    check(done && data == 32'h1, $sformatf("MSG_CHECK read at the core reset release gave %08h", data));
+    wait_cycles(20);
+    check(u_far_end.expected_check_failures >= 1, "the response offered at the release was not delivered");
+    expect_message_status();
+
+    // the next exchange after the reset
+    configure_link();
+    enable_link();
+    wait_state(STATE_BLIND, 100.0, reached);
+    check(reached, "no BLIND after the core reset in an errored exchange");
+    expect_message_status();
+    write_register(ADDR_CONTROL, 32'h0);
+    set_message_control(2000, 3, 2);
+  endtask
+
+  // The shortest lengths that the register map allows are P = 48, the least P at which BLIND_LEN may be below
+  // 4096, and no pops in BLIND, TRAIN and SETTLE. The far end answers 5 cycles after a message.
+  task automatic set_short_attempts(output int saved [3]);
+    saved = '{frame_period, blind_length, train_length};
+    frame_period = 48;
+    u_far_end.frame_period = 48;
+    u_host.frame_period = 48;
+    blind_length = 0;
+    train_length = 0;
+    u_far_end.response_delay = 5;
+    u_far_end.clear_injections();
+    write_register(ADDR_SETTLE, 32'd0);
+    configure_link();
+  endtask
+
+  task automatic clear_short_attempts(input int saved [3]);
+    write_register(ADDR_CONTROL, 32'h0);
+    frame_period = saved[0];
+    u_far_end.frame_period = saved[0];
+    u_host.frame_period = saved[0];
+    blind_length = saved[1];
+    train_length = saved[2];
+    u_far_end.response_delay = 24;
+    write_register(ADDR_SETTLE, 32'd64);
+    configure_link();
+  endtask
+
+  // waits for the block to take the ACK of a TRAIN_REQ for PAM-16
+  task automatic wait_train16_ack(output bit reached);
+    int acks;
+    real deadline;
+    acks = u_far_end.train16_acks;
+    deadline = now_ns() + 20000.0;
+    while (u_far_end.train16_acks == acks && now_ns() < deadline)
+      @(posedge clk_core);
+    reached = u_far_end.train16_acks > acks;
+    check(reached, "no TRAIN_REQ for PAM-16 acknowledged within 20 us");
+  endtask
+
+  // returns 1 ns after the edge that ends the given number of core cycles after that ACK
+  task automatic wait_after_train16_ack(input int cycles);
+    while (u_far_end.cycle < u_far_end.train16_ack_cycle + longint'(cycles)) begin
+      @(posedge clk_core);
+      #1.0;
+    end
+  endtask
+
+  // A capture cut by a lane reset runs on in its window, and at the shortest lengths the next attempt arms
+  // its first capture about 100 pops after the cut. Cuts 540 to 579 cycles after the PAM-16 ACK leave about
+  // as many pops of the cut capture, so its capture_done meets the next arm. A capture lasts 512 pops, so no
+  // message may go out between the ACK and the next cut.
+  task automatic test_capture_cut();
+    int saved [3];
+    int messages;
+    int offset;
+    bit reached;
+    set_short_attempts(saved);
+    restart_link();
+    for (offset = 540; offset < 580; offset++) begin
+      wait_train16_ack(reached);
+      if (!reached)
+        break;
+      messages = u_far_end.message_log.size();
+      wait_after_train16_ack(offset);
+      check(u_far_end.message_log.size() == messages && u_far_end.words.size() == 0,
+            $sformatf("message sent within %0d cycles of the PAM-16 ACK, before a capture of 512 pops ended", offset));
+      #2.5;
+      rst_lane_n[1] = 1'b0;
+      #150.0;
+      rst_lane_n[1] = 1'b1;
+    end
+    wait_train16_ack(reached);
+    messages = u_far_end.message_log.size();
+    wait_after_train16_ack(580);
+    check(u_far_end.message_log.size() == messages && u_far_end.words.size() == 0,
+          "message sent within 580 cycles of the last PAM-16 ACK");
+    expect_register(ADDR_STATUS, 32'h00FF_0000, 32'h0, "STATUS after captures cut by lane resets");
+    clear_short_attempts(saved);
+  endtask
+
+  // A lane reset in the cycle that arms a capture leaves it no marked pop. The window must not stay armed,
+  // because a host read of it waits while a capture is armed.
+  task automatic test_arm_reset();
+    logic [31:0] data;
+    int saved [3];
+    int limit;
+    bit done;
+    bit reached;
+    set_short_attempts(saved);
+    restart_link();
+    limit = u_host.ack_limit;
+    u_host.ack_limit = 400;
+    for (int offset = 32; offset < 48; offset++) begin
+      wait_train16_ack(reached);
+      if (!reached)
+        break;
+      wait_after_train16_ack(offset);
+      #2.5;
+      rst_lane_n[1] = 1'b0;
+      #150.0;
+      rst_lane_n[1] = 1'b1;
+      write_register(ADDR_CONTROL, 32'h0);
+      u_host.transfer(1'b0, ADDR_WINDOW + 12'(512 * offset[1:0] + 7), '0, data, done);
+      check(done, $sformatf("window %0d read waited past the capture cut %0d cycles after the PAM-16 ACK",
+                            offset[1:0], offset));
+      enable_link();
+    end
+    u_host.ack_limit = limit;
+    clear_short_attempts(saved);
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": test_workload();
@@ -1873,6 +2189,13 @@
       "lane_reset_training": test_lane_reset_training();
       "far_skew": test_far_skew();
       "frozen_equalizer": test_frozen_equalizer();
+      "nack_bit28": test_nack_bit28();
+      "old_format": test_old_format();
+      "check_disabled": test_check_disabled();
+      "check_layout": test_check_layout();
+      "check_reset": test_check_reset();
+      "capture_cut": test_capture_cut();
+      "arm_reset": test_arm_reset();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tb/tte_tb_far_end.sv b/tb/tte_tb_far_end.sv
--- a/tb/tte_tb_far_end.sv
+++ b/tb/tte_tb_far_end.sv
@@ -26,7 +26,9 @@
     INJECT_DELAY,
     INJECT_HOLD,
     INJECT_LOSE,
-    INJECT_IGNORE
+    INJECT_IGNORE,
+    INJECT_FLIP,
+    INJECT_NACK_FLIP
   } inject_t;
 
   typedef struct {
@@ -82,6 +84,14 @@
   int         lost_messages;
   longint     delivered;
 
+  // old_format sends zeros in [11:0] as release 1.1 did, and block_check mirrors MSG_CONTROL check_disable
+  bit          old_format;
+  bit          block_check = 1'b1;
+
+  // ACKs of TRAIN_REQ for PAM-16 taken by the block, and the cycle of the last one
+  int          train16_acks;
+  longint      train16_ack_cycle;
+
   // received words, where the block's view restarts at a core reset and the far end's does not
   message_t    message_log [$];
   logic [31:0] words [$];
@@ -120,6 +130,7 @@
   int expected_nacks;
   int expected_timeouts;
   int expected_dropped;
+  int expected_check_failures;
 
   function automatic void reset_transmitter();
     mode = SEND_PAM2;
@@ -234,10 +245,15 @@
 
   function automatic logic [31:0] response_word(logic [3:0] kind, logic [3:0] lane, logic [7:0] sequence_number,
                                                 logic [3:0] message_kind);
-    return {kind, lane, sequence_number, message_kind, 12'h000};
+    logic [31:0] word;
+    word = {kind, lane, sequence_number, message_kind, 12'h000};
+    if (!old_format)
+      word[11:0] = response_check(word[31:12]);
+    return word;
   endfunction
 
   // faults apply to the next message of that type (0 for any), and value is the delay of INJECT_DELAY
+  // or the bit errors of INJECT_FLIP (on the ACK) and INJECT_NACK_FLIP (on a NACK)
   function automatic void inject(inject_t kind, logic [3:0] message_kind, int value = 0);
     inject_kind.push_back(kind);
     inject_type.push_back(message_kind);
@@ -356,6 +372,11 @@
   function automatic void response_delivered(logic [31:0] word);
     bit live;
     delivered++;
+    if (block_check && word[11:0] != response_check(word[31:12])) begin
+      expected_dropped++;
+      expected_check_failures++;
+      return;
+    end
     live = outstanding && !acked && !(transmissions >= 1 + block_max_retry &&
            (nacked || cycle - current_last_cycle > longint'(block_timeout) + 2));
     if (live && word[23:16] == current_seq && word[15:12] == current_kind && word[27:24] == current_lane &&
@@ -364,6 +385,10 @@
         acked = 1;
         ack_cycle = cycle;
         outstanding = 0;
+        if (current_kind == MSG_TRAIN_REQ && current_argument == 1) begin
+          train16_acks++;
+          train16_ack_cycle = cycle;
+        end
       end else begin
         nacked = 1;
         nack_cycle = cycle;
@@ -511,8 +536,10 @@
       crc = crc16_word(crc, received[index]);
     good = response_word(RESPONSE_ACK, lane, sequence_number, kind);
     due = cycle + response_delay;
-    if (received[count + 1] != {16'h0000, crc} || injection == int'(INJECT_NACK)) begin
-      queue_response(due, response_word(RESPONSE_NACK, lane, sequence_number, kind));
+    if (received[count + 1] != {16'h0000, crc} || injection == int'(INJECT_NACK) ||
+        injection == int'(INJECT_NACK_FLIP)) begin
+      queue_response(due, response_word(RESPONSE_NACK, lane, sequence_number, kind) ^
+                          (injection == int'(INJECT_NACK_FLIP) ? 32'(value) : 32'h0));
       return;
     end
     if (injection != int'(INJECT_IGNORE))
@@ -534,6 +561,7 @@
       int'(INJECT_LATE): queue_response(cycle + block_timeout + 40, good);
       int'(INJECT_DELAY): queue_response(cycle + value, good);
       int'(INJECT_HOLD): held_responses.push_back(good);
+      int'(INJECT_FLIP): queue_response(due, good ^ 32'(value));
       int'(INJECT_DOUBLE): begin
         queue_response(due, good);
         queue_response(due + 8, good);
@@ -557,6 +585,7 @@
     expected_nacks = 0;
     expected_timeouts = 0;
     expected_dropped = 0;
+    expected_check_failures = 0;
   endfunction
 
   // message port
diff -ruN a/tb/tte_tb_pkg.sv b/tb/tte_tb_pkg.sv
--- a/tb/tte_tb_pkg.sv
+++ b/tb/tte_tb_pkg.sv
@@ -26,6 +26,7 @@
   localparam logic [11:0] ADDR_MSG_STATUS = 12'h00E;
   localparam logic [11:0] ADDR_SETTLE = 12'h00F;
   localparam logic [11:0] ADDR_LANE_STATUS = 12'h010;
+  localparam logic [11:0] ADDR_MSG_CHECK = 12'h014;
   localparam logic [11:0] ADDR_SNAPSHOT = 12'h100;
   localparam logic [11:0] ADDR_MESSAGE = 12'h200;
   localparam logic [11:0] ADDR_WINDOW = 12'h800;
@@ -159,6 +160,20 @@
     return crc;
   endfunction
 
+  // response check field, crc-12 over [31:12] (polynomial 0x391, initial value 0xFFF), most significant bit first
+  function automatic logic [11:0] response_check(logic [19:0] payload);
+    logic [11:0] remainder;
+    logic feedback;
+    remainder = 12'hFFF;
+    for (int bit_index = 19; bit_index >= 0; bit_index--) begin
+      feedback = remainder[11] ^ payload[bit_index];
+      remainder = {remainder[10:0], 1'b0};
+      if (feedback)
+        remainder = remainder ^ 12'h391;
+    end
+    return remainder;
+  endfunction
+
   // raised cosine, beta 0.5, tabulated once over the span that the six cursors need
   function automatic void build_pulse();
     localparam real PI = 3.14159265358979;
diff -ruN a/tests/buffers/tb_window.sv b/tests/buffers/tb_window.sv
--- a/tests/buffers/tb_window.sv
+++ b/tests/buffers/tb_window.sv
@@ -16,6 +16,7 @@
   logic [11:0] in_value;
   logic [3:0]  in_symbol;
   logic        capture_arm;
+  logic        capture_cancel;
   logic        capture_busy;
   logic        capture_done;
   logic        corr_rd;
@@ -37,6 +38,7 @@
     .in_value        (in_value),
     .in_symbol       (in_symbol),
     .capture_arm     (capture_arm),
+    .capture_cancel  (capture_cancel),
     .capture_busy    (capture_busy),
     .capture_done    (capture_done),
     .corr_rd         (corr_rd),
@@ -93,6 +95,10 @@
   int          captured_first;
 
   always @(posedge clk) begin
+    if (capture_cancel) begin
+      model_armed = 1'b0;
+      model_writing = 1'b0;
+    end
     if (capture_arm) begin
       model_armed = 1'b1;
       model_writing = 1'b0;
@@ -182,6 +188,16 @@
     capture_arm = 1'b0;
   endtask
 
+  task automatic cancel();
+    @(negedge clk);
+    capture_cancel = 1'b1;
+    @(negedge clk);
+    capture_cancel = 1'b0;
+    if (capture_busy) begin
+      fail("capture_busy after a cancel");
+    end
+  endtask
+
   task automatic wait_done();
     int cycles = 0;
     while (!capture_done) begin
@@ -244,6 +260,7 @@
     blocked_pipe = '0;
     rst_n = 1'b0;
     capture_arm = 1'b0;
+    capture_cancel = 1'b0;
     corr_rd = 1'b0;
     corr_addr = '0;
     host_req = 1'b0;
@@ -310,8 +327,21 @@
     end
     repeat (10) @(posedge clk);
 
+    // a cancel ends an armed and a running capture: no done follows, and host reads go ahead
+    arm();
+    cancel();
+    host_read(9);
+    arm();
+    repeat (300) @(posedge clk);
+    cancel();
+    repeat (1000) @(posedge clk);
+    host_read(511);
+    arm();
+    wait_done();
+    repeat (10) @(posedge clk);
+
     $display("test=window corr_checked=%0d host_reads=%0d captures=%0d errors=%0d", corr_checked, host_reads, done_pulses, errors);
-    if (corr_checked < 1224 || host_reads != 23 || done_pulses != 3) begin
+    if (corr_checked < 1224 || host_reads != 25 || done_pulses != 4) begin
       fail("not every read or capture completed");
     end
     if (errors == 0) begin
diff -ruN a/tests/regs/tte_regs_tb.sv b/tests/regs/tte_regs_tb.sv
--- a/tests/regs/tte_regs_tb.sv
+++ b/tests/regs/tte_regs_tb.sv
@@ -83,6 +83,7 @@
   logic [15:0]  message_timeout;
   logic [3:0]   max_retry;
   logic [3:0]   fail_limit;
+  logic         check_disable;
   logic [15:0]  ffe_init_main;
   logic [15:0]  ffe_pre_tap;
   logic [7:0]   settle_length;
@@ -96,6 +97,7 @@
   logic [19:0]  withhold = '0;
   logic [35:0]  frame_start = '0;
   logic [31:0]  message_status = '0;
+  logic [7:0]   check_failures = '0;
   logic [23:0]  rot_code = '0;
   logic [31:0]  phase = '0;
   logic [63:0]  integrator = '0;
@@ -138,6 +140,7 @@
     .message_timeout (message_timeout),
     .max_retry       (max_retry),
     .fail_limit      (fail_limit),
+    .check_disable   (check_disable),
     .ffe_init_main   (ffe_init_main),
     .ffe_pre_tap     (ffe_pre_tap),
     .settle_length   (settle_length),
@@ -150,6 +153,7 @@
     .withhold        (withhold),
     .frame_start     (frame_start),
     .message_status  (message_status),
+    .check_failures  (check_failures),
     .rot_code        (rot_code),
     .phase           (phase),
     .integrator      (integrator),
@@ -415,16 +419,18 @@
   endtask
 
   // register model
-  localparam int REGISTERS = 20;
+  localparam int REGISTERS = 21;
 
   logic [31:0] reset_value [REGISTERS];
   logic [31:0] write_mask [REGISTERS];
 
   initial begin
     reset_value = '{32'h5454_4501, 32'h0, 32'h0, 32'h7F, 32'h1000, 32'h1000, 32'h56, 32'hCC, 32'h420,
-                    32'h0023_07D0, 32'h0000_4925, 32'h0, 32'h0, 32'h0, 32'h0, 32'h40, 32'h0, 32'h0, 32'h0, 32'h0};
+                    32'h0023_07D0, 32'h0000_4925, 32'h0, 32'h0, 32'h0, 32'h0, 32'h40, 32'h0, 32'h0, 32'h0, 32'h0,
+                    32'h0};
     write_mask = '{32'h0, 32'h1, 32'h0, 32'h1FF, 32'hFFFF, 32'hFFFF, 32'hFF, 32'hFF, 32'hFFF,
-                   32'hFF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'hFF, 32'h0, 32'h0, 32'h0, 32'h0};
+                   32'h1FF_FFFF, 32'hFFFF_FFFF, 32'h0, 32'h0, 32'h0, 32'h0, 32'hFF, 32'h0, 32'h0, 32'h0, 32'h0,
+                   32'h0};
   end
 
   function automatic logic [31:0] status_value(input int index);
@@ -437,6 +443,7 @@
       13: value = {7'b0, frame_start[35:27], 7'b0, frame_start[26:18]};
       14: value = message_status;
       16, 17, 18, 19: value = {integrator[16*(index-16) +: 16], phase[8*(index-16) +: 8], 2'b0, rot_code[6*(index-16) +: 6]};
+      20: value = {24'b0, check_failures};
       default: value = '0;
     endcase
     return value;
@@ -451,7 +458,7 @@
       6: return {24'b0, ki_shift, kp_shift};
       7: return {24'b0, mu_dfe_shift, mu_ffe_shift};
       8: return {20'b0, rot_latency, rot_rate};
-      9: return {8'b0, fail_limit, max_retry, message_timeout};
+      9: return {7'b0, check_disable, fail_limit, max_retry, message_timeout};
       10: return {ffe_pre_tap, ffe_init_main};
       15: return {24'b0, settle_length};
       default: return 32'h0;
@@ -478,6 +485,8 @@
     withhold = 20'($urandom);
     frame_start = {4'($urandom), 32'($urandom)};
     message_status = $urandom;
+    // derived rather than drawn, to keep the random sequence of the reset-phase tests as it was
+    check_failures = 8'(message_status[7:0] ^ 8'h5A);
     rot_code = 24'($urandom);
     phase = $urandom;
     integrator = {32'($urandom), 32'($urandom)};
@@ -508,7 +517,7 @@
     end
   endtask
 
-  logic [11:0] reserved [6] = '{12'h014, 12'h020, 12'h0FF, 12'h300, 12'h5A5, 12'h7FF};
+  logic [11:0] reserved [6] = '{12'h015, 12'h020, 12'h0FF, 12'h300, 12'h5A5, 12'h7FF};
 
   task automatic test_access();
     logic [31:0] value;
diff -ruN a/tests/tap_transfer/run.sh b/tests/tap_transfer/run.sh
--- a/tests/tap_transfer/run.sh
+++ b/tests/tap_transfer/run.sh
@@ -4,7 +4,8 @@
 root=$(cd "$(dirname "$0")/../.." && pwd)
 build_dir=${BUILD_DIR:-$root/build/tap_transfer}
 sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-tests="ack vectors nack crc_error timeout retry_exhaustion stale unexpected backpressure host reset wrap"
+tests="ack vectors nack crc_error timeout retry_exhaustion stale unexpected backpressure host reset wrap
+       check_single check_multi check_disable check_old_format check_saturation check_reset"
 mkdir -p "$build_dir" || exit 1
 cd "$root" || exit 1
 
diff -ruN a/tests/tap_transfer/tap_transfer_tb.sv b/tests/tap_transfer/tap_transfer_tb.sv
--- a/tests/tap_transfer/tap_transfer_tb.sv
+++ b/tests/tap_transfer/tap_transfer_tb.sv
@@ -14,7 +14,9 @@
     ANSWER_NACK,
     ANSWER_NONE,
     ANSWER_CORRUPT_PAYLOAD,
-    ANSWER_CORRUPT_HEADER
+    ANSWER_CORRUPT_HEADER,
+    ANSWER_ACK_ERROR,
+    ANSWER_NACK_ERROR
   } answer_t;
 
   logic        clk = 1'b0;
@@ -29,6 +31,7 @@
   logic        ok;
   logic [15:0] timeout = 16'd40;
   logic [3:0]  max_retry = 4'd3;
+  logic        check_disable = 1'b0;
   logic [31:0] bc_tx_data;
   logic        bc_tx_valid;
   logic        bc_tx_ready = 1'b1;
@@ -36,6 +39,7 @@
   logic        bc_rx_valid = 1'b0;
   logic        bc_rx_ready;
   logic [31:0] msg_status;
+  logic [7:0]  check_failures;
   logic        host_req = 1'b0;
   logic [7:0]  host_addr = '0;
   logic        host_ack;
@@ -56,6 +60,7 @@
     .ok          (ok),
     .timeout     (timeout),
     .max_retry   (max_retry),
+    .check_disable (check_disable),
     .bc_tx_data  (bc_tx_data),
     .bc_tx_valid (bc_tx_valid),
     .bc_tx_ready (bc_tx_ready),
@@ -63,6 +68,7 @@
     .bc_rx_valid (bc_rx_valid),
     .bc_rx_ready (bc_rx_ready),
     .msg_status  (msg_status),
+    .check_failures (check_failures),
     .host_req    (host_req),
     .host_addr   (host_addr),
     .host_ack    (host_ack),
@@ -117,6 +123,18 @@
     return value;
   endfunction
 
+  // response check field, crc-12 over [31:12] (polynomial 0x391, initial value 0xFFF)
+  function automatic logic [11:0] response_check(input logic [19:0] payload);
+    logic [11:0] value;
+    logic feedback;
+    value = 12'hFFF;
+    for (int i = 19; i >= 0; i--) begin
+      feedback = value[11] ^ payload[i];
+      value = {value[10:0], 1'b0} ^ (feedback ? 12'h391 : 12'h000);
+    end
+    return value;
+  endfunction
+
   // expected message
   logic [31:0] expected[$];
   logic [7:0]  expected_sequence = '0;
@@ -134,7 +152,10 @@
   endfunction
 
   // far end: answer plan per copy, then ACK
+  // An ERROR answer takes its bit errors from error_plan.
   answer_t     plan[$];
+  logic [31:0] error_plan[$];
+  logic        old_format = 1'b0;
   int          answer_delay = 2;
   int          copies = 0;
   int          last_word_cycle = 0;
@@ -143,8 +164,18 @@
   int          response_due[$];
   logic        check_copies = 1'b1;
 
-  task automatic answer(input logic [3:0] code, input logic [31:0] header_word, input int delay);
-    responses.push_back({code, header_word[27:24], header_word[23:16], header_word[31:28], 12'd0});
+  function automatic logic [31:0] response_word(input logic [3:0] code, input logic [31:0] header_word);
+    logic [31:0] word;
+    word = {code, header_word[27:24], header_word[23:16], header_word[31:28], 12'd0};
+    if (!old_format) begin
+      word[11:0] = response_check(word[31:12]);
+    end
+    return word;
+  endfunction
+
+  task automatic answer(input logic [3:0] code, input logic [31:0] header_word, input int delay,
+                        input logic [31:0] error = 32'd0);
+    responses.push_back(response_word(code, header_word) ^ error);
     response_due.push_back(cycle + delay);
   endtask
 
@@ -179,6 +210,10 @@
         end
         crc = crc_words(received, received.size() - 1);
         if (action == ANSWER_NONE) begin
+        end else if (action == ANSWER_ACK_ERROR) begin
+          answer(ACK, received[0], answer_delay, error_plan.pop_front());
+        end else if (action == ANSWER_NACK_ERROR) begin
+          answer(NACK, received[0], answer_delay, error_plan.pop_front());
         end else if ((action == ANSWER_NACK) | (received[received.size() - 1] != {16'd0, crc})) begin
           answer(NACK, received[0], answer_delay);
         end else begin
@@ -327,6 +362,13 @@
     end
   endtask
 
+  task automatic expect_check_failures(input int count);
+    @(tick);
+    if (check_failures !== 8'(count)) begin
+      fail($sformatf("check_failures %0d, expected %0d", check_failures, count));
+    end
+  endtask
+
   task automatic wait_idle_responses();
     while (responses.size() > 0 || bc_rx_valid) begin
       @(tick);
@@ -836,6 +878,181 @@
     check_slot(expected_sequence - 8'd1, TRAIN_REQ, 2'd0, 8'd0);
   endtask
 
+  // check field tests
+  int check_count = 0;
+
+  task automatic restart_counts();
+    reset_dut();
+    expected_sequence = '0;
+    check_count = 0;
+  endtask
+
+  // one TAPS message whose first answer carries the given bit errors, which must be dropped and counted, so
+  // that the copy times out and goes again
+  task automatic errored_message(input logic nack, input logic [31:0] error);
+    if (check_count == 100) begin
+      restart_counts();
+    end
+    plan = {nack ? ANSWER_NACK_ERROR : ANSWER_ACK_ERROR};
+    error_plan = {error};
+    message(TAPS, 2'($urandom_range(3)), 8'd0, {$urandom(), $urandom()}, 1'b1, 2);
+    check_count++;
+    expect_status(check_count, 0, check_count, check_count);
+    expect_check_failures(check_count);
+    if (errors > 0) begin
+      fail($sformatf("%s with error pattern %08x", nack ? "NACK" : "ACK", error));
+    end
+  endtask
+
+  task automatic test_check_single();
+    timeout = 16'd12;
+    max_retry = 4'd3;
+    answer_delay = 1;
+    for (int error_bit = 0; error_bit < 32 && errors == 0; error_bit++) begin
+      errored_message(1'b0, 32'd1 << error_bit);
+      errored_message(1'b1, 32'd1 << error_bit);
+    end
+  endtask
+
+  // every double error, triple errors in bursts and at random, on an ACK and on a NACK
+  task automatic test_check_multi();
+    logic [31:0] patterns[$];
+    logic [31:0] pattern;
+    timeout = 16'd12;
+    max_retry = 4'd3;
+    answer_delay = 1;
+    for (int first = 0; first < 32; first++) begin
+      for (int second = first + 1; second < 32; second++) begin
+        patterns.push_back((32'd1 << first) | (32'd1 << second));
+      end
+    end
+    for (int first = 0; first < 30; first++) begin
+      patterns.push_back(32'd7 << first);
+    end
+    while (patterns.size() < 496 + 30 + 100) begin
+      pattern = (32'd1 << $urandom_range(31)) | (32'd1 << $urandom_range(31)) | (32'd1 << $urandom_range(31));
+      if ($countones(pattern) == 3) begin
+        patterns.push_back(pattern);
+      end
+    end
+    for (int index = 0; index < patterns.size() && errors == 0; index++) begin
+      errored_message(1'b0, patterns[index]);
+      errored_message(1'b1, patterns[index]);
+    end
+  endtask
+
+  // with check_disable the block acts as release 1.1, so the field is not read and a NACK with bit 28 flipped
+  // completes its message
+  task automatic test_check_disable();
+    check_disable = 1'b1;
+    timeout = 16'd12;
+    max_retry = 4'd3;
+    answer_delay = 1;
+    old_format = 1'b1;
+    message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);
+    old_format = 1'b0;
+    plan = {ANSWER_ACK_ERROR};
+    error_plan = {32'h0000_0801};
+    message(TAPS, 2'd1, 8'd0, {$urandom(), $urandom()}, 1'b1, 1);
+    plan = {ANSWER_NACK_ERROR};
+    error_plan = {32'h1000_0000};
+    message(TAPS, 2'd2, 8'd0, {$urandom(), $urandom()}, 1'b1, 1);
+    plan = {ANSWER_NACK_ERROR};
+    error_plan = {32'h0000_0040};
+    message(TAPS, 2'd3, 8'd0, {$urandom(), $urandom()}, 1'b1, 2);
+    expect_status(1, 1, 0, 0);
+    expect_check_failures(0);
+    check_disable = 1'b0;
+  endtask
+
+  // a far end of the 1.1 format fails the check with every response, so the message fails after its resends
+  task automatic test_check_old_format();
+    timeout = 16'd12;
+    max_retry = 4'd2;
+    answer_delay = 1;
+    old_format = 1'b1;
+    plan = {ANSWER_NACK};
+    message(TAPS, 2'd0, 8'd0, {$urandom(), $urandom()}, 1'b0, 3);
+    expect_status(2, 0, 3, 3);
+    expect_check_failures(3);
+    old_format = 1'b0;
+    message(TRAIN_REQ, 2'd0, 8'd1, 64'd0, 1'b1, 1);
+    expect_status(2, 0, 3, 3);
+  endtask
+
+  // the check-failure counter saturates at 255
+  task automatic test_check_saturation();
+    logic [31:0] header;
+    header = {TRAIN_REQ, 4'd0, 8'd0, 16'd0};
+    for (int i = 0; i < 254; i++) begin
+      answer(ACK, header, 1, 32'h0000_0001 << (i % 32));
+    end
+    wait_idle_responses();
+    expect_check_failures(254);
+    for (int i = 0; i < 6; i++) begin
+      answer(NACK, header, 1, 32'h8000_0000 >> i);
+    end
+    wait_idle_responses();
+    expect_check_failures(255);
+    expect_status(0, 0, 0, 255);
+  endtask
+
+  // core reset in an exchange whose answers fail the check, then a host read and an answer with a bad
+  // check in the first cycle after it
+  task automatic test_check_reset();
+    logic [31:0] header;
+    int start;
+    timeout = 16'd30;
+    max_retry = 4'd3;
+    answer_delay = 1;
+    ready_percent = 100;
+    plan = {ANSWER_ACK_ERROR, ANSWER_NACK_ERROR};
+    error_plan = {32'h0000_0003, 32'h1000_0000};
+    start_message(TAPS, 2'd1, 8'd0, {$urandom(), $urandom()});
+    start = cycle;
+    while (check_failures != 8'd2) begin
+      @(tick);
+      if (cycle - start > 1000) begin
+        fail("the errored answers were not counted");
+        break;
+      end
+    end
+    expect_status(1, 0, 1, 2);
+    #1;
+    rst_n = 1'b0;
+    #1;
+    if (check_failures != 8'd0 | msg_status != 32'd0) begin
+      fail("counters not cleared by the core reset");
+    end
+    repeat (3) @(tick);
+    incoming = {};
+    responses = {};
+    response_due = {};
+    plan = {};
+    copies = 0;
+    expected_sequence = '0;
+
+    @(tick);
+    rst_n = 1'b1;
+    header = {TAPS, 4'd1, 8'd0, 16'd0};
+    bc_rx_valid = 1'b1;
+    bc_rx_data = response_word(ACK, header) ^ 32'h0000_0100;
+    host_req = 1'b1;
+    host_addr = 8'h00;
+    @(tick);
+    @(tick);
+    bc_rx_valid = 1'b0;
+    if (!host_ack) begin
+      fail("host read in the first cycle after reset not acknowledged after two cycles");
+    end
+    host_req = 1'b0;
+    repeat (2) @(tick);
+    expect_check_failures(1);
+    expect_status(0, 0, 0, 1);
+    message(TRAIN_REQ, 2'd0, 8'd0, 64'd0, 1'b1, 1);
+    expect_check_failures(1);
+  endtask
+
   // main
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -855,6 +1072,12 @@
       "host": test_host();
       "reset": test_reset();
       "wrap": test_wrap();
+      "check_single": test_check_single();
+      "check_multi": test_check_multi();
+      "check_disable": test_check_disable();
+      "check_old_format": test_check_old_format();
+      "check_saturation": test_check_saturation();
+      "check_reset": test_check_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (10) @(tick);
