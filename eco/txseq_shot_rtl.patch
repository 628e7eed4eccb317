# -----------------------------------------------------------------------------
# txseq_shot_rtl.patch  Release 1.3 shot index, RTL change (after the release 1.1 patches)
# -----------------------------------------------------------------------------

--- a/rtl/txseq_law_buffer.sv
+++ b/rtl/txseq_law_buffer.sv
@@ -209,6 +209,23 @@
     end
   end
 
+  // Index of the shot at the port (release 1.3). The shot counter moves on
+  // when the last word of a shot is read from the law store, while words of
+  // that shot may still wait in the queue and the port register. A trigger
+  // is taken only while the drain is idle, so a copy loaded while the drain
+  // is idle holds the index of the shot from its trigger to its last word.
+  // The copy runs on the free clk: the drain clock has no edge while the
+  // drain is idle.
+  logic [5:0] port_shot;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      port_shot <= 6'd0;
+    end else if (!drain_busy) begin
+      port_shot <= shot;
+    end
+  end
+
   // ==========================================================================
   // Law memory
   // ==========================================================================
@@ -363,7 +380,7 @@
     end
   end
 
-  assign pul_data = {7'd0, port_word};
+  assign pul_data = {1'b0, port_shot, port_word};
 
   // ==========================================================================
   // Status
--- a/rtl/txseq_regs.sv
+++ b/rtl/txseq_regs.sv
@@ -58,7 +58,8 @@
   localparam logic [9:0] ADDR_WINDOW      = 10'h00F;
   localparam logic [9:0] ADDR_ELEM_MASK   = 10'h010;
 
-  localparam logic [31:0] CAP_VALUE = {8'h02, 8'd16, 8'd64, 4'd0, 4'(COUPLANT_ENGINES)};
+  // Version 0x03: release 1.3, the shot index in the law word.
+  localparam logic [31:0] CAP_VALUE = {8'h03, 8'd16, 8'd64, 4'd0, 4'(COUPLANT_ENGINES)};
 
   // ==========================================================================
   // Request handshake
