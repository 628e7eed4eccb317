# -----------------------------------------------------------------------------
# txseq_lp_stale_slowness.patch  Deliberate test bug: slowness line misses SLOWNESS changes
# -----------------------------------------------------------------------------

--- a/rtl/txseq_dist_engine.sv
+++ b/rtl/txseq_dist_engine.sv
@@ -92,7 +92,7 @@
   logic       slow_clk;
 
   assign slow_differs = (slowness != slow_line[0]);
-  assign slow_shift   = slow_differs || (slow_settle != 4'd0);
+  assign slow_shift   = (slow_settle != 4'd0);
 
   txseq_clock_gate u_slow_gate (
     .clk         (gclk),
