# -----------------------------------------------------------------------------
# txseq_dbuf_load_gate_open.patch  Deliberate test bug: load timing held at 1
# -----------------------------------------------------------------------------

--- a/rtl/txseq_seq.sv
+++ b/rtl/txseq_seq.sv
@@ -908,7 +908,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       load_first  <= 1'b0;
-      load_timing <= 1'b0;
+      load_timing <= 1'b1;
     end else begin
       if (load_go && focal) begin
         load_first <= 1'b1;
@@ -920,7 +920,7 @@
         load_first  <= 1'b0;
         load_timing <= 1'b1;
       end else if (load_end) begin
-        load_timing <= 1'b0;
+        load_timing <= 1'b1;
       end
     end
   end
