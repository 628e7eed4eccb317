# -----------------------------------------------------------------------------
# txseq_bist_tb.patch  Release 1.6 testbench: memory self-test runs
# -----------------------------------------------------------------------------

--- a/tb/txseq_tb.sv
+++ b/tb/txseq_tb.sv
@@ -20,6 +20,9 @@
   localparam logic [11:0] ADDR_WINDOW      = 12'h03C;
   localparam logic [11:0] ADDR_MASK_LO     = 12'h040;
   localparam logic [11:0] ADDR_MASK_HI     = 12'h044;
+  localparam logic [11:0] ADDR_BIST_CTRL   = 12'h048;
+  localparam logic [11:0] ADDR_BIST_STATUS = 12'h04C;
+  localparam logic [11:0] ADDR_BIST_RESULT = 12'h050;
 
   localparam logic [1:0] MODE_FOCAL    = 2'd0;
   localparam logic [1:0] MODE_FMC      = 2'd1;
@@ -27,6 +30,7 @@
 
   localparam int STATUS_BUSY          = 0;
   localparam int STATUS_LAW_READY     = 1;
+  localparam int STATUS_DRAIN_BUSY    = 2;
   localparam int STATUS_SRF_VALID     = 3;
   localparam int STATUS_SRF_LOADING   = 4;
   localparam int STATUS_TRIGGER_ERROR = 5;
@@ -35,8 +39,8 @@
   localparam logic [31:0] CASE_END_MARKER = 32'hE0F0_E0F0;
   localparam int          CASE_WORDS      = 1 << 16;
 
-  // Case files of the release 1.3 copy, whose law words carry the shot index
-  localparam string CASE_DIR = "build/shot/src/tests/cases/";
+  // Case files of the release 1.6 copy, whose law words carry the shot index
+  localparam string CASE_DIR = "build/bist/src/tests/cases/";
 
   // Reset edges are kept off every clock edge so that the bench reset models
   // switch in the same cycle as the design.
@@ -580,7 +584,8 @@
     TRIGGER_RANDOM_READY,
     TRIGGER_EVERY_CYCLE,
     TRIGGER_ONE_SHOT,
-    TRIGGER_AT_CLOSE
+    TRIGGER_AT_CLOSE,
+    TRIGGER_PULSE
   } trigger_policy_t;
 
   trigger_policy_t trigger_policy;
@@ -677,6 +682,17 @@
     end
   endtask
 
+  // TRIGGER_PULSE drives one trigger at the falling edge after
+  // trigger_pulse is set, which the design samples at the next rising edge,
+  // in the clk cycle that pulse_cycle names.
+  logic   trigger_pulse;
+  longint pulse_cycle;
+
+  initial begin
+    trigger_pulse = 1'b0;
+    pulse_cycle   = 0;
+  end
+
   // The trigger follows law_ready within the same cycle, so it is driven on
   // the falling edge after law_ready has settled.
   always @(negedge clk) begin
@@ -691,6 +707,13 @@
         end
       end
       TRIGGER_AT_CLOSE:     trigger_at_close();
+      TRIGGER_PULSE: begin
+        shot_trigger  = trigger_pulse;
+        trigger_pulse = 1'b0;
+        if (shot_trigger) begin
+          pulse_cycle = cycle;
+        end
+      end
       default:              shot_trigger = 1'b0;
     endcase
   end
@@ -1158,7 +1181,7 @@
   // engine-count runs build the block with each.
   task automatic read_capability(output logic [31:0] data);
     apb_read(ADDR_CAP, data);
-    if (data[31:4] !== 28'h0310_400 || data[3:0] < 4'd1 || data[3:0] > 4'd3) begin
+    if (data[31:4] !== 28'h0410_400 || data[3:0] < 4'd1 || data[3:0] > 4'd3) begin
       fail($sformatf("CAP is %h", data));
     end
   endtask
@@ -2606,15 +2629,17 @@
     apb_access(1'b1, ADDR_LOAD_CYCLES, 32'hFFFF_FFFF, 4'hF);
     apb_check(ADDR_LOAD_CYCLES, 32'd0);
 
-    // Unmapped addresses. 0x048 to 0x07C repeat the low address bits of
-    // every register, which also select the register clock gates, and
-    // 0x0C0, 0x0C4, 0x440 and 0x844 those of the element mask.
-    unmapped = '{12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC, 12'h0C0, 12'h0C4, 12'h440, 12'h844};
-    for (int k = 2; k < 16; k++) begin
+    // Unmapped addresses. 0x068 to 0x07C repeat the low address bits of
+    // registers, which also select the register clock gates, 0x0C0, 0x0C4,
+    // 0x440 and 0x844 those of the element mask, and 0x0C8 to 0xC54 those of
+    // the self-test registers.
+    unmapped = '{12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC, 12'h0C0, 12'h0C4, 12'h440, 12'h844,
+                 12'h0C8, 12'h0CC, 12'h150, 12'h464, 12'h85C, 12'hC54};
+    for (int k = 10; k < 16; k++) begin
       unmapped.push_back(12'h040 + 12'(4 * k));
     end
     for (int k = 0; k < 6; k++) begin
-      unmapped.push_back(12'h048 + 12'(4 * random_below(1006)));
+      unmapped.push_back(12'h068 + 12'(4 * random_below(998)));
     end
     foreach (unmapped[k]) begin
       apb_access(1'b0, unmapped[k], '0, 4'h0);
@@ -3053,11 +3078,11 @@
     logic [11:0] unmapped[$];
 
     // Capability and reset values
-    apb_check(ADDR_CAP, 32'h0310_4002);
+    apb_check(ADDR_CAP, 32'h0410_4002);
     check_all_reset_values();
     check_mask('0);
     apb_write(ADDR_CAP, 32'h0000_0000, 1'b1);
-    apb_check(ADDR_CAP, 32'h0310_4002);
+    apb_check(ADDR_CAP, 32'h0410_4002);
 
     // Whole words, then byte strobes
     for (int round = 0; round < 4; round++) begin
@@ -3086,8 +3111,8 @@
     apb_check(ADDR_MASK_LO | 12'h001, 32'h5A3C_F069);
     check_mask(64'hC3A5_0F96_5A3C_F069);
 
-    // 0x048 and addresses that share the mask's low address bits
-    unmapped = '{12'h048, 12'h04C, 12'h0C0, 12'h0C4, 12'h140, 12'h444, 12'h840, 12'hC44};
+    // 0x068, 0x06C and addresses that share the mask's low address bits
+    unmapped = '{12'h068, 12'h06C, 12'h0C0, 12'h0C4, 12'h140, 12'h444, 12'h840, 12'hC44};
     foreach (unmapped[k]) begin
       apb_access(1'b0, unmapped[k], '0, 4'h0);
       if (!apb_error || apb_read_data !== 32'd0) begin
@@ -3593,6 +3618,719 @@
   endtask
 
   // ==========================================================================
+  // Memory self-test
+  // ==========================================================================
+
+  localparam int BIST_MACROS       = 6;
+  localparam int BIST_RUNNING      = 0;
+  localparam int BIST_DONE         = 1;
+  localparam int BIST_FAIL         = 2;
+  localparam int BIST_OPERATIONS   = 6400;
+  localparam int BIST_CYCLES_LIMIT = 8192;
+  localparam int FAULT_SETS        = 16;
+
+  // Expected BIST_RESULT words, six for each fault set, which the reference
+  // model writes from the fault plusargs of the design file's runs. Set 0
+  // has no fault.
+  localparam string BIST_RESULTS = "build/bist/src/tests/mbist/results.hex";
+
+  // Bits that a result word may set: fail, element, lowest failing bit and
+  // address
+  localparam logic [31:0] RESULT_FIELDS = 32'h8F3F_00FF;
+
+  string       macro_names[BIST_MACROS];
+  string       bist_phase;
+  int          fault_set;
+  logic [31:0] bist_expected[BIST_MACROS * FAULT_SETS];
+  logic [31:0] bist_status;
+
+  initial begin
+    macro_names = '{"strip 0", "strip 1", "strip 2", "strip 3", "surface store", "law buffer"};
+    bist_phase  = "";
+    fault_set   = 0;
+    void'($value$plusargs("bist=%s", bist_phase));
+    void'($value$plusargs("fault_set=%d", fault_set));
+  end
+
+  // A missing file or line stops the run, so that no result is taken as 0.
+  task automatic load_bist_results(input int set);
+    int          file;
+    logic [31:0] word;
+    if (set < 0 || set >= FAULT_SETS) begin
+      abort_run($sformatf("fault set %0d outside 0 to %0d", set, FAULT_SETS - 1));
+    end
+    for (int i = 0; i < BIST_MACROS * FAULT_SETS; i++) begin
+      bist_expected[i] = 32'hFFFF_FFFF;
+    end
+    file = $fopen(BIST_RESULTS, "r");
+    if (file == 0) begin
+      abort_run($sformatf("self-test results file %s missing", BIST_RESULTS));
+    end
+    $fclose(file);
+    $readmemh(BIST_RESULTS, bist_expected);
+    for (int m = 0; m < BIST_MACROS; m++) begin
+      word = bist_expected[BIST_MACROS * set + m];
+      if ((word & ~RESULT_FIELDS) != 32'd0 || (!word[31] && word != 32'd0)) begin
+        abort_run($sformatf("%s: word %0d is %h, not a result", BIST_RESULTS, BIST_MACROS * set + m, word));
+      end
+    end
+  endtask
+
+  function automatic logic [31:0] expected_bist_status(input int set);
+    logic [31:0] value;
+    value = 32'h0000_0000;
+    value[BIST_DONE] = 1'b1;
+    for (int m = 0; m < BIST_MACROS; m++) begin
+      if (bist_expected[BIST_MACROS * set + m][31]) begin
+        value[8 + m]     = 1'b1;
+        value[BIST_FAIL] = 1'b1;
+      end
+    end
+    return value;
+  endfunction
+
+  task automatic check_bist_results(input int set);
+    logic [31:0] data;
+    apb_check(ADDR_BIST_STATUS, expected_bist_status(set));
+    for (int m = 0; m < BIST_MACROS; m++) begin
+      apb_read(ADDR_BIST_RESULT + 12'(4 * m), data);
+      if (data !== bist_expected[BIST_MACROS * set + m]) begin
+        fail($sformatf("BIST_RESULT%0d (%s) is %h, expected %h for fault set %0d", m, macro_names[m], data,
+                       bist_expected[BIST_MACROS * set + m], set));
+      end
+    end
+  endtask
+
+  task automatic check_bist_reset_values();
+    apb_check(ADDR_BIST_CTRL, 32'd0);
+    apb_check(ADDR_BIST_STATUS, 32'd0);
+    for (int m = 0; m < BIST_MACROS; m++) begin
+      apb_check(ADDR_BIST_RESULT + 12'(4 * m), 32'd0);
+    end
+  endtask
+
+  // Test window at the surface port
+  //
+  // srf_ready is 0 from the cycle after the accepted start until done, so
+  // with the surface stream idle its fall and rise bound the test.
+  int      bist_falls;
+  int      bist_rises;
+  longint  bist_fall_cycle;
+  longint  bist_rise_cycle;
+  realtime bist_fall_time;
+  realtime bist_rise_time;
+
+  initial begin
+    bist_falls      = 0;
+    bist_rises      = 0;
+    bist_fall_cycle = 0;
+    bist_rise_cycle = 0;
+    bist_fall_time  = 0;
+    bist_rise_time  = 0;
+  end
+
+  always @(posedge clk) begin
+    if (judging && core_rst_model_n && srf_ready_before === 1'b1 && srf_ready === 1'b0) begin
+      if (bist_falls == 0) begin
+        bist_fall_cycle = cycle;
+        bist_fall_time  = $realtime;
+      end
+      bist_falls++;
+    end
+    if (judging && core_rst_model_n && srf_ready_before === 1'b0 && srf_ready === 1'b1) begin
+      if (bist_rises == 0) begin
+        bist_rise_cycle = cycle;
+        bist_rise_time  = $realtime;
+      end
+      bist_rises++;
+    end
+  end
+
+  task automatic watch_surface_port();
+    bist_falls = 0;
+    bist_rises = 0;
+  endtask
+
+  task automatic wait_surface_port_fall();
+    longint waited;
+    waited = 0;
+    while (bist_falls == 0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 200) begin
+        abort_run("srf_ready still 1 after an accepted self-test start");
+      end
+    end
+  endtask
+
+  task automatic start_self_test(input logic expect_refusal = 1'b0);
+    apb_write(ADDR_BIST_CTRL, 32'd1, expect_refusal);
+  endtask
+
+  // BIST_STATUS is read every 200 cycles until running falls. A read that
+  // finds the test running must begin before srf_ready rises, and one that
+  // finds it done must end after.
+  task automatic wait_self_test();
+    longint start_cycle;
+    start_cycle = cycle;
+    forever begin
+      apb_read(ADDR_BIST_STATUS, bist_status);
+      if (!bist_status[BIST_RUNNING]) begin
+        break;
+      end
+      if (bist_status[BIST_DONE] || bist_status[BIST_FAIL]) begin
+        fail($sformatf("BIST_STATUS %h: done or fail while the test runs", bist_status));
+      end
+      if (bist_rises > 0 && bist_rise_time < apb_setup_time) begin
+        fail($sformatf("BIST_STATUS %h read at %0t, after srf_ready rose at %0t", bist_status, apb_setup_time,
+                       bist_rise_time));
+      end
+      if (cycle - start_cycle > 2 * BIST_CYCLES_LIMIT) begin
+        abort_run($sformatf("self-test still running after %0d cycles", cycle - start_cycle));
+      end
+      repeat (200) @(posedge clk);
+    end
+    if (bist_status[BIST_DONE] && bist_rises == 0) begin
+      fail($sformatf("BIST_STATUS %h with srf_ready still 0", bist_status));
+    end
+  endtask
+
+  // The test takes 1 + the cycles of srf_ready low, from the start to done.
+  task automatic check_self_test_window(output longint cycles);
+    cycles = 1 + bist_rise_cycle - bist_fall_cycle;
+    if (bist_falls != 1 || bist_rises != 1) begin
+      fail($sformatf("srf_ready fell %0d and rose %0d times over one self-test", bist_falls, bist_rises));
+    end else if (cycles < BIST_OPERATIONS + 1 || cycles > BIST_CYCLES_LIMIT) begin
+      fail($sformatf("self-test took %0d cycles, expected %0d to %0d", cycles, BIST_OPERATIONS + 1,
+                     BIST_CYCLES_LIMIT));
+    end
+    step($sformatf("self-test done, %0d cycles from the start", cycles));
+  endtask
+
+  // One whole test on an idle block with the surface stream idle
+  task automatic run_self_test(input int set, output longint cycles);
+    watch_surface_port();
+    start_self_test();
+    wait_self_test();
+    check_self_test_window(cycles);
+    check_bist_results(set);
+  endtask
+
+  // Core reset at the current clk cycle, judged on the self-test registers
+  task automatic self_test_reset_now();
+    #(RESET_SKEW_NS);
+    drive_rst_n(1'b0);
+    expect_no_laws();
+    clear_register_reference();
+    #(RESET_MIN_NS);
+    drive_rst_n(1'b1);
+    wait_core_ready();
+    apb_check(ADDR_STATUS, 32'd0);
+    apb_check(ADDR_BIST_STATUS, 32'd0);
+  endtask
+
+  // ==========================================================================
+  // Test: planted faults
+  // ==========================================================================
+
+  // Each macro's result must be the reference model's. The results then hold
+  // across writes that start nothing, refused writes to the read-only
+  // registers and an APB reset, and a core reset clears them. With
+  // +bist=restart a second test follows, whose start clears the results at
+  // once. A set without a tff fault gives the same results again, since
+  // every other fault acts alike from any contents once element 0 has
+  // written zeros.
+  task automatic planted_faults(input int set);
+    longint cycles;
+    longint again;
+    string  keys[BIST_MACROS];
+    string  fault;
+
+    step($sformatf("self-test with fault set %0d planted", set));
+    load_bist_results(set);
+    run_self_test(set, cycles);
+
+    step("writes that start nothing and writes to the read-only registers");
+    watch_surface_port();
+    apb_write(ADDR_BIST_CTRL, 32'd0);
+    apb_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
+    apb_access(1'b1, ADDR_BIST_CTRL, 32'h0000_0001, 4'b1110);
+    if (apb_error) begin
+      fail("BIST_CTRL write without strb[0] refused");
+    end
+    apb_access(1'b1, ADDR_BIST_CTRL, 32'hFFFF_FFFF, 4'b0000);
+    if (apb_error) begin
+      fail("BIST_CTRL write without strobes refused");
+    end
+    apb_check(ADDR_BIST_CTRL, 32'd0);
+    apb_write(ADDR_BIST_STATUS, ~expected_bist_status(set), 1'b1);
+    for (int m = 0; m < BIST_MACROS; m++) begin
+      apb_write(ADDR_BIST_RESULT + 12'(4 * m), ~bist_expected[BIST_MACROS * set + m], 1'b1);
+    end
+    if (bist_falls != 0) begin
+      fail("a BIST_CTRL write without a start started the self-test");
+    end
+    check_bist_results(set);
+
+    if (bist_phase == "restart") begin
+      step("second self-test, whose start clears the held results");
+      keys = '{"strip0", "strip1", "strip2", "strip3", "surface", "law"};
+      foreach (keys[m]) begin
+        if ($value$plusargs({"sram_fault_", keys[m], "=%s"}, fault) && fault.substr(0, 2) == "tff") begin
+          abort_run($sformatf("+bist=restart with a tff fault in the %s", macro_names[m]));
+        end
+      end
+      watch_surface_port();
+      start_self_test();
+      apb_check(ADDR_BIST_STATUS, 32'h0000_0001);
+      for (int m = 0; m < BIST_MACROS; m++) begin
+        apb_check(ADDR_BIST_RESULT + 12'(4 * m), 32'd0);
+      end
+      wait_self_test();
+      check_self_test_window(again);
+      check_bist_results(set);
+      if (again != cycles) begin
+        fail($sformatf("second self-test took %0d cycles, the first %0d", again, cycles));
+      end
+    end
+
+    step("APB reset, then a core reset");
+    pulse_apb_reset();
+    wait_apb_ready();
+    check_bist_results(set);
+    restart_core();
+    check_bist_reset_values();
+  endtask
+
+  // ==========================================================================
+  // Test: self-test without faults, then frames
+  // ==========================================================================
+
+  // The test overwrites every macro, so the surface stored before it is gone
+  // and a focal start waits for a new one, while Hadamard and full-matrix
+  // frames start at once.
+  task automatic bist_pass();
+    longint  cycles;
+    realtime start_ns;
+
+    step("self-test of every macro without faults, a surface stored before it");
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 100;
+    load_bist_results(0);
+    restart_core();
+    load_case("focal_short");
+    apply_case_writes();
+    stream_case_surface();
+    check_surface_stored();
+    run_self_test(0, cycles);
+
+    // The start is taken in the cycle before the first one with srf_ready low
+    start_ns = bist_fall_time - 2.0 * clk_period_ns;
+    $display("FIGURE bist_cycles %0d", cycles);
+    $display("FIGURE bist_start_ns %0d", longint'(start_ns));
+    $display("FIGURE bist_end_ns %0d", longint'(start_ns + real'(cycles) * clk_period_ns));
+
+    read_status();
+    if (status[STATUS_SRF_VALID] || status[STATUS_SRF_LOADING] || status[24:16] !== 9'd0) begin
+      fail($sformatf("STATUS %h: the stored surface outlived the self-test", status));
+    end
+
+    step("focal start refused, Hadamard and full-matrix frames at once");
+    start_frame(1'b1);
+    run_case("hadamard", 1'b0);
+    run_case("fmc", 1'b0);
+
+    step("new surface and focal frame");
+    run_case("focal_short", 1'b0);
+    check_bist_results(0);
+  endtask
+
+  // ==========================================================================
+  // Test: refused starts and the rules while the test runs
+  // ==========================================================================
+
+  // STATUS is read before and after the refused start, so that the refusal
+  // falls inside the condition that causes it.
+  task automatic refused_self_test(input int flag, input string condition);
+    read_status();
+    if (!status[flag]) begin
+      fail($sformatf("STATUS %h: no %s before the start", status, condition));
+    end
+    start_self_test(1'b1);
+    read_status();
+    if (!status[flag]) begin
+      fail($sformatf("STATUS %h: %s over before the start was answered", status, condition));
+    end
+    apb_check(ADDR_BIST_STATUS, 32'd0);
+  endtask
+
+  task automatic wait_law_ready();
+    int waited;
+    waited = 0;
+    while (law_ready !== 1'b1 || drain_active) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 20000) begin
+        abort_run("no law waiting after 20000 cycles");
+      end
+    end
+  endtask
+
+  task automatic bist_refusals();
+    step("self-test start refused while a frame runs");
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 90;
+    load_bist_results(0);
+    load_case(midframe_case);
+    restart_core();
+    apply_case_writes();
+    stream_case_surface();
+    check_surface_stored();
+    expect_laws(case_laws);
+    start_frame();
+    refused_self_test(STATUS_BUSY, "frame");
+    wait_laws(frame_cycle_limit());
+    wait_idle();
+
+    step("refused while a surface loads");
+    load_case(buffered_case);
+    apply_case_writes();
+    stream_points(0, 3, 1'b0);
+    refused_self_test(STATUS_SRF_LOADING, "surface load");
+    if (status[24:16] !== 9'd3) begin
+      fail($sformatf("STATUS %h after a refused start with three points loaded", status));
+    end
+    stream_points(3, case_points.size(), 1'b1);
+    check_surface_stored();
+
+    step("refused while laws wait, then while the last shot drains");
+    trigger_policy = TRIGGER_NONE;
+    run_case_without_triggers(buffered_case);
+    refused_self_test(STATUS_LAW_READY, "law waiting");
+    trigger_policy = TRIGGER_ONE_SHOT;
+    wait_words(64);
+    wait_law_ready();
+    ready_percent  = 10;
+    trigger_policy = TRIGGER_ONE_SHOT;
+    while (!drain_active) begin
+      @(posedge clk);
+    end
+    refused_self_test(STATUS_DRAIN_BUSY, "shot draining");
+    if (status[STATUS_LAW_READY]) begin
+      fail($sformatf("STATUS %h: law_ready with the last law draining", status));
+    end
+    ready_percent = 90;
+    wait_laws(20000);
+    wait_idle();
+
+    race_point_and_self_test(buffered_case);
+  endtask
+
+  // The first point of a new surface is offered one clk cycle later on each
+  // try, as in the race with a frame start, until the self-test start wins.
+  // A point that meets the start in one cycle must win. Once the start wins,
+  // the point waits for the end of the test.
+  task automatic race_point_and_self_test(input string name);
+    logic   accepted;
+    logic   point_taken;
+    longint cycles;
+    int     delay;
+
+    step("race of a first surface point and a self-test start");
+    load_case(name);
+    restart_core();
+    apply_case_writes();
+    stream_case_surface();
+    check_surface_stored();
+    surface_gap_percent = 0;
+    accepted = 1'b0;
+    delay    = 0;
+    while (!accepted && delay < 60) begin
+      watch_surface_port();
+      point_taken = 1'b0;
+      fork
+        begin
+          @(posedge pclk);
+          @(posedge pclk);
+          repeat (delay) @(posedge clk);
+          stream_points(0, 1, 1'b0, 50000);
+          point_taken = 1'b1;
+        end
+      join_none
+      apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, 4'hF);
+      accepted = !apb_error;
+      if (accepted) begin
+        rules_during_self_test();
+        wait_self_test();
+        check_self_test_window(cycles);
+        check_bist_results(0);
+      end
+      wait (point_taken === 1'b1);
+      if (accepted && surface_accept_cycle < bist_rise_cycle) begin
+        fail($sformatf("delay %0d: surface point taken in cycle %0d, before the test ended in %0d", delay,
+                       surface_accept_cycle, bist_rise_cycle));
+      end
+      if (!accepted && bist_falls != 0) begin
+        fail($sformatf("delay %0d: start refused but srf_ready fell", delay));
+      end
+      read_status();
+      if (!status[STATUS_SRF_LOADING] || status[STATUS_SRF_VALID] || status[24:16] !== 9'd1) begin
+        fail($sformatf("delay %0d: STATUS %h with the first point of a new surface taken", delay, status));
+      end
+      stream_points(1, case_points.size(), 1'b1);
+      check_surface_stored();
+      delay++;
+    end
+    surface_gap_percent = 20;
+    if (!accepted) begin
+      fail("the self-test start never won against a later point");
+    end
+    $display("race of point and self-test start: the start first won with the point %0d cycles late", delay - 1);
+
+    step("focal frame on the surface stored after the test");
+    apply_case_writes();
+    expect_laws(case_laws);
+    start_frame();
+    wait_laws(frame_cycle_limit());
+    wait_idle();
+  endtask
+
+  // Configuration writes are taken as while idle, a trigger is ignored and
+  // sets trigger_error, and a second start and a frame start are refused.
+  task automatic rules_during_self_test();
+    apb_check(ADDR_BIST_STATUS, 32'h0000_0001);
+    start_self_test(1'b1);
+    write_config(ADDR_MODE, MODE_FMC);
+    start_frame(1'b1);
+    write_config(ADDR_FOC_X0, 32'h0012_3456);
+    write_config(ADDR_WINDOW, 32'h0040_FFF0);
+    check_config_registers();
+
+    @(negedge clk);
+    trigger_policy = TRIGGER_EVERY_CYCLE;
+    repeat (3) @(posedge clk);
+    trigger_policy = TRIGGER_NONE;
+    read_status();
+    if (!status[STATUS_TRIGGER_ERROR] || status[STATUS_BUSY] || status[STATUS_LAW_READY]) begin
+      fail($sformatf("STATUS %h after triggers during the self-test", status));
+    end
+    apb_write(ADDR_STATUS, 32'h0000_0020);
+    read_status();
+    if (status[STATUS_TRIGGER_ERROR]) begin
+      fail("trigger_error not cleared by writing 1 during the self-test");
+    end
+    apb_check(ADDR_BIST_STATUS, 32'h0000_0001);
+    trigger_policy = TRIGGER_ON_READY;
+  endtask
+
+  // ==========================================================================
+  // Test: triggers next to a start
+  // ==========================================================================
+
+  logic pulse_sent;
+
+  initial begin
+    pulse_sent = 1'b0;
+  end
+
+  // One trigger delay clk cycles after the pclk edge that samples the setup
+  // phase of an access begun now, as in the race of a point and a start
+  task automatic pulse_after_setup(input int delay);
+    @(posedge pclk);
+    @(posedge pclk);
+    repeat (delay) @(posedge clk);
+    trigger_pulse = 1'b1;
+    @(negedge clk);
+    pulse_sent = 1'b1;
+  endtask
+
+  // With a Hadamard law waiting, each start meets a trigger in a different
+  // cycle around the one in which the core takes it, the start cycle and the
+  // cycle before it included. Every start is refused and every trigger fires
+  // a whole shot. With no law waiting, the same triggers are ignored and the
+  // test runs, until a core reset ends it. There the start cycle is the one
+  // before srf_ready first reads 0, and the sweep goes on until triggers
+  // have come in it and in the cycle before. A start that waits for the
+  // bridge's previous handshake moves against the trigger, so both sweeps
+  // take each delay twice or more.
+  task automatic bist_triggers();
+    int          accepted_before;
+    int          words_before;
+    int          delay;
+    longint      offset;
+    string       offsets;
+    logic        start_cycle_hit;
+    logic        cycle_before_hit;
+
+    step("self-test starts with a trigger near the start cycle, a Hadamard law waiting");
+    trigger_policy = TRIGGER_NONE;
+    ready_percent  = 100;
+    load_case("hadamard");
+    restart_core();
+    apply_case_writes();
+    expect_laws(case_laws);
+    start_frame();
+    wait_frame_end();
+    if (!status[STATUS_LAW_READY]) begin
+      fail($sformatf("STATUS %h with both Hadamard laws buffered", status));
+    end
+    watch_surface_port();
+    trigger_policy = TRIGGER_PULSE;
+    for (int round = 0; round < 24; round++) begin
+      delay = round % 12;
+      wait_law_ready();
+      accepted_before = triggers_accepted;
+      words_before    = expected_index;
+      pulse_sent      = 1'b0;
+      fork
+        pulse_after_setup(delay);
+      join_none
+      apb_access(1'b1, ADDR_BIST_CTRL, 32'd1, 4'hF);
+      if (!apb_error) begin
+        fail($sformatf("self-test start taken with a law waiting, trigger %0d cycles after the setup phase",
+                       delay));
+      end
+      wait (pulse_sent === 1'b1);
+      repeat (2) @(posedge clk);
+      if (triggers_accepted != accepted_before + 1) begin
+        fail($sformatf("trigger %0d cycles after the setup phase not taken with a law waiting", delay));
+      end
+      wait_words(words_before + 64);
+    end
+    apb_check(ADDR_BIST_STATUS, 32'd0);
+    if (bist_falls != 0) begin
+      fail("srf_ready fell with every self-test start refused");
+    end
+
+    step("self-test starts with a trigger near the start cycle, no law waiting");
+    restart_core();
+    offsets          = "";
+    start_cycle_hit  = 1'b0;
+    cycle_before_hit = 1'b0;
+    for (int round = 0; round < 24 || (round < 48 && !(start_cycle_hit && cycle_before_hit)); round++) begin
+      delay           = round % 12;
+      accepted_before = triggers_accepted;
+      pulse_sent      = 1'b0;
+      watch_surface_port();
+      fork
+        pulse_after_setup(delay);
+      join_none
+      start_self_test();
+      wait (pulse_sent === 1'b1);
+      wait_surface_port_fall();
+      offset            = pulse_cycle - (bist_fall_cycle - 1);
+      offsets           = {offsets, $sformatf(" %0d", offset)};
+      start_cycle_hit  |= offset == 0;
+      cycle_before_hit |= offset == -1;
+      repeat (2) @(posedge clk);
+      read_status();
+      if (!status[STATUS_TRIGGER_ERROR] || status[STATUS_LAW_READY] || status[STATUS_DRAIN_BUSY]) begin
+        fail($sformatf("STATUS %h after a trigger %0d cycles after the setup phase of a start", status, delay));
+      end
+      apb_check(ADDR_BIST_STATUS, 32'h0000_0001);
+      if (triggers_accepted != accepted_before) begin
+        fail($sformatf("trigger %0d cycles after the setup phase of a start fired a shot", delay));
+      end
+      self_test_reset_now();
+    end
+    trigger_policy = TRIGGER_NONE;
+    $display("triggers next to a start, in cycles from the start cycle:%s", offsets);
+    if (!start_cycle_hit || !cycle_before_hit) begin
+      fail("no trigger in the start cycle or in the cycle before it");
+    end
+  endtask
+
+  // ==========================================================================
+  // Test: core resets during the test
+  // ==========================================================================
+
+  // Resets in element 0, in the middle and in the mask element. Each leaves
+  // every register at its reset value, and after the last a whole test
+  // passes and a focal frame is bit-exact.
+  task automatic bist_resets();
+    longint points[$];
+    longint cycles;
+
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 75;
+    load_bist_results(0);
+    restart_core();
+    points = '{20, 3200, 6300};
+    foreach (points[k]) begin
+      watch_surface_port();
+      start_self_test();
+      wait_surface_port_fall();
+      while (cycle < bist_fall_cycle + points[k]) begin
+        @(posedge clk);
+      end
+      if (bist_rises != 0) begin
+        fail($sformatf("self-test ended before cycle %0d", points[k]));
+      end
+      step($sformatf("core reset %0d cycles into the self-test", points[k]));
+      core_reset_now();
+      check_bist_reset_values();
+      if (srf_ready !== 1'b1) begin
+        fail("srf_ready still 0 after a core reset ended the self-test");
+      end
+    end
+
+    step("whole self-test after the resets, then a focal frame");
+    run_self_test(0, cycles);
+    run_case(midframe_case, 1'b0);
+  endtask
+
+  // ==========================================================================
+  // Test: test_mode outside shift
+  // ==========================================================================
+
+  task automatic set_test_mode(input logic value);
+    @(posedge clk);
+    #(DRIVE_NS);
+    test_mode = value;
+  endtask
+
+  // With test_mode = 1 and scan_en = 0 the block runs its function, so a
+  // start is refused and frames are bit-exact. test_mode rising ends a
+  // running test without done, and the function follows at once.
+  task automatic bist_test_mode();
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 85;
+    load_bist_results(0);
+    restart_core();
+
+    step("test_mode = 1 with scan_en = 0: self-test start refused, frames bit-exact");
+    set_test_mode(1'b1);
+    watch_surface_port();
+    start_self_test(1'b1);
+    apb_check(ADDR_BIST_STATUS, 32'd0);
+    if (bist_falls != 0) begin
+      fail("srf_ready fell after a refused self-test start");
+    end
+    run_case("focal_short", 1'b0);
+    run_case("fmc", 1'b0);
+    set_test_mode(1'b0);
+
+    step("test_mode rising during the self-test ends it");
+    watch_surface_port();
+    start_self_test();
+    wait_surface_port_fall();
+    while (cycle < bist_fall_cycle + 2000) begin
+      @(posedge clk);
+    end
+    set_test_mode(1'b1);
+    repeat (10) @(posedge clk);
+    if (srf_ready !== 1'b1) begin
+      fail("srf_ready still 0 after test_mode ended the self-test");
+    end
+    apb_check(ADDR_BIST_STATUS, 32'd0);
+    for (int m = 0; m < BIST_MACROS; m++) begin
+      apb_check(ADDR_BIST_RESULT + 12'(4 * m), 32'd0);
+    end
+    run_case("focal_short", 1'b0);
+    set_test_mode(1'b0);
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -3646,6 +4384,17 @@
     $display("test %s, seed %0d, clk %.3f ns, pclk offset %.3f ns", test_name, seed, clk_period_ns,
              pclk_offset_ns);
 
+    // Planted faults are judged before the run's own cases, so that the test
+    // is the first to write each macro, whose faulty cell starts at 0. The
+    // runs that carry faults read no macro contents that a fault changes:
+    // reset_sweep_core and reset_sweep_apb run no frame, and apb and
+    // mask_buffer run Hadamard frames alone, which read neither the table
+    // nor the stored surface, with the law buffer's fault at addresses with
+    // bit 6 set, which the function never reaches.
+    if (fault_set > 0) begin
+      planted_faults(fault_set);
+    end
+
     case (test_name)
       "workload":         test_workload();
       "modes": begin
@@ -3682,6 +4431,21 @@
       default:            fail($sformatf("unknown test %s", test_name));
     endcase
 
+    case (bist_phase)
+      "":          ;
+      "restart": begin
+        if (fault_set == 0) begin
+          fail("+bist=restart without a fault set");
+        end
+      end
+      "pass":      bist_pass();
+      "refusals":  bist_refusals();
+      "triggers":  bist_triggers();
+      "reset":     bist_resets();
+      "test_mode": bist_test_mode();
+      default:     fail($sformatf("unknown self-test phase %s", bist_phase));
+    endcase
+
     repeat (20) @(posedge clk);
     finish_run();
   end
