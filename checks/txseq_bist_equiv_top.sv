// ----------------------------------------------------------------------------
// txseq_bist_equiv_top.sv  txseq with the self-test registers unmapped
// ----------------------------------------------------------------------------

// Both sides of the proof of release 1.6 against release 1.4 get this top.
// It turns an access to the self-test registers (0x048 to 0x064) into one
// at 0x068, which neither release maps.
module txseq_bist_equiv_top (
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
  // Address remap
  // ==========================================================================

  localparam logic [9:0] HOLE_FIRST = 10'h012;
  localparam logic [9:0] HOLE_LAST  = 10'h019;
  localparam logic [9:0] UNMAPPED   = 10'h01A;

  logic        in_hole;
  logic [11:0] design_paddr;

  assign in_hole      = (apb_paddr[11:2] >= HOLE_FIRST) && (apb_paddr[11:2] <= HOLE_LAST);
  assign design_paddr = in_hole ? {UNMAPPED, apb_paddr[1:0]} : apb_paddr;

  // ==========================================================================
  // Design
  // ==========================================================================

  txseq u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid),
    .srf_data      (srf_data),
    .srf_valid     (srf_valid),
    .srf_last      (srf_last),
    .srf_ready     (srf_ready),
    .pul_data      (pul_data),
    .pul_valid     (pul_valid),
    .pul_ready     (pul_ready),
    .shot_trigger  (shot_trigger),
    .law_ready     (law_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (design_paddr),
    .apb_pprot     (apb_pprot),
    .apb_pstrb     (apb_pstrb),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

endmodule
