// ----------------------------------------------------------------------------
// txseq_min_tree.sv  Sixteen-to-one minimum and cross-beat hold
// ----------------------------------------------------------------------------

module txseq_min_tree (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [1:0]        in_beat,
  input  logic [5:0]        in_element,
  input  logic [15:0][16:0] in_sum,

  output logic              out_valid,
  output logic [5:0]        out_element,
  output logic [16:0]       out_time
);

  // The compare key is {sum, candidate}. Candidates rise from left to right
  // inside a beat and from beat to beat, so a node keeps its left input and
  // the hold keeps its earlier value on equal sums. Only the time leaves the
  // tree, so no candidate bits are carried.
  function automatic logic [16:0] lower(input logic [16:0] left, input logic [16:0] right);
    return (right < left) ? right : left;
  endfunction

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [4:1] level_valid;
  logic [1:0] level4_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= '0;
      out_valid   <= 1'b0;
    end else begin
      level_valid <= {level_valid[3:1], in_valid};
      out_valid   <= level_valid[4] && (level4_beat == 2'd3);
    end
  end

  // ==========================================================================
  // Tree levels
  // ==========================================================================

  logic [7:0][16:0] level1;
  logic [3:0][16:0] level2;
  logic [1:0][16:0] level3;
  logic [16:0]      level4;
  logic [1:0]       level1_beat;
  logic [1:0]       level2_beat;
  logic [1:0]       level3_beat;
  logic [5:0]       level1_element;
  logic [5:0]       level2_element;
  logic [5:0]       level3_element;
  logic [5:0]       level4_element;
  logic             level1_clk;
  logic             level2_clk;
  logic             level3_clk;
  logic             level4_clk;

  txseq_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (level1_clk)
  );

  txseq_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (level_valid[1]),
    .test_enable (scan_en),
    .gclk        (level2_clk)
  );

  txseq_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (level_valid[2]),
    .test_enable (scan_en),
    .gclk        (level3_clk)
  );

  txseq_clock_gate u_gate4 (
    .clk         (clk),
    .enable      (level_valid[3]),
    .test_enable (scan_en),
    .gclk        (level4_clk)
  );

  always_ff @(posedge level1_clk) begin
    for (int n = 0; n < 8; n++) begin
      level1[n] <= lower(in_sum[2*n], in_sum[2*n+1]);
    end
    level1_beat    <= in_beat;
    level1_element <= in_element;
  end

  always_ff @(posedge level2_clk) begin
    for (int n = 0; n < 4; n++) begin
      level2[n] <= lower(level1[2*n], level1[2*n+1]);
    end
    level2_beat    <= level1_beat;
    level2_element <= level1_element;
  end

  always_ff @(posedge level3_clk) begin
    for (int n = 0; n < 2; n++) begin
      level3[n] <= lower(level2[2*n], level2[2*n+1]);
    end
    level3_beat    <= level2_beat;
    level3_element <= level2_element;
  end

  always_ff @(posedge level4_clk) begin
    level4         <= lower(level3[0], level3[1]);
    level4_beat    <= level3_beat;
    level4_element <= level3_element;
  end

  // ==========================================================================
  // Compare and hold across beats
  // ==========================================================================

  logic hold_clk;

  txseq_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (level_valid[4]),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (level4_beat == 2'd0 || level4 < out_time) begin
      out_time <= level4;
    end
    out_element <= level4_element;
  end

endmodule
