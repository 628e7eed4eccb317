// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Clock gate model for netlist simulation
// ----------------------------------------------------------------------------

// The Liberty view of this cell has no function, so the models written from
// it leave the cell out. The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
