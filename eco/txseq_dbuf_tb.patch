# -----------------------------------------------------------------------------
# txseq_dbuf_tb.patch  Release 1.7 testbench: banked table runs
# -----------------------------------------------------------------------------

--- a/tb/txseq_tb.sv
+++ b/tb/txseq_tb.sv
@@ -39,8 +39,8 @@
   localparam logic [31:0] CASE_END_MARKER = 32'hE0F0_E0F0;
   localparam int          CASE_WORDS      = 1 << 16;
 
-  // Case files of the release 1.6 copy, whose law words carry the shot index
-  localparam string CASE_DIR = "build/bist/src/tests/cases/";
+  // Case files of the release 1.7 copy, whose law words carry the shot index
+  localparam string CASE_DIR = "build/dbuf/src/tests/cases/";
 
   // Reset edges are kept off every clock edge so that the bench reset models
   // switch in the same cycle as the design.
@@ -1177,11 +1177,12 @@
     end
   endtask
 
-  // Every CAP read is judged. The engine count may be 1 to 3, because the
-  // engine-count runs build the block with each.
+  // Every CAP read is judged: version 0x05 with the banked bit. The engine
+  // count may be 1 to 3, because the engine-count runs build the block with
+  // each.
   task automatic read_capability(output logic [31:0] data);
     apb_read(ADDR_CAP, data);
-    if (data[31:4] !== 28'h0410_400 || data[3:0] < 4'd1 || data[3:0] > 4'd3) begin
+    if (data[31:4] !== 28'h0510_401 || data[3:0] < 4'd1 || data[3:0] > 4'd3) begin
       fail($sformatf("CAP is %h", data));
     end
   endtask
@@ -1560,22 +1561,28 @@
   // Frame schedule
   // ==========================================================================
 
-  // Release 1.3 schedule, counted from the fall of srf_ready to the first
-  // rise of law_ready and then from law to law. A focal column adds its
+  // Release 1.7 schedule, counted from the fall of srf_ready to the first
+  // rise of law_ready and then from law to law. The first column adds its
   // LOAD_CYCLES to a fixed part, and within a column the law period is 320
-  // cycles. Between columns the load's first write lands one cycle after
-  // the last compare read (issue 255) and the next compare issues two cycles
-  // after the load's last write, which gives LOAD_CYCLES + 240. The figures
-  // hold while the buffer is empty at the start and no law waits for the
-  // drain, that is with triggers on law_ready and pul_ready high most of the
-  // time. Only the first law of a Hadamard or full-matrix frame is timed,
-  // since its later laws follow the triggers.
+  // cycles. Column c + 1 is loaded into the other bank from the start of
+  // column c, so the first law of a column follows the last of the column
+  // before by the rest of that load, and by one law period once the rows
+  // cover it: max(320, LOAD_CYCLES - 320 x (rows - 1)). The figures hold
+  // while the buffer is empty at the start and no law waits for the drain,
+  // that is with triggers on law_ready and pul_ready high most of the time.
+  // Only the first law of a Hadamard or full-matrix frame is timed, since
+  // its later laws follow the triggers.
   localparam longint LAW_PERIOD_CYCLES  = 320;
   localparam longint FOCAL_FIRST_EXTRA  = 280;
-  localparam longint COLUMN_EXTRA       = 240;
   localparam longint HADAMARD_FIRST_LAW = 96;
   localparam longint FMC_FIRST_LAW      = 8;
 
+  function automatic longint column_gap_cycles(input longint load, input int rows);
+    longint rest;
+    rest = load - LAW_PERIOD_CYCLES * longint'(rows - 1);
+    return rest > LAW_PERIOD_CYCLES ? rest : LAW_PERIOD_CYCLES;
+  endfunction
+
   logic   schedule_checked;
   int     column_boundaries;
   longint column_gap;
@@ -1591,6 +1598,8 @@
     longint      load;
     longint      expected;
     longint      gap;
+    longint      span;
+    longint      longest_span;
     int          laws;
     string       since;
 
@@ -1612,22 +1621,29 @@
                    : case_mode == MODE_FMC ? FMC_FIRST_LAW : load + FOCAL_FIRST_EXTRA;
       end else begin
         gap      = ready_rises[i] - ready_rises[i - 1];
-        expected = i % case_rows == 0 ? load + COLUMN_EXTRA : LAW_PERIOD_CYCLES;
+        expected = i % case_rows == 0 ? column_gap_cycles(load, case_rows) : LAW_PERIOD_CYCLES;
       end
       if (gap != expected) begin
-        fail($sformatf("case %s: law %0d (column %0d, row %0d) ready %0d cycles after %s, release 1.3 takes %0d",
+        fail($sformatf("case %s: law %0d (column %0d, row %0d) ready %0d cycles after %s, release 1.7 takes %0d",
                        case_name, i, i / case_rows, i % case_rows, gap, since, expected));
       end
 
-      // The first law of a column needs the whole load and then a compare of
-      // 256 reads. A shorter gap shows that the load started before the
-      // last law of the previous column was complete.
+      // Loads overlap the columns. The first laws of two columns lie one
+      // load apart, or the column's compares when they take longer. A longer
+      // span shows a load that waited for the column before it to end, and a
+      // shorter one a load that began before its bank was free.
       if (i > 0 && i % case_rows == 0) begin
         column_boundaries++;
-        column_gap = gap;
-        if (gap >= load + 256) begin
-          fail($sformatf("case %s: column %0d load began after the previous column's last law (gap %0d)",
-                         case_name, i / case_rows, gap));
+        column_gap   = gap;
+        span         = ready_rises[i] - ready_rises[i - case_rows];
+        longest_span = LAW_PERIOD_CYCLES * longint'(case_rows);
+        longest_span = longest_span > load ? longest_span : load;
+        if (span > longest_span) begin
+          fail($sformatf("case %s: column %0d first law %0d cycles after column %0d's, more than its load allows (%0d)",
+                         case_name, i / case_rows, span, i / case_rows - 1, longest_span));
+        end else if (span < load) begin
+          fail($sformatf("case %s: column %0d first law %0d cycles after column %0d's, less than one load of %0d",
+                         case_name, i / case_rows, span, i / case_rows - 1, load));
         end
       end
     end
@@ -2629,17 +2645,18 @@
     apb_access(1'b1, ADDR_LOAD_CYCLES, 32'hFFFF_FFFF, 4'hF);
     apb_check(ADDR_LOAD_CYCLES, 32'd0);
 
-    // Unmapped addresses. 0x068 to 0x07C repeat the low address bits of
+    // Unmapped addresses. 0x078 and 0x07C repeat the low address bits of
     // registers, which also select the register clock gates, 0x0C0, 0x0C4,
-    // 0x440 and 0x844 those of the element mask, and 0x0C8 to 0xC54 those of
-    // the self-test registers.
+    // 0x440 and 0x844 those of the element mask, 0x0C8 to 0xC54 those of the
+    // self-test registers and 0x0E8 to 0xC74 those of bank 1's results.
     unmapped = '{12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC, 12'h0C0, 12'h0C4, 12'h440, 12'h844,
-                 12'h0C8, 12'h0CC, 12'h150, 12'h464, 12'h85C, 12'hC54};
-    for (int k = 10; k < 16; k++) begin
+                 12'h0C8, 12'h0CC, 12'h150, 12'h464, 12'h85C, 12'hC54,
+                 12'h0E8, 12'h0F4, 12'h16C, 12'h470, 12'h868, 12'hC74};
+    for (int k = 14; k < 16; k++) begin
       unmapped.push_back(12'h040 + 12'(4 * k));
     end
     for (int k = 0; k < 6; k++) begin
-      unmapped.push_back(12'h068 + 12'(4 * random_below(998)));
+      unmapped.push_back(12'h078 + 12'(4 * random_below(994)));
     end
     foreach (unmapped[k]) begin
       apb_access(1'b0, unmapped[k], '0, 4'h0);
@@ -3078,11 +3095,11 @@
     logic [11:0] unmapped[$];
 
     // Capability and reset values
-    apb_check(ADDR_CAP, 32'h0410_4002);
+    apb_check(ADDR_CAP, 32'h0510_4012);
     check_all_reset_values();
     check_mask('0);
     apb_write(ADDR_CAP, 32'h0000_0000, 1'b1);
-    apb_check(ADDR_CAP, 32'h0410_4002);
+    apb_check(ADDR_CAP, 32'h0510_4012);
 
     // Whole words, then byte strobes
     for (int round = 0; round < 4; round++) begin
@@ -3111,8 +3128,8 @@
     apb_check(ADDR_MASK_LO | 12'h001, 32'h5A3C_F069);
     check_mask(64'hC3A5_0F96_5A3C_F069);
 
-    // 0x068, 0x06C and addresses that share the mask's low address bits
-    unmapped = '{12'h068, 12'h06C, 12'h0C0, 12'h0C4, 12'h140, 12'h444, 12'h840, 12'hC44};
+    // 0x078, 0x07C and addresses that share the mask's low address bits
+    unmapped = '{12'h078, 12'h07C, 12'h0C0, 12'h0C4, 12'h140, 12'h444, 12'h840, 12'hC44};
     foreach (unmapped[k]) begin
       apb_access(1'b0, unmapped[k], '0, 4'h0);
       if (!apb_error || apb_read_data !== 32'd0) begin
@@ -3621,7 +3638,8 @@
   // Memory self-test
   // ==========================================================================
 
-  localparam int BIST_MACROS       = 6;
+  localparam int BIST_MACROS       = 10;
+  localparam int SURFACE_RESULT    = 4;
   localparam int BIST_RUNNING      = 0;
   localparam int BIST_DONE         = 1;
   localparam int BIST_FAIL         = 2;
@@ -3629,23 +3647,28 @@
   localparam int BIST_CYCLES_LIMIT = 8192;
   localparam int FAULT_SETS        = 16;
 
-  // Expected BIST_RESULT words, six for each fault set, which the reference
+  // Expected BIST_RESULT words, ten for each fault set, which the reference
   // model writes from the fault plusargs of the design file's runs. Set 0
   // has no fault.
-  localparam string BIST_RESULTS = "build/bist/src/tests/mbist/results.hex";
+  localparam string BIST_RESULTS = "build/dbuf/src/tests/mbist/results.hex";
 
-  // Bits that a result word may set: fail, element, lowest failing bit and
-  // address
-  localparam logic [31:0] RESULT_FIELDS = 32'h8F3F_00FF;
+  // Bits that a result word may set: fail, port, element, lowest failing bit
+  // and address. Only the surface store's result has a port.
+  localparam logic [31:0] RESULT_FIELDS = 32'h9F3F_00FF;
+  localparam int          RESULT_PORT   = 28;
 
   string       macro_names[BIST_MACROS];
+  string       macro_keys[BIST_MACROS];
   string       bist_phase;
   int          fault_set;
   logic [31:0] bist_expected[BIST_MACROS * FAULT_SETS];
   logic [31:0] bist_status;
 
   initial begin
-    macro_names = '{"strip 0", "strip 1", "strip 2", "strip 3", "surface store", "law buffer"};
+    macro_names = '{"bank 0 strip 0", "bank 0 strip 1", "bank 0 strip 2", "bank 0 strip 3", "surface store",
+                    "law buffer", "bank 1 strip 0", "bank 1 strip 1", "bank 1 strip 2", "bank 1 strip 3"};
+    macro_keys  = '{"strip0", "strip1", "strip2", "strip3", "surface", "law", "strip4", "strip5", "strip6",
+                    "strip7"};
     bist_phase  = "";
     fault_set   = 0;
     void'($value$plusargs("bist=%s", bist_phase));
@@ -3670,12 +3693,52 @@
     $readmemh(BIST_RESULTS, bist_expected);
     for (int m = 0; m < BIST_MACROS; m++) begin
       word = bist_expected[BIST_MACROS * set + m];
-      if ((word & ~RESULT_FIELDS) != 32'd0 || (!word[31] && word != 32'd0)) begin
+      if ((word & ~RESULT_FIELDS) != 32'd0 || (!word[31] && word != 32'd0)
+          || (word[RESULT_PORT] && m != SURFACE_RESULT)) begin
         abort_run($sformatf("%s: word %0d is %h, not a result", BIST_RESULTS, BIST_MACROS * set + m, word));
       end
     end
   endtask
 
+  // A neighbour bridge differs from a sound cell only where its neighbour
+  // bits differ, so only the checkerboard elements 6 to 11 may find it.
+  task automatic check_bridge_results(input int set);
+    string       fault;
+    logic [31:0] word;
+    int          bridges;
+    bridges = 0;
+    for (int m = 0; m < BIST_MACROS; m++) begin
+      if ($value$plusargs({"sram_fault_", macro_keys[m], "=%s"}, fault) && fault.substr(0, 2) == "nb:") begin
+        bridges++;
+        word = bist_expected[BIST_MACROS * set + m];
+        if (!word[31] || word[27:24] < 4'd6 || word[27:24] > 4'd11) begin
+          fail($sformatf("%s: bridge %s expected as %h, not found in the checkerboard elements 6 to 11",
+                         macro_names[m], fault, word));
+        end
+      end
+    end
+    step($sformatf("fault set %0d: %0d neighbour bridges, each expected in the checkerboard", set, bridges));
+  endtask
+
+  // The surface store reads on port B in the descending elements 3, 4, 9
+  // and 10 alone, so the port of its first failure follows the element.
+  task automatic check_port_result(input int set);
+    logic [31:0] word;
+    logic        port_b;
+    word   = bist_expected[BIST_MACROS * set + SURFACE_RESULT];
+    port_b = word[27:24] inside {4'd3, 4'd4, 4'd9, 4'd10};
+    if (!word[31]) begin
+      return;
+    end
+    if (word[RESULT_PORT] !== port_b) begin
+      fail($sformatf("%s: expected %h names port %s, but element %0d reads on port %s",
+                     macro_names[SURFACE_RESULT], word, word[RESULT_PORT] ? "B" : "A", word[27:24],
+                     port_b ? "B" : "A"));
+    end
+    step($sformatf("fault set %0d: surface store expected in element %0d on port %s", set, word[27:24],
+                   port_b ? "B" : "A"));
+  endtask
+
   function automatic logic [31:0] expected_bist_status(input int set);
     logic [31:0] value;
     value = 32'h0000_0000;
@@ -3843,11 +3906,12 @@
   task automatic planted_faults(input int set);
     longint cycles;
     longint again;
-    string  keys[BIST_MACROS];
     string  fault;
 
     step($sformatf("self-test with fault set %0d planted", set));
     load_bist_results(set);
+    check_bridge_results(set);
+    check_port_result(set);
     run_self_test(set, cycles);
 
     step("writes that start nothing and writes to the read-only registers");
@@ -3874,9 +3938,8 @@
 
     if (bist_phase == "restart") begin
       step("second self-test, whose start clears the held results");
-      keys = '{"strip0", "strip1", "strip2", "strip3", "surface", "law"};
-      foreach (keys[m]) begin
-        if ($value$plusargs({"sram_fault_", keys[m], "=%s"}, fault) && fault.substr(0, 2) == "tff") begin
+      foreach (macro_keys[m]) begin
+        if ($value$plusargs({"sram_fault_", macro_keys[m], "=%s"}, fault) && fault.substr(0, 2) == "tff") begin
           abort_run($sformatf("+bist=restart with a tff fault in the %s", macro_names[m]));
         end
       end
@@ -4331,6 +4394,377 @@
   endtask
 
   // ==========================================================================
+  // SRAM accesses
+  // ==========================================================================
+
+  // The project's SRAM models count the clock edges with MEN at 1. A build
+  // with tb/txseq_tb_sram_probe.sv binds a probe into each model, which hands
+  // the count to txseq_tb_sram_pkg. The sign-off bench may not reach into the
+  // design, so it is built without the probes and does not judge the counts.
+  // There the design's own scan check stands in for the shift, and make -f
+  // tools/sim.mk dbuf-scan judges the counts.
+  localparam int SRAM_PORTS = txseq_tb_sram_pkg::SRAM_PORTS;
+
+  int unsigned access_marks[SRAM_PORTS];
+
+  // Either no port has a probe, or every port has exactly one, since a port
+  // without one would count nothing.
+  task automatic sram_counts_judged(output logic judged);
+    int probes;
+    probes = 0;
+    for (int i = 0; i < SRAM_PORTS; i++) begin
+      probes += txseq_tb_sram_pkg::probes[i];
+    end
+    judged = probes != 0;
+    for (int i = 0; i < SRAM_PORTS && judged; i++) begin
+      if (txseq_tb_sram_pkg::probes[i] != 1) begin
+        abort_run($sformatf("%0d SRAM models found for %s", txseq_tb_sram_pkg::probes[i],
+                            txseq_tb_sram_pkg::port_name(i)));
+      end
+    end
+  endtask
+
+  task automatic mark_accesses();
+    for (int i = 0; i < SRAM_PORTS; i++) begin
+      access_marks[i] = txseq_tb_sram_pkg::accesses[i];
+    end
+  endtask
+
+  task automatic report_counts(input string stretch, output logic judged);
+    sram_counts_judged(judged);
+    if (judged) begin
+      $display("SRAM access counts judged over %0d ports: %s", SRAM_PORTS, stretch);
+    end else begin
+      $display("SRAM access counts not judged in this build, which has no probes: %s", stretch);
+    end
+  endtask
+
+  function automatic int unsigned accesses_since_mark(input int index);
+    return txseq_tb_sram_pkg::accesses[index] - access_marks[index];
+  endfunction
+
+  // ==========================================================================
+  // Test: double-buffered table
+  // ==========================================================================
+
+  string dbuf_phase;
+
+  initial begin
+    dbuf_phase = "";
+    void'($value$plusargs("dbuf=%s", dbuf_phase));
+  end
+
+  // Column load at the engine count that CAP reports
+  task automatic read_load_cycles(output longint load);
+    logic [31:0] data;
+    read_capability(data);
+    load = derived_load_cycles(int'(data[3:0]));
+  endtask
+
+  // Configuration and surface of the loaded case, then its start
+  task automatic start_case_frame();
+    apply_case_writes();
+    stream_case_surface();
+    check_surface_stored();
+    expect_laws(case_laws);
+    clear_timeline();
+    start_frame();
+  endtask
+
+  // Until offset cycles after the fall of srf_ready
+  task automatic wait_frame_cycle(input longint offset);
+    longint waited;
+    waited = 0;
+    while (start_marks.size() == 0) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 200) begin
+        abort_run($sformatf("case %s: srf_ready still 1 after the start", case_name));
+      end
+    end
+    while (cycle < start_marks[0] + offset) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Four columns of eight rows through the workload's surface, where every
+  // load is hidden behind the compares. The figure is the longest interval
+  // between law_ready rises across a column boundary.
+  task automatic deep_workload();
+    longint longest;
+    longint gap;
+
+    step("workload_deep: 4 columns of 8 rows through the workload's surface");
+    trigger_policy   = TRIGGER_ON_READY;
+    ready_percent    = 100;
+    schedule_checked = 1'b1;
+    run_case("workload_deep");
+    schedule_checked = 1'b0;
+    if (case_columns < 2 || ready_rises.size() != case_columns * case_rows) begin
+      fail($sformatf("case %s: %0d rises of law_ready for %0d x %0d laws", case_name, ready_rises.size(),
+                     case_columns, case_rows));
+      return;
+    end
+    longest = 0;
+    for (int i = case_rows; i < ready_rises.size(); i += case_rows) begin
+      gap     = ready_rises[i] - ready_rises[i - 1];
+      longest = gap > longest ? gap : longest;
+    end
+    $display("FIGURE column_gap_cycles %0d", longest);
+  endtask
+
+  // A frame of one column loads bank 0 alone, whichever bank the frame
+  // before it read last or would have loaded next.
+  task automatic one_column_frame(input string after);
+    int   bank_accesses[2];
+    logic judged;
+
+    step($sformatf("one-column frame right after case %s", after));
+    mark_accesses();
+    run_case("one_column", 1'b0);
+    check_load_cycles();
+    report_counts($sformatf("bank 1 idle in the one-column frame after case %s", after), judged);
+    if (!judged) begin
+      return;
+    end
+    bank_accesses = '{0, 0};
+    for (int i = 0; i < 8; i++) begin
+      bank_accesses[i / 4] += int'(accesses_since_mark(i));
+      if (i < 4 && accesses_since_mark(i) == 0) begin
+        fail($sformatf("case %s: %s not accessed", case_name, txseq_tb_sram_pkg::port_name(i)));
+      end
+    end
+    if (bank_accesses[1] != 0) begin
+      fail($sformatf("case %s: %0d accesses to bank 1 in a frame of one column after case %s", case_name,
+                     bank_accesses[1], after));
+    end
+    step($sformatf("one-column frame: %0d accesses to bank 0, %0d to bank 1", bank_accesses[0],
+                   bank_accesses[1]));
+  endtask
+
+  // Columns of 3, 7 and 8 rows, below, at and above the rows that cover a
+  // load at two engines, each boundary timed. A frame of one column follows
+  // the frame of 7 rows, whose last column reads bank 0 with bank 1 next,
+  // and the frame of 8 rows, whose last column reads bank 1.
+  task automatic column_frames();
+    string       names[$];
+    string       gaps;
+    logic [31:0] data;
+    longint      load;
+
+    trigger_policy   = TRIGGER_ON_READY;
+    ready_percent    = 85;
+    schedule_checked = 1'b1;
+    names = '{"column_rows3", "column_rows7", "column_rows8"};
+    foreach (names[k]) begin
+      step($sformatf("case %s, each column boundary timed", names[k]));
+      run_case(names[k], k == 0);
+      check_load_cycles();
+      read_capability(data);
+      load = derived_load_cycles(int'(data[3:0]));
+      gaps = "";
+      for (int i = case_rows; i < ready_rises.size(); i += case_rows) begin
+        gaps = {gaps, $sformatf(" %0d", ready_rises[i] - ready_rises[i - 1])};
+      end
+      $display("column frame %s, engine count %0d: %0d x %0d, gaps at the boundaries%s, release 1.7 takes %0d",
+               case_name, data[3:0], case_columns, case_rows, gaps, column_gap_cycles(load, case_rows));
+      if (k > 0) begin
+        one_column_frame(names[k]);
+      end
+    end
+    schedule_checked = 1'b0;
+  endtask
+
+  // pul_ready falls as the drain of column 0's last law but one begins and
+  // stays low for two loads, so the law buffer fills and the compare stops
+  // around the first column boundary. The swap to column 1 and the load of
+  // column 2 go on, so column 2 follows column 1 by one law period, and
+  // column 3, loaded after the stall, by the usual gap.
+  task automatic stall_across_boundary();
+    longint load;
+    longint gap;
+    int     held;
+    int     rows;
+
+    step("pulser stall from the drain of column 0's third law for two loads");
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 100;
+    load_case("workload");
+    restart_core();
+    read_load_cycles(load);
+    rows = case_rows;
+    if (case_columns < 4 || rows < 2) begin
+      abort_run($sformatf("case %s: %0d x %0d focal points, too few for the stall", case_name, case_columns,
+                          rows));
+    end
+    start_case_frame();
+    wait_words(64 * (rows - 2) + 1);
+    ready_percent = 0;
+    repeat (2) @(posedge clk);
+    held = expected_index;
+    repeat (2 * load) @(posedge clk);
+    if (expected_index != held || held >= 64 * (rows - 1)) begin
+      fail($sformatf("%0d law words out at the stall's start and %0d at its end, law %0d draining",
+                     held, expected_index, rows - 2));
+    end
+    read_status();
+    if (!status[STATUS_BUSY] || !status[STATUS_DRAIN_BUSY]) begin
+      fail($sformatf("STATUS %h at the end of the stall", status));
+    end
+    ready_percent = 100;
+    wait_laws(frame_cycle_limit() + 2 * load);
+    wait_idle();
+
+    if (ready_rises.size() != case_columns * rows) begin
+      fail($sformatf("case %s: %0d rises of law_ready for %0d laws", case_name, ready_rises.size(),
+                     case_columns * rows));
+      return;
+    end
+    for (int i = rows + 1; i <= 3 * rows; i++) begin
+      gap = ready_rises[i] - ready_rises[i - 1];
+      if (i == 2 * rows && gap != LAW_PERIOD_CYCLES) begin
+        fail($sformatf("column 2 ready %0d cycles after column 1's last law, %0d with its load done in the stall",
+                       gap, LAW_PERIOD_CYCLES));
+      end else if (i == 3 * rows && gap != column_gap_cycles(load, rows)) begin
+        fail($sformatf("column 3 ready %0d cycles after column 2's last law, release 1.7 takes %0d", gap,
+                       column_gap_cycles(load, rows)));
+      end else if (i % rows != 0 && gap != LAW_PERIOD_CYCLES) begin
+        fail($sformatf("law %0d ready %0d cycles after the law before, release 1.7 takes %0d", i, gap,
+                       LAW_PERIOD_CYCLES));
+      end
+    end
+    read_status();
+    if (status[STATUS_TRIGGER_ERROR]) begin
+      fail("trigger_error set although every trigger met law_ready");
+    end
+  endtask
+
+  // One column from an array of odd pitch, whose element 53 lies one unit
+  // below a rounding step. Bit 0 of a couplant engine's block start held at
+  // 1 moves that element and changes a law of the case.
+  task automatic odd_pitch_frame();
+    step("case odd_pitch: element 53 one unit below a rounding step");
+    trigger_policy   = TRIGGER_ON_READY;
+    ready_percent    = 100;
+    schedule_checked = 1'b1;
+    run_case("odd_pitch");
+    schedule_checked = 1'b0;
+  endtask
+
+  // Overlapped loads
+  //
+  // Frames of two columns of 8 rows, in which column 1 loads into bank 1
+  // from about cycle L to 2 x L after the fall of srf_ready while column 0
+  // is compared. A start refused in that stretch must change nothing: it is
+  // written just after the load begins, near cycle 3,000 and just before the
+  // load ends, and the frame must match the model and the schedule.
+  //
+  // The same frame shows that every SRAM port is accessed in the window of
+  // SCAN_SHIFT_CYCLES from L + 300. In the next frame that window is a scan
+  // shift with test_mode = 1, scan_en = 1 and random scan_in, in which no
+  // SRAM port may count an access where the probes are built in. The shift leaves every register open, so
+  // both resets follow, and nothing is judged at the ports from the shift to
+  // their end. A frame on the block after the shift must match the model,
+  // and a core reset in the middle of the next frame's overlapped load must
+  // leave both banks free for the frame after it.
+  localparam int SCAN_SHIFT_CYCLES = 640;
+
+  task automatic scan_window(input longint offset, input logic shift);
+    logic judged;
+    wait_frame_cycle(offset);
+    @(posedge clk);
+    #(DRIVE_NS);
+    if (shift) begin
+      judging   = 1'b0;
+      test_mode = 1'b1;
+      scan_en   = 1'b1;
+    end
+    mark_accesses();
+    repeat (SCAN_SHIFT_CYCLES) begin
+      @(posedge clk);
+      #(DRIVE_NS);
+      if (shift) begin
+        scan_in = 9'(next_random());
+      end
+    end
+    report_counts(shift ? "no SRAM access in the scan shift" : "every SRAM port accessed in the scan window",
+                  judged);
+    if (!judged) begin
+      return;
+    end
+    for (int i = 0; i < SRAM_PORTS; i++) begin
+      if (shift && accesses_since_mark(i) != 0) begin
+        fail($sformatf("%s accessed %0d times in %0d cycles of scan shift", txseq_tb_sram_pkg::port_name(i),
+                       accesses_since_mark(i), SCAN_SHIFT_CYCLES));
+      end
+      if (!shift && accesses_since_mark(i) == 0) begin
+        fail($sformatf("%s not accessed in the %0d cycles from %0d, so the window shows nothing of its gate",
+                       txseq_tb_sram_pkg::port_name(i), SCAN_SHIFT_CYCLES, offset));
+      end
+    end
+  endtask
+
+  task automatic refused_starts(input longint points[$]);
+    foreach (points[k]) begin
+      wait_frame_cycle(points[k]);
+      step($sformatf("start written %0d cycles into the frame, during the load of column 1", points[k]));
+      start_frame(1'b1);
+      read_status();
+      if (!status[STATUS_BUSY]) begin
+        fail($sformatf("STATUS %h: frame over at the refused start", status));
+      end
+    end
+  endtask
+
+  task automatic overlapped_loads();
+    longint load;
+    longint offset;
+    longint points[$];
+
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 100;
+    load_case("overlap_refused");
+    restart_core();
+    read_load_cycles(load);
+    offset = load + 300;
+    points = '{load + 100, 3000, 2 * load - 100};
+
+    step("starts refused during the load of column 1, and every SRAM port accessed in the scan window");
+    start_case_frame();
+    fork
+      refused_starts(points);
+      scan_window(offset, 1'b0);
+    join
+    wait_laws(frame_cycle_limit());
+    wait_idle();
+    check_schedule();
+    check_load_cycles();
+    check_config_registers();
+
+    step($sformatf("scan shift with random scan data for %0d cycles from cycle %0d", SCAN_SHIFT_CYCLES, offset));
+    restart_core();
+    start_case_frame();
+    scan_window(offset, 1'b1);
+    scan_en = 1'b0;
+    pulse_both_resets(RESET_MIN_NS, RESET_MIN_NS);
+    wait_apb_ready();
+    wait_core_ready();
+    test_mode = 1'b0;
+    scan_in   = '0;
+    judging   = 1'b1;
+    check_all_reset_values();
+    schedule_checked = 1'b1;
+    run_case("overlap_refused", 1'b0);
+
+    start_case_frame();
+    wait_frame_cycle(3000);
+    step("core reset 3000 cycles into the frame, during the load of column 1");
+    core_reset_now();
+    run_case("overlap_refused", 1'b0);
+    schedule_checked = 1'b0;
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -4428,6 +4862,8 @@
       "mask_frames":      test_mask_frames();
       "mask_buffer":      test_mask_buffer();
       "mask_registers":   test_mask_registers();
+      "columns":          column_frames();
+      "overlap":          overlapped_loads();
       default:            fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -4446,6 +4882,17 @@
       default:     fail($sformatf("unknown self-test phase %s", bist_phase));
     endcase
 
+    // Release 1.7 phases after the run's own tests
+    case (dbuf_phase)
+      "":        ;
+      "deep":    deep_workload();
+      "columns": column_frames();
+      "overlap": overlapped_loads();
+      "stall":   stall_across_boundary();
+      "pitch":   odd_pitch_frame();
+      default:   fail($sformatf("unknown release 1.7 phase %s", dbuf_phase));
+    endcase
+
     repeat (20) @(posedge clk);
     finish_run();
   end
--- a/tb/txseq_tb_sram_pkg.sv
+++ b/tb/txseq_tb_sram_pkg.sv
@@ -0,0 +1,37 @@
+// ----------------------------------------------------------------------------
+// txseq_tb_sram_pkg.sv  SRAM access counts shared with the testbench
+// ----------------------------------------------------------------------------
+
+package txseq_tb_sram_pkg;
+
+  // Ports in this order: bank 0 strips 0 to 3, bank 1 strips 0 to 3, the
+  // surface store's ports A and B, the law buffer
+  localparam int SRAM_PORTS = 11;
+  localparam int SURFACE_A  = 8;
+  localparam int SURFACE_B  = 9;
+  localparam int LAW        = 10;
+
+  int unsigned accesses[SRAM_PORTS] = '{default: 0};
+  int          probes[SRAM_PORTS]   = '{default: 0};
+
+  function automatic string port_name(input int index);
+    if (index >= 0 && index < 8) begin
+      return $sformatf("bank %0d strip %0d", index / 4, index % 4);
+    end
+    case (index)
+      SURFACE_A: return "surface store port A";
+      SURFACE_B: return "surface store port B";
+      LAW:       return "law buffer";
+      default:   return $sformatf("SRAM port %0d", index);
+    endcase
+  endfunction
+
+  function automatic void note_probe(input int index);
+    probes[index]++;
+  endfunction
+
+  function automatic void note_count(input int index, input int unsigned count);
+    accesses[index] = count;
+  endfunction
+
+endpackage
--- a/tb/txseq_tb_sram_probe.sv
+++ b/tb/txseq_tb_sram_probe.sv
@@ -0,0 +1,99 @@
+// ----------------------------------------------------------------------------
+// txseq_tb_sram_probe.sv  SRAM model access count for the testbench
+// ----------------------------------------------------------------------------
+
+`timescale 1ns/1ps
+
+// A probe is bound into every SRAM model and copies the model's access
+// count into txseq_tb_sram_pkg. A strip's bank and index come from the
+// instance path, in the RTL's spelling (bank[1].strip[2]) or a flattened
+// netlist's (bank_1_ or bank\[1\]). The binds reach into the design, so
+// this file is built only for the access-count runs, never into the
+// sign-off bench.
+module txseq_tb_sram_probe #(
+  parameter string MACRO = "strip"
+) (
+  input int unsigned count,
+  input int unsigned count_b
+);
+
+  int index;
+  int index_b;
+
+  function automatic int digit_after(input string path, input string word);
+    for (int i = 0; i + word.len() < path.len(); i++) begin
+      if (path.substr(i, i + word.len() - 1) == word) begin
+        for (int j = i + word.len(); j < path.len() && j <= i + word.len() + 2; j++) begin
+          if (path[j] >= "0" && path[j] <= "9") begin
+            return int'(path[j] - "0");
+          end
+        end
+      end
+    end
+    return -1;
+  endfunction
+
+  initial begin
+    string path;
+    int    strip;
+    int    bank;
+    path    = $sformatf("%m");
+    index   = -1;
+    index_b = -1;
+    case (MACRO)
+      "strip": begin
+        strip = digit_after(path, "strip");
+        bank  = digit_after(path, "bank");
+        if (strip >= 0 && strip < 4 && bank <= 1) begin
+          index = strip + 4 * (bank > 0 ? bank : 0);
+        end
+      end
+      "surface": begin
+        index   = txseq_tb_sram_pkg::SURFACE_A;
+        index_b = txseq_tb_sram_pkg::SURFACE_B;
+      end
+      "law":     index = txseq_tb_sram_pkg::LAW;
+      default:   ;
+    endcase
+    if (index < 0) begin
+      $error("%m: no SRAM port of the testbench matches this %s model", MACRO);
+    end
+    #0.001;
+    if (index >= 0) begin
+      txseq_tb_sram_pkg::note_probe(index);
+      txseq_tb_sram_pkg::note_count(index, count);
+    end
+    if (index_b >= 0) begin
+      txseq_tb_sram_pkg::note_probe(index_b);
+      txseq_tb_sram_pkg::note_count(index_b, count_b);
+    end
+  end
+
+  always @(count) begin
+    if (index >= 0) begin
+      txseq_tb_sram_pkg::note_count(index, count);
+    end
+  end
+
+  always @(count_b) begin
+    if (index_b >= 0) begin
+      txseq_tb_sram_pkg::note_count(index_b, count_b);
+    end
+  end
+
+endmodule
+
+bind RM_IHPSG13_1P_256x64_c2_bm_bist txseq_tb_sram_probe #(.MACRO("strip")) u_access_probe (
+  .count   (access_count),
+  .count_b (32'd0)
+);
+
+bind RM_IHPSG13_2P_256x32_c2_bm_bist txseq_tb_sram_probe #(.MACRO("surface")) u_access_probe (
+  .count   (access_count_a),
+  .count_b (access_count_b)
+);
+
+bind RM_IHPSG13_1P_256x32_c2_bm_bist txseq_tb_sram_probe #(.MACRO("law")) u_access_probe (
+  .count   (access_count),
+  .count_b (32'd0)
+);
