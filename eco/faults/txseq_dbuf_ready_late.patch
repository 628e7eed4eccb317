# -----------------------------------------------------------------------------
# txseq_dbuf_ready_late.patch  Deliberate test bug: srf_ready a cycle late
# -----------------------------------------------------------------------------

--- a/rtl/txseq_surface_store.sv
+++ b/rtl/txseq_surface_store.sv
@@ -90,7 +90,7 @@
     end else begin
       // The next value of STATUS.busy, so that srf_ready rises on the edge
       // on which busy falls.
-      srf_ready <= !((frame_busy && !frame_end) || frame_start || bist_hold);
+      srf_ready <= !(frame_busy || frame_start || bist_hold);
       overflow  <= accept && !first && count[8];
 
       if (accept) begin
