// ----------------------------------------------------------------------------
// txseq_sample_pipe.sv  Two-stage pass-through of the sample stream
// ----------------------------------------------------------------------------

module txseq_sample_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] in_data,
  input  logic         in_valid,
  output logic [191:0] out_data,
  output logic         out_valid
);

  logic         mid_valid;
  logic [191:0] mid_data;
  logic         mid_clk;
  logic         out_clk;

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
      out_valid <= mid_valid;
    end
  end

  // Data registers
  txseq_clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (mid_clk)
  );

  always_ff @(posedge mid_clk) begin
    mid_data <= in_data;
  end

  txseq_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (mid_valid),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= mid_data;
  end

endmodule
