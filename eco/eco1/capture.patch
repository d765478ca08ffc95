diff -ruN a/rtl/tte.sv b/rtl/tte.sv
--- a/rtl/tte.sv
+++ b/rtl/tte.sv
@@ -273,6 +273,7 @@
       .in_value        (lane_value[12*lane +: 12]),
       .in_symbol       (lane_symbol[4*lane +: 4]),
       .capture_arm     (seq_capture_arm),
+      .capture_cancel  (seq_buffer_flush),
       .capture_busy    (capture_busy),
       .capture_done    (capture_done[lane]),
       .corr_rd         (corr_rd[lane]),
diff -ruN a/rtl/tte_window.sv b/rtl/tte_window.sv
--- a/rtl/tte_window.sv
+++ b/rtl/tte_window.sv
@@ -8,6 +8,7 @@
   input  logic [11:0] in_value,
   input  logic [3:0]  in_symbol,
   input  logic        capture_arm,
+  input  logic        capture_cancel,
   output logic        capture_busy,
   output logic        capture_done,
   input  logic        corr_rd,
@@ -38,16 +39,22 @@
   logic [31:0] rd_data;
 
   // capture control
-  assign start = (armed | capture_arm) & in_valid & in_mark;
-  assign take = in_valid & (start | (writing & ~capture_arm));
+  assign start = (armed | capture_arm) & in_valid & in_mark & ~capture_cancel;
+  assign take = in_valid & ~capture_cancel & (start | (writing & ~capture_arm));
   assign last = take & ~start & (write_index == 9'd511);
 
   // an arm always restarts the capture, so a window never mixes two captures
+  // A buffer flush ends an armed or running capture. Left running after a return to training, it could pulse
+  // capture_done in the cycle that arms the next capture, or hold capture_busy, and host reads, until then.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       armed <= 1'b0;
       writing <= 1'b0;
       write_index <= '0;
+    end else if (capture_cancel) begin
+      armed <= 1'b0;
+      writing <= 1'b0;
+      write_index <= '0;
     end else if (start) begin
       armed <= 1'b0;
       writing <= 1'b1;
