# -----------------------------------------------------------------------------
# txseq_lp_tb.patch  Release 1.4 testbench: gate hazards and frame schedule
# -----------------------------------------------------------------------------

--- a/tb/txseq_tb.sv
+++ b/tb/txseq_tb.sv
@@ -579,7 +579,8 @@
     TRIGGER_ON_READY,
     TRIGGER_RANDOM_READY,
     TRIGGER_EVERY_CYCLE,
-    TRIGGER_ONE_SHOT
+    TRIGGER_ONE_SHOT,
+    TRIGGER_AT_CLOSE
   } trigger_policy_t;
 
   trigger_policy_t trigger_policy;
@@ -639,6 +640,43 @@
     end
   end
 
+  // Triggers at the drain's close
+  //
+  // TRIGGER_AT_CLOSE takes each law_ready after the next delay of
+  // close_delays, counted in cycles of law_ready high, so that delay 0 is the
+  // first cycle after the drain has gone idle. In every third shot the
+  // cycle of the last word's handshake, where law_ready is still low, also
+  // carries a trigger, which must be ignored.
+  localparam int CLOSE_DELAYS = 8;
+
+  int close_delays[CLOSE_DELAYS];
+  int close_shot;
+  int ready_age;
+  int close_early;
+
+  initial begin
+    close_delays = '{0, 1, 0, 2, 3, 0, 5, 8};
+    close_shot   = 0;
+    ready_age    = 0;
+    close_early  = 0;
+  end
+
+  task automatic trigger_at_close();
+    if (law_ready === 1'b1) begin
+      shot_trigger = ready_age == close_delays[close_shot % CLOSE_DELAYS];
+      ready_age++;
+      if (shot_trigger) begin
+        close_shot++;
+      end
+    end else begin
+      ready_age    = 0;
+      shot_trigger = close_shot % 3 == 0 && pul_valid === 1'b1 && pul_ready === 1'b1 && pul_data[24] === 1'b1;
+      if (shot_trigger) begin
+        close_early++;
+      end
+    end
+  endtask
+
   // The trigger follows law_ready within the same cycle, so it is driven on
   // the falling edge after law_ready has settled.
   always @(negedge clk) begin
@@ -652,6 +690,7 @@
           trigger_policy = TRIGGER_NONE;
         end
       end
+      TRIGGER_AT_CLOSE:     trigger_at_close();
       default:              shot_trigger = 1'b0;
     endcase
   end
@@ -705,6 +744,41 @@
   endtask
 
   // ==========================================================================
+  // Port timeline
+  // ==========================================================================
+
+  // srf_ready falls in the cycle after a frame start is taken, and law_ready
+  // rises when a law is complete and the drain is idle. Both are sampled at
+  // the ports only.
+  longint start_marks[$];
+  longint ready_rises[$];
+  logic   srf_ready_before;
+  logic   law_ready_before;
+
+  initial begin
+    srf_ready_before = 1'b0;
+    law_ready_before = 1'b0;
+  end
+
+  always @(posedge clk) begin
+    if (judging && core_rst_model_n) begin
+      if (srf_ready_before === 1'b1 && srf_ready === 1'b0) begin
+        start_marks.push_back(cycle);
+      end
+      if (law_ready_before === 1'b0 && law_ready === 1'b1) begin
+        ready_rises.push_back(cycle);
+      end
+    end
+    srf_ready_before <= srf_ready;
+    law_ready_before <= law_ready;
+  end
+
+  task automatic clear_timeline();
+    start_marks.delete();
+    ready_rises.delete();
+  endtask
+
+  // ==========================================================================
   // APB master
   // ==========================================================================
 
@@ -1450,9 +1524,90 @@
       check_surface_stored();
     end
     expect_laws(case_laws);
+    clear_timeline();
     start_frame();
     wait_laws(frame_cycle_limit());
     wait_idle();
+    if (schedule_checked) begin
+      check_schedule();
+    end
+  endtask
+
+  // ==========================================================================
+  // Frame schedule
+  // ==========================================================================
+
+  // Release 1.3 schedule, counted from the fall of srf_ready to the first
+  // rise of law_ready and then from law to law. A focal column adds its
+  // LOAD_CYCLES to a fixed part, and within a column the law period is 320
+  // cycles. Between columns the load's first write lands one cycle after
+  // the last compare read (issue 255) and the next compare issues two cycles
+  // after the load's last write, which gives LOAD_CYCLES + 240. The figures
+  // hold while the buffer is empty at the start and no law waits for the
+  // drain, that is with triggers on law_ready and pul_ready high most of the
+  // time. Only the first law of a Hadamard or full-matrix frame is timed,
+  // since its later laws follow the triggers.
+  localparam longint LAW_PERIOD_CYCLES  = 320;
+  localparam longint FOCAL_FIRST_EXTRA  = 280;
+  localparam longint COLUMN_EXTRA       = 240;
+  localparam longint HADAMARD_FIRST_LAW = 96;
+  localparam longint FMC_FIRST_LAW      = 8;
+
+  logic   schedule_checked;
+  int     column_boundaries;
+  longint column_gap;
+
+  initial begin
+    schedule_checked  = 1'b0;
+    column_boundaries = 0;
+    column_gap        = 0;
+  end
+
+  task automatic check_schedule();
+    logic [31:0] data;
+    longint      load;
+    longint      expected;
+    longint      gap;
+    int          laws;
+    string       since;
+
+    read_capability(data);
+    load = derived_load_cycles(int'(data[3:0]));
+    laws = case_mode == MODE_FOCAL ? case_columns * case_rows : 1;
+    if (start_marks.size() != 1 || ready_rises.size() < laws
+        || (case_mode == MODE_FOCAL && ready_rises.size() != laws)) begin
+      fail($sformatf("case %s: %0d falls of srf_ready and %0d rises of law_ready for %0d laws",
+                     case_name, start_marks.size(), ready_rises.size(), laws));
+      return;
+    end
+
+    for (int i = 0; i < laws; i++) begin
+      since = i == 0 ? "the start" : "the law before";
+      if (i == 0) begin
+        gap      = ready_rises[0] - start_marks[0];
+        expected = case_mode == MODE_HADAMARD ? HADAMARD_FIRST_LAW
+                   : case_mode == MODE_FMC ? FMC_FIRST_LAW : load + FOCAL_FIRST_EXTRA;
+      end else begin
+        gap      = ready_rises[i] - ready_rises[i - 1];
+        expected = i % case_rows == 0 ? load + COLUMN_EXTRA : LAW_PERIOD_CYCLES;
+      end
+      if (gap != expected) begin
+        fail($sformatf("case %s: law %0d (column %0d, row %0d) ready %0d cycles after %s, release 1.3 takes %0d",
+                       case_name, i, i / case_rows, i % case_rows, gap, since, expected));
+      end
+
+      // The first law of a column needs the whole load and then a compare of
+      // 256 reads. A shorter gap shows that the load started before the
+      // last law of the previous column was complete.
+      if (i > 0 && i % case_rows == 0) begin
+        column_boundaries++;
+        column_gap = gap;
+        if (gap >= load + 256) begin
+          fail($sformatf("case %s: column %0d load began after the previous column's last law (gap %0d)",
+                         case_name, i / case_rows, gap));
+        end
+      end
+    end
   endtask
 
   // ==========================================================================
@@ -1685,7 +1840,8 @@
     wait_laws(frame_cycle_limit());
     wait_idle();
 
-    // Each edge case on a fresh core
+    // Each edge case on a fresh core, timed
+    schedule_checked = 1'b1;
     foreach (focal_cases[i]) begin
       run_case(focal_cases[i]);
       check_load_cycles();
@@ -1693,6 +1849,12 @@
 
     // 257th point
     run_case("overflow");
+    schedule_checked = 1'b0;
+    $display("column boundaries: %0d timed, each law_ready %0d cycles after the previous column's last",
+             column_boundaries, column_gap);
+    if (column_boundaries == 0) begin
+      fail("no column boundary timed");
+    end
     read_status();
     if (!status[STATUS_SRF_OVERFLOW] || status[24:16] !== 9'd256) begin
       fail($sformatf("STATUS %h after 257 points", status));
@@ -2995,6 +3157,442 @@
   endtask
 
   // ==========================================================================
+  // Test: Hadamard laws into a focal law under stalls
+  // ==========================================================================
+
+  // Both Hadamard laws fill the buffer before the focal frame starts. Its
+  // first law then waits in the bank that the first Hadamard law left while
+  // the second drains, and the stall at the last shot end hands the port
+  // from a Hadamard bank to a focal one.
+  task automatic hadamard_into_focal();
+    int     stalls_before;
+    longint hadamard_end;
+    logic   waiting;
+
+    step("Hadamard laws buffered, then a focal frame behind them, a stall at every shot end");
+    trigger_policy = TRIGGER_NONE;
+    ready_percent  = 90;
+    load_case("hadamard");
+    restart_core();
+    apply_case_writes();
+    expect_laws(case_laws);
+    start_frame();
+    wait_frame_end();
+    if (!status[STATUS_LAW_READY] || expected_index != 0) begin
+      fail($sformatf("STATUS %h, %0d words sent, with both Hadamard laws buffered", status, expected_index));
+    end
+
+    load_case("focal_short");
+    apply_case_writes();
+    stream_case_surface();
+    check_surface_stored();
+    clear_timeline();
+    start_frame();
+    append_case_laws();
+    stall_shot_ends = 1'b1;
+    stalls_before   = shot_end_stalls;
+    trigger_policy  = TRIGGER_ON_READY;
+    wait_laws(100000);
+    wait_idle();
+    check_shot_end_stalls(stalls_before, expected_laws.size() / 64);
+    stall_shot_ends = 1'b0;
+
+    // The focal law must have been waiting when the last Hadamard shot ended
+    hadamard_end = law_end_cycles[127];
+    waiting      = 1'b0;
+    foreach (ready_rises[i]) begin
+      waiting |= ready_rises[i] == hadamard_end + 1;
+    end
+    if (!waiting) begin
+      fail("no focal law waited at the end of the last Hadamard shot");
+    end
+    read_status();
+    if (status[STATUS_TRIGGER_ERROR]) begin
+      fail("trigger_error set although every trigger met law_ready");
+    end
+  endtask
+
+  // ==========================================================================
+  // Test: mode changes without a gap
+  // ==========================================================================
+
+  localparam logic [63:0] MASK_A = 64'h9A5C_36E1_7B08_D4C3;
+  localparam logic [63:0] MASK_C = 64'h8001_F00F_0FF0_2481;
+
+  logic [31:0] derived_laws[$];
+
+  // Element e of every word is disabled where the mask holds it
+  // (Specification 2.1 to 2.3).
+  task automatic mask_laws(input logic [31:0] laws[$], input logic [63:0] mask);
+    logic [31:0] word;
+    derived_laws.delete();
+    foreach (laws[i]) begin
+      word = laws[i];
+      if (mask[word[21:16]]) begin
+        word[23] = 1'b0;
+      end
+      derived_laws.push_back(word);
+    end
+  endtask
+
+  // Writes of the loaded case that differ from the registers, then the mask.
+  // A full-matrix frame uses neither the surface nor the geometry, so only
+  // MODE is written for it.
+  task automatic write_case_changes(input logic [63:0] mask);
+    logic [11:0] address;
+    foreach (case_addresses[i]) begin
+      address = case_addresses[i];
+      if (address == ADDR_MASK_LO || address == ADDR_MASK_HI
+          || (case_mode == MODE_FMC && address != ADDR_MODE)) begin
+        continue;
+      end
+      if (register_value[address[6:2]] !== (case_values[i] & register_mask(address))) begin
+        write_config(address, case_values[i]);
+      end
+    end
+    if (reference_mask() != mask) begin
+      write_mask(mask);
+    end
+  endtask
+
+  // LOAD_CYCLES read just after a start, long before the first column is
+  // loaded. A focal start clears it and the other modes leave the last focal
+  // frame's figure.
+  task automatic check_load_cycles_at_start(input logic [15:0] kept);
+    logic [31:0] data;
+    apb_read(ADDR_LOAD_CYCLES, data);
+    if (data !== (case_mode == MODE_FOCAL ? 32'd0 : 32'(kept))) begin
+      fail($sformatf("case %s: LOAD_CYCLES %0d just after the start", case_name, data));
+    end
+  endtask
+
+  // The next frame is started as soon as STATUS shows the last one ended.
+  task automatic start_on_frame_end(input logic [63:0] mask);
+    logic [31:0] data;
+    wait_frame_end();
+    write_case_changes(mask);
+    apb_read(ADDR_LOAD_CYCLES, data);
+    start_frame();
+    check_load_cycles_at_start(data[15:0]);
+    mask_laws(case_laws, mask);
+    foreach (derived_laws[i]) begin
+      expected_laws.push_back(derived_laws[i]);
+    end
+  endtask
+
+  // Banks of each mode follow one another in the buffer, each with its own
+  // mask, and the surface of the first frame serves the last.
+  task automatic mode_chain();
+    step("focal, Hadamard, full-matrix and focal frames, each started at the end of the last");
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 85;
+    load_case("focal_short");
+    restart_core();
+    apply_case_writes();
+    stream_case_surface();
+    check_surface_stored();
+    expect_laws(case_laws);
+    start_frame();
+
+    load_case("hadamard");
+    start_on_frame_end(MASK_A);
+    load_case("fmc");
+    start_on_frame_end(MASK_A);
+    load_case("focal_short");
+    start_on_frame_end(MASK_C);
+    load_case("hadamard");
+    start_on_frame_end('0);
+    load_case("focal_short");
+    start_on_frame_end('0);
+
+    wait_laws(200000);
+    wait_idle();
+    read_status();
+    if (status[STATUS_TRIGGER_ERROR]) begin
+      fail("trigger_error set although every trigger met law_ready");
+    end
+  endtask
+
+  // ==========================================================================
+  // Test: configuration written as a frame ends
+  // ==========================================================================
+
+  // A focal law depends only on its focal point, its window and the mask, so
+  // a grid of the workload case moved by whole columns and rows gives a
+  // subset of its laws. The window base moves with the first column, which
+  // holds only while floor(c * WIN_STEP / 256) splits over the two parts.
+  logic [31:0] grid_laws[$];
+  int          grid_rows;
+
+  function automatic logic [31:0] case_value(input logic [11:0] address);
+    foreach (case_addresses[i]) begin
+      if (case_addresses[i] == address) begin
+        return case_values[i];
+      end
+    end
+    return '0;
+  endfunction
+
+  task automatic write_grid(input int first_column, input int columns, input int first_row, input int rows,
+                            input logic [63:0] mask);
+    logic [31:0] window;
+    logic [31:0] value;
+    int          step_value;
+    int          shift;
+
+    window     = case_value(ADDR_WINDOW);
+    step_value = int'(signed'(window[31:16]));
+    shift      = (first_column * step_value) >>> 8;
+    for (int c = 0; c < columns; c++) begin
+      if ((((c + first_column) * step_value) >>> 8) != shift + ((c * step_value) >>> 8)) begin
+        abort_run($sformatf("grid from column %0d: window bases do not follow", first_column));
+      end
+    end
+
+    value = (case_value(ADDR_FOC_X0) + 32'(first_column) * case_value(12'h02C)) & 32'h00FF_FFFF;
+    if (register_value[ADDR_FOC_X0[5:2]] !== value) begin
+      write_config(ADDR_FOC_X0, value);
+    end
+    value = (case_value(12'h028) + 32'(first_row) * case_value(12'h030)) & 32'h00FF_FFFF;
+    if (register_value[10] !== value) begin
+      write_config(12'h028, value);
+    end
+    value = {16'd0, 8'(rows - 1), 8'(columns - 1)};
+    if (register_value[ADDR_FOC_N[5:2]] !== value) begin
+      write_config(ADDR_FOC_N, value);
+    end
+    value = {window[31:16], window[15:0] + 16'(shift)};
+    if (register_value[ADDR_WINDOW[5:2]] !== value) begin
+      write_config(ADDR_WINDOW, value);
+    end
+    if (reference_mask()[31:0] != mask[31:0]) begin
+      write_config(ADDR_MASK_LO, mask[31:0]);
+    end
+    if (reference_mask()[63:32] != mask[63:32]) begin
+      write_config(ADDR_MASK_HI, mask[63:32]);
+    end
+
+    grid_laws.delete();
+    for (int c = first_column; c < first_column + columns; c++) begin
+      for (int r = first_row; r < first_row + rows; r++) begin
+        for (int e = 0; e < 64; e++) begin
+          grid_laws.push_back(case_laws[64 * (c * case_rows + r) + e]);
+        end
+      end
+    end
+    mask_laws(grid_laws, mask);
+  endtask
+
+  // Each write goes in right after STATUS shows the frame ended, while the
+  // frame's last law still drains, and the next start follows it.
+  task automatic config_at_frame_end();
+    step("workload grids, each setting written as the frame before ends");
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 90;
+    load_case("workload");
+    restart_core();
+    apply_case_writes();
+    stream_case_surface();
+    check_surface_stored();
+    write_grid(0, 2, 0, 2, '0);
+    expect_laws(derived_laws);
+    start_frame();
+
+    for (int k = 0; k < 6; k++) begin
+      wait_frame_end();
+      case (k)
+        0: write_grid(0, 2, 0, 2, {32'd0, MASK_A[31:0]});
+        1: write_grid(0, 2, 2, 2, {32'd0, MASK_A[31:0]});
+        2: write_grid(0, 2, 2, 2, MASK_A);
+        3: write_grid(1, 2, 2, 2, MASK_A);
+        4: write_grid(1, 3, 2, 1, MASK_A);
+        default: write_grid(1, 1, 2, 1, '0);
+      endcase
+      start_frame();
+      check_load_cycles_at_start(16'd0);
+      foreach (derived_laws[i]) begin
+        expected_laws.push_back(derived_laws[i]);
+      end
+    end
+    wait_laws(100000);
+    wait_idle();
+    check_config_registers();
+  endtask
+
+  // ==========================================================================
+  // Test: core resets at points of a focal frame
+  // ==========================================================================
+
+  // A core reset placed at the current clk cycle rather than on pclk
+  task automatic core_reset_now();
+    #(RESET_SKEW_NS);
+    drive_rst_n(1'b0);
+    expect_no_laws();
+    clear_register_reference();
+    #(RESET_MIN_NS);
+    drive_rst_n(1'b1);
+    wait_core_ready();
+    check_all_reset_values();
+  endtask
+
+  // Points are cycles after the fall of srf_ready, taken from a reference
+  // frame: the first row fill beside the column load, compares, the fill of
+  // the next row in a compare's tail, the last compare of a column with the
+  // next load starting, and that load. The frame after each reset must match
+  // the reference word for word and cycle for cycle.
+  task automatic resets_in_frame();
+    string  name;
+    longint first_law;
+    longint second_law;
+    longint points[$];
+    longint target;
+
+    name             = "focal_round";
+    trigger_policy   = TRIGGER_ON_READY;
+    ready_percent    = 100;
+    schedule_checked = 1'b1;
+
+    step("reference frame, then a core reset with the block idle");
+    run_case(name);
+    first_law  = ready_rises[0] - start_marks[0];
+    second_law = ready_rises[1] - start_marks[0];
+    repeat (200) @(posedge clk);
+    core_reset_now();
+    run_case(name, 1'b0);
+
+    step("core reset with both banks full and the drain idle");
+    trigger_policy = TRIGGER_NONE;
+    run_case_without_triggers("focal_short");
+    repeat (100) @(posedge clk);
+    core_reset_now();
+    trigger_policy = TRIGGER_ON_READY;
+    run_case(name, 1'b0);
+
+    step("core reset idle after a full-matrix frame");
+    run_case("fmc", 1'b0);
+    repeat (50) @(posedge clk);
+    core_reset_now();
+    run_case(name, 1'b0);
+
+    points = '{3, 40, 90, first_law - 200, first_law - 120, first_law - 40, first_law - 12,
+               second_law - 60, second_law - 20, second_law - 3, second_law + 600};
+    foreach (points[k]) begin
+      load_case(name);
+      apply_case_writes();
+      stream_case_surface();
+      expect_laws(case_laws);
+      clear_timeline();
+      start_frame();
+      while (start_marks.size() == 0) begin
+        @(posedge clk);
+      end
+      target = start_marks[0] + points[k];
+      while (cycle < target) begin
+        @(posedge clk);
+      end
+      step($sformatf("core reset %0d cycles into the frame", points[k]));
+      core_reset_now();
+      run_case(name, 1'b0);
+    end
+    schedule_checked = 1'b0;
+  endtask
+
+  // ==========================================================================
+  // Test: triggers at the drain's close
+  // ==========================================================================
+
+  task automatic triggers_at_close();
+    int ignored_before;
+    int accepted_before;
+    int shots_before;
+
+    step("triggers from the cycle the drain closes");
+    apb_write(ADDR_STATUS, 32'h0000_0020);
+    ready_percent   = 60;
+    ignored_before  = triggers_ignored;
+    accepted_before = triggers_accepted;
+    shots_before    = shots;
+    close_early     = 0;
+    trigger_policy  = TRIGGER_AT_CLOSE;
+    run_case("fmc", 1'b0);
+    run_case("focal_round", 1'b0);
+    run_case("hadamard", 1'b0);
+    trigger_policy = TRIGGER_NONE;
+
+    if (triggers_accepted - accepted_before != shots - shots_before) begin
+      fail($sformatf("%0d triggers accepted for %0d shots", triggers_accepted - accepted_before,
+                     shots - shots_before));
+    end
+    if (close_early == 0 || triggers_ignored - ignored_before != close_early) begin
+      fail($sformatf("%0d triggers ignored, %0d placed on a last handshake", triggers_ignored - ignored_before,
+                     close_early));
+    end
+    read_status();
+    if (!status[STATUS_TRIGGER_ERROR]) begin
+      fail("triggers on a last handshake did not set trigger_error");
+    end
+    apb_write(ADDR_STATUS, 32'h0000_0020);
+  endtask
+
+  // ==========================================================================
+  // Test: slowness changes between frames
+  // ==========================================================================
+
+  localparam logic [11:0] ADDR_SLOWNESS = 12'h038;
+
+  // With both slownesses at 0 every time is 0, so each delay is 0 and the
+  // rest of each word stays the case's own.
+  task automatic zero_delay_laws(input logic [31:0] laws[$]);
+    derived_laws.delete();
+    foreach (laws[i]) begin
+      derived_laws.push_back({laws[i][31:16], 16'd0});
+    end
+  endtask
+
+  // The engines' slowness lines shift only while a new value passes
+  // through, so every frame must use the SLOWNESS written before its start.
+  // The first change goes in as soon as STATUS shows the frame before
+  // ended, and the second after a long idle.
+  task automatic slowness_changes(input string name);
+    logic [31:0] slowness;
+
+    step($sformatf("case %s, then SLOWNESS 0 written as it ends, then its own SLOWNESS after an idle", name));
+    trigger_policy = TRIGGER_ON_READY;
+    ready_percent  = 90;
+    load_case(name);
+    restart_core();
+    apply_case_writes();
+    if (case_points.size() > 0) begin
+      stream_case_surface();
+      check_surface_stored();
+    end
+    slowness = case_value(ADDR_SLOWNESS);
+    if (slowness[31:16] == 16'd0 || slowness[15:0] == 16'd0) begin
+      abort_run($sformatf("case %s: SLOWNESS %h has a zero half", name, slowness));
+    end
+    expect_laws(case_laws);
+    start_frame();
+
+    wait_frame_end();
+    write_config(ADDR_SLOWNESS, 32'd0);
+    start_frame();
+    zero_delay_laws(case_laws);
+    foreach (derived_laws[i]) begin
+      expected_laws.push_back(derived_laws[i]);
+    end
+    wait_laws(3 * frame_cycle_limit());
+    wait_idle();
+
+    repeat (3000) @(posedge clk);
+    write_config(ADDR_SLOWNESS, slowness);
+    start_frame();
+    append_case_laws();
+    wait_laws(frame_cycle_limit());
+    wait_idle();
+    check_config_registers();
+  endtask
+
+  // ==========================================================================
   // Sequence
   // ==========================================================================
 
@@ -3051,15 +3649,30 @@
     case (test_name)
       "workload":         test_workload();
       "modes": begin
+        schedule_checked = 1'b1;
         test_modes();
+        schedule_checked = 1'b0;
         test_shot_stalls();
+        hadamard_into_focal();
+        mode_chain();
+        slowness_changes("hadamard");
+        slowness_changes("focal_round");
       end
       "shot_stalls":      test_shot_stalls();
       "reset_in_shot":    reset_in_shot();
       "focal":            test_focal();
-      "midframe":         test_midframe();
-      "trigger":          test_trigger();
-      "reset_traffic":    test_reset_traffic();
+      "midframe": begin
+        test_midframe();
+        config_at_frame_end();
+      end
+      "trigger": begin
+        test_trigger();
+        triggers_at_close();
+      end
+      "reset_traffic": begin
+        test_reset_traffic();
+        resets_in_frame();
+      end
       "reset_sweep_core": test_reset_sweep(1'b1);
       "reset_sweep_apb":  test_reset_sweep(1'b0);
       "apb":              test_apb();
