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

  import txseq_pkg::*;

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

  // u_surface, u_seq, u_table, u_lane[0..15] and u_min_tree are connected
  // here once their interfaces are fixed.

  // ==========================================================================
  // Law buffer and drain
  // ==========================================================================

  logic        law_bank_free;
  logic        law_open;
  logic [1:0]  law_mode;
  logic        law_valid;
  logic [5:0]  law_element;
  logic [16:0] law_time;
  logic        law_close;
  logic        law_idle;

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
    .idle          (law_idle)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
