// ----------------------------------------------------------------------------
// txseq_signals.svh  Top-level signals of txseq for the check benches
// ----------------------------------------------------------------------------

logic         clk;
logic         rst_n;
logic         pclk;
logic         presetn;
logic         test_mode;
logic         scan_en;
logic [8:0]   scan_in;
logic [8:0]   scan_out;
logic [191:0] smp_in_data;
logic         smp_in_valid;
logic [191:0] smp_out_data;
logic         smp_out_valid;
logic [31:0]  srf_data;
logic         srf_valid;
logic         srf_last;
logic         srf_ready;
logic [31:0]  pul_data;
logic         pul_valid;
logic         pul_ready;
logic         shot_trigger;
logic         law_ready;
logic         apb_psel;
logic         apb_penable;
logic         apb_pwrite;
logic [11:0]  apb_paddr;
logic [2:0]   apb_pprot;
logic [3:0]   apb_pstrb;
logic [31:0]  apb_pwdata;
logic [31:0]  apb_prdata;
logic         apb_pready;
logic         apb_pslverr;

// Inputs idle, both resets released, function mode
task automatic idle_inputs();
  rst_n        = 1'b1;
  presetn      = 1'b1;
  test_mode    = 1'b0;
  scan_en      = 1'b0;
  scan_in      = '0;
  smp_in_data  = '0;
  smp_in_valid = 1'b0;
  srf_data     = '0;
  srf_valid    = 1'b0;
  srf_last     = 1'b0;
  pul_ready    = 1'b0;
  shot_trigger = 1'b0;
  apb_psel     = 1'b0;
  apb_penable  = 1'b0;
  apb_pwrite   = 1'b0;
  apb_paddr    = '0;
  apb_pprot    = '0;
  apb_pstrb    = '0;
  apb_pwdata   = '0;
endtask
