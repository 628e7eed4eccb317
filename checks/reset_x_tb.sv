// ----------------------------------------------------------------------------
// reset_x_tb.sv  No unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  `include "txseq_signals.svh"

  txseq dut (.*);

  always #3.57 clk = ~clk;
  always #10 pclk = ~pclk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  string label = "txseq";

  task automatic check_known(string phase);
    logic [14:0] control;
    control = {srf_ready, pul_valid, law_ready, smp_out_valid, apb_pready, apb_pslverr, scan_out};
    if ($isunknown(control)) begin
      errors++;
      $display("reset_x: %s: srf_ready %b pul_valid %b law_ready %b smp_out_valid %b",
               phase, srf_ready, pul_valid, law_ready, smp_out_valid);
      $display("reset_x: %s: apb_pready %b apb_pslverr %b scan_out %b",
               phase, apb_pready, apb_pslverr, scan_out);
    end
  endtask

  // ==========================================================================
  // Reset and idle run
  // ==========================================================================

  // Both resets are held for 10 pclk periods, above the 80 ns minimum, and
  // the outputs are judged once near the end of reset and again 20 pclk
  // periods after release.
  initial begin
    void'($value$plusargs("label=%s", label));
    clk  = 1'b0;
    pclk = 1'b0;
    idle_inputs();
    rst_n   = 1'b0;
    presetn = 1'b0;

    repeat (10) @(posedge pclk);
    #1 check_known("in reset");

    @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    #1 check_known("after reset");

    if (errors != 0)
      $fatal(1, "reset_x: FAIL on %s, unknown control outputs in %0d of 2 samples", label, errors);
    $display("reset_x: PASS on %s, control outputs known in and after reset", label);
    $finish;
  end

endmodule
