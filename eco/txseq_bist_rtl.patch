# -----------------------------------------------------------------------------
# txseq_bist_rtl.patch  Release 1.6 memory self-test, RTL change
# -----------------------------------------------------------------------------

--- a/rtl/txseq.sv
+++ b/rtl/txseq.sv
@@ -2,7 +2,9 @@
 // txseq.sv  Transmit focal-law sequencer top level
 // ----------------------------------------------------------------------------
 
-module txseq #(
+module txseq
+  import txseq_pkg::*;
+#(
   parameter int COUPLANT_ENGINES = 2
 ) (
   input  logic         clk,
@@ -124,6 +126,17 @@
   logic        srf_overflow;
   logic        trigger_error;
   logic [15:0] load_cycles;
+  logic        law_idle;
+
+  logic             bist_start;
+  logic             bist_running;
+  logic             bist_hold;
+  logic             bist_open;
+  mbist_command_t   bist_command;
+  logic [5:0]       bist_fail;
+  logic [5:0][5:0]  bist_bit;
+  logic [31:0]      bist_status;
+  logic [5:0][31:0] bist_result;
 
   txseq_regs #(
     .COUPLANT_ENGINES (COUPLANT_ENGINES)
@@ -164,7 +177,34 @@
     .srf_count         (srf_count),
     .srf_overflow      (srf_overflow),
     .trigger_error     (trigger_error),
-    .load_cycles       (load_cycles)
+    .load_cycles       (load_cycles),
+    .test_mode         (test_mode),
+    .law_idle          (law_idle),
+    .bist_start        (bist_start),
+    .bist_running      (bist_running),
+    .bist_status       (bist_status),
+    .bist_result       (bist_result)
+  );
+
+  // ==========================================================================
+  // Memory self-test
+  // ==========================================================================
+
+  // Macros 0 to 3 are the strips, 4 the surface store and 5 the law buffer.
+  txseq_mbist u_mbist (
+    .clk       (clk),
+    .rst_n     (core_rst_n),
+    .scan_en   (scan_en),
+    .test_mode (test_mode),
+    .start     (bist_start),
+    .running   (bist_running),
+    .hold      (bist_hold),
+    .open      (bist_open),
+    .command   (bist_command),
+    .fail      (bist_fail),
+    .fail_bit  (bist_bit),
+    .status    (bist_status),
+    .result    (bist_result)
   );
 
   // ==========================================================================
@@ -202,6 +242,7 @@
     .clk                  (clk),
     .rst_n                (core_rst_n),
     .scan_en              (scan_en),
+    .test_mode            (test_mode),
     .srf_data             (srf_data),
     .srf_valid            (srf_valid),
     .srf_last             (srf_last),
@@ -223,7 +264,13 @@
     .part_grant           (part_fetch_grant),
     .part_point_valid     (part_point_valid),
     .part_point_tag       (part_point_tag),
-    .point                (surface_point)
+    .point                (surface_point),
+    .bist_start           (bist_start),
+    .bist_hold            (bist_hold),
+    .bist_open            (bist_open),
+    .bist_command         (bist_command),
+    .bist_fail            (bist_fail[4]),
+    .bist_bit             (bist_bit[4])
   );
 
   // ==========================================================================
@@ -323,21 +370,26 @@
   txseq_table #(
     .TAG_WIDTH (13)
   ) u_table (
-    .clk        (clk),
-    .rst_n      (core_rst_n),
-    .scan_en    (scan_en),
-    .wr_valid   (table_wr_valid),
-    .wr_addr    (table_wr_addr),
-    .wr_lane    (table_wr_lane),
-    .wr_time    (table_wr_time),
-    .rd_valid   (table_rd_valid),
-    .rd_addr    (table_rd_addr),
-    .rd_tag     (table_rd_tag),
-    .next_valid (next_leg_valid),
-    .next_tag   (next_leg_tag),
-    .out_valid  (leg_valid),
-    .out_tag    (leg_tag),
-    .out_data   (leg_data)
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .scan_en      (scan_en),
+    .test_mode    (test_mode),
+    .wr_valid     (table_wr_valid),
+    .wr_addr      (table_wr_addr),
+    .wr_lane      (table_wr_lane),
+    .wr_time      (table_wr_time),
+    .rd_valid     (table_rd_valid),
+    .rd_addr      (table_rd_addr),
+    .rd_tag       (table_rd_tag),
+    .next_valid   (next_leg_valid),
+    .next_tag     (next_leg_tag),
+    .out_valid    (leg_valid),
+    .out_tag      (leg_tag),
+    .out_data     (leg_data),
+    .bist_open    (bist_open),
+    .bist_command (bist_command),
+    .bist_fail    (bist_fail[3:0]),
+    .bist_bit     (bist_bit[3:0])
   );
 
   // ==========================================================================
@@ -468,6 +520,7 @@
     .clk           (clk),
     .rst_n         (core_rst_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .wr_bank_free  (law_bank_free),
     .wr_open       (law_open),
     .wr_mode       (law_mode),
@@ -483,10 +536,34 @@
     .pul_ready     (pul_ready),
     .trigger_error (trigger_error),
     .drain_busy    (drain_busy),
-    .idle          ()
+    .idle          (law_idle),
+    .bist_open     (bist_open),
+    .bist_command  (bist_command),
+    .bist_fail     (bist_fail[5]),
+    .bist_bit      (bist_bit[5])
   );
 
   // ==========================================================================
+  // Self-test checks
+  // ==========================================================================
+
+  // Every select stays on the function while no test runs.
+  select_idle : assert property (@(posedge clk) disable iff (!core_rst_n)
+    !bist_running |->
+    !(u_table.strip[0].test_select || u_table.strip[1].test_select ||
+      u_table.strip[2].test_select || u_table.strip[3].test_select ||
+      u_surface.test_select || u_law.test_select));
+
+  // No functional access is offered to a macro while a test runs.
+  function_quiet : assert property (@(posedge clk) disable iff (!core_rst_n)
+    bist_running |->
+    !((|table_wr_valid) || table_rd_valid || couplant_fetch_valid || part_fetch_valid ||
+      (srf_valid && srf_ready) || law_valid || u_law.write_q || u_law.issue || frame_busy));
+
+  start_quiet : assert property (@(posedge clk) disable iff (!core_rst_n)
+    bist_start |-> !(srf_valid && srf_ready) && !frame_busy && !law_ready && !drain_busy);
+
+  // ==========================================================================
   // Scan
   // ==========================================================================
 
--- a/rtl/txseq_law_buffer.sv
+++ b/rtl/txseq_law_buffer.sv
@@ -8,6 +8,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   output logic        wr_bank_free,
   input  logic        wr_open,
   input  logic [1:0]  wr_mode,
@@ -23,7 +24,12 @@
   input  logic        pul_ready,
   output logic        trigger_error,
   output logic        drain_busy,
-  output logic        idle
+  output logic        idle,
+
+  input  logic           bist_open,
+  input  mbist_command_t bist_command,
+  output logic           bist_fail,
+  output logic [5:0]     bist_bit
 );
 
   typedef enum logic [1:0] {
@@ -283,6 +289,75 @@
   end
 
   // ==========================================================================
+  // Self-test collar and pin stage
+  // ==========================================================================
+
+  logic        collar_select;
+  logic        collar_write;
+  logic [7:0]  collar_address;
+  logic [1:0]  collar_data;
+  logic [16:0] read_time;
+
+  txseq_mbist_collar #(
+    .WIDTH  (17),
+    .MASKED (1'b0)
+  ) u_collar (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .scan_en   (scan_en),
+    .test_mode (test_mode),
+    .open      (bist_open),
+    .command   (bist_command),
+    .select    (collar_select),
+    .write     (collar_write),
+    .address   (collar_address),
+    .data      (collar_data),
+    .mask      (),
+    .capture   (read_time),
+    .fail      (bist_fail),
+    .fail_bit  (bist_bit)
+  );
+
+  // The macro takes its pins from write_q, issue and the address mux rather
+  // than from pin registers, so the test command gets one more stage here
+  // to reach the pins in step with the other macros.
+  logic        test_clk;
+  logic        test_select_q;
+  logic        test_write_q;
+  logic        test_read_back;
+  logic [7:0]  test_address_q;
+  logic [1:0]  test_data_q;
+  logic        test_select;
+  logic [16:0] test_din;
+
+  txseq_clock_gate u_test_gate (
+    .clk         (clk),
+    .enable      (bist_open),
+    .test_enable (scan_en),
+    .gclk        (test_clk)
+  );
+
+  always_ff @(posedge test_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      test_select_q  <= 1'b0;
+      test_write_q   <= 1'b0;
+      test_read_back <= 1'b0;
+    end else begin
+      test_select_q  <= collar_select;
+      test_write_q   <= collar_write;
+      test_read_back <= test_select && !test_write_q;
+    end
+  end
+
+  always_ff @(posedge test_clk) begin
+    test_address_q <= collar_address;
+    test_data_q    <= collar_data;
+  end
+
+  assign test_select = test_select_q && !test_mode;
+  assign test_din    = {test_data_q[0], {8{test_data_q}}};
+
+  // ==========================================================================
   // Law memory
   // ==========================================================================
 
@@ -292,15 +367,16 @@
   logic [31:0] sram_dout;
   /* verilator lint_on UNUSEDSIGNAL */
 
-  assign sram_addr = write_q ? {fill_bank, 1'b0, element_q} : {drain_bank, 1'b0, issue_element[5:0]};
+  assign sram_addr = test_select ? test_address_q :
+                     write_q ? {fill_bank, 1'b0, element_q} : {drain_bank, 1'b0, issue_element[5:0]};
 
   txseq_sram_256x32 u_sram (
     .clk  (clk),
-    .men  (write_q || issue),
-    .wen  (write_q),
-    .ren  (issue),
+    .men  (test_select || write_q || issue),
+    .wen  (test_select ? test_write_q : write_q),
+    .ren  (test_select ? !test_write_q : issue),
     .addr (sram_addr),
-    .din  ({15'd0, time_q}),
+    .din  ({15'd0, test_select ? test_din : time_q}),
     .bm   (32'hFFFF_FFFF),
     .dout (sram_dout)
   );
@@ -310,7 +386,6 @@
   logic        read_returned;
   logic [5:0]  pending_element;
   logic [5:0]  returned_element;
-  logic [16:0] read_time;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -322,12 +397,13 @@
     end
   end
 
-  // Drain data registers run only during a shot.
+  // Drain data registers run only during a shot, and in the cycle after a
+  // test read so that read_time takes it.
   logic drain_clk;
 
   txseq_clock_gate u_drain_gate (
     .clk         (clk),
-    .enable      (drain_busy),
+    .enable      (drain_busy || test_read_back),
     .test_enable (scan_en),
     .gclk        (drain_clk)
   );
@@ -491,6 +567,14 @@
     !u_shot_gate.enable |->
     ((bank_done ? 6'd0 : last_push ? shot + 6'd1 : shot) === shot));
 
+  // The self-test owns the port only while the writer and the drain leave
+  // it idle, and a test read never meets a shot.
+  test_port_free : assert property (@(posedge clk) disable iff (!rst_n)
+    test_select |-> !(write_q || issue || drain_busy));
+
+  read_back_idle : assert property (@(posedge clk) disable iff (!rst_n)
+    test_read_back |-> !drain_busy && !read_returned);
+
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
--- a/rtl/txseq_mbist.sv
+++ b/rtl/txseq_mbist.sv
@@ -0,0 +1,279 @@
+// ----------------------------------------------------------------------------
+// txseq_mbist.sv  Memory self-test controller and results
+// ----------------------------------------------------------------------------
+
+module txseq_mbist
+  import txseq_pkg::*;
+(
+  input  logic            clk,
+  input  logic            rst_n,
+  input  logic            scan_en,
+  input  logic            test_mode,
+
+  input  logic            start,
+  output logic            running,
+  output logic            hold,
+  output logic            open,
+  output mbist_command_t  command,
+
+  input  logic [5:0]      fail,
+  input  logic [5:0][5:0] fail_bit,
+
+  output logic [31:0]     status,
+  output logic [5:0][31:0] result
+);
+
+  // ==========================================================================
+  // March positions
+  // ==========================================================================
+
+  typedef struct packed {
+    logic [3:0] element;
+    logic [7:0] address;
+    logic [2:0] step;
+  } position_t;
+
+  localparam position_t FIRST = '{element: 4'd0, address: 8'd0, step: 3'd0};
+
+  function automatic logic descending(input logic [3:0] element);
+    return (element == 4'd3) || (element == 4'd4) || (element == 4'd9) || (element == 4'd10);
+  endfunction
+
+  function automatic logic [2:0] last_step(input logic [3:0] element);
+    case (element)
+      4'd0, 4'd5, 4'd6, 4'd11: return 3'd0;
+      4'd12:                   return 3'd4;
+      default:                 return 3'd1;
+    endcase
+  endfunction
+
+  function automatic logic last_position(input position_t at);
+    return (at.element == 4'd12) && (at.address == 8'd255) && (at.step == 3'd4);
+  endfunction
+
+  function automatic position_t advance(input position_t at);
+    position_t next;
+    next = at;
+    if (at.step != last_step(at.element)) begin
+      next.step = at.step + 3'd1;
+    end else begin
+      next.step = 3'd0;
+      if (at.address == (descending(at.element) ? 8'd0 : 8'd255)) begin
+        next.element = at.element + 4'd1;
+        next.address = descending(at.element + 4'd1) ? 8'd255 : 8'd0;
+      end else if (descending(at.element)) begin
+        next.address = at.address - 8'd1;
+      end else begin
+        next.address = at.address + 8'd1;
+      end
+    end
+    return next;
+  endfunction
+
+  // ==========================================================================
+  // Operations
+  // ==========================================================================
+
+  typedef struct packed {
+    logic       write;
+    logic [1:0] data;
+    logic [1:0] mask;
+    logic [1:0] expect_strip;
+    logic [1:0] expect_word;
+  } operation_t;
+
+  // In the mask element the strips read 0xAAAA... and then 0, while the
+  // surface store and the law buffer, whose mask pins are tied, read 0 and
+  // then 0x5555....
+  function automatic operation_t operation(input position_t at);
+    operation_t op;
+    logic [1:0] background;
+    logic       complement;
+
+    background = (at.element >= 4'd6 && at.element <= 4'd11) ? (at.address[0] ? 2'b10 : 2'b01) : 2'b00;
+    complement = 1'b0;
+    op.write   = 1'b0;
+    op.mask    = 2'b11;
+
+    case (at.element)
+      4'd0, 4'd6:              op.write = 1'b1;
+      4'd1, 4'd3, 4'd7, 4'd9:  begin op.write = at.step[0]; complement = at.step[0];  end
+      4'd2, 4'd4, 4'd8, 4'd10: begin op.write = at.step[0]; complement = !at.step[0]; end
+      default:                 ;
+    endcase
+
+    op.data         = background ^ {2{complement}};
+    op.expect_strip = op.data;
+    op.expect_word  = op.data;
+
+    if (at.element == 4'd12) begin
+      case (at.step)
+        3'd0:    begin op.write = 1'b1; op.data = 2'b11; end
+        3'd1:    begin op.write = 1'b1; op.data = 2'b00; op.mask = 2'b01; end
+        3'd2:    begin op.expect_strip = 2'b10; op.expect_word = 2'b00; end
+        3'd3:    begin op.write = 1'b1; op.data = 2'b01; op.mask = 2'b10; end
+        default: begin op.expect_strip = 2'b00; op.expect_word = 2'b01; end
+      endcase
+    end
+    return op;
+  endfunction
+
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+
+  // The lead position issues commands. Two copies follow it: one three
+  // cycles behind sends the expected word to the collars for the capture
+  // cycle, one five behind names the read whose compare comes back.
+  localparam int COMPARE_DELAY = 3;
+  localparam int REPORT_DELAY  = 5;
+
+  position_t              lead;
+  position_t              compare;
+  position_t              report;
+  logic                   lead_valid;
+  logic [REPORT_DELAY:1]  behind;
+  logic [1:0]             trail;
+  logic                   done;
+  logic                   finish;
+  logic                   sequence_clk;
+
+  assign finish = behind[REPORT_DELAY] && last_position(report);
+  assign hold   = (start || running) && !finish && !test_mode;
+
+  // Collar stages and the law buffer's pin stage empty in the two cycles
+  // after the test.
+  assign open = running || (|trail);
+
+  txseq_clock_gate u_sequence_gate (
+    .clk         (clk),
+    .enable      (start || open),
+    .test_enable (scan_en),
+    .gclk        (sequence_clk)
+  );
+
+  always_ff @(posedge sequence_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      running    <= 1'b0;
+      done       <= 1'b0;
+      trail      <= 2'b00;
+      lead_valid <= 1'b0;
+      behind     <= '0;
+      lead       <= FIRST;
+      compare    <= FIRST;
+      report     <= FIRST;
+    end else begin
+      running <= hold;
+      done    <= !start && (done || (finish && !test_mode));
+      trail   <= {trail[0], running};
+
+      if (start) begin
+        lead_valid <= 1'b1;
+        behind     <= '0;
+        lead       <= FIRST;
+        compare    <= FIRST;
+        report     <= FIRST;
+      end else begin
+        lead_valid <= lead_valid && !last_position(lead) && !test_mode;
+        behind     <= test_mode ? '0 : {behind[REPORT_DELAY-1:1], lead_valid};
+        if (lead_valid) begin
+          lead <= advance(lead);
+        end
+        if (behind[COMPARE_DELAY]) begin
+          compare <= advance(compare);
+        end
+        if (behind[REPORT_DELAY]) begin
+          report <= advance(report);
+        end
+      end
+    end
+  end
+
+  // ==========================================================================
+  // Command
+  // ==========================================================================
+
+  // Each copy uses its own fields of the operation.
+  /* verilator lint_off UNUSEDSIGNAL */
+  operation_t lead_op;
+  operation_t compare_op;
+  operation_t report_op;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign lead_op    = operation(lead);
+  assign compare_op = operation(compare);
+  assign report_op  = operation(report);
+
+  always_comb begin
+    command              = '0;
+    command.active       = lead_valid && !test_mode;
+    command.write        = command.active && lead_op.write;
+    command.address      = lead.address;
+    command.data         = lead_op.data;
+    command.mask         = lead_op.mask;
+    command.check        = behind[COMPARE_DELAY] && !compare_op.write && !test_mode;
+    command.expect_strip = compare_op.expect_strip;
+    command.expect_word  = compare_op.expect_word;
+  end
+
+  // ==========================================================================
+  // Results
+  // ==========================================================================
+
+  logic [5:0] failed;
+
+  for (genvar m = 0; m < 6; m++) begin : macro
+    logic       record;
+    logic       result_clk;
+    logic       failed_q;
+    logic [3:0] element_q;
+    logic [5:0] bit_q;
+    logic [7:0] address_q;
+
+    // First failing read only
+    assign record = behind[REPORT_DELAY] && fail[m] && !failed[m];
+
+    txseq_clock_gate u_result_gate (
+      .clk         (clk),
+      .enable      (start || record),
+      .test_enable (scan_en),
+      .gclk        (result_clk)
+    );
+
+    always_ff @(posedge result_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        failed_q  <= 1'b0;
+        element_q <= 4'd0;
+        bit_q     <= 6'd0;
+        address_q <= 8'd0;
+      end else if (start) begin
+        failed_q  <= 1'b0;
+        element_q <= 4'd0;
+        bit_q     <= 6'd0;
+        address_q <= 8'd0;
+      end else begin
+        failed_q  <= 1'b1;
+        element_q <= report.element;
+        bit_q     <= fail_bit[m];
+        address_q <= report.address;
+      end
+    end
+
+    assign failed[m] = failed_q;
+    assign result[m] = {failed_q, 3'd0, element_q, 2'd0, bit_q, 8'd0, address_q};
+  end
+
+  assign status = {18'd0, failed, 5'd0, done && (|failed), done, running};
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // A collar reports only reads that the report copy names.
+  fail_named : assert property (@(posedge clk) disable iff (!rst_n)
+    (|fail) && running |-> behind[REPORT_DELAY] && !report_op.write);
+
+  start_idle : assert property (@(posedge clk) disable iff (!rst_n)
+    start |-> !running && !test_mode);
+
+endmodule
--- a/rtl/txseq_mbist_collar.sv
+++ b/rtl/txseq_mbist_collar.sv
@@ -0,0 +1,133 @@
+// ----------------------------------------------------------------------------
+// txseq_mbist_collar.sv  Self-test command stage and compare beside a macro
+// ----------------------------------------------------------------------------
+
+module txseq_mbist_collar
+  import txseq_pkg::*;
+#(
+  parameter int WIDTH  = 64,
+  parameter bit MASKED = 1'b1
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             scan_en,
+  input  logic             test_mode,
+
+  input  logic             open,
+  input  mbist_command_t   command,
+
+  output logic             select,
+  output logic             write,
+  output logic [7:0]       address,
+  output logic [1:0]       data,
+  output logic [1:0]       mask,
+
+  input  logic [WIDTH-1:0] capture,
+  output logic             fail,
+  output logic [5:0]       fail_bit
+);
+
+  // ==========================================================================
+  // Command stage
+  // ==========================================================================
+
+  logic       collar_clk;
+  logic       active_q;
+  logic       check_q;
+  logic [1:0] expect_q;
+
+  txseq_clock_gate u_collar_gate (
+    .clk         (clk),
+    .enable      (open),
+    .test_enable (scan_en),
+    .gclk        (collar_clk)
+  );
+
+  always_ff @(posedge collar_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active_q <= 1'b0;
+      write    <= 1'b0;
+      check_q  <= 1'b0;
+    end else begin
+      active_q <= command.active;
+      write    <= command.write;
+      check_q  <= command.check;
+    end
+  end
+
+  always_ff @(posedge collar_clk) begin
+    address  <= command.address;
+    data     <= command.data;
+    expect_q <= MASKED ? command.expect_strip : command.expect_word;
+  end
+
+  if (MASKED) begin : mask_stage
+    always_ff @(posedge collar_clk) begin
+      mask <= command.mask;
+    end
+  end else begin : mask_tied
+    assign mask = 2'b11;
+  end
+
+  // test_mode holds the pin registers on the function even where scan
+  // has loaded active_q.
+  assign select = active_q && !test_mode;
+
+  // ==========================================================================
+  // Compare
+  // ==========================================================================
+
+  // The capture register changes on most workload cycles, so the
+  // comparator sees it only in the cycle of a test read.
+  logic [WIDTH-1:0] observed;
+  logic [WIDTH-1:0] expected;
+  logic [WIDTH-1:0] mismatch;
+
+  assign observed = capture & {WIDTH{check_q}};
+
+  for (genvar i = 0; i < WIDTH; i++) begin : pattern
+    assign expected[i] = expect_q[i % 2];
+  end
+
+  assign mismatch = observed ^ expected;
+
+  // Lowest set bit, halving the word at each level
+  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
+    logic [63:0] rest;
+    logic [5:0]  index;
+    rest = bits;
+    for (int level = 5; level >= 0; level--) begin
+      if ((rest & ((64'd1 << (1 << level)) - 64'd1)) == 64'd0) begin
+        index[level] = 1'b1;
+        rest         = rest >> (1 << level);
+      end else begin
+        index[level] = 1'b0;
+      end
+    end
+    return index;
+  endfunction
+
+  always_ff @(posedge collar_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fail <= 1'b0;
+    end else begin
+      fail <= check_q && |mismatch;
+    end
+  end
+
+  always_ff @(posedge collar_clk) begin
+    fail_bit <= lowest_set(64'(mismatch));
+  end
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // The stage empties before its gate shuts.
+  select_closed : assert property (@(posedge clk) disable iff (!rst_n)
+    !open |-> !active_q && !write);
+
+  compare_isolated : assert property (@(posedge clk) disable iff (!rst_n)
+    !open |-> (observed == '0));
+
+endmodule
--- a/rtl/txseq_pkg.sv
+++ b/rtl/txseq_pkg.sv
@@ -10,4 +10,17 @@
   localparam logic [1:0] MODE_FMC      = 2'd1;
   localparam logic [1:0] MODE_HADAMARD = 2'd2;
 
+  // Self-test command from txseq_mbist to every collar. Two-bit patterns
+  // are {odd bits, even bits} of the word.
+  typedef struct packed {
+    logic       active;
+    logic       write;
+    logic [7:0] address;
+    logic [1:0] data;
+    logic [1:0] mask;
+    logic       check;
+    logic [1:0] expect_strip;
+    logic [1:0] expect_word;
+  } mbist_command_t;
+
 endpackage
--- a/rtl/txseq_regs.sv
+++ b/rtl/txseq_regs.sv
@@ -43,7 +43,13 @@
   input  logic [8:0]  srf_count,
   input  logic        srf_overflow,
   input  logic        trigger_error,
-  input  logic [15:0] load_cycles
+  input  logic [15:0] load_cycles,
+  input  logic        test_mode,
+  input  logic        law_idle,
+  output logic        bist_start,
+  input  logic        bist_running,
+  input  logic [31:0] bist_status,
+  input  logic [5:0][31:0] bist_result   // strips 0 to 3, surface store, law buffer
 );
 
   // Word addresses
@@ -57,9 +63,12 @@
   localparam logic [9:0] ADDR_SLOWNESS    = 10'h00E;
   localparam logic [9:0] ADDR_WINDOW      = 10'h00F;
   localparam logic [9:0] ADDR_ELEM_MASK   = 10'h010;
+  localparam logic [9:0] ADDR_BIST_CTRL   = 10'h012;
+  localparam logic [9:0] ADDR_BIST_STATUS = 10'h013;
+  localparam logic [9:0] ADDR_BIST_RESULT = 10'h014;
 
-  // Version 0x03: release 1.3, the shot index in the law word.
-  localparam logic [31:0] CAP_VALUE = {8'h03, 8'd16, 8'd64, 4'd0, 4'(COUPLANT_ENGINES)};
+  // Version 0x04: release 1.6, the memory self-test.
+  localparam logic [31:0] CAP_VALUE = {8'h04, 8'd16, 8'd64, 4'd0, 4'(COUPLANT_ENGINES)};
 
   // ==========================================================================
   // Request handshake
@@ -154,7 +163,7 @@
   assign mode_refused    = (index == ADDR_MODE[3:0]) && access_strb[0] && (access_wdata[1:0] == 2'd3);
   assign cfg_write       = write_access && is_cfg && !frame_busy && !mode_refused;
   assign start_requested = access_strb[0] && access_wdata[0];
-  assign start_allowed   = !frame_busy && ((cfg_mode != MODE_FOCAL) || (srf_valid && !srf_loading));
+  assign start_allowed   = !frame_busy && !bist_running && ((cfg_mode != MODE_FOCAL) || (srf_valid && !srf_loading));
 
   assign clear_trigger_error = write_access && mapped && (index == ADDR_STATUS[3:0])
                                && access_strb[0] && access_wdata[5];
@@ -311,6 +320,45 @@
   assign mask_read_value = (mask_selected && !access_write) ? cfg_elem_mask[32*access_addr[0] +: 32] : 32'd0;
 
   // ==========================================================================
+  // Self-test registers
+  // ==========================================================================
+
+  // BIST_CTRL, BIST_STATUS and the six results follow the mask words, and
+  // are decoded on their own as those are.
+  logic        bist_selected;
+  logic        bist_ctrl;
+  logic        bist_status_selected;
+  logic [2:0]  bist_macro;
+  logic        bist_allowed;
+  logic        bist_refused;
+  logic [31:0] bist_read_value;
+
+  assign bist_selected        = (access_addr >= ADDR_BIST_CTRL) && (access_addr < ADDR_BIST_RESULT + 10'd6);
+  assign bist_ctrl            = (access_addr == ADDR_BIST_CTRL);
+  assign bist_status_selected = (access_addr == ADDR_BIST_STATUS);
+  assign bist_macro           = 3'(access_addr - ADDR_BIST_RESULT);
+
+  // law_idle also holds while the last law of a frame is closed, in the
+  // cycle after busy falls and before law_ready rises. srf_loading covers a
+  // point accepted in this cycle, since any point accepted while no surface
+  // loads is the first of a new one.
+  assign bist_allowed = !frame_busy && !srf_loading && !law_ready && !drain_busy && law_idle
+                        && !bist_running && !test_mode;
+  assign bist_start   = write_access && bist_ctrl && start_requested && bist_allowed;
+  assign bist_refused = access_write && (bist_ctrl ? start_requested && !bist_allowed : 1'b1);
+
+  always_comb begin
+    bist_read_value = 32'd0;
+    if (bist_selected && !access_write) begin
+      if (bist_status_selected) begin
+        bist_read_value = bist_status;
+      end else if (!bist_ctrl) begin
+        bist_read_value = bist_result[bist_macro];
+      end
+    end
+  end
+
+  // ==========================================================================
   // Frame start and status flags
   // ==========================================================================
 
@@ -370,8 +418,8 @@
   );
 
   always_ff @(posedge result_clk) begin
-    apb_rdata <= read_value | mask_read_value;
-    apb_err   <= mask_selected ? mask_refused : refused;
+    apb_rdata <= read_value | mask_read_value | bist_read_value;
+    apb_err   <= mask_selected ? mask_refused : bist_selected ? bist_refused : refused;
   end
 
   // No gate below the common gate opens while it is shut.
--- a/rtl/txseq_surface_store.sv
+++ b/rtl/txseq_surface_store.sv
@@ -2,10 +2,13 @@
 // txseq_surface_store.sv  Surface point loader and store
 // ----------------------------------------------------------------------------
 
-module txseq_surface_store (
+module txseq_surface_store
+  import txseq_pkg::*;
+(
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
 
   input  logic [31:0] srf_data,
   input  logic        srf_valid,
@@ -33,7 +36,14 @@
   output logic        part_point_valid,
   output logic [5:0]  part_point_tag,
 
-  output logic [31:0] point
+  output logic [31:0] point,
+
+  input  logic           bist_start,
+  input  logic           bist_hold,
+  input  logic           bist_open,
+  input  mbist_command_t bist_command,
+  output logic           bist_fail,
+  output logic [5:0]     bist_bit
 );
 
   // ==========================================================================
@@ -59,7 +69,7 @@
       loading_q    <= 1'b0;
       overflow     <= 1'b0;
     end else begin
-      srf_ready <= !(frame_busy || frame_start);
+      srf_ready <= !(frame_busy || frame_start || bist_hold);
       overflow  <= accept && !first && count[8];
 
       if (accept) begin
@@ -68,6 +78,11 @@
         loading_q    <= !srf_last;
       end
 
+      // The self-test overwrites the stored surface.
+      if (bist_start) begin
+        stored_q <= 1'b0;
+      end
+
     end
   end
 
@@ -75,7 +90,7 @@
 
   txseq_clock_gate u_count_gate (
     .clk         (clk),
-    .enable      (store_point),
+    .enable      (store_point || bist_start),
     .test_enable (scan_en),
     .gclk        (count_clk)
   );
@@ -83,6 +98,8 @@
   always_ff @(posedge count_clk or negedge rst_n) begin
     if (!rst_n) begin
       count <= '0;
+    end else if (bist_start) begin
+      count <= '0;
     end else if (first) begin
       count <= 9'd1;
     end else begin
@@ -109,6 +126,15 @@
   logic        ren_q;
   logic [7:0]  addr_q;
   logic [31:0] din_q;
+  logic        access;
+
+  // Self-test collar
+  logic       test_select;
+  logic       test_write;
+  logic [7:0] test_address;
+  logic [1:0] test_data;
+
+  assign access = store_point || couplant_valid || part_valid;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -116,9 +142,9 @@
       wen_q <= 1'b0;
       ren_q <= 1'b0;
     end else begin
-      men_q <= store_point || couplant_valid || part_valid;
-      wen_q <= store_point;
-      ren_q <= !store_point && (couplant_valid || part_valid);
+      men_q <= test_select || access;
+      wen_q <= test_select ? test_write : store_point;
+      ren_q <= test_select ? !test_write : !store_point && (couplant_valid || part_valid);
     end
   end
 
@@ -128,20 +154,22 @@
 
   txseq_clock_gate u_addr_gate (
     .clk         (clk),
-    .enable      (store_point || couplant_valid || part_valid),
+    .enable      (test_select || access),
     .test_enable (scan_en),
     .gclk        (addr_clk)
   );
 
   txseq_clock_gate u_din_gate (
     .clk         (addr_clk),
-    .enable      (store_point),
+    .enable      (test_select ? test_write : store_point),
     .test_enable (scan_en),
     .gclk        (din_clk)
   );
 
   always_ff @(posedge addr_clk) begin
-    if (store_point) begin
+    if (test_select) begin
+      addr_q <= test_address;
+    end else if (store_point) begin
       addr_q <= first ? 8'd0 : count[7:0];
     end else if (couplant_valid) begin
       addr_q <= couplant_index;
@@ -151,7 +179,7 @@
   end
 
   always_ff @(posedge din_clk) begin
-    din_q <= srf_data;
+    din_q <= test_select ? {16{test_data}} : srf_data;
   end
 
   logic [31:0] dout;
@@ -208,7 +236,7 @@
   end
 
   // The macro output changes only after a read, so point loads only in the
-  // cycle after one. dout_new has no reset so that a read caught by a core
+  // cycle after one, a test read included. dout_new has no reset so that a read caught by a core
   // reset is still copied, as the free-running register of release 1.3 did.
   logic dout_new;
   logic point_clk;
@@ -228,11 +256,32 @@
     point <= dout;
   end
 
+  txseq_mbist_collar #(
+    .WIDTH  (32),
+    .MASKED (1'b0)
+  ) u_collar (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .scan_en   (scan_en),
+    .test_mode (test_mode),
+    .open      (bist_open),
+    .command   (bist_command),
+    .select    (test_select),
+    .write     (test_write),
+    .address   (test_address),
+    .data      (test_data),
+    .mask      (),
+    .capture   (point),
+    .fail      (bist_fail),
+    .fail_bit  (bist_bit)
+  );
+
   assert property (@(posedge clk) disable iff (!rst_n)
                    !(store_point && (couplant_valid || part_valid)))
     else $error("txseq_surface_store: point read while a point is stored");
 
   // A shut gate must hold registers whose next value equals their own.
+  // dout_new follows the selected REN, so a test read is held the same way.
   point_held : assert property (@(posedge clk) disable iff (!rst_n)
     !dout_new |-> (dout === point));
 
@@ -242,16 +291,22 @@
   // is caught.
   count_held : assert property (@(posedge clk) disable iff (!rst_n)
     !u_count_gate.enable |->
-    ((first ? 9'd1 : store_point ? count + 9'd1 : count) === count));
+    ((bist_start ? 9'd0 : first ? 9'd1 : store_point ? count + 9'd1 : count) === count));
 
   addr_held : assert property (@(posedge clk) disable iff (!rst_n)
     !u_addr_gate.enable |->
-    ((store_point ? (first ? 8'd0 : count[7:0]) :
+    ((test_select ? test_address :
+      store_point ? (first ? 8'd0 : count[7:0]) :
       couplant_valid ? couplant_index :
       part_valid ? part_index : addr_q) === addr_q));
 
   din_held : assert property (@(posedge clk) disable iff (!rst_n)
     !(u_addr_gate.enable && u_din_gate.enable) |->
-    ((store_point ? srf_data : din_q) === din_q));
+    ((test_select ? (test_write ? {16{test_data}} : din_q) :
+      store_point ? srf_data : din_q) === din_q));
+
+  // The self-test owns the port only while the function leaves it idle.
+  test_port_free : assert property (@(posedge clk) disable iff (!rst_n)
+    test_select |-> !access);
 
 endmodule
--- a/rtl/txseq_table.sv
+++ b/rtl/txseq_table.sv
@@ -2,12 +2,15 @@
 // txseq_table.sv  Couplant time table in four SRAM strips
 // ----------------------------------------------------------------------------
 
-module txseq_table #(
+module txseq_table
+  import txseq_pkg::*;
+#(
   parameter int TAG_WIDTH = 13
 ) (
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 scan_en,
+  input  logic                 test_mode,
 
   input  logic [3:0]           wr_valid,
   input  logic [3:0][7:0]      wr_addr,
@@ -22,7 +25,12 @@
   output logic [TAG_WIDTH-1:0] next_tag,
   output logic                 out_valid,
   output logic [TAG_WIDTH-1:0] out_tag,
-  output logic [3:0][63:0]     out_data
+  output logic [3:0][63:0]     out_data,
+
+  input  logic                 bist_open,
+  input  mbist_command_t       bist_command,
+  output logic [3:0]           bist_fail,
+  output logic [3:0][5:0]      bist_bit
 );
 
   // ==========================================================================
@@ -113,11 +121,40 @@
     logic [7:0]  addr_q;
     logic [15:0] din_q;
     logic [3:0]  lane_q;
+    logic [3:0]  odd_q;
+    logic        split_q;
     logic [63:0] bm;
     logic [63:0] dout;
     logic [63:0] capture_q;
     logic        capture_clk;
 
+    // Self-test collar
+    logic       test_select;
+    logic       test_write;
+    logic [7:0] test_address;
+    logic [1:0] test_data;
+    logic [1:0] test_mask;
+
+    txseq_mbist_collar #(
+      .WIDTH  (64),
+      .MASKED (1'b1)
+    ) u_collar (
+      .clk       (clk),
+      .rst_n     (rst_n),
+      .scan_en   (scan_en),
+      .test_mode (test_mode),
+      .open      (bist_open),
+      .command   (bist_command),
+      .select    (test_select),
+      .write     (test_write),
+      .address   (test_address),
+      .data      (test_data),
+      .mask      (test_mask),
+      .capture   (capture_q),
+      .fail      (bist_fail[k]),
+      .fail_bit  (bist_bit[k])
+    );
+
     // Pin registers
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -126,9 +163,9 @@
         ren_q        <= 1'b0;
         capture_en_q <= 1'b0;
       end else begin
-        men_q        <= wr_valid[k] | rd_valid;
-        wen_q        <= wr_valid[k];
-        ren_q        <= rd_valid;
+        men_q        <= test_select || wr_valid[k] || rd_valid;
+        wen_q        <= test_select ? test_write : wr_valid[k];
+        ren_q        <= test_select ? !test_write : rd_valid;
         capture_en_q <= ren_q;
       end
     end
@@ -139,37 +176,69 @@
 
     txseq_clock_gate u_addr_gate (
       .clk         (clk),
-      .enable      (wr_valid[k] || rd_valid),
+      .enable      (test_select || wr_valid[k] || rd_valid),
       .test_enable (scan_en),
       .gclk        (addr_clk)
     );
 
     txseq_clock_gate u_din_gate (
       .clk         (addr_clk),
-      .enable      (wr_valid[k]),
+      .enable      (test_select ? test_write : wr_valid[k]),
       .test_enable (scan_en),
       .gclk        (din_clk)
     );
 
     always_ff @(posedge addr_clk) begin
-      addr_q <= wr_valid[k] ? wr_addr[k] : rd_addr;
+      addr_q <= test_select ? test_address : wr_valid[k] ? wr_addr[k] : rd_addr;
     end
 
     always_ff @(posedge din_clk) begin
-      din_q  <= wr_time[k];
-      lane_q <= 4'b0001 << wr_lane[k];
+      din_q  <= test_select ? {8{test_data}} : wr_time[k];
+      lane_q <= test_select ? {4{test_mask[0]}} : 4'b0001 << wr_lane[k];
+    end
+
+    // A test write masks the odd bits of each lane apart from the even
+    // ones. The split clears on the next functional write and at reset,
+    // so in function every mask pin follows the lane register as in
+    // release 1.4, from reset on.
+    logic odd_clk;
+
+    txseq_clock_gate u_odd_gate (
+      .clk         (din_clk),
+      .enable      (test_select),
+      .test_enable (scan_en),
+      .gclk        (odd_clk)
+    );
+
+    always_ff @(posedge odd_clk) begin
+      odd_q <= {4{test_mask[1]}};
+    end
+
+    always_ff @(posedge din_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        split_q <= 1'b0;
+      end else begin
+        split_q <= test_select;
+      end
     end
 
     addr_held : assert property (@(posedge clk) disable iff (!rst_n)
       !u_addr_gate.enable |->
-      ((wr_valid[k] ? wr_addr[k] : rd_valid ? rd_addr : addr_q) === addr_q));
+      ((test_select ? test_address :
+        wr_valid[k] ? wr_addr[k] : rd_valid ? rd_addr : addr_q) === addr_q));
 
     din_held : assert property (@(posedge clk) disable iff (!rst_n)
       !(u_addr_gate.enable && u_din_gate.enable) |->
-      ((wr_valid[k] ? {wr_time[k], 4'b0001 << wr_lane[k]} : {din_q, lane_q}) === {din_q, lane_q}));
+      ((test_select ? (test_write ? {{8{test_data}}, {4{test_mask[0]}}} : {din_q, lane_q}) :
+        wr_valid[k] ? {wr_time[k], 4'b0001 << wr_lane[k]} : {din_q, lane_q}) === {din_q, lane_q}));
+
+    split_cleared : assert property (@(posedge clk) disable iff (!rst_n)
+      (wr_valid[k] && !test_select) |=> !split_q);
 
     for (genvar lane = 0; lane < 4; lane++) begin : mask
-      assign bm[16*lane +: 16] = {16{lane_q[lane]}};
+      for (genvar i = 0; i < 16; i++) begin : bits
+        assign bm[16*lane + i] = (i % 2 == 1 && split_q) ? odd_q[lane] : lane_q[lane];
+      end
     end
 
     txseq_sram_256x64 u_sram (
@@ -183,7 +252,7 @@
       .dout (dout)
     );
 
-    // Capture at the macro outputs
+    // Capture at the macro outputs. capture_en_q follows the selected REN.
     txseq_clock_gate u_capture_gate (
       .clk         (clk),
       .enable      (capture_en_q),
@@ -201,6 +270,10 @@
     assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid[k] && rd_valid))
       else $error("txseq_table: strip %0d read and written in one cycle", k);
 
+    // The self-test owns the port only while the function leaves it idle.
+    test_port_free : assert property (@(posedge clk) disable iff (!rst_n)
+      test_select |-> !(wr_valid[k] || rd_valid));
+
   end
 
 endmodule
