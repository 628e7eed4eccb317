// ----------------------------------------------------------------------------
// txseq_lane.sv  Leg adder and row-file slice of one lane
// ----------------------------------------------------------------------------

module txseq_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        fill_valid,
  input  logic [5:0]  fill_entry,
  input  logic [15:0] fill_time,

  input  logic        next_valid,
  input  logic [1:0]  next_beat,
  input  logic [4:0]  next_limit,

  input  logic        leg_valid,
  input  logic [15:0] leg_time,

  output logic [16:0] sum
);

  // ==========================================================================
  // Row file slice
  // ==========================================================================

  // Entry slot*16 + LANE holds the part time of that candidate.
  logic [15:0] part [4];

  for (genvar slot = 0; slot < 4; slot++) begin : entry

    logic        write;
    logic        entry_clk;
    logic [15:0] part_q;

    assign write = fill_valid && (fill_entry == 6'(16 * slot + LANE));

    txseq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      part_q <= fill_time;
    end

    assign part[slot] = part_q;

  end

  // ==========================================================================
  // Leg sum
  // ==========================================================================

  logic        sum_clk;
  logic [1:0]  beat;
  logic        candidate_valid;
  logic [16:0] leg_sum;

  // Beat and window are taken a cycle ahead so that the long broadcast from
  // the table stays off the adder path. Lanes at or above the limit sit past
  // the stored surface and must lose.
  always_ff @(posedge clk) begin
    if (next_valid) begin
      beat            <= next_beat;
      candidate_valid <= 5'(LANE) < next_limit;
    end
  end

  assign leg_sum = {1'b0, leg_time} + {1'b0, part[beat]};

  txseq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (leg_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= candidate_valid ? leg_sum : 17'h1FFFF;
  end

endmodule
