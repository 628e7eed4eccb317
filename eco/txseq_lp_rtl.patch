# -----------------------------------------------------------------------------
# txseq_lp_rtl.patch  Release 1.4 clock gates and register enables
# -----------------------------------------------------------------------------

--- a/rtl/txseq.sv
+++ b/rtl/txseq.sv
@@ -201,6 +201,7 @@
   txseq_surface_store u_surface (
     .clk                  (clk),
     .rst_n                (core_rst_n),
+    .scan_en              (scan_en),
     .srf_data             (srf_data),
     .srf_valid            (srf_valid),
     .srf_last             (srf_last),
@@ -343,6 +344,33 @@
   // Lanes
   // ==========================================================================
 
+  // Common gates of the lane families: the 64 row-file entries, the lane
+  // beat registers and the 16 sums with their sideband.
+  logic row_file_clk;
+  logic beat_clk;
+  logic leg_clk;
+
+  txseq_clock_gate u_row_file_gate (
+    .clk         (clk),
+    .enable      (fill_valid),
+    .test_enable (scan_en),
+    .gclk        (row_file_clk)
+  );
+
+  txseq_clock_gate u_beat_gate (
+    .clk         (clk),
+    .enable      (next_leg_valid),
+    .test_enable (scan_en),
+    .gclk        (beat_clk)
+  );
+
+  txseq_clock_gate u_leg_gate (
+    .clk         (clk),
+    .enable      (leg_valid),
+    .test_enable (scan_en),
+    .gclk        (leg_clk)
+  );
+
   // Tag from the table: element [12:7], beat [6:5], lanes in the window [4:0]
   logic [15:0][16:0] lane_sum;
 
@@ -350,17 +378,20 @@
     txseq_lane #(
       .LANE (j)
     ) u_lane (
-      .clk        (clk),
-      .scan_en    (scan_en),
-      .fill_valid (fill_valid),
-      .fill_entry (fill_entry),
-      .fill_time  (fill_time),
-      .next_valid (next_leg_valid),
-      .next_beat  (next_leg_tag[6:5]),
-      .next_limit (next_leg_tag[4:0]),
-      .leg_valid  (leg_valid),
-      .leg_time   (leg_data[j/4][16*(j%4) +: 16]),
-      .sum        (lane_sum[j])
+      .clk          (clk),
+      .rst_n        (core_rst_n),
+      .scan_en      (scan_en),
+      .row_file_clk (row_file_clk),
+      .beat_clk     (beat_clk),
+      .leg_clk      (leg_clk),
+      .fill_valid   (fill_valid),
+      .fill_entry   (fill_entry),
+      .fill_time    (fill_time),
+      .next_beat    (next_leg_tag[6:5]),
+      .next_limit   (next_leg_tag[4:0]),
+      .leg_valid    (leg_valid),
+      .leg_time     (leg_data[j/4][16*(j%4) +: 16]),
+      .sum          (lane_sum[j])
     );
   end
 
@@ -377,11 +408,9 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (leg_valid) begin
-      sum_beat    <= leg_tag[6:5];
-      sum_element <= leg_tag[12:7];
-    end
+  always_ff @(posedge leg_clk) begin
+    sum_beat    <= leg_tag[6:5];
+    sum_element <= leg_tag[12:7];
   end
 
   // A row-file write must come no earlier than the lane-stage read of the
--- a/rtl/txseq_dist_engine.sv
+++ b/rtl/txseq_dist_engine.sv
@@ -49,7 +49,20 @@
   logic [15:0]             slow_line [SCALE_FIRST];
   logic                    gclk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic                    running;
+
+  // The data pipeline runs only while something is in flight. The valid
+  // line shares its clock, since it holds all zeros whenever the gate is shut.
+  assign running = in_valid | (|valid_line);
+
+  txseq_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (running),
+    .test_enable (scan_en),
+    .gclk        (gclk)
+  );
+
+  always_ff @(posedge gclk or negedge rst_n) begin
     if (!rst_n) begin
       valid_line <= '0;
     end else begin
@@ -59,27 +72,52 @@
 
   assign out_valid = valid_line[DIST_LATENCY-1];
 
-  // The data pipeline runs only while something is in flight.
-  txseq_clock_gate u_gate (
-    .clk         (clk),
-    .enable      (in_valid | (|valid_line)),
-    .test_enable (scan_en),
-    .gclk        (gclk)
-  );
-
   always_ff @(posedge gclk) begin
-    tag_line[0]  <= in_tag;
-    slow_line[0] <= slowness;
+    tag_line[0] <= in_tag;
     for (int i = 1; i < DIST_LATENCY; i++) begin
       tag_line[i] <= tag_line[i-1];
     end
+  end
+
+  assign out_tag = tag_line[DIST_LATENCY-1];
+
+  // Slowness line
+  // The slowness is constant over a frame, so the line shifts only while a
+  // new value is on its way through. slow_settle counts the shifts still
+  // needed after the input last differed from stage 0. It resets one above
+  // that count because the stages have no reset and stage 0 is unknown.
+  logic       slow_differs;
+  logic       slow_shift;
+  logic [3:0] slow_settle;
+  logic       slow_clk;
+
+  assign slow_differs = (slowness != slow_line[0]);
+  assign slow_shift   = slow_differs || (slow_settle != 4'd0);
+
+  txseq_clock_gate u_slow_gate (
+    .clk         (gclk),
+    .enable      (slow_shift),
+    .test_enable (scan_en),
+    .gclk        (slow_clk)
+  );
+
+  always_ff @(posedge slow_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slow_settle <= 4'(SCALE_FIRST);
+    end else if (slow_differs) begin
+      slow_settle <= 4'(SCALE_FIRST - 1);
+    end else begin
+      slow_settle <= slow_settle - 4'd1;
+    end
+  end
+
+  always_ff @(posedge slow_clk) begin
+    slow_line[0] <= slowness;
     for (int i = 1; i < SCALE_FIRST; i++) begin
       slow_line[i] <= slow_line[i-1];
     end
   end
 
-  assign out_tag = tag_line[DIST_LATENCY-1];
-
   // ==========================================================================
   // Differences and squares
   // ==========================================================================
@@ -97,9 +135,61 @@
   assign back_x = 18'(b_x - a_x);
   assign back_z = 18'(b_z - a_z);
 
+  logic [17:0] mag_z_next;
+
+  assign mag_z_next = fwd_z[18] ? back_z : fwd_z[17:0];
+
   always_ff @(posedge gclk) begin
     mag_x <= fwd_x[18] ? back_x : fwd_x[17:0];
-    mag_z <= fwd_z[18] ? back_z : fwd_z[17:0];
+  end
+
+  // z side
+  // With a straight array along x the z operands change about once a point,
+  // so each z stage loads only when its input may have moved since its own
+  // last load. z_pending marks the stages that must load at the next engine
+  // edge. It resets to all ones because the stages have no reset.
+  logic       mag_z_load;
+  logic [2:1] z_pending;
+  logic       z_unknown;
+  logic       mag_z_clk;
+  logic       part_z_clk;
+  logic       square_z_clk;
+
+  assign mag_z_load = (mag_z_next != mag_z) || z_unknown;
+
+  always_ff @(posedge gclk or negedge rst_n) begin
+    if (!rst_n) begin
+      z_unknown <= 1'b1;
+      z_pending <= '1;
+    end else begin
+      z_unknown <= 1'b0;
+      z_pending <= {z_pending[1], mag_z_load};
+    end
+  end
+
+  txseq_clock_gate u_mag_z_gate (
+    .clk         (gclk),
+    .enable      (mag_z_load),
+    .test_enable (scan_en),
+    .gclk        (mag_z_clk)
+  );
+
+  txseq_clock_gate u_part_z_gate (
+    .clk         (gclk),
+    .enable      (z_pending[1]),
+    .test_enable (scan_en),
+    .gclk        (part_z_clk)
+  );
+
+  txseq_clock_gate u_square_z_gate (
+    .clk         (gclk),
+    .enable      (z_pending[2]),
+    .test_enable (scan_en),
+    .gclk        (square_z_clk)
+  );
+
+  always_ff @(posedge mag_z_clk) begin
+    mag_z <= mag_z_next;
   end
 
   // Half-width products
@@ -120,22 +210,39 @@
   logic [17:0] cross_z;
   logic [16:0] low_z;
 
+  logic [16:0] high_z_next;
+  logic [17:0] cross_z_next;
+  logic [16:0] low_z_next;
+
+  assign high_z_next  = packed_square(mag_z[17:9]);
+  assign cross_z_next = mag_z[17:9] * mag_z[8:0];
+  assign low_z_next   = packed_square(mag_z[8:0]);
+
   always_ff @(posedge gclk) begin
     high_x  <= packed_square(mag_x[17:9]);
     cross_x <= mag_x[17:9] * mag_x[8:0];
     low_x   <= packed_square(mag_x[8:0]);
-    high_z  <= packed_square(mag_z[17:9]);
-    cross_z <= mag_z[17:9] * mag_z[8:0];
-    low_z   <= packed_square(mag_z[8:0]);
+  end
+
+  always_ff @(posedge part_z_clk) begin
+    high_z  <= high_z_next;
+    cross_z <= cross_z_next;
+    low_z   <= low_z_next;
   end
 
   // Squares, packed the same way
   logic [34:0] square_x;
   logic [34:0] square_z;
+  logic [34:0] square_z_next;
+
+  assign square_z_next = {26'({high_z[16:1], 1'b0, high_z[0], low_z[16:9]} + 26'(cross_z)), low_z[8:0]};
 
   always_ff @(posedge gclk) begin
     square_x <= {26'({high_x[16:1], 1'b0, high_x[0], low_x[16:9]} + 26'(cross_x)), low_x[8:0]};
-    square_z <= {26'({high_z[16:1], 1'b0, high_z[0], low_z[16:9]} + 26'(cross_z)), low_z[8:0]};
+  end
+
+  always_ff @(posedge square_z_clk) begin
+    square_z <= square_z_next;
   end
 
   // Radicand
@@ -240,4 +347,26 @@
     out_time <= (|scaled[20:16]) ? 16'hFFFF : scaled[15:0];
   end
 
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+
+  // A shut gate must hold registers whose next value equals their own.
+  valid_line_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !running |-> (valid_line == '0));
+
+  for (genvar i = 1; i < SCALE_FIRST; i++) begin : slow_check
+    slow_line_held : assert property (@(posedge clk) disable iff (!rst_n)
+      !slow_shift |-> (slow_line[0] === slowness) && (slow_line[i] === slow_line[i-1]));
+  end
+
+  mag_z_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !mag_z_load |-> (mag_z_next === mag_z));
+
+  part_z_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !z_pending[1] |-> ({high_z_next, cross_z_next, low_z_next} === {high_z, cross_z, low_z}));
+
+  square_z_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !z_pending[2] |-> (square_z_next === square_z));
+
 endmodule
--- a/rtl/txseq_lane.sv
+++ b/rtl/txseq_lane.sv
@@ -6,13 +6,16 @@
   parameter int LANE = 0
 ) (
   input  logic        clk,
+  input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        row_file_clk,
+  input  logic        beat_clk,
+  input  logic        leg_clk,
 
   input  logic        fill_valid,
   input  logic [5:0]  fill_entry,
   input  logic [15:0] fill_time,
 
-  input  logic        next_valid,
   input  logic [1:0]  next_beat,
   input  logic [4:0]  next_limit,
 
@@ -38,7 +41,7 @@
     assign write = fill_valid && (fill_entry == 6'(16 * slot + LANE));
 
     txseq_clock_gate u_gate (
-      .clk         (clk),
+      .clk         (row_file_clk),
       .enable      (write),
       .test_enable (scan_en),
       .gclk        (entry_clk)
@@ -50,6 +53,10 @@
 
     assign part[slot] = part_q;
 
+    // The common row-file gate opens on fill_valid.
+    entry_gate_covered : assert property (@(posedge clk) disable iff (!rst_n)
+      !fill_valid |-> !write);
+
   end
 
   // ==========================================================================
@@ -63,18 +70,16 @@
 
   // Beat and window are taken a cycle ahead so that the long broadcast from
   // the table stays off the adder path. Lanes at or above the limit sit past
-  // the stored surface and must lose.
-  always_ff @(posedge clk) begin
-    if (next_valid) begin
-      beat            <= next_beat;
-      candidate_valid <= 5'(LANE) < next_limit;
-    end
+  // the stored surface and must lose. beat_clk runs only with next_valid.
+  always_ff @(posedge beat_clk) begin
+    beat            <= next_beat;
+    candidate_valid <= 5'(LANE) < next_limit;
   end
 
   assign leg_sum = {1'b0, leg_time} + {1'b0, part[beat]};
 
   txseq_clock_gate u_sum_gate (
-    .clk         (clk),
+    .clk         (leg_clk),
     .enable      (leg_valid),
     .test_enable (scan_en),
     .gclk        (sum_clk)
--- a/rtl/txseq_law_buffer.sv
+++ b/rtl/txseq_law_buffer.sv
@@ -61,14 +61,24 @@
     end
   end
 
+  logic word_clk;
+
   always_ff @(posedge clk) begin
     if (wr_open) begin
       mode_q <= wr_mode;
     end
-    if (wr_valid) begin
-      element_q <= wr_element;
-      time_q    <= wr_time;
-    end
+  end
+
+  txseq_clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (wr_valid),
+    .test_enable (scan_en),
+    .gclk        (word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
+    element_q <= wr_element;
+    time_q    <= wr_time;
   end
 
   // Bank records
@@ -91,12 +101,24 @@
   // is the mask that stood at the frame's start.
   logic [63:0] bank_mask [2];
   logic [7:0]  bank_mask_clk [2];
+  logic        open_clk;
+  logic [1:0]  mask_open;
+
+  // Common gate of the sixteen mask gates
+  txseq_clock_gate u_open_gate (
+    .clk         (clk),
+    .enable      (open_q),
+    .test_enable (scan_en),
+    .gclk        (open_clk)
+  );
 
   for (genvar b = 0; b < 2; b++) begin : bank_mask_copy
+    assign mask_open[b] = open_q && (fill_bank == 1'(b));
+
     for (genvar i = 0; i < 8; i++) begin : lane
       txseq_clock_gate u_gate (
-        .clk         (clk),
-        .enable      (open_q && (fill_bank == 1'(b))),
+        .clk         (open_clk),
+        .enable      (mask_open[b]),
         .test_enable (scan_en),
         .gclk        (bank_mask_clk[b][i])
       );
@@ -111,14 +133,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Bank records load only while a bank opens or fills. One gate serves
+  // both banks, so that each record stays one array on one clock.
+  logic record_clk;
+
+  txseq_clock_gate u_record_gate (
+    .clk         (clk),
+    .enable      (open_q || write_q),
+    .test_enable (scan_en),
+    .gclk        (record_clk)
+  );
+
+  always_ff @(posedge record_clk) begin
     if (open_q) begin
       bank_mode[fill_bank] <= mode_q;
     end
-    if (open_q || write_q) begin
-      bank_max[fill_bank] <= (write_q && time_q > base_max) ? time_q : base_max;
-      bank_min[fill_bank] <= (write_q && time_q < base_min) ? time_q : base_min;
-    end
+    bank_max[fill_bank] <= (write_q && time_q > base_max) ? time_q : base_max;
+    bank_min[fill_bank] <= (write_q && time_q < base_min) ? time_q : base_min;
   end
 
   // Bank states and pointers
@@ -183,29 +214,54 @@
   // The writer owns the port whenever it has a word.
   assign issue = drain_busy && !issue_element[6] && (held < 3'(HELD_LIMIT)) && !write_q;
 
+  logic issue_clk;
+  logic shot_clk;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drain_busy    <= 1'b0;
       law_ready     <= 1'b0;
       trigger_error <= 1'b0;
-      issue_element <= 7'd0;
-      shot          <= 6'd0;
       held          <= 3'd0;
     end else begin
       drain_busy    <= busy_next;
       law_ready     <= !busy_next && (state_next[drain_bank_next] == FULL);
       trigger_error <= shot_trigger && !law_ready;
-      if (trigger_taken) begin
-        issue_element <= 7'd0;
-      end else if (issue) begin
-        issue_element <= issue_element + 7'd1;
-      end
-      if (bank_done) begin
-        shot <= 6'd0;
-      end else if (last_push) begin
-        shot <= shot + 6'd1;
-      end
-      held <= held + 3'(issue) - 3'(handshake);
+      held          <= held + 3'(issue) - 3'(handshake);
+    end
+  end
+
+  txseq_clock_gate u_issue_gate (
+    .clk         (clk),
+    .enable      (trigger_taken || issue),
+    .test_enable (scan_en),
+    .gclk        (issue_clk)
+  );
+
+  always_ff @(posedge issue_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_element <= 7'd0;
+    end else if (trigger_taken) begin
+      issue_element <= 7'd0;
+    end else begin
+      issue_element <= issue_element + 7'd1;
+    end
+  end
+
+  txseq_clock_gate u_shot_gate (
+    .clk         (clk),
+    .enable      (last_push),
+    .test_enable (scan_en),
+    .gclk        (shot_clk)
+  );
+
+  always_ff @(posedge shot_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shot <= 6'd0;
+    end else if (bank_done) begin
+      shot <= 6'd0;
+    end else begin
+      shot <= shot + 6'd1;
     end
   end
 
@@ -404,6 +460,11 @@
 
   valid_held_under_backpressure : assert property (@(posedge clk) disable iff (!rst_n)
     pul_valid && !pul_ready |=> pul_valid && $stable(pul_data));
+
+  // No mask gate opens while the common gate is shut.
+  mask_gates_covered : assert property (@(posedge clk) disable iff (!rst_n)
+    !open_q |-> (mask_open == 2'b00));
+
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
--- a/rtl/txseq_regs.sv
+++ b/rtl/txseq_regs.sv
@@ -96,6 +96,20 @@
     end
   end
 
+  // Common gate of the register file gates, open in the two cycles of an
+  // access.
+  logic access_open;
+  logic access_clk;
+
+  assign access_open = capture || perform;
+
+  txseq_clock_gate u_access_gate (
+    .clk         (clk),
+    .enable      (access_open),
+    .test_enable (scan_en),
+    .gclk        (access_clk)
+  );
+
   // Copied request
   logic        capture_clk;
   logic [9:0]  access_addr;
@@ -104,7 +118,7 @@
   logic [31:0] access_wdata;
 
   txseq_clock_gate u_capture_gate (
-    .clk         (clk),
+    .clk         (access_clk),
     .enable      (capture),
     .test_enable (scan_en),
     .gclk        (capture_clk)
@@ -184,7 +198,7 @@
 
   for (genvar i = 4; i < 16; i++) begin : cfg_gate
     txseq_clock_gate u_gate (
-      .clk         (clk),
+      .clk         (access_clk),
       .enable      (cfg_write && (index == 4'(i))),
       .test_enable (scan_en),
       .gclk        (reg_clk[i])
@@ -277,7 +291,7 @@
   // One clock gate a byte lane, opened by a write with that byte's strobe
   for (genvar i = 0; i < 8; i++) begin : mask_gate
     txseq_clock_gate u_gate (
-      .clk         (clk),
+      .clk         (access_clk),
       .enable      (mask_write && (access_addr[0] == 1'(i / 4)) && access_strb[i % 4]),
       .test_enable (scan_en),
       .gclk        (mask_clk[i])
@@ -349,7 +363,7 @@
   logic result_clk;
 
   txseq_clock_gate u_result_gate (
-    .clk         (clk),
+    .clk         (access_clk),
     .enable      (perform),
     .test_enable (scan_en),
     .gclk        (result_clk)
@@ -360,4 +374,8 @@
     apb_err   <= mask_selected ? mask_refused : refused;
   end
 
+  // No gate below the common gate opens while it is shut.
+  access_gates_covered : assert property (@(posedge clk) disable iff (!rst_n)
+    !access_open |-> !(capture || perform || cfg_write || mask_write));
+
 endmodule
--- a/rtl/txseq_seq.sv
+++ b/rtl/txseq_seq.sv
@@ -239,7 +239,19 @@
   // Point counters
   // ==========================================================================
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic grid_step;
+  logic grid_clk;
+
+  assign grid_step = (state == IDLE) || compare_end || (state == HADAMARD_RUN && law_close);
+
+  txseq_clock_gate u_grid_gate (
+    .clk         (clk),
+    .enable      (grid_step),
+    .test_enable (scan_en),
+    .gclk        (grid_clk)
+  );
+
+  always_ff @(posedge grid_clk or negedge rst_n) begin
     if (!rst_n) begin
       point_column <= '0;
       point_row    <= '0;
@@ -271,7 +283,19 @@
   logic [6:0]         column_count;
   logic [8:0]         column_room;
 
-  always_ff @(posedge clk) begin
+  logic focal_step;
+  logic focal_clk;
+
+  assign focal_step = (state == IDLE) || column_step || row_step || row_reset;
+
+  txseq_clock_gate u_focal_gate (
+    .clk         (clk),
+    .enable      (focal_step),
+    .test_enable (scan_en),
+    .gclk        (focal_clk)
+  );
+
+  always_ff @(posedge focal_clk) begin
     if (state == IDLE) begin
       focal_x    <= cfg_foc_x0 + 24'd32;
       window_sum <= '0;
@@ -288,21 +312,58 @@
   end
 
   // Window base, settled three cycles after a column step
+  logic signed [17:0] window_start_next;
+  logic [7:0]         window_limit_next;
+  logic [7:0]         column_base_next;
+  logic [6:0]         column_count_next;
+
   assign column_room = srf_count - {1'b0, column_base};
 
-  always_ff @(posedge clk) begin
-    window_start <= 18'(signed'(cfg_win_base)) + 18'(window_sum >>> 8);
-    window_limit <= (srf_count > 9'd64) ? 8'(srf_count - 9'd64) : 8'd0;
+  assign window_start_next = 18'(signed'(cfg_win_base)) + 18'(window_sum >>> 8);
+  assign window_limit_next = (srf_count > 9'd64) ? 8'(srf_count - 9'd64) : 8'd0;
+  assign column_count_next = (column_room > 9'd64) ? 7'd64 : column_room[6:0];
 
+  always_comb begin
     if (window_start < 0) begin
-      column_base <= 8'd0;
+      column_base_next = 8'd0;
     end else if (window_start > signed'({10'd0, window_limit})) begin
-      column_base <= window_limit;
+      column_base_next = window_limit;
     end else begin
-      column_base <= window_start[7:0];
+      column_base_next = window_start[7:0];
+    end
+  end
+
+  // The window inputs change only while idle, in the setup cycles (the last
+  // surface point may meet the start) and at a column step, and the chain
+  // is three registers deep.
+  logic [1:0] window_settle;
+  logic       window_open;
+  logic       window_clk;
+
+  assign window_open = (state == IDLE) || (state == SETUP) || (window_settle != 2'd0);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_settle <= 2'd0;
+    end else if (column_step) begin
+      window_settle <= 2'd3;
+    end else if (window_settle != 2'd0) begin
+      window_settle <= window_settle - 2'd1;
     end
+  end
+
+  txseq_clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (window_open),
+    .test_enable (scan_en),
+    .gclk        (window_clk)
+  );
 
-    column_count <= (column_room > 9'd64) ? 7'd64 : column_room[6:0];
+  always_ff @(posedge window_clk) begin
+    window_start <= window_start_next;
+    window_limit <= window_limit_next;
+    column_base  <= column_base_next;
+    column_count <= column_count_next;
   end
 
   // ==========================================================================
@@ -359,10 +420,29 @@
     end
   end
 
+  // Phase plans change only at a boundary.
+  logic boundary_clk;
+
+  txseq_clock_gate u_boundary_gate (
+    .clk         (clk),
+    .enable      (boundary),
+    .test_enable (scan_en),
+    .gclk        (boundary_clk)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      phase_cycle <= '0;
+    end else if (boundary) begin
+      phase_cycle <= '0;
+    end else if (phase_running) begin
+      phase_cycle <= phase_cycle + 3'd1;
+    end
+  end
+
+  always_ff @(posedge boundary_clk or negedge rst_n) begin
+    if (!rst_n) begin
       phase_running <= 1'b0;
-      phase_cycle   <= '0;
       phase_index   <= '0;
       plan_valid    <= '0;
       cur_valid     <= '0;
@@ -370,9 +450,8 @@
       for (int k = 0; k < 4; k++) begin
         queue[k] <= '0;
       end
-    end else if (boundary) begin
+    end else begin
       phase_running <= load_go || (|plan_valid);
-      phase_cycle   <= '0;
       phase_index   <= start_index + 2'd1;
       plan_valid    <= next_valid;
       cur_valid     <= load_go ? '0 : plan_valid;
@@ -380,19 +459,15 @@
       for (int k = 0; k < 4; k++) begin
         queue[k] <= start_queue[k] + 8'(taken[k]);
       end
-    end else if (phase_running) begin
-      phase_cycle <= phase_cycle + 3'd1;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (boundary) begin
-      for (int i = 0; i < N; i++) begin
-        plan_strip[i] <= next_strip[i];
-        plan_chunk[i] <= next_chunk[i];
-        cur_strip[i]  <= plan_strip[i];
-        cur_chunk[i]  <= plan_chunk[i];
-      end
+  always_ff @(posedge boundary_clk) begin
+    for (int i = 0; i < N; i++) begin
+      plan_strip[i] <= next_strip[i];
+      plan_chunk[i] <= next_chunk[i];
+      cur_strip[i]  <= plan_strip[i];
+      cur_chunk[i]  <= plan_chunk[i];
     end
   end
 
@@ -429,6 +504,11 @@
   logic [N-1:0]           engine_out_valid;
   logic [15:0]            engine_out_time [N];
   logic [TAG_WIDTH-1:0]   engine_out_tag [N];
+  logic                   block_open;
+  logic                   elem_dz_used;
+
+  assign block_open   = load_go || (phase_cycle[2:1] == 2'b00);
+  assign elem_dz_used = (cfg_elem_dz != 24'd0);
 
   for (genvar i = 0; i < N; i++) begin : couplant
 
@@ -445,10 +525,25 @@
     logic [TAG_WIDTH-1:0] in_tag;
     logic                 position_clk;
 
-    always_ff @(posedge clk) begin
-      if (couplant_point_valid && couplant_point_tag == 2'(i)) begin
-        next_point <= point;
-      end
+    logic                 next_point_clk;
+    logic                 point_xz_clk;
+    logic                 block_clk;
+    logic                 element_z_clk;
+    logic [23:0]          step_x_next;
+    logic [23:0]          step_z_next;
+    logic [23:0]          base_x_next;
+    logic [23:0]          base_z_next;
+    logic [23:0]          element_z_next;
+
+    txseq_clock_gate u_next_point_gate (
+      .clk         (clk),
+      .enable      (couplant_point_valid && couplant_point_tag == 2'(i)),
+      .test_enable (scan_en),
+      .gclk        (next_point_clk)
+    );
+
+    always_ff @(posedge next_point_clk) begin
+      next_point <= point;
     end
 
     // Position and point registers run only while a load or source runs.
@@ -459,15 +554,20 @@
       .gclk        (position_clk)
     );
 
-    always_ff @(posedge position_clk) begin
-      if (boundary) begin
-        if (hadamard) begin
-          point_x <= focal_x[23:6];
-          point_z <= focal_z[23:6];
-        end else begin
-          point_x <= {next_point[31:16], 2'b00};
-          point_z <= {next_point[15:0], 2'b00};
-        end
+    txseq_clock_gate u_point_gate (
+      .clk         (position_clk),
+      .enable      (boundary),
+      .test_enable (scan_en),
+      .gclk        (point_xz_clk)
+    );
+
+    always_ff @(posedge point_xz_clk) begin
+      if (hadamard) begin
+        point_x <= focal_x[23:6];
+        point_z <= focal_z[23:6];
+      end else begin
+        point_x <= {next_point[31:16], 2'b00};
+        point_z <= {next_point[15:0], 2'b00};
       end
     end
 
@@ -475,23 +575,60 @@
     // before, then one pitch is added per cycle.
     assign block = plan_chunk[i][2:0];
 
-    always_ff @(posedge position_clk) begin
-      step_x <= (block[0] ? cfg_elem_dx : 24'd0) + (block[1] ? cfg_elem_dx << 1 : 24'd0) +
-                (block[2] ? cfg_elem_dx << 2 : 24'd0);
-      step_z <= (block[0] ? cfg_elem_dz : 24'd0) + (block[1] ? cfg_elem_dz << 1 : 24'd0) +
-                (block[2] ? cfg_elem_dz << 2 : 24'd0);
-      base_x <= cfg_elem_x0 + 24'd32 + (step_x << 3);
-      base_z <= cfg_elem_z0 + 24'd32 + (step_z << 3);
+    assign step_x_next = (block[0] ? cfg_elem_dx : 24'd0) + (block[1] ? cfg_elem_dx << 1 : 24'd0) +
+                         (block[2] ? cfg_elem_dx << 2 : 24'd0);
+    assign step_z_next = (block[0] ? cfg_elem_dz : 24'd0) + (block[1] ? cfg_elem_dz << 1 : 24'd0) +
+                         (block[2] ? cfg_elem_dz << 2 : 24'd0);
+    assign base_x_next = cfg_elem_x0 + 24'd32 + (step_x << 3);
+    assign base_z_next = cfg_elem_z0 + 24'd32 + (step_z << 3);
+
+    // The block changes at a boundary and the settings only between frames,
+    // so steps and bases settle in the first two cycles of a phase. A load
+    // start opens the gate as well, because settings may have changed since
+    // the last frame.
+    txseq_clock_gate u_block_gate (
+      .clk         (position_clk),
+      .enable      (block_open),
+      .test_enable (scan_en),
+      .gclk        (block_clk)
+    );
+
+    always_ff @(posedge block_clk) begin
+      step_x <= step_x_next;
+      step_z <= step_z_next;
+      base_x <= base_x_next;
+      base_z <= base_z_next;
+    end
 
+    always_ff @(posedge position_clk) begin
       if (boundary) begin
         element_x <= base_x;
-        element_z <= base_z;
       end else begin
         element_x <= element_x + cfg_elem_dx;
-        element_z <= element_z + cfg_elem_dz;
       end
     end
 
+    // With no z pitch the element z holds between boundaries.
+    assign element_z_next = boundary ? base_z : element_z + cfg_elem_dz;
+
+    txseq_clock_gate u_element_z_gate (
+      .clk         (position_clk),
+      .enable      (boundary || elem_dz_used),
+      .test_enable (scan_en),
+      .gclk        (element_z_clk)
+    );
+
+    always_ff @(posedge element_z_clk) begin
+      element_z <= element_z_next;
+    end
+
+    block_held : assert property (@(posedge clk) disable iff (!rst_n)
+      (phase_running || load_go) && !block_open |->
+      ({step_x_next, step_z_next, base_x_next, base_z_next} === {step_x, step_z, base_x, base_z}));
+
+    element_z_held : assert property (@(posedge clk) disable iff (!rst_n)
+      (phase_running || load_go) && !(boundary || elem_dz_used) |-> (element_z_next === element_z));
+
     // Tag: final flag, strip, lane, table address {element, candidate / 16}
     assign in_tag = {cur_final && (phase_cycle == 3'd7), cur_strip[i], cur_chunk[i][4:3],
                      cur_chunk[i][2:0], phase_cycle, cur_chunk[i][6:5]};
@@ -559,18 +696,22 @@
   logic        load_timing;
   logic [15:0] load_count;
 
+  logic load_begin;
+  logic load_end;
+  logic count_clk;
+  logic cycles_open;
+  logic cycles_clk;
+
+  assign load_begin  = load_first && (|cur_valid);
+  assign load_end    = load_timing && load_last_write;
+  assign cycles_open = (state == IDLE && frame_start && cfg_mode == MODE_FOCAL) || (!load_begin && load_end);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       table_loaded <= 1'b0;
       load_first   <= 1'b0;
       load_timing  <= 1'b0;
-      load_count   <= '0;
-      load_cycles  <= '0;
     end else begin
-      if (state == IDLE && frame_start && cfg_mode == MODE_FOCAL) begin
-        load_cycles <= '0;
-      end
-
       if (state == IDLE) begin
         table_loaded <= 1'b0;
       end else if (load_go && focal) begin
@@ -582,17 +723,48 @@
 
       // Counted from the first engine issue to the cycle the last write
       // is on the strip pins, both included.
-      if (load_first && (|cur_valid)) begin
+      if (load_begin) begin
         load_first  <= 1'b0;
         load_timing <= 1'b1;
-        load_count  <= 16'd1;
-      end else if (load_timing && load_last_write) begin
+      end else if (load_end) begin
         load_timing <= 1'b0;
-        if (load_count + 16'd2 > load_cycles) begin
-          load_cycles <= load_count + 16'd2;
-        end
-      end else if (load_timing) begin
-        load_count <= load_count + 16'd1;
+      end
+    end
+  end
+
+  txseq_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (load_begin || load_timing),
+    .test_enable (scan_en),
+    .gclk        (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      load_count <= '0;
+    end else if (load_begin) begin
+      load_count <= 16'd1;
+    end else if (!load_end) begin
+      load_count <= load_count + 16'd1;
+    end
+  end
+
+  txseq_clock_gate u_cycles_gate (
+    .clk         (clk),
+    .enable      (cycles_open),
+    .test_enable (scan_en),
+    .gclk        (cycles_clk)
+  );
+
+  always_ff @(posedge cycles_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      load_cycles <= '0;
+    end else begin
+      if (state == IDLE && frame_start && cfg_mode == MODE_FOCAL) begin
+        load_cycles <= '0;
+      end
+      if (!load_begin && load_end && (load_count + 16'd2 > load_cycles)) begin
+        load_cycles <= load_count + 16'd2;
       end
     end
   end
@@ -612,24 +784,47 @@
   assign part_fetch_tag   = fill_index[5:0];
   assign fill_done        = fill_written[6];
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  logic index_clk;
+  logic written_clk;
+
+  txseq_clock_gate u_index_gate (
+    .clk         (clk),
+    .enable      (fill_go || part_fetch_grant),
+    .test_enable (scan_en),
+    .gclk        (index_clk)
+  );
+
+  txseq_clock_gate u_written_gate (
+    .clk         (clk),
+    .enable      (fill_go || fill_valid),
+    .test_enable (scan_en),
+    .gclk        (written_clk)
+  );
+
+  always_ff @(posedge index_clk or negedge rst_n) begin
     if (!rst_n) begin
-      fill_index   <= 7'd64;
-      fill_written <= '0;
-      fill_valid   <= 1'b0;
+      fill_index <= 7'd64;
+    end else if (fill_go) begin
+      fill_index <= '0;
     end else begin
-      if (fill_go) begin
-        fill_index <= '0;
-      end else if (part_fetch_grant) begin
-        fill_index <= fill_index + 7'd1;
-      end
+      fill_index <= fill_index + 7'd1;
+    end
+  end
 
-      if (fill_go) begin
-        fill_written <= '0;
-      end else if (fill_valid) begin
-        fill_written <= fill_written + 7'd1;
-      end
+  always_ff @(posedge written_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_written <= '0;
+    end else if (fill_go) begin
+      fill_written <= '0;
+    end else begin
+      fill_written <= fill_written + 7'd1;
+    end
+  end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_valid <= 1'b0;
+    end else begin
       fill_valid <= part_out_valid;
     end
   end
@@ -652,11 +847,18 @@
     .out_tag   (part_out_tag)
   );
 
-  always_ff @(posedge clk) begin
-    if (part_out_valid) begin
-      fill_entry <= part_out_tag;
-      fill_time  <= part_out_time;
-    end
+  logic fill_word_clk;
+
+  txseq_clock_gate u_fill_word_gate (
+    .clk         (clk),
+    .enable      (part_out_valid),
+    .test_enable (scan_en),
+    .gclk        (fill_word_clk)
+  );
+
+  always_ff @(posedge fill_word_clk) begin
+    fill_entry <= part_out_tag;
+    fill_time  <= part_out_time;
   end
 
   // ==========================================================================
@@ -681,10 +883,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (compare_start) begin
-      compare_limit <= column_count;
-    end
+  logic limit_clk;
+
+  txseq_clock_gate u_limit_gate (
+    .clk         (clk),
+    .enable      (compare_start),
+    .test_enable (scan_en),
+    .gclk        (limit_clk)
+  );
+
+  always_ff @(posedge limit_clk) begin
+    compare_limit <= column_count;
   end
 
   // Lanes below the limit hold candidates inside the stored surface.
@@ -747,4 +956,14 @@
     end
   end
 
+  // ==========================================================================
+  // Gate checks
+  // ==========================================================================
+
+  // A shut gate must hold registers whose next value equals their own.
+  window_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !window_open |->
+    ({window_start_next, window_limit_next, column_base_next, column_count_next} ===
+     {window_start, window_limit, column_base, column_count}));
+
 endmodule
--- a/rtl/txseq_surface_store.sv
+++ b/rtl/txseq_surface_store.sv
@@ -5,6 +5,7 @@
 module txseq_surface_store (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic [31:0] srf_data,
   input  logic        srf_valid,
@@ -56,7 +57,6 @@
       expect_first <= 1'b1;
       stored_q     <= 1'b0;
       loading_q    <= 1'b0;
-      count        <= '0;
       overflow     <= 1'b0;
     end else begin
       srf_ready <= !(frame_busy || frame_start);
@@ -68,11 +68,25 @@
         loading_q    <= !srf_last;
       end
 
-      if (first) begin
-        count <= 9'd1;
-      end else if (store_point) begin
-        count <= count + 9'd1;
-      end
+    end
+  end
+
+  logic count_clk;
+
+  txseq_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (store_point),
+    .test_enable (scan_en),
+    .gclk        (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else if (first) begin
+      count <= 9'd1;
+    end else begin
+      count <= count + 9'd1;
     end
   end
 
@@ -108,17 +122,38 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Pin registers load only on an access, as the mux of release 1.3 did.
+  logic addr_clk;
+  logic din_clk;
+
+  txseq_clock_gate u_addr_gate (
+    .clk         (clk),
+    .enable      (store_point || couplant_valid || part_valid),
+    .test_enable (scan_en),
+    .gclk        (addr_clk)
+  );
+
+  txseq_clock_gate u_din_gate (
+    .clk         (addr_clk),
+    .enable      (store_point),
+    .test_enable (scan_en),
+    .gclk        (din_clk)
+  );
+
+  always_ff @(posedge addr_clk) begin
     if (store_point) begin
       addr_q <= first ? 8'd0 : count[7:0];
-      din_q  <= srf_data;
     end else if (couplant_valid) begin
       addr_q <= couplant_index;
-    end else if (part_valid) begin
+    end else begin
       addr_q <= part_index;
     end
   end
 
+  always_ff @(posedge din_clk) begin
+    din_q <= srf_data;
+  end
+
   logic [31:0] dout;
 
   txseq_sram_256x32 u_sram (
@@ -170,11 +205,35 @@
     part_pin_tag       <= part_tag;
     part_dout_tag      <= part_pin_tag;
     part_point_tag     <= part_dout_tag;
-    point              <= dout;
+  end
+
+  // The macro output changes only after a read, so point loads only in the
+  // cycle after one. dout_new has no reset so that a read caught by a core
+  // reset is still copied, as the free-running register of release 1.3 did.
+  logic dout_new;
+  logic point_clk;
+
+  always_ff @(posedge clk) begin
+    dout_new <= ren_q;
+  end
+
+  txseq_clock_gate u_point_gate (
+    .clk         (clk),
+    .enable      (dout_new),
+    .test_enable (scan_en),
+    .gclk        (point_clk)
+  );
+
+  always_ff @(posedge point_clk) begin
+    point <= dout;
   end
 
   assert property (@(posedge clk) disable iff (!rst_n)
                    !(store_point && (couplant_valid || part_valid)))
     else $error("txseq_surface_store: point read while a point is stored");
 
+  // A shut gate must hold registers whose next value equals their own.
+  point_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !dout_new |-> (dout === point));
+
 endmodule
--- a/rtl/txseq_table.sv
+++ b/rtl/txseq_table.sv
@@ -50,16 +50,41 @@
   assign next_valid = dout_valid;
   assign next_tag   = dout_tag;
 
-  always_ff @(posedge clk) begin
-    if (rd_valid) begin
-      pin_tag <= rd_tag;
-    end
-    if (pin_valid) begin
-      dout_tag <= pin_tag;
-    end
-    if (dout_valid) begin
-      out_tag <= dout_tag;
-    end
+  logic pin_tag_clk;
+  logic dout_tag_clk;
+  logic out_tag_clk;
+
+  txseq_clock_gate u_pin_tag_gate (
+    .clk         (clk),
+    .enable      (rd_valid),
+    .test_enable (scan_en),
+    .gclk        (pin_tag_clk)
+  );
+
+  txseq_clock_gate u_dout_tag_gate (
+    .clk         (clk),
+    .enable      (pin_valid),
+    .test_enable (scan_en),
+    .gclk        (dout_tag_clk)
+  );
+
+  txseq_clock_gate u_out_tag_gate (
+    .clk         (clk),
+    .enable      (dout_valid),
+    .test_enable (scan_en),
+    .gclk        (out_tag_clk)
+  );
+
+  always_ff @(posedge pin_tag_clk) begin
+    pin_tag <= rd_tag;
+  end
+
+  always_ff @(posedge dout_tag_clk) begin
+    dout_tag <= pin_tag;
+  end
+
+  always_ff @(posedge out_tag_clk) begin
+    out_tag <= dout_tag;
   end
 
   // ==========================================================================
@@ -95,14 +120,31 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (wr_valid[k]) begin
-        addr_q <= wr_addr[k];
-        din_q  <= wr_time[k];
-        lane_q <= 4'b0001 << wr_lane[k];
-      end else if (rd_valid) begin
-        addr_q <= rd_addr;
-      end
+    // Pin registers load only on an access, as the mux of release 1.3 did.
+    logic addr_clk;
+    logic din_clk;
+
+    txseq_clock_gate u_addr_gate (
+      .clk         (clk),
+      .enable      (wr_valid[k] || rd_valid),
+      .test_enable (scan_en),
+      .gclk        (addr_clk)
+    );
+
+    txseq_clock_gate u_din_gate (
+      .clk         (addr_clk),
+      .enable      (wr_valid[k]),
+      .test_enable (scan_en),
+      .gclk        (din_clk)
+    );
+
+    always_ff @(posedge addr_clk) begin
+      addr_q <= wr_valid[k] ? wr_addr[k] : rd_addr;
+    end
+
+    always_ff @(posedge din_clk) begin
+      din_q  <= wr_time[k];
+      lane_q <= 4'b0001 << wr_lane[k];
     end
 
     for (genvar lane = 0; lane < 4; lane++) begin : mask
