// ----------------------------------------------------------------------------
// sram_march_tb.sv  Self-test March sequence on the SRAM models
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The six macros carry the escaped names of the flattened netlist, so the
// fault plusargs find them as they find the netlist's macros. Each macro is
// driven as the self-test drives it: strips with the lane mask, the surface
// store and the law buffer with their mask pins tied to ones, and the law
// buffer with DIN bits 31..17 tied to 0. The first failing read of each
// macro is printed as its BIST_RESULT word.
//
// Release 1.6 has six macros. With BANKED defined the bench has release
// 1.7's ten: bank 1's four strips are added, and the surface store is the
// two-port macro. Its ports alternate from one step of an element to the
// next, starting on port A in ascending elements and on port B in descending
// ones (3, 4, 9 and 10), with the other port's MEN at 0. Its reads are thus
// on port B in the descending elements alone, and bit 28 of its result is
// set for a failure in one of them.
module sram_march_tb;

`ifdef BANKED
  localparam int MACROS = 10;
`else
  localparam int MACROS = 6;
`endif

  localparam logic [63:0] EVEN = 64'h5555_5555_5555_5555;
  localparam logic [63:0] ODD  = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [31:0] LAW_BITS = 32'h0001_FFFF;

  logic        clock = 1'b0;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] data = '0;
  logic [63:0] mask = '0;
  logic        port_b = 1'b0;
  int          cycles = 0;

  wire  [63:0] strip_dout [8];
  wire  [31:0] surface_dout;
  wire  [31:0] law_dout;

  logic [31:0] result [MACROS];

  // ==========================================================================
  // Macros
  // ==========================================================================

`ifdef BANKED
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[0].strip[0].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[0]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[0].strip[1].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[1]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[0].strip[2].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[2]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[0].strip[3].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[3]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[1].strip[0].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[4]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[1].strip[1].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[5]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[1].strip[2].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[6]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[1].strip[3].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[7]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );
`else
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.strip[0].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[0]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.strip[1].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[1]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.strip[2].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[2]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.strip[3].u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data),
    .A_DLY (1'b1), .A_DOUT (strip_dout[3]), .A_BM (mask), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (64'h0),
    .A_BIST_BM (64'h0)
  );
`endif

`ifdef BANKED
  wire [31:0] surface_dout_a;
  wire [31:0] surface_dout_b;

  RM_IHPSG13_2P_256x32_c2_bm_bist \u_surface.u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men && !port_b), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data[31:0]),
    .A_DLY (1'b1), .A_DOUT (surface_dout_a), .A_BM (32'hFFFF_FFFF), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (32'h0),
    .A_BIST_BM (32'h0),
    .B_CLK (clock), .B_MEN (men && port_b), .B_WEN (wen), .B_REN (ren), .B_ADDR (address), .B_DIN (data[31:0]),
    .B_DLY (1'b1), .B_DOUT (surface_dout_b), .B_BM (32'hFFFF_FFFF), .B_BIST_CLK (1'b0), .B_BIST_EN (1'b0),
    .B_BIST_MEN (1'b0), .B_BIST_WEN (1'b0), .B_BIST_REN (1'b0), .B_BIST_ADDR (8'h00), .B_BIST_DIN (32'h0),
    .B_BIST_BM (32'h0)
  );

  assign surface_dout = port_b ? surface_dout_b : surface_dout_a;
`else
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_surface.u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data[31:0]),
    .A_DLY (1'b1), .A_DOUT (surface_dout), .A_BM (32'hFFFF_FFFF), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (32'h0),
    .A_BIST_BM (32'h0)
  );
`endif

  RM_IHPSG13_1P_256x32_c2_bm_bist \u_law.u_sram.u_macro (
    .A_CLK (clock), .A_MEN (men), .A_WEN (wen), .A_REN (ren), .A_ADDR (address), .A_DIN (data[31:0] & LAW_BITS),
    .A_DLY (1'b1), .A_DOUT (law_dout), .A_BM (32'hFFFF_FFFF), .A_BIST_CLK (1'b0), .A_BIST_EN (1'b0),
    .A_BIST_MEN (1'b0), .A_BIST_WEN (1'b0), .A_BIST_REN (1'b0), .A_BIST_ADDR (8'h00), .A_BIST_DIN (32'h0),
    .A_BIST_BM (32'h0)
  );

  // ==========================================================================
  // Operations
  // ==========================================================================

  always #5 clock = ~clock;

  function automatic int lowest_bit(input logic [63:0] difference);
    for (int i = 0; i < 64; i++)
      if (difference[i] !== 1'b0)
        return i;
    return -1;
  endfunction

  function automatic void judge(input int macro, input int element, input logic [63:0] difference,
                                 input logic port = 1'b0);
    int bit_index;
    bit_index = lowest_bit(difference);
    if (bit_index >= 0 && result[macro] == 0)
      result[macro] = {1'b1, 2'b00, port, 4'(element), 2'b00, 6'(bit_index), 8'h00, address};
  endfunction

  function automatic logic descending(input int element);
    return element inside {3, 4, 9, 10};
  endfunction

  // The strips expect strip_expect, the surface store and the law buffer
  // tied_expect (they differ only in the mask element).
  task automatic operate(input int element, input int step, input logic write, input logic [7:0] word,
                         input logic [63:0] value, input logic [63:0] lane_mask,
                         input logic [63:0] strip_expect, input logic [63:0] tied_expect);
    @(negedge clock);
    men     = 1'b1;
    wen     = write;
    ren     = !write;
    address = word;
    data    = value;
    mask    = lane_mask;
    port_b  = 1'(step) ^ descending(element);
    @(posedge clock);
    #1;
    cycles++;
    if (!write) begin
      for (int strip = 0; strip < 4; strip++)
        judge(strip, element, strip_dout[strip] ^ strip_expect);
`ifdef BANKED
      judge(4, element, {32'h0, surface_dout ^ tied_expect[31:0]}, descending(element));
      for (int strip = 4; strip < 8; strip++)
        judge(strip + 2, element, strip_dout[strip] ^ strip_expect);
`else
      judge(4, element, {32'h0, surface_dout ^ tied_expect[31:0]});
`endif
      judge(5, element, {32'h0, (law_dout ^ tied_expect[31:0]) & LAW_BITS});
    end
  endtask

  // March C- on one background: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  task automatic march(input int first_element, input logic checkerboard);
    logic [63:0] background;
    for (int element = 0; element < 6; element++)
      for (int position = 0; position < 256; position++) begin
        int word;
        word       = (element == 3 || element == 4) ? 255 - position : position;
        background = !checkerboard ? 64'h0 : (word % 2 == 1) ? ODD : EVEN;
        case (element)
          0: operate(first_element, 0, 1'b1, 8'(word), background, '1, '0, '0);
          1, 3: begin
            operate(first_element + element, 0, 1'b0, 8'(word), '0, '0, background, background);
            operate(first_element + element, 1, 1'b1, 8'(word), ~background, '1, '0, '0);
          end
          2, 4: begin
            operate(first_element + element, 0, 1'b0, 8'(word), '0, '0, ~background, ~background);
            operate(first_element + element, 1, 1'b1, 8'(word), background, '1, '0, '0);
          end
          default: operate(first_element + element, 0, 1'b0, 8'(word), '0, '0, background, background);
        endcase
      end
  endtask

  initial begin
    for (int macro = 0; macro < MACROS; macro++)
      result[macro] = '0;

    march(0, 1'b0);
    march(6, 1'b1);

    // Mask element
    for (int word = 0; word < 256; word++) begin
      operate(12, 0, 1'b1, 8'(word), '1, '1, '0, '0);
      operate(12, 1, 1'b1, 8'(word), '0, EVEN, '0, '0);
      operate(12, 2, 1'b0, 8'(word), '0, '0, ODD, '0);
      operate(12, 3, 1'b1, 8'(word), EVEN, ODD, '0, '0);
      operate(12, 4, 1'b0, 8'(word), '0, '0, '0, EVEN);
    end

    @(negedge clock);
    men = 1'b0;
    $display("CYCLES %0d", cycles);
    $display("RESULT 0 strip0 %h", result[0]);
    $display("RESULT 1 strip1 %h", result[1]);
    $display("RESULT 2 strip2 %h", result[2]);
    $display("RESULT 3 strip3 %h", result[3]);
    $display("RESULT 4 surface %h", result[4]);
    $display("RESULT 5 law %h", result[5]);
`ifdef BANKED
    $display("RESULT 6 strip4 %h", result[6]);
    $display("RESULT 7 strip5 %h", result[7]);
    $display("RESULT 8 strip6 %h", result[8]);
    $display("RESULT 9 strip7 %h", result[9]);
`endif
    $finish;
  end

endmodule
