# -----------------------------------------------------------------------------
# txseq_bist_idle_select.patch  Deliberate test bug: inverted strip address bit 0 select
# -----------------------------------------------------------------------------

--- a/rtl/txseq_table.sv
+++ b/rtl/txseq_table.sv
@@ -188,7 +188,8 @@
     );
 
     always_ff @(posedge addr_clk) begin
-      addr_q <= test_select ? test_address : wr_valid[k] ? wr_addr[k] : rd_addr;
+      addr_q[7:1] <= test_select ? test_address[7:1] : wr_valid[k] ? wr_addr[k][7:1] : rd_addr[7:1];
+      addr_q[0]   <= !test_select ? test_address[0] : wr_valid[k] ? wr_addr[k][0] : rd_addr[0];
     end
 
     // The lane register holds the even and the odd bits of each lane apart,
