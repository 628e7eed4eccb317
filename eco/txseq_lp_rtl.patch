# -----------------------------------------------------------------------------
# txseq_lp_rtl.patch  Release 1.4 clock gates and register enables
# -----------------------------------------------------------------------------

--- a/rtl/txseq.sv
+++ b/rtl/txseq.sv
@@ -343,6 +343,33 @@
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
 
@@ -350,17 +377,20 @@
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
 
@@ -377,11 +407,9 @@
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
