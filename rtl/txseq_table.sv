// ----------------------------------------------------------------------------
// txseq_table.sv  Couplant time table in four SRAM strips
// ----------------------------------------------------------------------------

module txseq_table #(
  parameter int TAG_WIDTH = 13
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [3:0]           wr_valid,
  input  logic [3:0][7:0]      wr_addr,
  input  logic [3:0][1:0]      wr_lane,
  input  logic [3:0][15:0]     wr_time,

  input  logic                 rd_valid,
  input  logic [7:0]           rd_addr,
  input  logic [TAG_WIDTH-1:0] rd_tag,

  output logic                 next_valid,
  output logic [TAG_WIDTH-1:0] next_tag,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [3:0][63:0]     out_data
);

  // ==========================================================================
  // Read sideband
  // ==========================================================================

  logic                 pin_valid;
  logic                 dout_valid;
  logic [TAG_WIDTH-1:0] pin_tag;
  logic [TAG_WIDTH-1:0] dout_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid  <= 1'b0;
      dout_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      pin_valid  <= rd_valid;
      dout_valid <= pin_valid;
      out_valid  <= dout_valid;
    end
  end

  // The tag of the read arriving next cycle, for registers beside the lanes
  assign next_valid = dout_valid;
  assign next_tag   = dout_tag;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      pin_tag <= rd_tag;
    end
    if (pin_valid) begin
      dout_tag <= pin_tag;
    end
    if (dout_valid) begin
      out_tag <= dout_tag;
    end
  end

  // ==========================================================================
  // Strips
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : strip

    logic        men_q;
    logic        wen_q;
    logic        ren_q;
    logic        capture_en_q;
    logic [7:0]  addr_q;
    logic [15:0] din_q;
    logic [3:0]  lane_q;
    logic [63:0] bm;
    logic [63:0] dout;
    logic [63:0] capture_q;
    logic        capture_clk;

    // Pin registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q        <= 1'b0;
        wen_q        <= 1'b0;
        ren_q        <= 1'b0;
        capture_en_q <= 1'b0;
      end else begin
        men_q        <= wr_valid[k] | rd_valid;
        wen_q        <= wr_valid[k];
        ren_q        <= rd_valid;
        capture_en_q <= ren_q;
      end
    end

    always_ff @(posedge clk) begin
      if (wr_valid[k]) begin
        addr_q <= wr_addr[k];
        din_q  <= wr_time[k];
        lane_q <= 4'b0001 << wr_lane[k];
      end else if (rd_valid) begin
        addr_q <= rd_addr;
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : mask
      assign bm[16*lane +: 16] = {16{lane_q[lane]}};
    end

    txseq_sram_256x64 u_sram (
      .clk  (clk),
      .men  (men_q),
      .wen  (wen_q),
      .ren  (ren_q),
      .addr (addr_q),
      .din  ({4{din_q}}),
      .bm   (bm),
      .dout (dout)
    );

    // Capture at the macro outputs
    txseq_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_en_q),
      .test_enable (scan_en),
      .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= dout;
    end

    assign out_data[k] = capture_q;

    // One port per strip, so a load write and a compare read never share a cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid[k] && rd_valid))
      else $error("txseq_table: strip %0d read and written in one cycle", k);

  end

endmodule
