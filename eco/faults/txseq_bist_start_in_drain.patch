# -----------------------------------------------------------------------------
# txseq_bist_start_in_drain.patch  Deliberate test bug: a start taken while a shot drains
# -----------------------------------------------------------------------------

--- a/rtl/txseq_regs.sv
+++ b/rtl/txseq_regs.sv
@@ -342,7 +342,7 @@
   // cycle after busy falls and before law_ready rises. srf_loading covers a
   // point accepted in this cycle, since any point accepted while no surface
   // loads is the first of a new one.
-  assign bist_allowed = !frame_busy && !srf_loading && !law_ready && !drain_busy && law_idle
+  assign bist_allowed = !frame_busy && !srf_loading && !law_ready
                         && !bist_running && !test_mode;
   assign bist_start   = write_access && bist_ctrl && start_requested && bist_allowed;
   assign bist_refused = access_write && (bist_ctrl ? start_requested && !bist_allowed : 1'b1);
