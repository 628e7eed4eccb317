diff -ruN a/rtl/txseq.sv b/rtl/txseq.sv
--- a/rtl/txseq.sv
+++ b/rtl/txseq.sv
@@ -133,10 +133,10 @@
   logic             bist_hold;
   logic             bist_open;
   mbist_command_t   bist_command;
-  logic [5:0]       bist_fail;
-  logic [5:0][5:0]  bist_bit;
+  logic [9:0]       bist_fail;
+  logic [9:0][5:0]  bist_bit;
   logic [31:0]      bist_status;
-  logic [5:0][31:0] bist_result;
+  logic [9:0][31:0] bist_result;
 
   txseq_regs #(
     .COUPLANT_ENGINES (COUPLANT_ENGINES)
@@ -190,7 +190,8 @@
   // Memory self-test
   // ==========================================================================
 
-  // Macros 0 to 3 are the strips, 4 the surface store and 5 the law buffer.
+  // Macros 0 to 3 are bank 0's strips, 4 the surface store, 5 the law
+  // buffer and 6 to 9 bank 1's strips.
   txseq_mbist u_mbist (
     .clk       (clk),
     .rst_n     (core_rst_n),
@@ -236,7 +237,8 @@
   logic        part_fetch_grant;
   logic        part_point_valid;
   logic [5:0]  part_point_tag;
-  logic [31:0] surface_point;
+  logic [31:0] couplant_point;
+  logic [31:0] part_point;
 
   txseq_surface_store u_surface (
     .clk                  (clk),
@@ -264,7 +266,8 @@
     .part_grant           (part_fetch_grant),
     .part_point_valid     (part_point_valid),
     .part_point_tag       (part_point_tag),
-    .point                (surface_point),
+    .couplant_point       (couplant_point),
+    .part_point           (part_point),
     .bist_start           (bist_start),
     .bist_hold            (bist_hold),
     .bist_open            (bist_open),
@@ -278,10 +281,12 @@
   // ==========================================================================
 
   logic [3:0]       table_wr_valid;
+  logic             table_wr_bank;
   logic [3:0][7:0]  table_wr_addr;
   logic [3:0][1:0]  table_wr_lane;
   logic [3:0][15:0] table_wr_time;
   logic             table_rd_valid;
+  logic             table_rd_bank;
   logic [7:0]       table_rd_addr;
   logic [12:0]      table_rd_tag;
   logic             fill_valid;
@@ -334,12 +339,15 @@
     .part_fetch_grant     (part_fetch_grant),
     .part_point_valid     (part_point_valid),
     .part_point_tag       (part_point_tag),
-    .point                (surface_point),
+    .couplant_point       (couplant_point),
+    .part_point           (part_point),
     .table_wr_valid       (table_wr_valid),
+    .table_wr_bank        (table_wr_bank),
     .table_wr_addr        (table_wr_addr),
     .table_wr_lane        (table_wr_lane),
     .table_wr_time        (table_wr_time),
     .table_rd_valid       (table_rd_valid),
+    .table_rd_bank        (table_rd_bank),
     .table_rd_addr        (table_rd_addr),
     .table_rd_tag         (table_rd_tag),
     .fill_valid           (fill_valid),
@@ -375,10 +383,12 @@
     .scan_en      (scan_en),
     .test_mode    (test_mode),
     .wr_valid     (table_wr_valid),
+    .wr_bank      (table_wr_bank),
     .wr_addr      (table_wr_addr),
     .wr_lane      (table_wr_lane),
     .wr_time      (table_wr_time),
     .rd_valid     (table_rd_valid),
+    .rd_bank      (table_rd_bank),
     .rd_addr      (table_rd_addr),
     .rd_tag       (table_rd_tag),
     .next_valid   (next_leg_valid),
@@ -388,8 +398,8 @@
     .out_data     (leg_data),
     .bist_open    (bist_open),
     .bist_command (bist_command),
-    .bist_fail    (bist_fail[3:0]),
-    .bist_bit     (bist_bit[3:0])
+    .bist_fail    ({bist_fail[9:6], bist_fail[3:0]}),
+    .bist_bit     ({bist_bit[9:6], bist_bit[3:0]})
   );
 
   // ==========================================================================
@@ -547,12 +557,26 @@
   // Self-test checks
   // ==========================================================================
 
-  // Every select stays on the function while no test runs.
-  select_idle : assert property (@(posedge clk) disable iff (!core_rst_n)
-    !bist_running |->
-    !(u_table.strip[0].test_select || u_table.strip[1].test_select ||
-      u_table.strip[2].test_select || u_table.strip[3].test_select ||
-      u_surface.test_select || u_law.test_select));
+  // Every select stays on the function while no test runs. The collars
+  // keep their power-up contents until the first edge of the reset.
+`ifndef SYNTHESIS
+  bit reset_seen = 1'b0;
+
+  always @(negedge core_rst_n) begin
+    reset_seen <= 1'b1;
+  end
+
+  logic [1:0][3:0] strip_selects;
+
+  for (genvar b = 0; b < 2; b++) begin : bank_selects
+    for (genvar k = 0; k < 4; k++) begin : strip_select
+      assign strip_selects[b][k] = u_table.bank[b].strip[k].test_select;
+    end
+  end
+
+  select_idle : assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
+    !bist_running |-> !((|strip_selects) || u_surface.test_select || u_law.test_select));
+`endif
 
   // No functional access is offered to a macro while a test runs.
   function_quiet : assert property (@(posedge clk) disable iff (!core_rst_n)
diff -ruN a/rtl/txseq_law_buffer.sv b/rtl/txseq_law_buffer.sv
--- a/rtl/txseq_law_buffer.sv
+++ b/rtl/txseq_law_buffer.sv
@@ -309,11 +309,13 @@
     .open      (bist_open),
     .command   (bist_command),
     .select    (collar_select),
+    .port      (),
     .write     (collar_write),
     .address   (collar_address),
     .data      (collar_data),
     .mask      (),
     .capture   (read_time),
+    .capture_b ('0),
     .fail      (bist_fail),
     .fail_bit  (bist_bit)
   );
@@ -370,9 +372,10 @@
   assign sram_addr = test_select ? test_address_q :
                      write_q ? {fill_bank, 1'b0, element_q} : {drain_bank, 1'b0, issue_element[5:0]};
 
+  // Scan shift must neither write nor read the macro.
   txseq_sram_256x32 u_sram (
     .clk  (clk),
-    .men  (test_select || write_q || issue),
+    .men  ((test_select || write_q || issue) && !scan_en),
     .wen  (test_select ? test_write_q : write_q),
     .ren  (test_select ? !test_write_q : issue),
     .addr (sram_addr),
diff -ruN a/rtl/txseq_mbist.sv b/rtl/txseq_mbist.sv
--- a/rtl/txseq_mbist.sv
+++ b/rtl/txseq_mbist.sv
@@ -16,11 +16,11 @@
   output logic            open,
   output mbist_command_t  command,
 
-  input  logic [5:0]      fail,
-  input  logic [5:0][5:0] fail_bit,
+  input  logic [9:0]       fail,
+  input  logic [9:0][5:0]  fail_bit,
 
-  output logic [31:0]     status,
-  output logic [5:0][31:0] result
+  output logic [31:0]      status,
+  output logic [9:0][31:0] result
 );
 
   // ==========================================================================
@@ -207,11 +207,13 @@
   always_comb begin
     command              = '0;
     command.active       = lead_valid && !test_mode;
+    command.port         = lead.element[0];
     command.write        = command.active && lead_op.write;
     command.address      = lead.address;
     command.data         = lead_op.data;
     command.mask         = lead_op.mask;
     command.check        = behind[COMPARE_DELAY] && !compare_op.write && !test_mode;
+    command.check_port   = compare.element[0];
     command.expect_strip = compare_op.expect_strip;
     command.expect_word  = compare_op.expect_word;
   end
@@ -220,9 +222,14 @@
   // Results
   // ==========================================================================
 
-  logic [5:0] failed;
+  // Macro 4, the two-port surface store, reports the port of its first
+  // failure, which is the parity of the element.
+  localparam int MACROS  = 10;
+  localparam int SURFACE = 4;
 
-  for (genvar m = 0; m < 6; m++) begin : macro
+  logic [MACROS-1:0] failed;
+
+  for (genvar m = 0; m < MACROS; m++) begin : macro
     logic       record;
     logic       result_clk;
     logic       failed_q;
@@ -260,20 +267,28 @@
     end
 
     assign failed[m] = failed_q;
-    assign result[m] = {failed_q, 3'd0, element_q, 2'd0, bit_q, 8'd0, address_q};
+    assign result[m] = {failed_q, 2'd0, (m == SURFACE) && element_q[0], element_q, 2'd0, bit_q, 8'd0, address_q};
   end
 
-  assign status = {18'd0, failed, 5'd0, done && (|failed), done, running};
+  assign status = {14'd0, failed, 5'd0, done && (|failed), done, running};
 
   // ==========================================================================
   // Checks
   // ==========================================================================
 
+`ifndef SYNTHESIS
+  bit reset_seen = 1'b0;
+
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
+  end
+
   // A collar reports only reads that the report copy names.
-  fail_named : assert property (@(posedge clk) disable iff (!rst_n)
+  fail_named : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     (|fail) && running |-> behind[REPORT_DELAY] && !report_op.write);
 
-  start_idle : assert property (@(posedge clk) disable iff (!rst_n)
+  start_idle : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     start |-> !running && !test_mode);
+`endif
 
 endmodule
diff -ruN a/rtl/txseq_mbist_collar.sv b/rtl/txseq_mbist_collar.sv
--- a/rtl/txseq_mbist_collar.sv
+++ b/rtl/txseq_mbist_collar.sv
@@ -6,7 +6,8 @@
   import txseq_pkg::*;
 #(
   parameter int WIDTH  = 64,
-  parameter bit MASKED = 1'b1
+  parameter bit MASKED = 1'b1,
+  parameter bit DUAL   = 1'b0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -17,12 +18,14 @@
   input  mbist_command_t   command,
 
   output logic             select,
+  output logic             port,
   output logic             write,
   output logic [7:0]       address,
   output logic [1:0]       data,
   output logic [1:0]       mask,
 
   input  logic [WIDTH-1:0] capture,
+  input  logic [WIDTH-1:0] capture_b,
   output logic             fail,
   output logic [5:0]       fail_bit
 );
@@ -61,6 +64,20 @@
     expect_q <= MASKED ? command.expect_strip : command.expect_word;
   end
 
+  // A two-port macro takes each element on the port that the command
+  // names, and its compare reads that port's capture register.
+  logic check_port_q;
+
+  if (DUAL) begin : port_stage
+    always_ff @(posedge collar_clk) begin
+      port         <= command.port;
+      check_port_q <= command.check_port;
+    end
+  end else begin : port_tied
+    assign port         = 1'b0;
+    assign check_port_q = 1'b0;
+  end
+
   if (MASKED) begin : mask_stage
     always_ff @(posedge collar_clk) begin
       mask <= command.mask;
@@ -83,7 +100,7 @@
   logic [WIDTH-1:0] expected;
   logic [WIDTH-1:0] mismatch;
 
-  assign observed = capture & {WIDTH{check_q}};
+  assign observed = (check_port_q ? capture_b : capture) & {WIDTH{check_q}};
 
   for (genvar i = 0; i < WIDTH; i++) begin : pattern
     assign expected[i] = expect_q[i % 2];
@@ -123,11 +140,21 @@
   // Checks
   // ==========================================================================
 
+  // Registers behind a shut gate keep their power-up contents until the
+  // first edge of the reset, so these checks start there.
+`ifndef SYNTHESIS
+  bit reset_seen = 1'b0;
+
+  always @(negedge rst_n) begin
+    reset_seen <= 1'b1;
+  end
+
   // The stage empties before its gate shuts.
-  select_closed : assert property (@(posedge clk) disable iff (!rst_n)
+  select_closed : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     !open |-> !active_q && !write);
 
-  compare_isolated : assert property (@(posedge clk) disable iff (!rst_n)
+  compare_isolated : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
     !open |-> (observed == '0));
+`endif
 
 endmodule
diff -ruN a/rtl/txseq_pkg.sv b/rtl/txseq_pkg.sv
--- a/rtl/txseq_pkg.sv
+++ b/rtl/txseq_pkg.sv
@@ -11,14 +11,17 @@
   localparam logic [1:0] MODE_HADAMARD = 2'd2;
 
   // Self-test command from txseq_mbist to every collar. Two-bit patterns
-  // are {odd bits, even bits} of the word.
+  // are {odd bits, even bits} of the word. The two-port surface store runs
+  // even elements on port A and odd ones on port B.
   typedef struct packed {
     logic       active;
+    logic       port;
     logic       write;
     logic [7:0] address;
     logic [1:0] data;
     logic [1:0] mask;
     logic       check;
+    logic       check_port;
     logic [1:0] expect_strip;
     logic [1:0] expect_word;
   } mbist_command_t;
diff -ruN a/rtl/txseq_regs.sv b/rtl/txseq_regs.sv
--- a/rtl/txseq_regs.sv
+++ b/rtl/txseq_regs.sv
@@ -49,7 +49,7 @@
   output logic        bist_start,
   input  logic        bist_running,
   input  logic [31:0] bist_status,
-  input  logic [5:0][31:0] bist_result   // strips 0 to 3, surface store, law buffer
+  input  logic [9:0][31:0] bist_result   // bank 0 strips, surface store, law buffer, bank 1 strips
 );
 
   // Word addresses
@@ -67,8 +67,8 @@
   localparam logic [9:0] ADDR_BIST_STATUS = 10'h013;
   localparam logic [9:0] ADDR_BIST_RESULT = 10'h014;
 
-  // Version 0x04: release 1.6, the memory self-test.
-  localparam logic [31:0] CAP_VALUE = {8'h04, 8'd16, 8'd64, 4'd0, 4'(COUPLANT_ENGINES)};
+  // Version 0x05: release 1.7, the banked table (bit 4).
+  localparam logic [31:0] CAP_VALUE = {8'h05, 8'd16, 8'd64, 4'd1, 4'(COUPLANT_ENGINES)};
 
   // ==========================================================================
   // Request handshake
@@ -323,20 +323,20 @@
   // Self-test registers
   // ==========================================================================
 
-  // BIST_CTRL, BIST_STATUS and the six results follow the mask words, and
+  // BIST_CTRL, BIST_STATUS and the ten results follow the mask words, and
   // are decoded on their own as those are.
   logic        bist_selected;
   logic        bist_ctrl;
   logic        bist_status_selected;
-  logic [2:0]  bist_macro;
+  logic [3:0]  bist_macro;
   logic        bist_allowed;
   logic        bist_refused;
   logic [31:0] bist_read_value;
 
-  assign bist_selected        = (access_addr >= ADDR_BIST_CTRL) && (access_addr < ADDR_BIST_RESULT + 10'd6);
+  assign bist_selected        = (access_addr >= ADDR_BIST_CTRL) && (access_addr < ADDR_BIST_RESULT + 10'd10);
   assign bist_ctrl            = (access_addr == ADDR_BIST_CTRL);
   assign bist_status_selected = (access_addr == ADDR_BIST_STATUS);
-  assign bist_macro           = 3'(access_addr - ADDR_BIST_RESULT);
+  assign bist_macro           = 4'(access_addr - ADDR_BIST_RESULT);
 
   // law_idle also holds while the last law of a frame is closed, in the
   // cycle after busy falls and before law_ready rises. srf_loading covers a
diff -ruN a/rtl/txseq_seq.sv b/rtl/txseq_seq.sv
--- a/rtl/txseq_seq.sv
+++ b/rtl/txseq_seq.sv
@@ -43,13 +43,16 @@
   input  logic              part_fetch_grant,
   input  logic              part_point_valid,
   input  logic [5:0]        part_point_tag,
-  input  logic [31:0]       point,
+  input  logic [31:0]       couplant_point,
+  input  logic [31:0]       part_point,
 
   output logic [3:0]        table_wr_valid,
+  output logic              table_wr_bank,
   output logic [3:0][7:0]   table_wr_addr,
   output logic [3:0][1:0]   table_wr_lane,
   output logic [3:0][15:0]  table_wr_time,
   output logic              table_rd_valid,
+  output logic              table_rd_bank,
   output logic [7:0]        table_rd_addr,
   output logic [12:0]       table_rd_tag,
 
@@ -543,7 +546,7 @@
     );
 
     always_ff @(posedge next_point_clk) begin
-      next_point <= point;
+      next_point <= couplant_point;
     end
 
     // Position and point registers run only while a load or source runs.
@@ -631,7 +634,7 @@
 
     next_point_held : assert property (@(posedge clk) disable iff (!rst_n)
       !u_next_point_gate.enable |->
-      (((couplant_point_valid && couplant_point_tag == 2'(i)) ? point : next_point) === next_point));
+      (((couplant_point_valid && couplant_point_tag == 2'(i)) ? couplant_point : next_point) === next_point));
 
     point_xz_held : assert property (@(posedge clk) disable iff (!rst_n)
       !(u_gate.enable && u_point_gate.enable) |->
@@ -846,8 +849,8 @@
     .rst_n     (rst_n),
     .scan_en   (scan_en),
     .in_valid  (part_point_valid),
-    .a_x       ({point[31:16], 2'b00}),
-    .a_z       ({point[15:0], 2'b00}),
+    .a_x       ({part_point[31:16], 2'b00}),
+    .a_z       ({part_point[15:0], 2'b00}),
     .b_x       (focal_x[23:6]),
     .b_z       (focal_z[23:6]),
     .slowness  (cfg_slow_part),
@@ -920,6 +923,25 @@
     end
   end
 
+  // Banks alternate by column: each load goes to the bank that the
+  // column before it did not read.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      table_wr_bank <= 1'b0;
+      table_rd_bank <= 1'b0;
+    end else if (state == IDLE) begin
+      table_wr_bank <= 1'b0;
+      table_rd_bank <= 1'b0;
+    end else begin
+      if (load_go && focal && state == FOCAL) begin
+        table_wr_bank <= !table_rd_bank;
+      end
+      if (compare_start) begin
+        table_rd_bank <= table_wr_bank;
+      end
+    end
+  end
+
   assign table_rd_valid = compare_running;
   assign table_rd_addr  = compare_count;
   assign table_rd_tag   = {compare_count[7:2], beat, beat_limit};
diff -ruN a/rtl/txseq_sram_2p_256x32.sv b/rtl/txseq_sram_2p_256x32.sv
--- a/rtl/txseq_sram_2p_256x32.sv
+++ b/rtl/txseq_sram_2p_256x32.sv
@@ -0,0 +1,62 @@
+// ----------------------------------------------------------------------------
+// txseq_sram_2p_256x32.sv  Two-port 256x32 SRAM macro wrapper
+// ----------------------------------------------------------------------------
+
+module txseq_sram_2p_256x32 (
+  input  logic        clk,
+
+  input  logic        a_men,
+  input  logic        a_wen,
+  input  logic        a_ren,
+  input  logic [7:0]  a_addr,
+  input  logic [31:0] a_din,
+  output logic [31:0] a_dout,
+
+  input  logic        b_men,
+  input  logic        b_wen,
+  input  logic        b_ren,
+  input  logic [7:0]  b_addr,
+  input  logic [31:0] b_din,
+  output logic [31:0] b_dout
+);
+
+  // The macro documentation requires A_DLY and B_DLY tied high. Both ports
+  // run on the core clock and write whole words.
+  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (a_men),
+    .A_WEN       (a_wen),
+    .A_REN       (a_ren),
+    .A_ADDR      (a_addr),
+    .A_DIN       (a_din),
+    .A_DLY       (1'b1),
+    .A_DOUT      (a_dout),
+    .A_BM        ('1),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (8'd0),
+    .A_BIST_DIN  ('0),
+    .A_BIST_BM   ('0),
+    .B_CLK       (clk),
+    .B_MEN       (b_men),
+    .B_WEN       (b_wen),
+    .B_REN       (b_ren),
+    .B_ADDR      (b_addr),
+    .B_DIN       (b_din),
+    .B_DLY       (1'b1),
+    .B_DOUT      (b_dout),
+    .B_BM        ('1),
+    .B_BIST_CLK  (1'b0),
+    .B_BIST_EN   (1'b0),
+    .B_BIST_MEN  (1'b0),
+    .B_BIST_WEN  (1'b0),
+    .B_BIST_REN  (1'b0),
+    .B_BIST_ADDR (8'd0),
+    .B_BIST_DIN  ('0),
+    .B_BIST_BM   ('0)
+  );
+
+endmodule
diff -ruN a/rtl/txseq_surface_store.sv b/rtl/txseq_surface_store.sv
--- a/rtl/txseq_surface_store.sv
+++ b/rtl/txseq_surface_store.sv
@@ -36,7 +36,8 @@
   output logic        part_point_valid,
   output logic [5:0]  part_point_tag,
 
-  output logic [31:0] point,
+  output logic [31:0] couplant_point,
+  output logic [31:0] part_point,
 
   input  logic           bist_start,
   input  logic           bist_hold,
@@ -113,86 +114,121 @@
   assign loading = loading_q || first;
 
   // ==========================================================================
-  // Port arbitration and pin registers
+  // Port pin registers
   // ==========================================================================
 
-  // Writes happen only while no frame runs and reads only while one does.
-  // Couplant fetches never wait, so their latency is fixed, and part reads
-  // take the cycles left over.
-  assign part_grant = part_valid && !couplant_valid;
-
-  logic        men_q;
-  logic        wen_q;
-  logic        ren_q;
-  logic [7:0]  addr_q;
-  logic [31:0] din_q;
-  logic        access;
+  // Port A takes the stream writes, which come only while no frame runs,
+  // and the part engine's reads, which come only while one does. Port B
+  // takes the couplant engines' reads, so neither reader waits.
+  assign part_grant = part_valid;
 
   // Self-test collar
   logic       test_select;
+  logic       test_port;
   logic       test_write;
   logic [7:0] test_address;
   logic [1:0] test_data;
+  logic       test_a;
+  logic       test_b;
+
+  assign test_a = test_select && !test_port;
+  assign test_b = test_select && test_port;
 
-  assign access = store_point || couplant_valid || part_valid;
+  logic        a_men_q;
+  logic        a_wen_q;
+  logic        a_ren_q;
+  logic [7:0]  a_addr_q;
+  logic        b_men_q;
+  logic        b_wen_q;
+  logic        b_ren_q;
+  logic [7:0]  b_addr_q;
+  logic [31:0] din_q;
+  logic        a_access;
+
+  assign a_access = store_point || part_valid;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      men_q <= 1'b0;
-      wen_q <= 1'b0;
-      ren_q <= 1'b0;
+      a_men_q <= 1'b0;
+      a_wen_q <= 1'b0;
+      a_ren_q <= 1'b0;
+      b_men_q <= 1'b0;
+      b_wen_q <= 1'b0;
+      b_ren_q <= 1'b0;
     end else begin
-      men_q <= test_select || access;
-      wen_q <= test_select ? test_write : store_point;
-      ren_q <= test_select ? !test_write : !store_point && (couplant_valid || part_valid);
+      a_men_q <= test_a || a_access;
+      a_wen_q <= test_a ? test_write : store_point;
+      a_ren_q <= test_a ? !test_write : !store_point && part_valid;
+      b_men_q <= test_b || couplant_valid;
+      b_wen_q <= test_b && test_write;
+      b_ren_q <= test_b ? !test_write : couplant_valid;
     end
   end
 
   // Pin registers load only on an access, as the mux of release 1.3 did.
-  logic addr_clk;
+  // Both ports share the data register, since only port A writes in
+  // function and the test writes one port at a time.
+  logic a_addr_clk;
+  logic b_addr_clk;
   logic din_clk;
 
   txseq_clock_gate u_addr_gate (
     .clk         (clk),
-    .enable      (test_select || access),
+    .enable      (test_a || a_access),
+    .test_enable (scan_en),
+    .gclk        (a_addr_clk)
+  );
+
+  txseq_clock_gate u_b_addr_gate (
+    .clk         (clk),
+    .enable      (test_b || couplant_valid),
     .test_enable (scan_en),
-    .gclk        (addr_clk)
+    .gclk        (b_addr_clk)
   );
 
   txseq_clock_gate u_din_gate (
-    .clk         (addr_clk),
+    .clk         (clk),
     .enable      (test_select ? test_write : store_point),
     .test_enable (scan_en),
     .gclk        (din_clk)
   );
 
-  always_ff @(posedge addr_clk) begin
-    if (test_select) begin
-      addr_q <= test_address;
+  always_ff @(posedge a_addr_clk) begin
+    if (test_a) begin
+      a_addr_q <= test_address;
     end else if (store_point) begin
-      addr_q <= first ? 8'd0 : count[7:0];
-    end else if (couplant_valid) begin
-      addr_q <= couplant_index;
+      a_addr_q <= first ? 8'd0 : count[7:0];
     end else begin
-      addr_q <= part_index;
+      a_addr_q <= part_index;
     end
   end
 
+  always_ff @(posedge b_addr_clk) begin
+    b_addr_q <= test_b ? test_address : couplant_index;
+  end
+
   always_ff @(posedge din_clk) begin
     din_q <= test_select ? {16{test_data}} : srf_data;
   end
 
-  logic [31:0] dout;
+  logic [31:0] a_dout;
+  logic [31:0] b_dout;
 
-  txseq_sram_256x32 u_sram (
-    .clk  (clk),
-    .men  (men_q),
-    .wen  (wen_q),
-    .ren  (ren_q),
-    .addr (addr_q),
-    .din  (din_q),
-    .bm   ('1),
-    .dout (dout)
+  // Scan shift must neither write nor read the macro.
+  txseq_sram_2p_256x32 u_sram (
+    .clk    (clk),
+    .a_men  (a_men_q && !scan_en),
+    .a_wen  (a_wen_q),
+    .a_ren  (a_ren_q),
+    .a_addr (a_addr_q),
+    .a_din  (din_q),
+    .a_dout (a_dout),
+    .b_men  (b_men_q && !scan_en),
+    .b_wen  (b_wen_q),
+    .b_ren  (b_ren_q),
+    .b_addr (b_addr_q),
+    .b_din  (din_q),
+    .b_dout (b_dout)
   );
 
   // ==========================================================================
@@ -235,30 +271,46 @@
     part_point_tag     <= part_dout_tag;
   end
 
-  // The macro output changes only after a read, so point loads only in the
-  // cycle after one, a test read included. dout_new has no reset so that a read caught by a core
-  // reset is still copied, as the free-running register of release 1.3 did.
-  logic dout_new;
+  // A macro output changes only after a read, so each port's point loads
+  // only in the cycle after one, a test read included. The flags have no
+  // reset so that a read caught by a core reset is still copied, as the
+  // free-running register of release 1.3 did.
+  logic a_dout_new;
+  logic b_dout_new;
   logic point_clk;
+  logic b_point_clk;
 
   always_ff @(posedge clk) begin
-    dout_new <= ren_q;
+    a_dout_new <= a_ren_q;
+    b_dout_new <= b_ren_q;
   end
 
   txseq_clock_gate u_point_gate (
     .clk         (clk),
-    .enable      (dout_new),
+    .enable      (a_dout_new),
     .test_enable (scan_en),
     .gclk        (point_clk)
   );
 
+  txseq_clock_gate u_b_point_gate (
+    .clk         (clk),
+    .enable      (b_dout_new),
+    .test_enable (scan_en),
+    .gclk        (b_point_clk)
+  );
+
   always_ff @(posedge point_clk) begin
-    point <= dout;
+    part_point <= a_dout;
+  end
+
+  always_ff @(posedge b_point_clk) begin
+    couplant_point <= b_dout;
   end
 
   txseq_mbist_collar #(
     .WIDTH  (32),
-    .MASKED (1'b0)
+    .MASKED (1'b0),
+    .DUAL   (1'b1)
   ) u_collar (
     .clk       (clk),
     .rst_n     (rst_n),
@@ -267,11 +319,13 @@
     .open      (bist_open),
     .command   (bist_command),
     .select    (test_select),
+    .port      (test_port),
     .write     (test_write),
     .address   (test_address),
     .data      (test_data),
     .mask      (),
-    .capture   (point),
+    .capture   (part_point),
+    .capture_b (couplant_point),
     .fail      (bist_fail),
     .fail_bit  (bist_bit)
   );
@@ -281,9 +335,12 @@
     else $error("txseq_surface_store: point read while a point is stored");
 
   // A shut gate must hold registers whose next value equals their own.
-  // dout_new follows the selected REN, so a test read is held the same way.
+  // Each flag follows its port's REN, so a test read is held the same way.
   point_held : assert property (@(posedge clk) disable iff (!rst_n)
-    !dout_new |-> (dout === point));
+    !a_dout_new |-> (a_dout === part_point));
+
+  b_point_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !b_dout_new |-> (b_dout === couplant_point));
 
   // Gates on the release 1.3 load conditions
   // Each check reads the enable at the gate's own pin and restates the
@@ -295,18 +352,21 @@
 
   addr_held : assert property (@(posedge clk) disable iff (!rst_n)
     !u_addr_gate.enable |->
-    ((test_select ? test_address :
+    ((test_a ? test_address :
       store_point ? (first ? 8'd0 : count[7:0]) :
-      couplant_valid ? couplant_index :
-      part_valid ? part_index : addr_q) === addr_q));
+      part_valid ? part_index : a_addr_q) === a_addr_q));
+
+  b_addr_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_b_addr_gate.enable |->
+    ((test_b ? test_address : couplant_valid ? couplant_index : b_addr_q) === b_addr_q));
 
   din_held : assert property (@(posedge clk) disable iff (!rst_n)
-    !(u_addr_gate.enable && u_din_gate.enable) |->
+    !u_din_gate.enable |->
     ((test_select ? (test_write ? {16{test_data}} : din_q) :
       store_point ? srf_data : din_q) === din_q));
 
-  // The self-test owns the port only while the function leaves it idle.
+  // The self-test owns both ports only while the function leaves them idle.
   test_port_free : assert property (@(posedge clk) disable iff (!rst_n)
-    test_select |-> !access);
+    test_select |-> !(a_access || couplant_valid));
 
 endmodule
diff -ruN a/rtl/txseq_table.sv b/rtl/txseq_table.sv
--- a/rtl/txseq_table.sv
+++ b/rtl/txseq_table.sv
@@ -1,5 +1,5 @@
 // ----------------------------------------------------------------------------
-// txseq_table.sv  Couplant time table in four SRAM strips
+// txseq_table.sv  Couplant time table in two banks of four strips
 // ----------------------------------------------------------------------------
 
 module txseq_table
@@ -13,11 +13,13 @@
   input  logic                 test_mode,
 
   input  logic [3:0]           wr_valid,
+  input  logic                 wr_bank,
   input  logic [3:0][7:0]      wr_addr,
   input  logic [3:0][1:0]      wr_lane,
   input  logic [3:0][15:0]     wr_time,
 
   input  logic                 rd_valid,
+  input  logic                 rd_bank,
   input  logic [7:0]           rd_addr,
   input  logic [TAG_WIDTH-1:0] rd_tag,
 
@@ -29,8 +31,8 @@
 
   input  logic                 bist_open,
   input  mbist_command_t       bist_command,
-  output logic [3:0]           bist_fail,
-  output logic [3:0][5:0]      bist_bit
+  output logic [1:0][3:0]      bist_fail,
+  output logic [1:0][3:0][5:0] bist_bit
 );
 
   // ==========================================================================
@@ -41,6 +43,9 @@
   logic                 dout_valid;
   logic [TAG_WIDTH-1:0] pin_tag;
   logic [TAG_WIDTH-1:0] dout_tag;
+  logic                 pin_bank;
+  logic                 dout_bank;
+  logic                 out_bank;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -84,15 +89,18 @@
   );
 
   always_ff @(posedge pin_tag_clk) begin
-    pin_tag <= rd_tag;
+    pin_tag  <= rd_tag;
+    pin_bank <= rd_bank;
   end
 
   always_ff @(posedge dout_tag_clk) begin
-    dout_tag <= pin_tag;
+    dout_tag  <= pin_tag;
+    dout_bank <= pin_bank;
   end
 
   always_ff @(posedge out_tag_clk) begin
-    out_tag <= dout_tag;
+    out_tag  <= dout_tag;
+    out_bank <= dout_bank;
   end
 
   // Gates on the release 1.3 load conditions
@@ -100,180 +108,210 @@
   // release 1.3 next value, so that an enable edited apart from that logic
   // is caught.
   pin_tag_held : assert property (@(posedge clk) disable iff (!rst_n)
-    !u_pin_tag_gate.enable |-> ((rd_valid ? rd_tag : pin_tag) === pin_tag));
+    !u_pin_tag_gate.enable |-> ((rd_valid ? {rd_bank, rd_tag} : {pin_bank, pin_tag}) === {pin_bank, pin_tag}));
 
   dout_tag_held : assert property (@(posedge clk) disable iff (!rst_n)
-    !u_dout_tag_gate.enable |-> ((pin_valid ? pin_tag : dout_tag) === dout_tag));
+    !u_dout_tag_gate.enable |->
+    ((pin_valid ? {pin_bank, pin_tag} : {dout_bank, dout_tag}) === {dout_bank, dout_tag}));
 
   out_tag_held : assert property (@(posedge clk) disable iff (!rst_n)
-    !u_out_tag_gate.enable |-> ((dout_valid ? dout_tag : out_tag) === out_tag));
+    !u_out_tag_gate.enable |->
+    ((dout_valid ? {dout_bank, dout_tag} : {out_bank, out_tag}) === {out_bank, out_tag}));
 
   // ==========================================================================
-  // Strips
+  // Banks of strips
   // ==========================================================================
 
-  for (genvar k = 0; k < 4; k++) begin : strip
-
-    logic        men_q;
-    logic        wen_q;
-    logic        ren_q;
-    logic        capture_en_q;
-    logic [7:0]  addr_q;
-    logic [15:0] din_q;
-    logic [3:0]  lane_q;
-    logic [3:0]  odd_q;
-    logic        split_q;
-    logic [63:0] bm;
-    logic [63:0] dout;
-    logic [63:0] capture_q;
-    logic        capture_clk;
-
-    // Self-test collar
-    logic       test_select;
-    logic       test_write;
-    logic [7:0] test_address;
-    logic [1:0] test_data;
-    logic [1:0] test_mask;
-
-    txseq_mbist_collar #(
-      .WIDTH  (64),
-      .MASKED (1'b1)
-    ) u_collar (
-      .clk       (clk),
-      .rst_n     (rst_n),
-      .scan_en   (scan_en),
-      .test_mode (test_mode),
-      .open      (bist_open),
-      .command   (bist_command),
-      .select    (test_select),
-      .write     (test_write),
-      .address   (test_address),
-      .data      (test_data),
-      .mask      (test_mask),
-      .capture   (capture_q),
-      .fail      (bist_fail[k]),
-      .fail_bit  (bist_bit[k])
-    );
-
-    // Pin registers
-    always_ff @(posedge clk or negedge rst_n) begin
-      if (!rst_n) begin
-        men_q        <= 1'b0;
-        wen_q        <= 1'b0;
-        ren_q        <= 1'b0;
-        capture_en_q <= 1'b0;
-      end else begin
-        men_q        <= test_select || wr_valid[k] || rd_valid;
-        wen_q        <= test_select ? test_write : wr_valid[k];
-        ren_q        <= test_select ? !test_write : rd_valid;
-        capture_en_q <= ren_q;
+  // Strip k of both banks holds the same words of its column, so each strip
+  // keeps its own pin and capture registers and the banks meet only in the
+  // select in front of the lanes.
+  logic [1:0][3:0][63:0] captured;
+
+  for (genvar b = 0; b < 2; b++) begin : bank
+    for (genvar k = 0; k < 4; k++) begin : strip
+
+      logic        write_here;
+      logic        read_here;
+      logic        men_q;
+      logic        wen_q;
+      logic        ren_q;
+      logic        capture_en_q;
+      logic [7:0]  addr_q;
+      logic [15:0] din_q;
+      logic [3:0]  lane_q;
+      logic [3:0]  odd_q;
+      logic        split_q;
+      logic [63:0] bm;
+      logic [63:0] dout;
+      logic [63:0] capture_q;
+      logic        capture_clk;
+
+      assign write_here = wr_valid[k] && (wr_bank == 1'(b));
+      assign read_here  = rd_valid && (rd_bank == 1'(b));
+
+      // Self-test collar
+      logic       test_select;
+      logic       test_write;
+      logic [7:0] test_address;
+      logic [1:0] test_data;
+      logic [1:0] test_mask;
+
+      txseq_mbist_collar #(
+        .WIDTH  (64),
+        .MASKED (1'b1),
+        .DUAL   (1'b0)
+      ) u_collar (
+        .clk       (clk),
+        .rst_n     (rst_n),
+        .scan_en   (scan_en),
+        .test_mode (test_mode),
+        .open      (bist_open),
+        .command   (bist_command),
+        .select    (test_select),
+        .port      (),
+        .write     (test_write),
+        .address   (test_address),
+        .data      (test_data),
+        .mask      (test_mask),
+        .capture   (capture_q),
+        .capture_b ('0),
+        .fail      (bist_fail[b][k]),
+        .fail_bit  (bist_bit[b][k])
+      );
+
+      // Pin registers
+      always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          men_q        <= 1'b0;
+          wen_q        <= 1'b0;
+          ren_q        <= 1'b0;
+          capture_en_q <= 1'b0;
+        end else begin
+          men_q        <= test_select || write_here || read_here;
+          wen_q        <= test_select ? test_write : write_here;
+          ren_q        <= test_select ? !test_write : read_here;
+          capture_en_q <= ren_q;
+        end
       end
-    end
 
-    // Pin registers load only on an access, as the mux of release 1.3 did.
-    logic addr_clk;
-    logic din_clk;
-
-    txseq_clock_gate u_addr_gate (
-      .clk         (clk),
-      .enable      (test_select || wr_valid[k] || rd_valid),
-      .test_enable (scan_en),
-      .gclk        (addr_clk)
-    );
-
-    txseq_clock_gate u_din_gate (
-      .clk         (addr_clk),
-      .enable      (test_select ? test_write : wr_valid[k]),
-      .test_enable (scan_en),
-      .gclk        (din_clk)
-    );
+      // Pin registers load only on an access, as the mux of release 1.3 did.
+      logic addr_clk;
+      logic din_clk;
+
+      txseq_clock_gate u_addr_gate (
+        .clk         (clk),
+        .enable      (test_select || write_here || read_here),
+        .test_enable (scan_en),
+        .gclk        (addr_clk)
+      );
+
+      txseq_clock_gate u_din_gate (
+        .clk         (addr_clk),
+        .enable      (test_select ? test_write : write_here),
+        .test_enable (scan_en),
+        .gclk        (din_clk)
+      );
 
-    always_ff @(posedge addr_clk) begin
-      addr_q <= test_select ? test_address : wr_valid[k] ? wr_addr[k] : rd_addr;
-    end
+      always_ff @(posedge addr_clk) begin
+        addr_q <= test_select ? test_address : write_here ? wr_addr[k] : rd_addr;
+      end
 
-    always_ff @(posedge din_clk) begin
-      din_q  <= test_select ? {8{test_data}} : wr_time[k];
-      lane_q <= test_select ? {4{test_mask[0]}} : 4'b0001 << wr_lane[k];
-    end
+      always_ff @(posedge din_clk) begin
+        din_q  <= test_select ? {8{test_data}} : wr_time[k];
+        lane_q <= test_select ? {4{test_mask[0]}} : 4'b0001 << wr_lane[k];
+      end
 
-    // A test write masks the odd bits of each lane apart from the even
-    // ones. The split clears on the next functional write and at reset,
-    // so in function every mask pin follows the lane register as in
-    // release 1.4, from reset on.
-    logic odd_clk;
-
-    txseq_clock_gate u_odd_gate (
-      .clk         (din_clk),
-      .enable      (test_select),
-      .test_enable (scan_en),
-      .gclk        (odd_clk)
-    );
+      // A test write masks the odd bits of each lane apart from the even
+      // ones. The split clears on the next functional write and at reset,
+      // so in function every mask pin follows the lane register as in
+      // release 1.4, from reset on.
+      logic odd_clk;
+
+      txseq_clock_gate u_odd_gate (
+        .clk         (din_clk),
+        .enable      (test_select),
+        .test_enable (scan_en),
+        .gclk        (odd_clk)
+      );
 
-    always_ff @(posedge odd_clk) begin
-      odd_q <= {4{test_mask[1]}};
-    end
+      always_ff @(posedge odd_clk) begin
+        odd_q <= {4{test_mask[1]}};
+      end
 
-    always_ff @(posedge din_clk or negedge rst_n) begin
-      if (!rst_n) begin
-        split_q <= 1'b0;
-      end else begin
-        split_q <= test_select;
+      always_ff @(posedge din_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          split_q <= 1'b0;
+        end else begin
+          split_q <= test_select;
+        end
       end
-    end
 
-    addr_held : assert property (@(posedge clk) disable iff (!rst_n)
-      !u_addr_gate.enable |->
-      ((test_select ? test_address :
-        wr_valid[k] ? wr_addr[k] : rd_valid ? rd_addr : addr_q) === addr_q));
-
-    din_held : assert property (@(posedge clk) disable iff (!rst_n)
-      !(u_addr_gate.enable && u_din_gate.enable) |->
-      ((test_select ? (test_write ? {{8{test_data}}, {4{test_mask[0]}}} : {din_q, lane_q}) :
-        wr_valid[k] ? {wr_time[k], 4'b0001 << wr_lane[k]} : {din_q, lane_q}) === {din_q, lane_q}));
-
-    split_cleared : assert property (@(posedge clk) disable iff (!rst_n)
-      (wr_valid[k] && !test_select) |=> !split_q);
-
-    for (genvar lane = 0; lane < 4; lane++) begin : mask
-      for (genvar i = 0; i < 16; i++) begin : bits
-        assign bm[16*lane + i] = (i % 2 == 1 && split_q) ? odd_q[lane] : lane_q[lane];
+      addr_held : assert property (@(posedge clk) disable iff (!rst_n)
+        !u_addr_gate.enable |->
+        ((test_select ? test_address :
+          write_here ? wr_addr[k] : read_here ? rd_addr : addr_q) === addr_q));
+
+      din_held : assert property (@(posedge clk) disable iff (!rst_n)
+        !(u_addr_gate.enable && u_din_gate.enable) |->
+        ((test_select ? (test_write ? {{8{test_data}}, {4{test_mask[0]}}} : {din_q, lane_q}) :
+          write_here ? {wr_time[k], 4'b0001 << wr_lane[k]} : {din_q, lane_q}) === {din_q, lane_q}));
+
+      split_cleared : assert property (@(posedge clk) disable iff (!rst_n)
+        (write_here && !test_select) |=> !split_q);
+
+      for (genvar lane = 0; lane < 4; lane++) begin : mask
+        for (genvar i = 0; i < 16; i++) begin : bits
+          assign bm[16*lane + i] = (i % 2 == 1 && split_q) ? odd_q[lane] : lane_q[lane];
+        end
       end
-    end
 
-    txseq_sram_256x64 u_sram (
-      .clk  (clk),
-      .men  (men_q),
-      .wen  (wen_q),
-      .ren  (ren_q),
-      .addr (addr_q),
-      .din  ({4{din_q}}),
-      .bm   (bm),
-      .dout (dout)
-    );
-
-    // Capture at the macro outputs. capture_en_q follows the selected REN.
-    txseq_clock_gate u_capture_gate (
-      .clk         (clk),
-      .enable      (capture_en_q),
-      .test_enable (scan_en),
-      .gclk        (capture_clk)
-    );
+      // Scan shift must neither write nor read the macro.
+      txseq_sram_256x64 u_sram (
+        .clk  (clk),
+        .men  (men_q && !scan_en),
+        .wen  (wen_q),
+        .ren  (ren_q),
+        .addr (addr_q),
+        .din  ({4{din_q}}),
+        .bm   (bm),
+        .dout (dout)
+      );
+
+      // Capture at the macro outputs. capture_en_q follows the selected REN.
+      txseq_clock_gate u_capture_gate (
+        .clk         (clk),
+        .enable      (capture_en_q),
+        .test_enable (scan_en),
+        .gclk        (capture_clk)
+      );
 
-    always_ff @(posedge capture_clk) begin
-      capture_q <= dout;
-    end
+      always_ff @(posedge capture_clk) begin
+        capture_q <= dout;
+      end
 
-    assign out_data[k] = capture_q;
+      assign captured[b][k] = capture_q;
 
-    // One port per strip, so a load write and a compare read never share a cycle
-    assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid[k] && rd_valid))
-      else $error("txseq_table: strip %0d read and written in one cycle", k);
-
-    // The self-test owns the port only while the function leaves it idle.
-    test_port_free : assert property (@(posedge clk) disable iff (!rst_n)
-      test_select |-> !(wr_valid[k] || rd_valid));
+      // One port per strip, so a load write and a compare read never share a cycle
+      assert property (@(posedge clk) disable iff (!rst_n) !(write_here && read_here))
+        else $error("txseq_table: bank %0d strip %0d read and written in one cycle", b, k);
+
+      // The self-test owns the port only while the function leaves it idle.
+      test_port_free : assert property (@(posedge clk) disable iff (!rst_n)
+        test_select |-> !(wr_valid[k] || rd_valid));
 
+    end
   end
 
+  // ==========================================================================
+  // Bank select
+  // ==========================================================================
+
+  for (genvar k = 0; k < 4; k++) begin : select
+    assign out_data[k] = out_bank ? captured[1][k] : captured[0][k];
+  end
+
+  // The lanes never read the bank that the load writes.
+  banks_apart : assert property (@(posedge clk) disable iff (!rst_n)
+    rd_valid && (|wr_valid) |-> (rd_bank != wr_bank));
+
 endmodule
