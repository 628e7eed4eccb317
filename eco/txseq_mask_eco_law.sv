// ----------------------------------------------------------------------------
// txseq_mask_eco_law.sv  Per-bank mask copies and the drain's enable clear
// ----------------------------------------------------------------------------

module txseq_mask_eco_law (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] wr_mask,
  input  logic        open_q,
  input  logic        fill_bank,
  input  logic        drain_bank,
  input  logic [5:0]  returned_element,
  input  logic        enable_n,
  output logic        enable_n_next
);

  // Bank copies
  logic [63:0] bank_mask [2];
  logic [7:0]  bank_mask_clk [2];

  for (genvar b = 0; b < 2; b++) begin : bank_mask_copy
    for (genvar i = 0; i < 8; i++) begin : lane
      txseq_clock_gate u_gate (
        .clk         (clk),
        .enable      (open_q && (fill_bank == 1'(b))),
        .test_enable (scan_en),
        .gclk        (bank_mask_clk[b][i])
      );

      always_ff @(posedge bank_mask_clk[b][i] or negedge rst_n) begin
        if (!rst_n) begin
          bank_mask[b][8*i +: 8] <= 8'd0;
        end else begin
          bank_mask[b][8*i +: 8] <= wr_mask[8*i +: 8];
        end
      end
    end
  end

  // Enable clear
  logic masked;

  assign masked        = bank_mask[drain_bank][returned_element];
  assign enable_n_next = enable_n || masked;

endmodule
