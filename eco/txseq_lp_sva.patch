# -----------------------------------------------------------------------------
# txseq_lp_sva.patch  Hold checks of the release 1.4 load-condition gates
# -----------------------------------------------------------------------------

--- a/rtl/txseq.sv
+++ b/rtl/txseq.sv
@@ -393,6 +393,17 @@
       .leg_time     (leg_data[j/4][16*(j%4) +: 16]),
       .sum          (lane_sum[j])
     );
+
+    // Lane registers behind the common gates, against release 1.3's next
+    // value. The sum also stops behind a shut u_leg_gate.
+    beat_held : assert property (@(posedge clk) disable iff (!core_rst_n)
+      !u_beat_gate.enable |->
+      ((next_leg_valid ? {next_leg_tag[6:5], 5'(j) < next_leg_tag[4:0]} :
+        {u_lane.beat, u_lane.candidate_valid}) === {u_lane.beat, u_lane.candidate_valid}));
+
+    sum_held : assert property (@(posedge clk) disable iff (!core_rst_n)
+      !(u_leg_gate.enable && u_lane.u_sum_gate.enable) |->
+      ((leg_valid ? (u_lane.candidate_valid ? u_lane.leg_sum : 17'h1FFFF) : u_lane.sum) === u_lane.sum));
   end
 
   // Sideband of the sum stage
@@ -413,6 +424,10 @@
     sum_element <= leg_tag[12:7];
   end
 
+  leg_held : assert property (@(posedge clk) disable iff (!core_rst_n)
+    !u_leg_gate.enable |->
+    ((leg_valid ? {leg_tag[6:5], leg_tag[12:7]} : {sum_beat, sum_element}) === {sum_beat, sum_element}));
+
   // A row-file write must come no earlier than the lane-stage read of the
   // same slot by element 63. Reads reach the lane stage three cycles after
   // issue, so the issues of this and the two previous cycles, and any still
--- a/rtl/txseq_law_buffer.sv
+++ b/rtl/txseq_law_buffer.sv
@@ -465,6 +465,32 @@
   mask_gates_covered : assert property (@(posedge clk) disable iff (!rst_n)
     !open_q |-> (mask_open == 2'b00));
 
+  // Gates on the release 1.3 load conditions
+  // Each check reads the enable at the gate's own pin and restates the
+  // release 1.3 next value, so that an enable edited apart from that logic
+  // is caught.
+  word_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_word_gate.enable |->
+    ((wr_valid ? {wr_element, wr_time} : {element_q, time_q}) === {element_q, time_q}));
+
+  for (genvar b = 0; b < 2; b++) begin : record_check
+    record_held : assert property (@(posedge clk) disable iff (!rst_n)
+      !u_record_gate.enable |->
+      (((open_q && fill_bank == 1'(b)) ? mode_q : bank_mode[b]) === bank_mode[b]) &&
+      (((open_q || write_q) && fill_bank == 1'(b) ?
+        ((write_q && time_q > base_max) ? time_q : base_max) : bank_max[b]) === bank_max[b]) &&
+      (((open_q || write_q) && fill_bank == 1'(b) ?
+        ((write_q && time_q < base_min) ? time_q : base_min) : bank_min[b]) === bank_min[b]));
+  end
+
+  issue_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_issue_gate.enable |->
+    ((trigger_taken ? 7'd0 : issue ? issue_element + 7'd1 : issue_element) === issue_element));
+
+  shot_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_shot_gate.enable |->
+    ((bank_done ? 6'd0 : last_push ? shot + 6'd1 : shot) === shot));
+
   /* verilator lint_on SYNCASYNCNET */
 
 endmodule
--- a/rtl/txseq_seq.sv
+++ b/rtl/txseq_seq.sv
@@ -629,6 +629,16 @@
     element_z_held : assert property (@(posedge clk) disable iff (!rst_n)
       (phase_running || load_go) && !(boundary || elem_dz_used) |-> (element_z_next === element_z));
 
+    next_point_held : assert property (@(posedge clk) disable iff (!rst_n)
+      !u_next_point_gate.enable |->
+      (((couplant_point_valid && couplant_point_tag == 2'(i)) ? point : next_point) === next_point));
+
+    point_xz_held : assert property (@(posedge clk) disable iff (!rst_n)
+      !(u_gate.enable && u_point_gate.enable) |->
+      (((phase_running || load_go) && boundary ?
+        (hadamard ? {focal_x[23:6], focal_z[23:6]} : {next_point[31:16], 2'b00, next_point[15:0], 2'b00}) :
+        {point_x, point_z}) === {point_x, point_z}));
+
     // Tag: final flag, strip, lane, table address {element, candidate / 16}
     assign in_tag = {cur_final && (phase_cycle == 3'd7), cur_strip[i], cur_chunk[i][4:3],
                      cur_chunk[i][2:0], phase_cycle, cur_chunk[i][6:5]};
@@ -966,4 +976,74 @@
     ({window_start_next, window_limit_next, column_base_next, column_count_next} ===
      {window_start, window_limit, column_base, column_count}));
 
+  // Gates on the release 1.3 load conditions
+  // Each check reads the enable at the gate's own pin and restates the
+  // release 1.3 next value, so that an enable edited apart from that logic
+  // is caught.
+  grid_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_grid_gate.enable |->
+    (((state == IDLE) ? 16'd0 :
+      (compare_end || (state == HADAMARD_RUN && law_close)) ?
+        (last_row ? {point_column + 8'd1, 8'd0} : {point_column, point_row + 8'd1}) :
+        {point_column, point_row}) === {point_column, point_row}));
+
+  focal_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_focal_gate.enable |->
+    (((state == IDLE) ? cfg_foc_x0 + 24'd32 :
+      column_step ? focal_x + cfg_foc_dx : focal_x) === focal_x) &&
+    (((state == IDLE) ? 24'd0 :
+      column_step ? window_sum + 24'(signed'(cfg_win_step)) : window_sum) === window_sum) &&
+    (((state == IDLE || row_reset) ? cfg_foc_z0 + 24'd32 :
+      row_step ? focal_z + cfg_foc_dz : focal_z) === focal_z));
+
+  boundary_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_boundary_gate.enable |->
+    ((boundary ?
+      {load_go || (|plan_valid), start_index + 2'd1, next_valid, load_go ? {N{1'b0}} : plan_valid,
+       !load_go && (|plan_valid) && !(|next_valid)} :
+      {phase_running, phase_index, plan_valid, cur_valid, cur_final}) ===
+     {phase_running, phase_index, plan_valid, cur_valid, cur_final}));
+
+  for (genvar k = 0; k < 4; k++) begin : queue_check
+    queue_held : assert property (@(posedge clk) disable iff (!rst_n)
+      !u_boundary_gate.enable |->
+      ((boundary ? start_queue[k] + 8'(taken[k]) : queue[k]) === queue[k]));
+  end
+
+  for (genvar i = 0; i < N; i++) begin : plan_check
+    plan_held : assert property (@(posedge clk) disable iff (!rst_n)
+      !u_boundary_gate.enable |->
+      ((boundary ? {next_strip[i], next_chunk[i], plan_strip[i], plan_chunk[i]} :
+        {plan_strip[i], plan_chunk[i], cur_strip[i], cur_chunk[i]}) ===
+       {plan_strip[i], plan_chunk[i], cur_strip[i], cur_chunk[i]}));
+  end
+
+  count_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_count_gate.enable |->
+    (((load_first && (|cur_valid)) ? 16'd1 :
+      (load_timing && load_last_write) ? load_count :
+      load_timing ? load_count + 16'd1 : load_count) === load_count));
+
+  cycles_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_cycles_gate.enable |->
+    ((!(load_first && (|cur_valid)) && load_timing && load_last_write && (load_count + 16'd2 > load_cycles) ?
+        load_count + 16'd2 :
+      (state == IDLE && frame_start && cfg_mode == MODE_FOCAL) ? 16'd0 : load_cycles) === load_cycles));
+
+  index_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_index_gate.enable |->
+    ((fill_go ? 7'd0 : part_fetch_grant ? fill_index + 7'd1 : fill_index) === fill_index));
+
+  written_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_written_gate.enable |->
+    ((fill_go ? 7'd0 : fill_valid ? fill_written + 7'd1 : fill_written) === fill_written));
+
+  fill_word_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_fill_word_gate.enable |->
+    ((part_out_valid ? {part_out_tag, part_out_time} : {fill_entry, fill_time}) === {fill_entry, fill_time}));
+
+  limit_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_limit_gate.enable |->
+    ((compare_start ? column_count : compare_limit) === compare_limit));
+
 endmodule
--- a/rtl/txseq_surface_store.sv
+++ b/rtl/txseq_surface_store.sv
@@ -236,4 +236,22 @@
   point_held : assert property (@(posedge clk) disable iff (!rst_n)
     !dout_new |-> (dout === point));
 
+  // Gates on the release 1.3 load conditions
+  // Each check reads the enable at the gate's own pin and restates the
+  // release 1.3 next value, so that an enable edited apart from that logic
+  // is caught.
+  count_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_count_gate.enable |->
+    ((first ? 9'd1 : store_point ? count + 9'd1 : count) === count));
+
+  addr_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_addr_gate.enable |->
+    ((store_point ? (first ? 8'd0 : count[7:0]) :
+      couplant_valid ? couplant_index :
+      part_valid ? part_index : addr_q) === addr_q));
+
+  din_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !(u_addr_gate.enable && u_din_gate.enable) |->
+    ((store_point ? srf_data : din_q) === din_q));
+
 endmodule
--- a/rtl/txseq_table.sv
+++ b/rtl/txseq_table.sv
@@ -87,6 +87,19 @@
     out_tag <= dout_tag;
   end
 
+  // Gates on the release 1.3 load conditions
+  // Each check reads the enable at the gate's own pin and restates the
+  // release 1.3 next value, so that an enable edited apart from that logic
+  // is caught.
+  pin_tag_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_pin_tag_gate.enable |-> ((rd_valid ? rd_tag : pin_tag) === pin_tag));
+
+  dout_tag_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_dout_tag_gate.enable |-> ((pin_valid ? pin_tag : dout_tag) === dout_tag));
+
+  out_tag_held : assert property (@(posedge clk) disable iff (!rst_n)
+    !u_out_tag_gate.enable |-> ((dout_valid ? dout_tag : out_tag) === out_tag));
+
   // ==========================================================================
   // Strips
   // ==========================================================================
@@ -147,6 +160,14 @@
       lane_q <= 4'b0001 << wr_lane[k];
     end
 
+    addr_held : assert property (@(posedge clk) disable iff (!rst_n)
+      !u_addr_gate.enable |->
+      ((wr_valid[k] ? wr_addr[k] : rd_valid ? rd_addr : addr_q) === addr_q));
+
+    din_held : assert property (@(posedge clk) disable iff (!rst_n)
+      !(u_addr_gate.enable && u_din_gate.enable) |->
+      ((wr_valid[k] ? {wr_time[k], 4'b0001 << wr_lane[k]} : {din_q, lane_q}) === {din_q, lane_q}));
+
     for (genvar lane = 0; lane < 4; lane++) begin : mask
       assign bm[16*lane +: 16] = {16{lane_q[lane]}};
     end
