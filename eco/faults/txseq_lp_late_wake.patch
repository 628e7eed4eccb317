# -----------------------------------------------------------------------------
# txseq_lp_late_wake.patch  Deliberate test bug: column load wakes a cycle late
# -----------------------------------------------------------------------------

--- a/rtl/txseq_seq.sv
+++ b/rtl/txseq_seq.sv
@@ -151,7 +151,7 @@
       FOCAL: begin
         if (compare_running && last_row && !last_point) begin
           column_step = (compare_count == 8'(COLUMN_COUNT));
-          load_go     = (compare_count == 8'(LOAD_COUNT));
+          load_go     = (compare_count == 8'(LOAD_COUNT + 1));
         end
         if (compare_running && !last_point && compare_count == 8'(FILL_COUNT)) begin
           fill_go   = 1'b1;
