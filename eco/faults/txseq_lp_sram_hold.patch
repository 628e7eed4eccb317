# -----------------------------------------------------------------------------
# txseq_lp_sram_hold.patch  Deliberate test bug: surface SRAM address held one cycle
# -----------------------------------------------------------------------------

--- a/rtl/txseq_surface_store.sv
+++ b/rtl/txseq_surface_store.sv
@@ -108,9 +108,14 @@
     end
   end
 
+  logic        addr_held_q;
+
   always_ff @(posedge clk) begin
+    addr_held_q <= store_point && !addr_held_q;
     if (store_point) begin
-      addr_q <= first ? 8'd0 : count[7:0];
+      if (!addr_held_q) begin
+        addr_q <= first ? 8'd0 : count[7:0];
+      end
       din_q  <= srf_data;
     end else if (couplant_valid) begin
       addr_q <= couplant_index;
