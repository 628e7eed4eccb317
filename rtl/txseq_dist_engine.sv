// ----------------------------------------------------------------------------
// txseq_dist_engine.sv  Pipelined distance and time-of-flight engine
// ----------------------------------------------------------------------------

module txseq_dist_engine
  import txseq_pkg::*;
#(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic signed [17:0]   a_x,
  input  logic signed [17:0]   a_z,
  input  logic signed [17:0]   b_x,
  input  logic signed [17:0]   b_z,
  input  logic [15:0]          slowness,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_time,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ==========================================================================
  // Stage plan
  // ==========================================================================

  // A set bit k places a register after root step k, and the last step is
  // always registered. The first six steps compare at most 8 bits and go
  // three to a stage, the rest two to a stage.
  localparam logic [17:0] ROOT_CUTS    = 18'b10_1010_1010_1010_0100;
  localparam int          ROOT_STAGES  = $countones(ROOT_CUTS) + 1;
  localparam int          ROOT_FIRST   = 4;
  localparam int          SCALE_FIRST  = ROOT_FIRST + ROOT_STAGES;
  localparam int          LATENCY      = SCALE_FIRST + 3;

  if (LATENCY != DIST_LATENCY) begin : latency_check
    $fatal(1, "txseq_dist_engine: pipeline depth %0d differs from DIST_LATENCY %0d",
           LATENCY, DIST_LATENCY);
  end

  // ==========================================================================
  // Valid, tag and slowness delay lines
  // ==========================================================================

  logic [DIST_LATENCY-1:0] valid_line;
  logic [TAG_WIDTH-1:0]    tag_line [DIST_LATENCY];
  logic [15:0]             slow_line [SCALE_FIRST];
  logic                    gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[DIST_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_line[DIST_LATENCY-1];

  // The data pipeline runs only while something is in flight.
  txseq_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | (|valid_line)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    tag_line[0]  <= in_tag;
    slow_line[0] <= slowness;
    for (int i = 1; i < DIST_LATENCY; i++) begin
      tag_line[i] <= tag_line[i-1];
    end
    for (int i = 1; i < SCALE_FIRST; i++) begin
      slow_line[i] <= slow_line[i-1];
    end
  end

  assign out_tag = tag_line[DIST_LATENCY-1];

  // ==========================================================================
  // Differences and squares
  // ==========================================================================

  // Magnitudes
  logic signed [18:0] fwd_x;
  logic signed [18:0] fwd_z;
  logic [17:0]        back_x;
  logic [17:0]        back_z;
  logic [17:0]        mag_x;
  logic [17:0]        mag_z;

  assign fwd_x  = a_x - b_x;
  assign fwd_z  = a_z - b_z;
  assign back_x = 18'(b_x - a_x);
  assign back_z = 18'(b_z - a_z);

  always_ff @(posedge gclk) begin
    mag_x <= fwd_x[18] ? back_x : fwd_x[17:0];
    mag_z <= fwd_z[18] ? back_z : fwd_z[17:0];
  end

  // Half-width products
  // Bit 1 of a square is always 0, so it is left out of the registers to
  // avoid constant flops. With v = 2m + b the rest is v*v >> 2 = m*(m + b).
  function automatic logic [16:0] packed_square(input logic [8:0] value);
    logic [15:0] half;
    logic [15:0] next;
    half = 16'(value[8:1]);
    next = half + 16'(value[0]);
    return {16'(half * next), value[0]};
  endfunction

  logic [16:0] high_x;
  logic [17:0] cross_x;
  logic [16:0] low_x;
  logic [16:0] high_z;
  logic [17:0] cross_z;
  logic [16:0] low_z;

  always_ff @(posedge gclk) begin
    high_x  <= packed_square(mag_x[17:9]);
    cross_x <= mag_x[17:9] * mag_x[8:0];
    low_x   <= packed_square(mag_x[8:0]);
    high_z  <= packed_square(mag_z[17:9]);
    cross_z <= mag_z[17:9] * mag_z[8:0];
    low_z   <= packed_square(mag_z[8:0]);
  end

  // Squares, packed the same way
  logic [34:0] square_x;
  logic [34:0] square_z;

  always_ff @(posedge gclk) begin
    square_x <= {26'({high_x[16:1], 1'b0, high_x[0], low_x[16:9]} + 26'(cross_x)), low_x[8:0]};
    square_z <= {26'({high_z[16:1], 1'b0, high_z[0], low_z[16:9]} + 26'(cross_z)), low_z[8:0]};
  end

  // Radicand
  logic [36:0] radicand;

  always_ff @(posedge gclk) begin
    radicand <= {1'b0, square_x[34:1], 1'b0, square_x[0]} + {1'b0, square_z[34:1], 1'b0, square_z[0]};
  end

  // ==========================================================================
  // Square root
  // ==========================================================================

  // Step k settles root bit 18-k from the radicand pair at bits 37-2k and
  // 36-2k. Before the step the partial root has k bits and the remainder
  // k+1 bits, and the radicand bits not yet used are carried alongside.
  for (genvar k = 0; k < 18; k++) begin : step
    logic [k:0]      rem_in;
    logic [37-2*k:0] rest_in;
    logic [k+2:0]    current;
    logic [k+2:0]    diff;
    logic            take;
    logic [k+1:0]    rem;
    logic [k:0]      root;
    logic [35-2*k:0] rest;

    if (k == 0) begin : head
      assign rem_in  = 1'b0;
      assign rest_in = {1'b0, radicand};
      assign diff    = current - 3'b001;
      assign root    = take;
    end else begin : body
      logic [k-1:0] root_in;

      assign rem_in  = step[k-1].rem_out;
      assign root_in = step[k-1].root_out;
      assign rest_in = step[k-1].rest_out;
      assign diff    = current - {1'b0, root_in, 2'b01};
      assign root    = {root_in, take};
    end

    assign current = {rem_in, rest_in[37-2*k:36-2*k]};
    assign take    = ~diff[k+2];
    assign rem     = take ? diff[k+1:0] : current[k+1:0];
    assign rest    = rest_in[35-2*k:0];

    // Stage register or pass-through
    logic [k+1:0]    rem_out;
    logic [k:0]      root_out;
    logic [35-2*k:0] rest_out;

    if (ROOT_CUTS[k]) begin : cut
      always_ff @(posedge gclk) begin
        rem_out  <= rem;
        root_out <= root;
        rest_out <= rest;
      end
    end else begin : wire_through
      assign rem_out  = rem;
      assign root_out = root;
      assign rest_out = rest;
    end
  end

  // Last bit needs only the comparison
  logic [20:0] last_current;
  logic [20:0] last_trial;
  logic [18:0] distance;

  assign last_current = {step[17].rem_out, step[17].rest_out};
  assign last_trial   = {1'b0, step[17].root_out, 2'b01};

  always_ff @(posedge gclk) begin
    distance <= {step[17].root_out, last_current >= last_trial};
  end

  // ==========================================================================
  // Time of flight
  // ==========================================================================

  // Partial products
  logic [26:0] product_low;
  logic [26:0] product_high;
  logic [15:0] slow_used;

  assign slow_used = slow_line[SCALE_FIRST-1];

  always_ff @(posedge gclk) begin
    product_low  <= distance * slow_used[7:0];
    product_high <= distance * slow_used[15:8];
  end

  // Rounded sum
  logic [20:0] scaled;

  always_ff @(posedge gclk) begin
    scaled <= 21'(({product_high, 8'd0} + {8'd0, product_low} + 35'd8192) >> 14);
  end

  // Saturation
  always_ff @(posedge gclk) begin
    out_time <= (|scaled[20:16]) ? 16'hFFFF : scaled[15:0];
  end

endmodule
