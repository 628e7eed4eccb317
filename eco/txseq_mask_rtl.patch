# -----------------------------------------------------------------------------
# txseq_mask_rtl.patch  Release 1.1 element mask, RTL change
# -----------------------------------------------------------------------------

--- a/rtl/txseq.sv
+++ b/rtl/txseq.sv
@@ -114,6 +114,7 @@
   logic [15:0] cfg_slow_part;
   logic [15:0] cfg_win_base;
   logic [15:0] cfg_win_step;
+  logic [63:0] cfg_elem_mask;
   logic        frame_start;
   logic        frame_busy;
   logic        drain_busy;
@@ -153,6 +154,7 @@
     .cfg_slow_part     (cfg_slow_part),
     .cfg_win_base      (cfg_win_base),
     .cfg_win_step      (cfg_win_step),
+    .cfg_elem_mask     (cfg_elem_mask),
     .frame_start       (frame_start),
     .frame_busy        (frame_busy),
     .law_ready         (law_ready),
@@ -425,6 +427,7 @@
     .wr_bank_free  (law_bank_free),
     .wr_open       (law_open),
     .wr_mode       (law_mode),
+    .wr_mask       (cfg_elem_mask),
     .wr_valid      (law_valid),
     .wr_element    (law_element),
     .wr_time       (law_time),
--- a/rtl/txseq_law_buffer.sv
+++ b/rtl/txseq_law_buffer.sv
@@ -11,6 +11,7 @@
   output logic        wr_bank_free,
   input  logic        wr_open,
   input  logic [1:0]  wr_mode,
+  input  logic [63:0] wr_mask,
   input  logic        wr_valid,
   input  logic [5:0]  wr_element,
   input  logic [16:0] wr_time,
@@ -85,6 +86,31 @@
   assign base_max = open_q ? 17'd0 : bank_max[fill_bank];
   assign base_min = open_q ? 17'h1FFFF : bank_min[fill_bank];
 
+  // Each bank keeps the element mask of its law. The mask registers cannot
+  // change while a frame runs, and a bank is opened only then, so the copy
+  // is the mask that stood at the frame's start.
+  logic [63:0] bank_mask [2];
+  logic [7:0]  bank_mask_clk [2];
+
+  for (genvar b = 0; b < 2; b++) begin : bank_mask_copy
+    for (genvar i = 0; i < 8; i++) begin : lane
+      txseq_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (open_q && (fill_bank == 1'(b))),
+        .test_enable (scan_en),
+        .gclk        (bank_mask_clk[b][i])
+      );
+
+      always_ff @(posedge bank_mask_clk[b][i] or negedge rst_n) begin
+        if (!rst_n) begin
+          bank_mask[b][8*i +: 8] <= 8'd0;
+        end else begin
+          bank_mask[b][8*i +: 8] <= wr_mask[8*i +: 8];
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (open_q) begin
       bank_mode[fill_bank] <= mode_q;
@@ -250,12 +276,14 @@
   logic [15:0] delay;
   logic        polarity;
   logic        enable;
+  logic        masked;
   logic [24:0] word;
 
   assign shot_mode  = bank_mode[drain_bank];
   assign minuend    = (shot_mode == MODE_HADAMARD) ? read_time : bank_max[drain_bank];
   assign subtrahend = (shot_mode == MODE_HADAMARD) ? bank_min[drain_bank] : read_time;
   assign spread     = minuend - subtrahend;
+  assign masked     = bank_mask[drain_bank][returned_element];
 
   always_comb begin
     delay    = spread[16] ? 16'hFFFF : spread[15:0];
@@ -269,7 +297,7 @@
     end
   end
 
-  assign word      = {&returned_element, enable, polarity, returned_element, delay};
+  assign word      = {&returned_element, enable && !masked, polarity, returned_element, delay};
   assign last_push = read_returned && (&returned_element);
   assign bank_done = last_push && ((shot_mode == MODE_FOCAL) || (&shot));
 
--- a/rtl/txseq_regs.sv
+++ b/rtl/txseq_regs.sv
@@ -33,6 +33,7 @@
   output logic [15:0] cfg_slow_part,
   output logic [15:0] cfg_win_base,
   output logic [15:0] cfg_win_step,
+  output logic [63:0] cfg_elem_mask,
   output logic        frame_start,
   input  logic        frame_busy,
   input  logic        law_ready,
@@ -55,8 +56,9 @@
   localparam logic [9:0] ADDR_FOC_N       = 10'h00D;
   localparam logic [9:0] ADDR_SLOWNESS    = 10'h00E;
   localparam logic [9:0] ADDR_WINDOW      = 10'h00F;
+  localparam logic [9:0] ADDR_ELEM_MASK   = 10'h010;
 
-  localparam logic [31:0] CAP_VALUE = {8'h01, 8'd16, 8'd64, 4'd0, 4'(COUPLANT_ENGINES)};
+  localparam logic [31:0] CAP_VALUE = {8'h02, 8'd16, 8'd64, 4'd0, 4'(COUPLANT_ENGINES)};
 
   // ==========================================================================
   // Request handshake
@@ -256,6 +258,44 @@
   end
 
   // ==========================================================================
+  // Element mask
+  // ==========================================================================
+
+  // The two mask words sit outside the 16-word map of release 1.0, which
+  // reads them as 0 and refuses them. They are decoded on their own, their
+  // read data is ORed onto the map's and their refusal replaces the map's.
+  logic       mask_selected;
+  logic       mask_write;
+  logic       mask_refused;
+  logic [7:0] mask_clk;
+
+  assign mask_selected = (access_addr[9:1] == ADDR_ELEM_MASK[9:1]);
+  assign mask_write    = write_access && mask_selected && !frame_busy;
+  assign mask_refused  = access_write && frame_busy;
+
+  // One clock gate a byte lane, opened by a write with that byte's strobe
+  for (genvar i = 0; i < 8; i++) begin : mask_gate
+    txseq_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (mask_write && (access_addr[0] == 1'(i / 4)) && access_strb[i % 4]),
+      .test_enable (scan_en),
+      .gclk        (mask_clk[i])
+    );
+
+    always_ff @(posedge mask_clk[i] or negedge rst_n) begin
+      if (!rst_n) begin
+        cfg_elem_mask[8*i +: 8] <= 8'd0;
+      end else begin
+        cfg_elem_mask[8*i +: 8] <= access_wdata[8*(i % 4) +: 8];
+      end
+    end
+  end
+
+  logic [31:0] mask_read_value;
+
+  assign mask_read_value = (mask_selected && !access_write) ? cfg_elem_mask[32*access_addr[0] +: 32] : 32'd0;
+
+  // ==========================================================================
   // Frame start and status flags
   // ==========================================================================
 
@@ -315,8 +355,8 @@
   );
 
   always_ff @(posedge result_clk) begin
-    apb_rdata <= read_value;
-    apb_err   <= refused;
+    apb_rdata <= read_value | mask_read_value;
+    apb_err   <= mask_selected ? mask_refused : refused;
   end
 
 endmodule
