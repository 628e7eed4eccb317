// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Pattern flush through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 64;
  localparam int WALK   = 17;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  `include "txseq_signals.svh"

  txseq dut (.*);

  // Both clocks shift at 25 MHz and in phase.
  always #20 clk = ~clk;
  always #20 pclk = ~pclk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // 0110 1001 turned by the chain number, then a single one in every WALK
  // bits at a place of its own in each chain, so that a short between two
  // chains shows.
  function automatic logic pattern(int chain, int bit_index, int span);
    logic [7:0] base;
    base = 8'b0110_1001;
    if (bit_index < span)
      return base[(bit_index + chain) % 8];
    return ((bit_index - span) % WALK) == (chain % WALK);
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int span;
  int cycles;
  int errors;
  int checked;

  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    idle_inputs();
    test_mode = 1'b1;
    scan_en   = 1'b1;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_inverted%0d=%%d", chain), inverted[chain]))
        $fatal(1, "scan_shift: FAIL, no +chain_length%0d or +chain_inverted%0d", chain, chain);
      if (length[chain] < 1)
        $fatal(1, "scan_shift: FAIL, chain %0d has length %0d", chain, length[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
    end
    span   = longest + MARGIN;
    cycles = longest + 2 * span;
    errors = 0;
    checked = 0;

    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          logic expected;
          expected = pattern(chain, edge_count - length[chain], span) ^ inverted[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("scan_shift: chain %0d shift %0d: scan_out %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, edge_count, span);
      end
      if (edge_count < cycles)
        @(negedge clk);
    end

    if (errors != 0)
      $fatal(1, "scan_shift: FAIL, %0d of %0d scan_out samples wrong or unknown", errors, checked);
    $display("scan_shift: PASS, %0d chains of up to %0d flops, %0d shifts, %0d samples",
             CHAINS, longest, cycles, checked);
    $finish;
  end

endmodule
