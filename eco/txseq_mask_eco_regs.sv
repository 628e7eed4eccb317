// ----------------------------------------------------------------------------
// txseq_mask_eco_regs.sv  Mask registers ahead of the register file outputs
// ----------------------------------------------------------------------------

module txseq_mask_eco_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        perform,
  input  logic [9:0]  access_addr,
  input  logic        access_write,
  input  logic [3:0]  access_strb,
  input  logic [31:0] access_wdata,
  input  logic        frame_busy,
  input  logic [31:0] read_value,
  input  logic        refused,
  output logic [31:0] read_value_next,
  output logic        refused_next,
  output logic [63:0] cfg_elem_mask
);

  // Decode
  logic mask_selected;
  logic mask_write;
  logic cap_read;

  assign mask_selected = (access_addr[9:1] == 9'h008);
  assign mask_write    = perform && access_write && mask_selected && !frame_busy;
  assign cap_read      = (access_addr == 10'h000) && !access_write;

  // Byte-lane registers
  logic [7:0] mask_clk;

  for (genvar i = 0; i < 8; i++) begin : mask_gate
    txseq_clock_gate u_gate (
      .clk         (clk),
      .enable      (mask_write && (access_addr[0] == 1'(i / 4)) && access_strb[i % 4]),
      .test_enable (scan_en),
      .gclk        (mask_clk[i])
    );

    always_ff @(posedge mask_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        cfg_elem_mask[8*i +: 8] <= 8'd0;
      end else begin
        cfg_elem_mask[8*i +: 8] <= access_wdata[8*(i % 4) +: 8];
      end
    end
  end

  // Read data and refusal
  logic [31:0] mask_read_value;
  logic [31:0] release_value;

  assign mask_read_value = (mask_selected && !access_write) ? cfg_elem_mask[32*access_addr[0] +: 32] : 32'd0;

  // CAP.version goes from 0x01 to 0x02.
  always_comb begin
    release_value     = read_value;
    release_value[24] = read_value[24] && !cap_read;
    release_value[25] = read_value[25] || cap_read;
  end

  assign read_value_next = release_value | mask_read_value;
  assign refused_next    = mask_selected ? (access_write && frame_busy) : refused;

endmodule
