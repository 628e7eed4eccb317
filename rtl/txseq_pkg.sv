// ----------------------------------------------------------------------------
// txseq_pkg.sv  Constants shared across the sequencer
// ----------------------------------------------------------------------------

package txseq_pkg;

  localparam int DIST_LATENCY = 16;

  localparam logic [1:0] MODE_FOCAL    = 2'd0;
  localparam logic [1:0] MODE_FMC      = 2'd1;
  localparam logic [1:0] MODE_HADAMARD = 2'd2;

endpackage
