# -----------------------------------------------------------------------------
# txseq_dbuf_bank_select.patch  Deliberate test bug: index 0 lanes read the other bank
# -----------------------------------------------------------------------------

--- a/rtl/txseq_table.sv
+++ b/rtl/txseq_table.sv
@@ -330,7 +330,7 @@
   // ==========================================================================
 
   for (genvar k = 0; k < 4; k++) begin : select
-    assign out_data[k] = out_bank[k] ? captured[1][k] : captured[0][k];
+    assign out_data[k] = (out_bank[k] ^ (k == 0)) ? captured[1][k] : captured[0][k];
   end
 
   // The lanes never read the bank that the load writes.
