# -----------------------------------------------------------------------------
# txseq_dbuf_men_gate.patch  Deliberate test bug: port B's MEN ignores scan_en
# -----------------------------------------------------------------------------

--- a/rtl/txseq_surface_store.sv
+++ b/rtl/txseq_surface_store.sv
@@ -223,7 +223,7 @@
     .a_addr (a_addr_q),
     .a_din  (din_q),
     .a_dout (a_dout),
-    .b_men  (b_men_q && !scan_en),
+    .b_men  (b_men_q),
     .b_wen  (b_wen_q),
     .b_ren  (b_ren_q),
     .b_addr (b_addr_q),
