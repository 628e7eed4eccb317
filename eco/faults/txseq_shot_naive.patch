# -----------------------------------------------------------------------------
# txseq_shot_naive.patch  Deliberate test bug: read-side shot counter on the port
# -----------------------------------------------------------------------------

--- a/rtl/txseq_law_buffer.sv
+++ b/rtl/txseq_law_buffer.sv
@@ -380,7 +380,7 @@
     end
   end
 
-  assign pul_data = {1'b0, port_shot, port_word};
+  assign pul_data = {1'b0, shot, port_word};
 
   // ==========================================================================
   // Status
