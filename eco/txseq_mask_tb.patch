# -----------------------------------------------------------------------------
# txseq_mask_tb.patch  Release 1.1 element mask, testbench runs
# -----------------------------------------------------------------------------

--- a/tb/txseq_tb.sv
+++ b/tb/txseq_tb.sv
@@ -18,6 +18,8 @@
   localparam logic [11:0] ADDR_FOC_X0      = 12'h024;
   localparam logic [11:0] ADDR_FOC_N       = 12'h034;
   localparam logic [11:0] ADDR_WINDOW      = 12'h03C;
+  localparam logic [11:0] ADDR_MASK_LO     = 12'h040;
+  localparam logic [11:0] ADDR_MASK_HI     = 12'h044;
 
   localparam logic [1:0] MODE_FOCAL    = 2'd0;
   localparam logic [1:0] MODE_FMC      = 2'd1;
@@ -33,6 +35,9 @@
   localparam logic [31:0] CASE_END_MARKER = 32'hE0F0_E0F0;
   localparam int          CASE_WORDS      = 1 << 16;
 
+  // Case files of the patched copy, which add the masked frames
+  localparam string CASE_DIR = "build/eco/src/tests/cases/";
+
   // Reset edges are kept off every clock edge so that the bench reset models
   // switch in the same cycle as the design.
   localparam realtime RESET_SKEW_NS = 1.002;
@@ -573,7 +578,8 @@
     TRIGGER_NONE,
     TRIGGER_ON_READY,
     TRIGGER_RANDOM_READY,
-    TRIGGER_EVERY_CYCLE
+    TRIGGER_EVERY_CYCLE,
+    TRIGGER_ONE_SHOT
   } trigger_policy_t;
 
   trigger_policy_t trigger_policy;
@@ -607,6 +613,12 @@
       TRIGGER_ON_READY:     shot_trigger = law_ready === 1'b1;
       TRIGGER_RANDOM_READY: shot_trigger = law_ready === 1'b1 && (pulser_next() % 100) < 32'(trigger_percent);
       TRIGGER_EVERY_CYCLE:  shot_trigger = 1'b1;
+      TRIGGER_ONE_SHOT: begin
+        shot_trigger = law_ready === 1'b1;
+        if (shot_trigger) begin
+          trigger_policy = TRIGGER_NONE;
+        end
+      end
       default:              shot_trigger = 1'b0;
     endcase
   end
@@ -975,7 +987,10 @@
   // Register reference
   // ==========================================================================
 
-  logic [31:0] register_value[16];
+  // Words 0 to 17, the two element mask words last
+  localparam int REGISTER_WORDS = 18;
+
+  logic [31:0] register_value[REGISTER_WORDS];
 
   function automatic logic [31:0] register_mask(input logic [11:0] address);
     case (address[11:2])
@@ -985,16 +1000,17 @@
       10'h00B, 10'h00C:          return 32'h00FF_FFFF;
       10'h00D:                   return 32'h0000_FFFF;
       10'h00E, 10'h00F:          return 32'hFFFF_FFFF;
+      10'h010, 10'h011:          return 32'hFFFF_FFFF;
       default:                   return 32'h0000_0000;
     endcase
   endfunction
 
   function automatic logic is_config(input logic [11:0] address);
-    return address[11:6] == 6'd0 && address[5:2] >= 4'd4;
+    return address[11:7] == 5'd0 && address[6:2] >= 5'd4 && address[6:2] < 5'(REGISTER_WORDS);
   endfunction
 
   task automatic clear_register_reference();
-    for (int i = 0; i < 16; i++) begin
+    for (int i = 0; i < REGISTER_WORDS; i++) begin
       register_value[i] = '0;
     end
   endtask
@@ -1002,12 +1018,12 @@
   task automatic write_config(input logic [11:0] address, input logic [31:0] data);
     apb_write(address, data);
     if (!apb_error) begin
-      register_value[address[5:2]] = data & register_mask(address);
+      register_value[address[6:2]] = data & register_mask(address);
     end
   endtask
 
   task automatic check_config_registers();
-    for (int i = 4; i < 16; i++) begin
+    for (int i = 4; i < REGISTER_WORDS; i++) begin
       apb_check(12'(4 * i), register_value[i]);
     end
   endtask
@@ -1022,7 +1038,7 @@
   endfunction
 
   task automatic load_config_patterns(input int salt);
-    for (int i = 4; i < 16; i++) begin
+    for (int i = 4; i < REGISTER_WORDS; i++) begin
       write_config(12'(4 * i), config_pattern(i, salt));
     end
   endtask
@@ -1030,7 +1046,7 @@
   task automatic check_capability();
     logic [31:0] data;
     apb_read(ADDR_CAP, data);
-    if (data[31:24] !== 8'h01 || data[23:16] !== 8'd16 || data[15:8] !== 8'd64 || data[7:4] !== 4'd0
+    if (data[31:24] !== 8'h02 || data[23:16] !== 8'd16 || data[15:8] !== 8'd64 || data[7:4] !== 4'd0
         || data[3:0] < 4'd1 || data[3:0] > 4'd3) begin
       fail($sformatf("CAP is %h", data));
     end
@@ -1173,12 +1189,12 @@
       for (int i = 0; i < CASE_WORDS; i++) begin
         case_words[i] = '0;
       end
-      file = $fopen({"tests/cases/", case_request_name, ".hex"}, "r");
+      file = $fopen({CASE_DIR, case_request_name, ".hex"}, "r");
       if (file == 0) begin
-        abort_run($sformatf("case file tests/cases/%s.hex missing", case_request_name));
+        abort_run($sformatf("case file %s%s.hex missing", CASE_DIR, case_request_name));
       end
       $fclose(file);
-      $readmemh({"tests/cases/", case_request_name, ".hex"}, case_words);
+      $readmemh({CASE_DIR, case_request_name, ".hex"}, case_words);
       case_addresses.delete();
       case_values.delete();
       case_mode    = MODE_FOCAL;
@@ -1418,16 +1434,7 @@
     start_frame();
     watch_load_cycles(frame_cycle_limit());
     wait_idle();
-
-    longest = 0;
-    for (int i = 1; i < law_end_cycles.size(); i++) begin
-      if (i % case_rows != 0 && law_end_cycles[i] - law_end_cycles[i - 1] > longest) begin
-        longest = law_end_cycles[i] - law_end_cycles[i - 1];
-      end
-    end
-    if (law_end_cycles.size() != case_laws.size() / 64) begin
-      fail($sformatf("%0d laws completed, expected %0d", law_end_cycles.size(), case_laws.size() / 64));
-    end
+    law_period(longest);
 
     read_status();
     if (status[STATUS_TRIGGER_ERROR]) begin
@@ -1443,6 +1450,10 @@
     if (column_cycles * engines < 4096) begin
       fail($sformatf("LOAD_CYCLES %0d is below 4096 / %0d engines", column_cycles, engines));
     end
+    if (column_cycles != derived_load_cycles(engines)) begin
+      fail($sformatf("LOAD_CYCLES %0d at %0d engines, derived %0d", column_cycles, engines,
+                     derived_load_cycles(engines)));
+    end
 
     $display("FIGURE law_cycles %0d", longest);
     $display("FIGURE column_cycles %0d", column_cycles);
@@ -1451,6 +1462,40 @@
     $display("FIGURE workload_end_ns %0d", longint'(law_end_time));
   endtask
 
+  // A column load is the issue cycles of its phases, then the engine latency
+  // and the table's write register (17 cycles). The phase schedule does not
+  // depend on the data or on when the frame starts, so each focal frame
+  // reads the same figure.
+  function automatic longint derived_load_cycles(input int engines);
+    case (engines)
+      1:       return 4113;
+      2:       return 2065;
+      default: return 1385;
+    endcase
+  endfunction
+
+  task automatic check_load_cycles();
+    logic [31:0] data;
+    int          engines;
+    apb_read(ADDR_CAP, data);
+    engines = int'(data[3:0]);
+    apb_check(ADDR_LOAD_CYCLES, 32'(derived_load_cycles(engines)));
+  endtask
+
+  // Longest interval between two law completions within a column, after
+  // the column's first law
+  task automatic law_period(output longint longest);
+    longest = 0;
+    for (int i = 1; i < law_end_cycles.size(); i++) begin
+      if (i % case_rows != 0 && law_end_cycles[i] - law_end_cycles[i - 1] > longest) begin
+        longest = law_end_cycles[i] - law_end_cycles[i - 1];
+      end
+    end
+    if (law_end_cycles.size() != case_laws.size() / 64) begin
+      fail($sformatf("%0d laws completed, expected %0d", law_end_cycles.size(), case_laws.size() / 64));
+    end
+  endtask
+
   // LOAD_CYCLES is read through a focal frame until its last law word. It
   // holds the longest load so far, so it never falls, and it is set once the
   // first law is out, since every column is loaded before its first compare.
@@ -1549,6 +1594,7 @@
     // Each edge case on a fresh core
     foreach (focal_cases[i]) begin
       run_case(focal_cases[i]);
+      check_load_cycles();
     end
 
     // 257th point
@@ -1709,7 +1755,7 @@
       end
       begin
         repeat (500) @(posedge clk);
-        for (int i = 5; i < 16; i++) begin
+        for (int i = 5; i < REGISTER_WORDS; i++) begin
           apb_write(12'(4 * i), ~register_value[i], 1'b1);
         end
         apb_write(ADDR_MODE, 32'd2, 1'b1);
@@ -2007,25 +2053,26 @@
 
   // The access is placed delay pclk cycles after the reset ends. Only the
   // core-in-reset flag may refuse it, and a refused write must leave no trace.
-  task automatic access_after_reset(input access_situation_t situation, input logic write, input int delay);
+  task automatic access_after_reset(input access_situation_t situation, input logic write, input int delay,
+                                    input logic [11:0] address = ADDR_FOC_X0);
     logic [31:0] value;
-    value = next_random() & register_mask(ADDR_FOC_X0);
+    value = next_random() & register_mask(address);
     repeat (delay) @(posedge pclk);
     timing_situation = situation;
-    apb_access(write, ADDR_FOC_X0, value, 4'hF);
+    apb_access(write, address, value, 4'hF);
     timing_situation = ACCESS_UNTIMED;
     if (apb_aborted) begin
       fail($sformatf("first access %s dropped", situation_name(situation)));
     end else if (apb_error && situation == ACCESS_AFTER_APB_RESET) begin
-      fail("first access after an APB reset alone refused");
+      fail($sformatf("first access to %h after an APB reset alone refused", address));
     end else if (!apb_error && write) begin
-      register_value[ADDR_FOC_X0[5:2]] = value;
-    end else if (!apb_error && apb_read_data !== register_value[ADDR_FOC_X0[5:2]]) begin
-      fail($sformatf("first read %s returned %h, expected %h", situation_name(situation),
-                     apb_read_data, register_value[ADDR_FOC_X0[5:2]]));
+      register_value[address[6:2]] = value;
+    end else if (!apb_error && apb_read_data !== register_value[address[6:2]]) begin
+      fail($sformatf("first read of %h %s returned %h, expected %h", address, situation_name(situation),
+                     apb_read_data, register_value[address[6:2]]));
     end
     wait_core_ready();
-    apb_check(ADDR_FOC_X0, register_value[ADDR_FOC_X0[5:2]]);
+    apb_check(address, register_value[address[6:2]]);
   endtask
 
   // Once the core-in-reset flag has set, an access completes at once, so
@@ -2039,7 +2086,7 @@
     expect_no_laws();
     clear_register_reference();
     repeat (4) @(posedge pclk);
-    addresses = '{ADDR_FOC_X0, ADDR_STATUS, ADDR_CAP, ADDR_CTRL, ADDR_WINDOW, 12'h040};
+    addresses = '{ADDR_FOC_X0, ADDR_STATUS, ADDR_CAP, ADDR_CTRL, ADDR_WINDOW, ADDR_MASK_LO, ADDR_MASK_HI, 12'h048};
     timing_situation = ACCESS_IN_CORE_RESET;
     foreach (addresses[k]) begin
       for (int write = 0; write < 2; write++) begin
@@ -2257,6 +2304,7 @@
       apb_check(address, register_value[address[5:2]]);
     end
     check_config_registers();
+    strobe_sweep();
 
     // Low address bits ignored
     write_config(ADDR_FOC_X0 | 12'h003, 32'h00AB_CDEF);
@@ -2274,14 +2322,15 @@
     apb_access(1'b1, ADDR_LOAD_CYCLES, 32'hFFFF_FFFF, 4'hF);
     apb_check(ADDR_LOAD_CYCLES, 32'd0);
 
-    // Unmapped addresses. 0x040 to 0x07C repeat the low address bits of
-    // every register, which also select the register clock gates.
-    unmapped = '{12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
-    for (int k = 0; k < 16; k++) begin
+    // Unmapped addresses. 0x048 to 0x07C repeat the low address bits of
+    // every register, which also select the register clock gates, and
+    // 0x0C0, 0x0C4, 0x440 and 0x844 those of the element mask.
+    unmapped = '{12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC, 12'h0C0, 12'h0C4, 12'h440, 12'h844};
+    for (int k = 2; k < 16; k++) begin
       unmapped.push_back(12'h040 + 12'(4 * k));
     end
     for (int k = 0; k < 6; k++) begin
-      unmapped.push_back(12'h040 + 12'(4 * random_below(1008)));
+      unmapped.push_back(12'h048 + 12'(4 * random_below(1006)));
     end
     foreach (unmapped[k]) begin
       apb_access(1'b0, unmapped[k], '0, 4'h0);
@@ -2361,6 +2410,34 @@
     return 1'b1;
   endfunction
 
+  // All sixteen strobe patterns into each configuration word, first over
+  // zeros and then over ones, so that a kept byte is read back at both values.
+  task automatic strobe_sweep();
+    logic [11:0] address;
+    logic [31:0] value;
+    for (int i = 5; i < REGISTER_WORDS; i++) begin
+      address = 12'(4 * i);
+      for (int ones = 0; ones < 2; ones++) begin
+        for (int strobe = 0; strobe < 16; strobe++) begin
+          value = ones == 1 ? 32'hFFFF_FFFF : 32'h0000_0000;
+          write_config(address, value);
+          apb_access(1'b1, address, ~value, 4'(strobe));
+          if (apb_error) begin
+            fail($sformatf("strobed write %h to %h refused", strobe, address));
+          end
+          for (int b = 0; b < 4; b++) begin
+            if (strobe[b]) begin
+              register_value[i][8 * b +: 8] = ~value[8 * b +: 8];
+            end
+          end
+          register_value[i] &= register_mask(address);
+          apb_check(address, register_value[i]);
+        end
+      end
+    end
+    check_config_registers();
+  endtask
+
   // A read or write whose setup phase follows the previous completion after
   // gap idle pclk cycles. Configuration writes would be refused in a frame,
   // so a neutral STATUS write stands in for them there.
@@ -2474,6 +2551,328 @@
   endtask
 
   // ==========================================================================
+  // Test: element mask in every mode
+  // ==========================================================================
+
+  localparam longint LAW_PERIOD_LIMIT = 360;
+
+  task automatic write_mask(input logic [63:0] mask);
+    write_config(ADDR_MASK_LO, mask[31:0]);
+    write_config(ADDR_MASK_HI, mask[63:32]);
+  endtask
+
+  task automatic check_mask(input logic [63:0] mask);
+    apb_check(ADDR_MASK_LO, mask[31:0]);
+    apb_check(ADDR_MASK_HI, mask[63:32]);
+  endtask
+
+  function automatic logic [63:0] reference_mask();
+    return {register_value[ADDR_MASK_HI[6:2]], register_value[ADDR_MASK_LO[6:2]]};
+  endfunction
+
+  // Full and strobed mask writes while the frame runs, each refused
+  task automatic refused_mask_writes();
+    logic [63:0] mask;
+    mask = reference_mask();
+    read_status();
+    if (!status[STATUS_BUSY]) begin
+      fail($sformatf("STATUS %h: frame not running for the refused mask writes", status));
+    end
+    apb_write(ADDR_MASK_LO, ~mask[31:0], 1'b1);
+    apb_write(ADDR_MASK_HI, ~mask[63:32], 1'b1);
+    apb_access(1'b1, ADDR_MASK_LO, next_random(), 4'b0001);
+    if (!apb_error) begin
+      fail("strobed mask write accepted in a frame");
+    end
+    apb_access(1'b1, ADDR_MASK_HI, next_random(), 4'b1000);
+    if (!apb_error) begin
+      fail("strobed mask write accepted in a frame");
+    end
+    apb_access(1'b1, ADDR_MASK_HI, next_random(), 4'b0000);
+    if (!apb_error) begin
+      fail("mask write without strobes accepted in a frame");
+    end
+    check_mask(mask);
+  endtask
+
+  task automatic test_mask_frames();
+    longint period;
+
+    // Workload under a mask, which keeps its law period
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 100;
+    load_case("mask_workload");
+    apply_case_writes();
+    stream_case_surface();
+    check_surface_stored();
+    expect_laws(case_laws);
+    start_frame();
+    repeat (100) @(posedge clk);
+    refused_mask_writes();
+    wait_laws(frame_cycle_limit());
+    wait_idle();
+    law_period(period);
+    if (period > LAW_PERIOD_LIMIT) begin
+      fail($sformatf("law period %0d cycles with a mask, limit %0d", period, LAW_PERIOD_LIMIT));
+    end
+    $display("FIGURE mask_law_cycles %0d", period);
+
+    // Every element masked, then the clear mask on the same core
+    ready_percent = 85;
+    run_case("mask_focal_all", 1'b0);
+    write_mask('0);
+    run_case("focal_short", 1'b0);
+
+    trigger_policy  = TRIGGER_RANDOM_READY;
+    trigger_percent = 40;
+    run_case("mask_hadamard_all", 1'b0);
+
+    trigger_policy = TRIGGER_ON_READY;
+    run_case("mask_fmc", 1'b0);
+    check_mask(reference_mask());
+    run_case("mask_fmc_all", 1'b0);
+    write_mask('0);
+    run_case("fmc", 1'b0);
+    check_config_registers();
+    read_status();
+    if (status[STATUS_TRIGGER_ERROR]) begin
+      fail("trigger_error set although every trigger met law_ready");
+    end
+  endtask
+
+  // ==========================================================================
+  // Test: mask writes while laws wait in the buffer
+  // ==========================================================================
+
+  task automatic wait_frame_end();
+    int polls;
+    polls = 0;
+    forever begin
+      read_status();
+      if (!status[STATUS_BUSY]) begin
+        break;
+      end
+      polls++;
+      if (polls > 2000) begin
+        abort_run($sformatf("case %s: frame still busy, STATUS %h", case_name, status));
+      end
+    end
+  endtask
+
+  task automatic wait_words(input int count);
+    longint waited;
+    waited = 0;
+    while (expected_index < count) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) begin
+        abort_run($sformatf("%0d of %0d law words after %0d cycles", expected_index, count, waited));
+      end
+    end
+  endtask
+
+  function automatic logic [63:0] case_mask();
+    logic [63:0] mask;
+    mask = '0;
+    foreach (case_addresses[i]) begin
+      if (case_addresses[i] == ADDR_MASK_LO) begin
+        mask[31:0] = case_values[i];
+      end
+      if (case_addresses[i] == ADDR_MASK_HI) begin
+        mask[63:32] = case_values[i];
+      end
+    end
+    return mask;
+  endfunction
+
+  task automatic append_case_laws();
+    foreach (case_laws[i]) begin
+      expected_laws.push_back(case_laws[i]);
+    end
+  endtask
+
+  // Masks A and B differ in every bit, and the mixed case holds A's low
+  // word and B's high word. Each law must keep the mask of its own frame
+  // start whatever is written while it waits or drains.
+  task automatic test_mask_buffer();
+    logic [63:0] mask_a;
+    logic [63:0] mask_b;
+
+    trigger_policy = TRIGGER_NONE;
+    ready_percent  = 85;
+
+    step("Hadamard laws under mask A buffered after the frame");
+    load_case("mask_hadamard_a");
+    mask_a = case_mask();
+    apply_case_writes();
+    expect_laws(case_laws);
+    start_frame();
+    wait_frame_end();
+    if (!status[STATUS_LAW_READY] || expected_index != 0) begin
+      fail($sformatf("STATUS %h, %0d words sent, with both laws buffered", status, expected_index));
+    end
+
+    step("low half of mask B, a whole shot, a shot with the high half written during it");
+    load_case("mask_hadamard_b");
+    mask_b = case_mask();
+    write_config(ADDR_MASK_LO, mask_b[31:0]);
+    trigger_policy = TRIGGER_ONE_SHOT;
+    wait_words(64);
+    trigger_policy = TRIGGER_ONE_SHOT;
+    while (!drain_active) begin
+      @(posedge clk);
+    end
+    write_config(ADDR_MASK_HI, mask_b[63:32]);
+    if (expected_index >= 128) begin
+      fail("high half written after the shot had ended");
+    end
+    wait_words(128);
+    check_mask(mask_b);
+
+    step("frame under mask B started behind the buffered laws");
+    start_frame();
+    append_case_laws();
+    refused_mask_writes();
+    trigger_policy = TRIGGER_ON_READY;
+    wait_frame_end();
+    if (expected_index >= 2 * 8192) begin
+      fail("laws of mask B already sent when the frame ended");
+    end
+
+    step("low half of mask A, a start, and the high half refused");
+    load_case("mask_hadamard_mix");
+    write_config(ADDR_MASK_LO, mask_a[31:0]);
+    if (case_mask() !== reference_mask()) begin
+      fail($sformatf("mask %h ahead of the mixed frame, case holds %h", reference_mask(), case_mask()));
+    end
+    start_frame();
+    append_case_laws();
+    apb_write(ADDR_MASK_HI, mask_a[63:32], 1'b1);
+    wait_laws(3 * frame_cycle_limit());
+    wait_idle();
+    write_config(ADDR_MASK_HI, mask_a[63:32]);
+    check_mask(mask_a);
+    read_status();
+    if (status[STATUS_TRIGGER_ERROR]) begin
+      fail("trigger_error set although every trigger met law_ready");
+    end
+  endtask
+
+  // ==========================================================================
+  // Test: element mask registers
+  // ==========================================================================
+
+  task automatic test_mask_registers();
+    logic [11:0] address;
+    logic [31:0] value;
+    logic [3:0]  strobe;
+    logic [11:0] unmapped[$];
+
+    // Capability and reset values
+    apb_check(ADDR_CAP, 32'h0210_4002);
+    check_all_reset_values();
+    check_mask('0);
+    apb_write(ADDR_CAP, 32'h0000_0000, 1'b1);
+    apb_check(ADDR_CAP, 32'h0210_4002);
+
+    // Whole words, then byte strobes
+    for (int round = 0; round < 4; round++) begin
+      write_mask({next_random(), next_random()});
+      check_config_registers();
+    end
+    for (int k = 0; k < 40; k++) begin
+      address = random_below(2) == 0 ? ADDR_MASK_LO : ADDR_MASK_HI;
+      value   = next_random();
+      strobe  = 4'(next_random());
+      apb_access(1'b1, address, value, strobe);
+      if (apb_error) begin
+        fail($sformatf("strobed write %h to %h refused", strobe, address));
+      end
+      for (int b = 0; b < 4; b++) begin
+        if (strobe[b]) begin
+          register_value[address[6:2]][8 * b +: 8] = value[8 * b +: 8];
+        end
+      end
+      check_mask(reference_mask());
+    end
+
+    // Low address bits ignored
+    write_config(ADDR_MASK_HI | 12'h003, 32'hC3A5_0F96);
+    write_config(ADDR_MASK_LO | 12'h002, 32'h5A3C_F069);
+    apb_check(ADDR_MASK_LO | 12'h001, 32'h5A3C_F069);
+    check_mask(64'hC3A5_0F96_5A3C_F069);
+
+    // 0x048 and addresses that share the mask's low address bits
+    unmapped = '{12'h048, 12'h04C, 12'h0C0, 12'h0C4, 12'h140, 12'h444, 12'h840, 12'hC44};
+    foreach (unmapped[k]) begin
+      apb_access(1'b0, unmapped[k], '0, 4'h0);
+      if (!apb_error || apb_read_data !== 32'd0) begin
+        fail($sformatf("read of unmapped %h gave %h, pslverr %b", unmapped[k], apb_read_data, apb_error));
+      end
+      apb_access(1'b1, unmapped[k], 32'hFFFF_FFFF, 4'hF);
+      if (!apb_error) begin
+        fail($sformatf("write to unmapped %h accepted", unmapped[k]));
+      end
+      check_mask(64'hC3A5_0F96_5A3C_F069);
+    end
+    check_config_registers();
+
+    // Refused while a focal frame waits for its third bank
+    trigger_policy = TRIGGER_NONE;
+    ready_percent  = 100;
+    load_case("focal_clamp");
+    apply_case_writes();
+    write_mask('0);
+    stream_case_surface();
+    check_surface_stored();
+    expect_laws(case_laws);
+    start_frame();
+    repeat (100) @(posedge clk);
+    refused_mask_writes();
+    write_mask_refused_by_bytes();
+    trigger_policy = TRIGGER_ON_READY;
+    wait_laws(frame_cycle_limit());
+    wait_idle();
+    check_mask('0);
+    write_mask(64'h0123_4567_89AB_CDEF);
+    check_config_registers();
+
+    // First mask write after each kind of reset, values loaded ahead
+    for (int delay = 0; delay < 3; delay++) begin
+      for (int kind = 0; kind < 5; kind++) begin
+        address = (delay + kind) % 2 == 0 ? ADDR_MASK_LO : ADDR_MASK_HI;
+        write_mask({next_random(), next_random()});
+        repeat (random_below(5)) @(posedge pclk);
+        case (kind)
+          0:       pulse_core_reset();
+          1:       pulse_apb_reset();
+          default: pulse_both_resets(RESET_MIN_NS + (kind == 3 ? 40.0 : 0.0),
+                                     RESET_MIN_NS + (kind == 4 ? 40.0 : 0.0));
+        endcase
+        access_after_reset(kind == 0 ? ACCESS_AFTER_CORE_RESET
+                           : kind == 1 ? ACCESS_AFTER_APB_RESET : ACCESS_AFTER_BOTH_RESETS,
+                           1'b1, delay, address);
+        check_config_registers();
+      end
+    end
+  endtask
+
+  // One byte at a time into both words, while the frame still runs
+  task automatic write_mask_refused_by_bytes();
+    for (int b = 0; b < 8; b++) begin
+      apb_access(1'b1, b < 4 ? ADDR_MASK_LO : ADDR_MASK_HI, 32'hFFFF_FFFF, 4'(1 << (b % 4)));
+      if (!apb_error) begin
+        fail($sformatf("write of mask byte %0d accepted in a frame", b));
+      end
+    end
+    read_status();
+    if (!status[STATUS_BUSY]) begin
+      fail($sformatf("STATUS %h: frame ended during the refused mask writes", status));
+    end
+    check_mask(reference_mask());
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -2537,6 +2936,9 @@
       "reset_sweep_core": test_reset_sweep(1'b1);
       "reset_sweep_apb":  test_reset_sweep(1'b0);
       "apb":              test_apb();
+      "mask_frames":      test_mask_frames();
+      "mask_buffer":      test_mask_buffer();
+      "mask_registers":   test_mask_registers();
       default:            fail($sformatf("unknown test %s", test_name));
     endcase
 
