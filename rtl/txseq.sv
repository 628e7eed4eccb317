// ----------------------------------------------------------------------------
// txseq.sv  Transmit focal-law sequencer top level
// ----------------------------------------------------------------------------

module txseq #(
  parameter int COUPLANT_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic [191:0] smp_in_data,
  input  logic         smp_in_valid,
  output logic [191:0] smp_out_data,
  output logic         smp_out_valid,

  input  logic [31:0]  srf_data,
  input  logic         srf_valid,
  input  logic         srf_last,
  output logic         srf_ready,

  output logic [31:0]  pul_data,
  output logic         pul_valid,
  input  logic         pul_ready,
  input  logic         shot_trigger,
  output logic         law_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [2:0]   apb_pprot,
  input  logic [3:0]   apb_pstrb,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  txseq_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  txseq_reset_sync u_apb_rst (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ==========================================================================
  // APB bridge and registers
  // ==========================================================================

  logic        bus_req;
  logic [11:2] bus_addr;
  logic        bus_write;
  logic [3:0]  bus_strb;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_err;

  txseq_apb_bridge u_bridge (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pstrb   (apb_pstrb),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (bus_req),
    .addr        (bus_addr),
    .write       (bus_write),
    .strb        (bus_strb),
    .wdata       (bus_wdata),
    .ack         (bus_ack),
    .rdata       (bus_rdata),
    .err         (bus_err),
    .core_rst_n  (core_rst_n)
  );

  logic [1:0]  cfg_mode;
  logic [23:0] cfg_elem_x0;
  logic [23:0] cfg_elem_z0;
  logic [23:0] cfg_elem_dx;
  logic [23:0] cfg_elem_dz;
  logic [23:0] cfg_foc_x0;
  logic [23:0] cfg_foc_z0;
  logic [23:0] cfg_foc_dx;
  logic [23:0] cfg_foc_dz;
  logic [7:0]  cfg_foc_nx;
  logic [7:0]  cfg_foc_nz;
  logic [15:0] cfg_slow_couplant;
  logic [15:0] cfg_slow_part;
  logic [15:0] cfg_win_base;
  logic [15:0] cfg_win_step;
  logic        frame_start;
  logic        frame_busy;
  logic        drain_busy;
  logic        srf_stored;
  logic        srf_loading;
  logic [8:0]  srf_count;
  logic        srf_overflow;
  logic        trigger_error;
  logic [15:0] load_cycles;

  txseq_regs #(
    .COUPLANT_ENGINES (COUPLANT_ENGINES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .apb_req           (bus_req),
    .apb_addr          (bus_addr),
    .apb_write         (bus_write),
    .apb_strb          (bus_strb),
    .apb_wdata         (bus_wdata),
    .apb_ack           (bus_ack),
    .apb_rdata         (bus_rdata),
    .apb_err           (bus_err),
    .cfg_mode          (cfg_mode),
    .cfg_elem_x0       (cfg_elem_x0),
    .cfg_elem_z0       (cfg_elem_z0),
    .cfg_elem_dx       (cfg_elem_dx),
    .cfg_elem_dz       (cfg_elem_dz),
    .cfg_foc_x0        (cfg_foc_x0),
    .cfg_foc_z0        (cfg_foc_z0),
    .cfg_foc_dx        (cfg_foc_dx),
    .cfg_foc_dz        (cfg_foc_dz),
    .cfg_foc_nx        (cfg_foc_nx),
    .cfg_foc_nz        (cfg_foc_nz),
    .cfg_slow_couplant (cfg_slow_couplant),
    .cfg_slow_part     (cfg_slow_part),
    .cfg_win_base      (cfg_win_base),
    .cfg_win_step      (cfg_win_step),
    .frame_start       (frame_start),
    .frame_busy        (frame_busy),
    .law_ready         (law_ready),
    .drain_busy        (drain_busy),
    .srf_valid         (srf_stored),
    .srf_loading       (srf_loading),
    .srf_count         (srf_count),
    .srf_overflow      (srf_overflow),
    .trigger_error     (trigger_error),
    .load_cycles       (load_cycles)
  );

  // ==========================================================================
  // Sample pipe
  // ==========================================================================

  txseq_sample_pipe u_sample (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_data   (smp_in_data),
    .in_valid  (smp_in_valid),
    .out_data  (smp_out_data),
    .out_valid (smp_out_valid)
  );

  // ==========================================================================
  // Surface store, sequencer, table, lanes, minimum tree
  // ==========================================================================

  logic        couplant_fetch_valid;
  logic [7:0]  couplant_fetch_index;
  logic [1:0]  couplant_fetch_tag;
  logic        couplant_point_valid;
  logic [1:0]  couplant_point_tag;
  logic        part_fetch_valid;
  logic [7:0]  part_fetch_index;
  logic [5:0]  part_fetch_tag;
  logic        part_fetch_grant;
  logic        part_point_valid;
  logic [5:0]  part_point_tag;
  logic [31:0] surface_point;

  txseq_surface_store u_surface (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .srf_data             (srf_data),
    .srf_valid            (srf_valid),
    .srf_last             (srf_last),
    .srf_ready            (srf_ready),
    .frame_start          (frame_start),
    .frame_busy           (frame_busy),
    .stored               (srf_stored),
    .loading              (srf_loading),
    .count                (srf_count),
    .overflow             (srf_overflow),
    .couplant_valid       (couplant_fetch_valid),
    .couplant_index       (couplant_fetch_index),
    .couplant_tag         (couplant_fetch_tag),
    .couplant_point_valid (couplant_point_valid),
    .couplant_point_tag   (couplant_point_tag),
    .part_valid           (part_fetch_valid),
    .part_index           (part_fetch_index),
    .part_tag             (part_fetch_tag),
    .part_grant           (part_fetch_grant),
    .part_point_valid     (part_point_valid),
    .part_point_tag       (part_point_tag),
    .point                (surface_point)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [3:0]       table_wr_valid;
  logic [3:0][7:0]  table_wr_addr;
  logic [3:0][1:0]  table_wr_lane;
  logic [3:0][15:0] table_wr_time;
  logic             table_rd_valid;
  logic [7:0]       table_rd_addr;
  logic [12:0]      table_rd_tag;
  logic             fill_valid;
  logic [5:0]       fill_entry;
  logic [15:0]      fill_time;
  logic             min_valid;
  logic [5:0]       min_element;
  logic [16:0]      min_time;
  logic             law_bank_free;
  logic             law_open;
  logic [1:0]       law_mode;
  logic             law_valid;
  logic [5:0]       law_element;
  logic [16:0]      law_time;
  logic             law_close;

  txseq_seq #(
    .COUPLANT_ENGINES (COUPLANT_ENGINES)
  ) u_seq (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .cfg_mode             (cfg_mode),
    .cfg_elem_x0          (cfg_elem_x0),
    .cfg_elem_z0          (cfg_elem_z0),
    .cfg_elem_dx          (cfg_elem_dx),
    .cfg_elem_dz          (cfg_elem_dz),
    .cfg_foc_x0           (cfg_foc_x0),
    .cfg_foc_z0           (cfg_foc_z0),
    .cfg_foc_dx           (cfg_foc_dx),
    .cfg_foc_dz           (cfg_foc_dz),
    .cfg_foc_nx           (cfg_foc_nx),
    .cfg_foc_nz           (cfg_foc_nz),
    .cfg_slow_couplant    (cfg_slow_couplant),
    .cfg_slow_part        (cfg_slow_part),
    .cfg_win_base         (cfg_win_base),
    .cfg_win_step         (cfg_win_step),
    .srf_count            (srf_count),
    .frame_start          (frame_start),
    .frame_busy           (frame_busy),
    .load_cycles          (load_cycles),
    .couplant_fetch_valid (couplant_fetch_valid),
    .couplant_fetch_index (couplant_fetch_index),
    .couplant_fetch_tag   (couplant_fetch_tag),
    .couplant_point_valid (couplant_point_valid),
    .couplant_point_tag   (couplant_point_tag),
    .part_fetch_valid     (part_fetch_valid),
    .part_fetch_index     (part_fetch_index),
    .part_fetch_tag       (part_fetch_tag),
    .part_fetch_grant     (part_fetch_grant),
    .part_point_valid     (part_point_valid),
    .part_point_tag       (part_point_tag),
    .point                (surface_point),
    .table_wr_valid       (table_wr_valid),
    .table_wr_addr        (table_wr_addr),
    .table_wr_lane        (table_wr_lane),
    .table_wr_time        (table_wr_time),
    .table_rd_valid       (table_rd_valid),
    .table_rd_addr        (table_rd_addr),
    .table_rd_tag         (table_rd_tag),
    .fill_valid           (fill_valid),
    .fill_entry           (fill_entry),
    .fill_time            (fill_time),
    .min_valid            (min_valid),
    .min_element          (min_element),
    .min_time             (min_time),
    .law_bank_free        (law_bank_free),
    .law_open             (law_open),
    .law_mode             (law_mode),
    .law_valid            (law_valid),
    .law_element          (law_element),
    .law_time             (law_time),
    .law_close            (law_close)
  );

  // ==========================================================================
  // Couplant table
  // ==========================================================================

  logic             next_leg_valid;
  logic [12:0]      next_leg_tag;
  logic             leg_valid;
  logic [12:0]      leg_tag;
  logic [3:0][63:0] leg_data;

  txseq_table #(
    .TAG_WIDTH (13)
  ) u_table (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .wr_valid   (table_wr_valid),
    .wr_addr    (table_wr_addr),
    .wr_lane    (table_wr_lane),
    .wr_time    (table_wr_time),
    .rd_valid   (table_rd_valid),
    .rd_addr    (table_rd_addr),
    .rd_tag     (table_rd_tag),
    .next_valid (next_leg_valid),
    .next_tag   (next_leg_tag),
    .out_valid  (leg_valid),
    .out_tag    (leg_tag),
    .out_data   (leg_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Tag from the table: element [12:7], beat [6:5], lanes in the window [4:0]
  logic [15:0][16:0] lane_sum;

  for (genvar j = 0; j < 16; j++) begin : lane
    txseq_lane #(
      .LANE (j)
    ) u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .fill_valid (fill_valid),
      .fill_entry (fill_entry),
      .fill_time  (fill_time),
      .next_valid (next_leg_valid),
      .next_beat  (next_leg_tag[6:5]),
      .next_limit (next_leg_tag[4:0]),
      .leg_valid  (leg_valid),
      .leg_time   (leg_data[j/4][16*(j%4) +: 16]),
      .sum        (lane_sum[j])
    );
  end

  // Sideband of the sum stage
  logic       sum_valid;
  logic [1:0] sum_beat;
  logic [5:0] sum_element;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= leg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (leg_valid) begin
      sum_beat    <= leg_tag[6:5];
      sum_element <= leg_tag[12:7];
    end
  end

  // A row-file write must come no earlier than the lane-stage read of the
  // same slot by element 63. Reads reach the lane stage three cycles after
  // issue, so the issues of this and the two previous cycles, and any still
  // to come, must hold no read of that slot.
  logic [1:0] fill_slot;

  assign fill_slot = fill_entry[5:4];

  assert property (@(posedge clk) disable iff (!core_rst_n)
                   fill_valid |->
                   !(table_rd_valid && table_rd_addr <= {6'd63, fill_slot}) &&
                   !($past(table_rd_valid, 1) && $past(table_rd_addr[1:0], 1) == fill_slot) &&
                   !($past(table_rd_valid, 2) && $past(table_rd_addr[1:0], 2) == fill_slot))
    else $error("txseq: row-file entry %0d written before its last compare read", $sampled(fill_entry));

  // ==========================================================================
  // Minimum tree
  // ==========================================================================

  txseq_min_tree u_min_tree (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (sum_valid),
    .in_beat     (sum_beat),
    .in_element  (sum_element),
    .in_sum      (lane_sum),
    .out_valid   (min_valid),
    .out_element (min_element),
    .out_time    (min_time)
  );

  // ==========================================================================
  // Law buffer and drain
  // ==========================================================================

  txseq_law_buffer u_law (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .wr_bank_free  (law_bank_free),
    .wr_open       (law_open),
    .wr_mode       (law_mode),
    .wr_valid      (law_valid),
    .wr_element    (law_element),
    .wr_time       (law_time),
    .wr_close      (law_close),
    .shot_trigger  (shot_trigger),
    .law_ready     (law_ready),
    .pul_data      (pul_data),
    .pul_valid     (pul_valid),
    .pul_ready     (pul_ready),
    .trigger_error (trigger_error),
    .drain_busy    (drain_busy),
    .idle          ()
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
