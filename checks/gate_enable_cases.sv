// ----------------------------------------------------------------------------
// gate_enable_cases.sv  Clock gate shapes of the core, for proofs
// ----------------------------------------------------------------------------

module txseq_gate_enable_cases (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       load,
  input  logic       hold,
  input  logic [3:0] data,
  output logic [3:0] plain_q,
  output logic [3:0] reset_q,
  output logic [3:0] nested_q,
  output logic [3:0] chain_q
);

  // ==========================================================================
  // Enables from registers and from an input
  // ==========================================================================

  logic       load_q;
  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      phase  <= 2'd0;
    end else begin
      load_q <= load;
      phase  <= phase + 2'd1;
    end
  end

  // ==========================================================================
  // Gates
  // ==========================================================================

  logic plain_clk;
  logic reset_clk;
  logic nested_clk;
  logic chain_clk;

  txseq_clock_gate u_plain_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (plain_clk)
  );

  txseq_clock_gate u_reset_gate (
    .clk         (clk),
    .enable      (load_q && !hold),
    .test_enable (scan_en),
    .gclk        (reset_clk)
  );

  txseq_clock_gate u_nested_gate (
    .clk         (reset_clk),
    .enable      (phase[0]),
    .test_enable (scan_en),
    .gclk        (nested_clk)
  );

  txseq_clock_gate u_chain_gate (
    .clk         (nested_clk),
    .enable      (phase[1] || load),
    .test_enable (scan_en),
    .gclk        (chain_clk)
  );

  // ==========================================================================
  // Registers on the gated clocks
  // ==========================================================================

  always_ff @(posedge plain_clk) begin
    plain_q <= plain_q + data;
  end

  always_ff @(posedge reset_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 4'd0;
    end else if (data[0]) begin
      reset_q <= reset_q ^ data;
    end
  end

  always_ff @(posedge nested_clk or negedge rst_n) begin
    if (!rst_n) begin
      nested_q <= 4'd0;
    end else begin
      nested_q <= {nested_q[2:0], hold};
    end
  end

  always_ff @(posedge chain_clk) chain_q <= data ^ plain_q;

endmodule
