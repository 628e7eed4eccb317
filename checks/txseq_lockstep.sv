// ----------------------------------------------------------------------------
// txseq_lockstep.sv  Low-power and release 1.3 tops run in lock-step
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The testbench instantiates txseq, so this wrapper takes that name. The
// low-power copy drives the ports (lp_ prefix), and the release 1.3 copy
// (ref_ prefix) gets the same inputs. Both copies come from
// checks/prefix_modules.py.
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
  // Designs
  // ==========================================================================

  lp_txseq #(
    .COUPLANT_ENGINES (COUPLANT_ENGINES)
  ) u_lp (.*);

  logic [8:0]   ref_scan_out;
  logic [191:0] ref_smp_out_data;
  logic         ref_smp_out_valid;
  logic         ref_srf_ready;
  logic [31:0]  ref_pul_data;
  logic         ref_pul_valid;
  logic         ref_law_ready;
  logic [31:0]  ref_apb_prdata;
  logic         ref_apb_pready;
  logic         ref_apb_pslverr;

  ref_txseq #(
    .COUPLANT_ENGINES (COUPLANT_ENGINES)
  ) u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .smp_out_data  (ref_smp_out_data),
    .smp_out_valid (ref_smp_out_valid),
    .srf_data      (srf_data),
    .srf_valid     (srf_valid),
    .srf_last      (srf_last),
    .srf_ready     (ref_srf_ready),
    .pul_data      (ref_pul_data),
    .pul_valid     (ref_pul_valid),
    .pul_ready     (pul_ready),
    .shot_trigger  (shot_trigger),
    .law_ready     (ref_law_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pprot     (apb_pprot),
    .apb_pstrb     (apb_pstrb),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (ref_apb_prdata),
    .apb_pready    (ref_apb_pready),
    .apb_pslverr   (ref_apb_pslverr)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Every edge of clk and pclk is followed by one comparison 1 ps later,
  // when the zero-delay RTL has settled. The testbench drives its inputs
  // about 1 ns after an edge, and both designs see them at once. Sampling
  // after both edges also catches a gated SRAM clock.
  `define LOCKSTEP_SAME(name, low_power, reference) \
    if ((low_power) !== (reference)) begin \
      $display("LOCKSTEP ERROR at %0.3f ns after %s: %s is %h, release 1.3 has %h", \
               $realtime, edge_name, name, low_power, reference); \
      differed = 1'b1; \
      $fatal(1, "lock-step difference on %s", name); \
    end

  `define LOCKSTEP_PORT(port) \
    `LOCKSTEP_SAME(`"port`", port, ref_``port)

  `define LOCKSTEP_PIN(path, pin) \
    `LOCKSTEP_SAME(`"path.pin`", u_lp.path.pin, u_ref.path.pin)

  `define LOCKSTEP_MACRO(path) \
    `LOCKSTEP_PIN(path, A_CLK) \
    `LOCKSTEP_PIN(path, A_MEN) \
    `LOCKSTEP_PIN(path, A_WEN) \
    `LOCKSTEP_PIN(path, A_REN) \
    `LOCKSTEP_PIN(path, A_ADDR) \
    `LOCKSTEP_PIN(path, A_DIN) \
    `LOCKSTEP_PIN(path, A_DLY) \
    `LOCKSTEP_PIN(path, A_BM) \
    `LOCKSTEP_PIN(path, A_BIST_CLK) \
    `LOCKSTEP_PIN(path, A_BIST_EN) \
    `LOCKSTEP_PIN(path, A_BIST_MEN) \
    `LOCKSTEP_PIN(path, A_BIST_WEN) \
    `LOCKSTEP_PIN(path, A_BIST_REN) \
    `LOCKSTEP_PIN(path, A_BIST_ADDR) \
    `LOCKSTEP_PIN(path, A_BIST_DIN) \
    `LOCKSTEP_PIN(path, A_BIST_BM)

  longint compares;
  logic   differed;

  task automatic compare(input string edge_name);
    compares++;

    // Output ports
    `LOCKSTEP_PORT(scan_out)
    `LOCKSTEP_PORT(smp_out_data)
    `LOCKSTEP_PORT(smp_out_valid)
    `LOCKSTEP_PORT(srf_ready)
    `LOCKSTEP_PORT(pul_data)
    `LOCKSTEP_PORT(pul_valid)
    `LOCKSTEP_PORT(law_ready)
    `LOCKSTEP_PORT(apb_prdata)
    `LOCKSTEP_PORT(apb_pready)
    `LOCKSTEP_PORT(apb_pslverr)

    // SRAM macro inputs
    `LOCKSTEP_MACRO(u_table.strip[0].u_sram.u_macro)
    `LOCKSTEP_MACRO(u_table.strip[1].u_sram.u_macro)
    `LOCKSTEP_MACRO(u_table.strip[2].u_sram.u_macro)
    `LOCKSTEP_MACRO(u_table.strip[3].u_sram.u_macro)
    `LOCKSTEP_MACRO(u_surface.u_sram.u_macro)
    `LOCKSTEP_MACRO(u_law.u_sram.u_macro)
  endtask

  initial begin
    compares = 0;
    differed = 1'b0;
  end

  always @(posedge clk) begin
    #0.001;
    compare("clk rise");
  end

  always @(negedge clk) begin
    #0.001;
    compare("clk fall");
  end

  always @(posedge pclk) begin
    #0.001;
    compare("pclk rise");
  end

  always @(negedge pclk) begin
    #0.001;
    compare("pclk fall");
  end

  final begin
    if (!differed) begin
      $display("lockstep: %0d comparisons, no difference", compares);
    end
  end

endmodule
