# -----------------------------------------------------------------------------
# txseq_dbuf_port_by_element.patch  Deliberate test bug: ports alternate by element
# -----------------------------------------------------------------------------

--- a/rtl/txseq_mbist.sv
+++ b/rtl/txseq_mbist.sv
@@ -60,7 +60,7 @@
   // starting on port A in ascending elements and on port B in descending
   // ones, so every cell is read as 0 and as 1 through each port.
   function automatic logic port_of(input position_t at);
-    return at.step[0] ^ descending(at.element);
+    return at.element[0];
   endfunction
 
   function automatic logic [2:0] last_step(input logic [3:0] element);
@@ -291,7 +291,7 @@
     end
 
     assign failed[m] = failed_q;
-    assign result[m] = {failed_q, 2'd0, (m == SURFACE) && descending(element_q), element_q, 2'd0, bit_q, 8'd0, address_q};
+    assign result[m] = {failed_q, 2'd0, (m == SURFACE) && element_q[0], element_q, 2'd0, bit_q, 8'd0, address_q};
   end
 
   assign status = {14'd0, failed, 5'd0, done && (|failed), done, running};
