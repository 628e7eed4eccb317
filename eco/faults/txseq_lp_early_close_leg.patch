# -----------------------------------------------------------------------------
# txseq_lp_early_close_leg.patch  Deliberate test bug: leg gate shuts a beat early
# -----------------------------------------------------------------------------

--- a/rtl/txseq.sv
+++ b/rtl/txseq.sv
@@ -366,7 +366,7 @@
 
   txseq_clock_gate u_leg_gate (
     .clk         (clk),
-    .enable      (leg_valid),
+    .enable      (leg_valid && leg_tag[6:5] != 2'd3),
     .test_enable (scan_en),
     .gclk        (leg_clk)
   );
