# -----------------------------------------------------------------------------
# txseq_shot_tb.patch  Release 1.3 shot index, testbench runs
# -----------------------------------------------------------------------------

--- a/tb/txseq_tb.sv
+++ b/tb/txseq_tb.sv
@@ -35,8 +35,8 @@
   localparam logic [31:0] CASE_END_MARKER = 32'hE0F0_E0F0;
   localparam int          CASE_WORDS      = 1 << 16;
 
-  // Case files of the patched copy, which add the masked frames
-  localparam string CASE_DIR = "build/eco/src/tests/cases/";
+  // Case files of the release 1.3 copy, whose law words carry the shot index
+  localparam string CASE_DIR = "build/shot/src/tests/cases/";
 
   // Reset edges are kept off every clock edge so that the bench reset models
   // switch in the same cycle as the design.
@@ -602,8 +602,41 @@
     pulser_random = seed ^ 64'hC2B2_AE3D_27D4_EB4F;
   end
 
+  // Shot-end stalls
+  //
+  // With stall_shot_ends set, pul_ready drops after the handshake of one of
+  // elements 58 to 62 of every shot and stays low for 6 to 15 cycles. The
+  // design reads the shot's last word during the stall while earlier words of
+  // the shot still wait for the port, so a shot index taken from the read
+  // side shows on them. With it clear, pul_ready draws as in release 1.1.
+  logic stall_shot_ends;
+  int   stall_element;
+  int   stall_left;
+  int   shot_end_stalls;
+
+  initial begin
+    stall_shot_ends = 1'b0;
+    stall_element   = 60;
+    stall_left      = 0;
+    shot_end_stalls = 0;
+  end
+
   always @(posedge clk) begin
-    pul_ready <= (pulser_next() % 100) < 32'(ready_percent);
+    if (!stall_shot_ends) begin
+      pul_ready <= (pulser_next() % 100) < 32'(ready_percent);
+    end else if (stall_left > 0) begin
+      pul_ready  <= 1'b0;
+      stall_left <= stall_left - 1;
+    end else if (pul_valid === 1'b1 && pul_ready === 1'b1 && int'(pul_data[21:16]) == stall_element) begin
+      pul_ready       <= 1'b0;
+      stall_left      <= 5 + int'(pulser_next() % 10);
+      shot_end_stalls <= shot_end_stalls + 1;
+    end else begin
+      if (pul_valid === 1'b1 && pul_ready === 1'b1 && pul_data[24] === 1'b1) begin
+        stall_element <= 58 + int'(pulser_next() % 5);
+      end
+      pul_ready <= (pulser_next() % 100) < 32'(ready_percent);
+    end
   end
 
   // The trigger follows law_ready within the same cycle, so it is driven on
@@ -642,6 +675,10 @@
     if (judging && core_rst_model_n && pul_valid === 1'b1 && pul_ready === 1'b1) begin
       if (expected_index >= expected_laws.size()) begin
         fail($sformatf("law word %h beyond the %0d expected words", pul_data, expected_laws.size()));
+      end else if (pul_data[30:25] !== expected_laws[expected_index][30:25]) begin
+        fail($sformatf("law word %0d (shot %0d, element %0d) carries shot index %0d, expected %0d (%h, expected %h)",
+                       expected_index, expected_index / 64, expected_index % 64, pul_data[30:25],
+                       expected_laws[expected_index][30:25], pul_data, expected_laws[expected_index]));
       end else if (pul_data !== expected_laws[expected_index]) begin
         fail($sformatf("law word %0d (shot %0d, element %0d) is %h, expected %h",
                        expected_index, expected_index / 64, expected_index % 64,
@@ -1043,15 +1080,20 @@
     end
   endtask
 
-  task automatic check_capability();
-    logic [31:0] data;
+  // Every CAP read is judged. The engine count may be 1 to 3, because the
+  // engine-count runs build the block with each.
+  task automatic read_capability(output logic [31:0] data);
     apb_read(ADDR_CAP, data);
-    if (data[31:24] !== 8'h02 || data[23:16] !== 8'd16 || data[15:8] !== 8'd64 || data[7:4] !== 4'd0
-        || data[3:0] < 4'd1 || data[3:0] > 4'd3) begin
+    if (data[31:4] !== 28'h0310_400 || data[3:0] < 4'd1 || data[3:0] > 4'd3) begin
       fail($sformatf("CAP is %h", data));
     end
   endtask
 
+  task automatic check_capability();
+    logic [31:0] data;
+    read_capability(data);
+  endtask
+
   // ==========================================================================
   // Resets
   // ==========================================================================
@@ -1445,7 +1487,7 @@
     if (data[31:16] !== 16'd0) begin
       fail($sformatf("LOAD_CYCLES is %h", data));
     end
-    apb_read(ADDR_CAP, data);
+    read_capability(data);
     engines = int'(data[3:0]);
     if (column_cycles * engines < 4096) begin
       fail($sformatf("LOAD_CYCLES %0d is below 4096 / %0d engines", column_cycles, engines));
@@ -1477,7 +1519,7 @@
   task automatic check_load_cycles();
     logic [31:0] data;
     int          engines;
-    apb_read(ADDR_CAP, data);
+    read_capability(data);
     engines = int'(data[3:0]);
     apb_check(ADDR_LOAD_CYCLES, 32'(derived_load_cycles(engines)));
   endtask
@@ -1557,6 +1599,58 @@
   endtask
 
   // ==========================================================================
+  // Test: shot index across stalled shot ends
+  // ==========================================================================
+
+  task automatic check_shot_end_stalls(input int stalls_before, input int shot_count);
+    if (shot_end_stalls - stalls_before != shot_count) begin
+      fail($sformatf("%0d shot ends stalled for %0d shots", shot_end_stalls - stalls_before, shot_count));
+    end
+  endtask
+
+  task automatic stalled_frame(input string name, input logic fresh_core);
+    int stalls_before;
+    stalls_before = shot_end_stalls;
+    run_case(name, fresh_core);
+    check_shot_end_stalls(stalls_before, case_laws.size() / 64);
+  endtask
+
+  // The two focal laws fill both banks before the Hadamard frame starts, so
+  // its first law opens a bank that has just drained a focal law.
+  task automatic test_shot_stalls();
+    int stalls_before;
+
+    trigger_policy  = TRIGGER_ON_READY;
+    ready_percent   = 90;
+    stall_shot_ends = 1'b1;
+
+    step("Hadamard frame with a stall at every shot end");
+    stalled_frame("hadamard", 1'b1);
+
+    step("full-matrix frame with a stall at every shot end");
+    stalled_frame("fmc", 1'b0);
+
+    step("focal laws buffered, then a Hadamard frame behind them");
+    trigger_policy = TRIGGER_NONE;
+    run_case_without_triggers("focal_short");
+    load_case("hadamard");
+    apply_case_writes();
+    start_frame();
+    append_case_laws();
+    stalls_before  = shot_end_stalls;
+    trigger_policy = TRIGGER_ON_READY;
+    wait_laws(frame_cycle_limit());
+    wait_idle();
+    check_shot_end_stalls(stalls_before, expected_laws.size() / 64);
+
+    stall_shot_ends = 1'b0;
+    read_status();
+    if (status[STATUS_TRIGGER_ERROR]) begin
+      fail("trigger_error set although every trigger met law_ready");
+    end
+  endtask
+
+  // ==========================================================================
   // Test: focal edge cases
   // ==========================================================================
 
@@ -2049,6 +2143,34 @@
         end
       end
     end
+
+    step("core reset in the middle of Hadamard shot 37");
+    reset_in_shot();
+  endtask
+
+  // Shot 37 (binary 100101) leaves index bits at both values when the
+  // reset cuts it. The next frame must start again at shot 0, and it runs
+  // with a stall at every shot end.
+  task automatic reset_in_shot();
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 75;
+    load_case("hadamard");
+    restart_core();
+    apply_case_writes();
+    expect_laws(case_laws);
+    start_frame();
+    while (expected_index < 37 * 64 + 30) begin
+      @(posedge clk);
+    end
+    if (!drain_active) begin
+      fail("no shot draining at the reset");
+    end
+    pulse_core_reset();
+    wait_core_ready();
+    check_all_reset_values();
+    stall_shot_ends = 1'b1;
+    stalled_frame("hadamard", 1'b0);
+    stall_shot_ends = 1'b0;
   endtask
 
   // The access is placed delay pclk cycles after the reset ends. Only the
@@ -2769,11 +2891,11 @@
     logic [11:0] unmapped[$];
 
     // Capability and reset values
-    apb_check(ADDR_CAP, 32'h0210_4002);
+    apb_check(ADDR_CAP, 32'h0310_4002);
     check_all_reset_values();
     check_mask('0);
     apb_write(ADDR_CAP, 32'h0000_0000, 1'b1);
-    apb_check(ADDR_CAP, 32'h0210_4002);
+    apb_check(ADDR_CAP, 32'h0310_4002);
 
     // Whole words, then byte strobes
     for (int round = 0; round < 4; round++) begin
@@ -2928,7 +3050,12 @@
 
     case (test_name)
       "workload":         test_workload();
-      "modes":            test_modes();
+      "modes": begin
+        test_modes();
+        test_shot_stalls();
+      end
+      "shot_stalls":      test_shot_stalls();
+      "reset_in_shot":    reset_in_shot();
       "focal":            test_focal();
       "midframe":         test_midframe();
       "trigger":          test_trigger();
--- a/tb/txseq_tb_law_monitor.sv
+++ b/tb/txseq_tb_law_monitor.sv
@@ -26,6 +26,8 @@
   logic [5:0]  next_element;
   logic        stalled;
   logic [31:0] stalled_data;
+  logic [5:0]  shot_index;
+  logic        shot_seen;
 
   task automatic report(input string message);
     errors++;
@@ -46,6 +48,8 @@
     next_element      = '0;
     stalled           = 1'b0;
     stalled_data      = '0;
+    shot_index        = '0;
+    shot_seen         = 1'b0;
   end
 
   always @(posedge clk) begin
@@ -79,6 +83,7 @@
       drain_active <= 1'b0;
       next_element <= '0;
       stalled      <= 1'b0;
+      shot_seen    <= 1'b0;
     end else begin
       if ($isunknown({pul_valid, law_ready})) begin
         report($sformatf("pul_valid %b, law_ready %b unknown", pul_valid, law_ready));
@@ -110,8 +115,24 @@
       end
       if (pul_valid === 1'b1 && pul_ready === 1'b1) begin
         words <= words + 1;
-        if (pul_data[31:25] !== 7'd0) begin
-          report($sformatf("pul_data %h has reserved bits set", pul_data));
+        if (pul_data[31] !== 1'b0) begin
+          report($sformatf("pul_data %h has bit 31 set", pul_data));
+        end
+
+        // Shot index: one value through a shot, and each shot either starts
+        // a law at 0 or follows the previous shot of its law
+        if (next_element != 6'd0 && pul_data[30:25] !== shot_index) begin
+          report($sformatf("shot index %0d on element %0d of a shot that began with %0d (pul_data %h)",
+                           pul_data[30:25], next_element, shot_index, pul_data));
+        end
+        if (next_element == 6'd0 && pul_data[30:25] !== 6'd0
+            && !(shot_seen && pul_data[30:25] === shot_index + 6'd1)) begin
+          report($sformatf("shot index %0d follows %s (pul_data %h)", pul_data[30:25],
+                           shot_seen ? $sformatf("shot index %0d", shot_index) : "a reset", pul_data));
+        end
+        if (next_element == 6'd0) begin
+          shot_index <= pul_data[30:25];
+          shot_seen  <= 1'b1;
         end
         if (pul_data[21:16] !== next_element) begin
           report($sformatf("element %0d arrived where %0d was due (pul_data %h)",
