--- a/rtl/dcv_top_regs.sv
+++ b/rtl/dcv_top_regs.sv
@@ -119,7 +119,7 @@
       end else begin
         ring_send_phase <= ring_send_phase + 3'd1;
       end
-      if (ring_send_phase == 3'd0) begin
+      if (ring_send_phase == 3'd1) begin
         sent_count <= ring_iter_count;
       end
       if (ring_send_phase == 3'(RING_SEND_PERIOD / 2)) begin
@@ -216,12 +216,25 @@
   end
 
   // ---------------------------------------------------------------- status sender
+  // The send period belongs to the crossing, as the receiver does, so the
+  // ring reset starts it and a core reset leaves it running. The held value
+  // then changes only at phase 0, and a core reset reaches the ring as the
+  // reset values loaded there. The ring reset comes through a synchronizer
+  // of its own, whose flops need no reset: they follow the ring's reset
+  // register within two edges.
   logic [6:0] core_send_phase;
+  logic       sender_rst_n;
+
+  dcv_sync u_sender_reset_sync (
+    .clk      (clk),
+    .rst_n    (1'b1),
+    .async_in (ring_rst_n),
+    .sync_out (sender_rst_n)
+  );
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!sender_rst_n) begin
       core_send_phase <= 7'd0;
-      sent_status     <= '0;
       status_toggle   <= 1'b0;
     end else begin
       if (core_send_phase == 7'(CORE_SEND_PERIOD - 1)) begin
@@ -229,13 +242,17 @@
       end else begin
         core_send_phase <= core_send_phase + 7'd1;
       end
-      if (core_send_phase == 7'd0) begin
-        sent_status <= {tiles, core_errors, count_valid, busy};
-      end
       if (core_send_phase == 7'(CORE_SEND_PERIOD / 2)) begin
         status_toggle <= ~status_toggle;
       end
     end
   end
 
+  // Held through a ring reset at phase 0, the value follows the core.
+  always_ff @(posedge clk) begin
+    if (core_send_phase == 7'd0) begin
+      sent_status <= {tiles, core_errors, count_valid, busy};
+    end
+  end
+
 endmodule
