# -----------------------------------------------------------------------------
# txseq_lp_early_close_word.patch  Deliberate test bug: word gate shuts on the close
# -----------------------------------------------------------------------------

--- a/rtl/txseq_law_buffer.sv
+++ b/rtl/txseq_law_buffer.sv
@@ -71,7 +71,7 @@
 
   txseq_clock_gate u_word_gate (
     .clk         (clk),
-    .enable      (wr_valid),
+    .enable      (wr_valid && !wr_close),
     .test_enable (scan_en),
     .gclk        (word_clk)
   );
