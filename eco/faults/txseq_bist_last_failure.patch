# -----------------------------------------------------------------------------
# txseq_bist_last_failure.patch  Deliberate test bug: results keep the last failure
# -----------------------------------------------------------------------------

--- a/rtl/txseq_mbist.sv
+++ b/rtl/txseq_mbist.sv
@@ -231,7 +231,7 @@
     logic [7:0] address_q;
 
     // First failing read only
-    assign record = behind[REPORT_DELAY] && fail[m] && !failed[m];
+    assign record = behind[REPORT_DELAY] && fail[m];
 
     txseq_clock_gate u_result_gate (
       .clk         (clk),
