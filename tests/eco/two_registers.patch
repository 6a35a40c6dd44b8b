diff -ruN a/rtl/dcv_correlator.sv c/rtl/dcv_correlator.sv
--- a/rtl/dcv_correlator.sv
+++ c/rtl/dcv_correlator.sv
@@ -116,8 +116,17 @@
     rounded_1 <= rounded;
   end
 
+  // Saturate at the top, and hold the estimate at one LSB at the bottom:
+  // the update multiplies, so an estimate of zero could never rise again.
+  logic saturate;
+  logic below_one;
+
+  assign saturate  = |rounded_1[17:16];
+  assign below_one = rounded_1[15:1] == 15'd0;
+
   always_ff @(posedge gated_clk) begin
-    out_estimate <= (|rounded_1[17:16]) ? 16'hFFFF : rounded_1[15:0];
+    out_estimate[15:1] <= saturate ? 15'h7FFE : rounded_1[15:1];
+    out_estimate[0]    <= saturate | rounded_1[0] | below_one;
   end
 
   assign out_valid = valid_pipe[TAIL_STAGES];
