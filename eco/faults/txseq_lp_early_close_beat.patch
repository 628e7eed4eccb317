# -----------------------------------------------------------------------------
# txseq_lp_early_close_beat.patch  Deliberate test bug: beat gate shuts a beat early
# -----------------------------------------------------------------------------

--- a/rtl/txseq.sv
+++ b/rtl/txseq.sv
@@ -359,7 +359,7 @@
 
   txseq_clock_gate u_beat_gate (
     .clk         (clk),
-    .enable      (next_leg_valid),
+    .enable      (next_leg_valid && next_leg_tag[6:5] != 2'd3),
     .test_enable (scan_en),
     .gclk        (beat_clk)
   );
