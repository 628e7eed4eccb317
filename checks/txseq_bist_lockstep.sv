// ----------------------------------------------------------------------------
// txseq_bist_lockstep.sv  Self-test and release 1.4 tops in lock-step
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The testbench instantiates txseq, so this wrapper takes that name. The
// release 1.4 copy (lp_ prefix) drives the ports, so that its own bench
// judges every answer, and the release 1.6 copy (bist_ prefix) gets the
// same inputs. Both copies come from checks/prefix_modules.py.
module txseq #(
  parameter int COUPLANT_ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  input  logic [191:0] smp_in_data,
  input  logic         smp_in_valid,
  output logic [191:0] smp_out_data,
  output logic         smp_out_valid,
  input  logic [31:0]  srf_data,
  input  logic         srf_valid,
  input  logic         srf_last,
  output logic         srf_ready,
  output logic [31:0]  pul_data,
  output logic         pul_valid,
  input  logic         pul_ready,
  input  logic         shot_trigger,
  output logic         law_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [2:0]   apb_pprot,
  input  logic [3:0]   apb_pstrb,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // ==========================================================================
  // Address remap
  // ==========================================================================

  // Release 1.4 answers 0x048 to 0x064 as unmapped. The self-test copy
  // takes those accesses at 0x068, which it does not map either.
  localparam logic [9:0] HOLE_FIRST = 10'h012;
  localparam logic [9:0] HOLE_LAST  = 10'h019;
  localparam logic [9:0] UNMAPPED   = 10'h01A;

  logic        in_hole;
  logic [11:0] bist_apb_paddr;

  assign in_hole        = (apb_paddr[11:2] >= HOLE_FIRST) && (apb_paddr[11:2] <= HOLE_LAST);
  assign bist_apb_paddr = in_hole ? {UNMAPPED, apb_paddr[1:0]} : apb_paddr;

  // ==========================================================================
  // Designs
  // ==========================================================================

  lp_txseq #(
    .COUPLANT_ENGINES (COUPLANT_ENGINES)
  ) u_ref (.*);

  logic [8:0]   bist_scan_out;
  logic [191:0] bist_smp_out_data;
  logic         bist_smp_out_valid;
  logic         bist_srf_ready;
  logic [31:0]  bist_pul_data;
  logic         bist_pul_valid;
  logic         bist_law_ready;
  logic [31:0]  bist_apb_prdata;
  logic         bist_apb_pready;
  logic         bist_apb_pslverr;

  bist_txseq #(
    .COUPLANT_ENGINES (COUPLANT_ENGINES)
  ) u_bist (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (bist_scan_out),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .smp_out_data  (bist_smp_out_data),
    .smp_out_valid (bist_smp_out_valid),
    .srf_data      (srf_data),
    .srf_valid     (srf_valid),
    .srf_last      (srf_last),
    .srf_ready     (bist_srf_ready),
    .pul_data      (bist_pul_data),
    .pul_valid     (bist_pul_valid),
    .pul_ready     (pul_ready),
    .shot_trigger  (shot_trigger),
    .law_ready     (bist_law_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (bist_apb_paddr),
    .apb_pprot     (apb_pprot),
    .apb_pstrb     (apb_pstrb),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (bist_apb_prdata),
    .apb_pready    (bist_apb_pready),
    .apb_pslverr   (bist_apb_pslverr)
  );

  // ==========================================================================
  // CAP version mask
  // ==========================================================================

  // The mask goes by the word, whatever address was read. Each design's
  // word loses its version byte when it is a CAP word of either release
  // (0x03 or 0x04 over 0x10_400, the engine count aside).
  function automatic logic [31:0] cap_masked(input logic [31:0] word);
    logic cap_word;
    cap_word = (word[31:24] inside {8'h03, 8'h04}) && (word[23:4] == 20'h10_400);
    return {cap_word ? 8'h00 : word[31:24], word[23:0]};
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Every edge of clk and pclk is followed by one comparison 1 ps later,
  // when the zero-delay RTL has settled. The testbench drives its inputs
  // about 1 ns after an edge, and both designs see them at once.
  `define BIST_LOCKSTEP_SAME(name, self_test, reference) \
    if ((self_test) !== (reference)) begin \
      $display("LOCKSTEP ERROR at %0.3f ns after %s: %s is %h, release 1.4 has %h", \
               $realtime, edge_name, name, self_test, reference); \
      differed = 1'b1; \
      $fatal(1, "lock-step difference on %s", name); \
    end

  `define BIST_LOCKSTEP_PORT(port) \
    `BIST_LOCKSTEP_SAME(`"port`", bist_``port, port)

  `define BIST_LOCKSTEP_PIN(path, pin) \
    `BIST_LOCKSTEP_SAME(`"path.pin`", u_bist.path.pin, u_ref.path.pin)

  `define BIST_LOCKSTEP_MACRO(path) \
    `BIST_LOCKSTEP_PIN(path, A_CLK) \
    `BIST_LOCKSTEP_PIN(path, A_MEN) \
    `BIST_LOCKSTEP_PIN(path, A_WEN) \
    `BIST_LOCKSTEP_PIN(path, A_REN) \
    `BIST_LOCKSTEP_PIN(path, A_ADDR) \
    `BIST_LOCKSTEP_PIN(path, A_DIN) \
    `BIST_LOCKSTEP_PIN(path, A_DLY) \
    `BIST_LOCKSTEP_PIN(path, A_BM) \
    `BIST_LOCKSTEP_PIN(path, A_BIST_CLK) \
    `BIST_LOCKSTEP_PIN(path, A_BIST_EN) \
    `BIST_LOCKSTEP_PIN(path, A_BIST_MEN) \
    `BIST_LOCKSTEP_PIN(path, A_BIST_WEN) \
    `BIST_LOCKSTEP_PIN(path, A_BIST_REN) \
    `BIST_LOCKSTEP_PIN(path, A_BIST_ADDR) \
    `BIST_LOCKSTEP_PIN(path, A_BIST_DIN) \
    `BIST_LOCKSTEP_PIN(path, A_BIST_BM)

  longint compares;
  longint remapped;
  longint cap_words;
  logic   differed;

  task automatic compare(input string edge_name);
    compares++;

    // Output ports
    `BIST_LOCKSTEP_PORT(scan_out)
    `BIST_LOCKSTEP_PORT(smp_out_data)
    `BIST_LOCKSTEP_PORT(smp_out_valid)
    `BIST_LOCKSTEP_PORT(srf_ready)
    `BIST_LOCKSTEP_PORT(pul_data)
    `BIST_LOCKSTEP_PORT(pul_valid)
    `BIST_LOCKSTEP_PORT(law_ready)
    `BIST_LOCKSTEP_SAME("apb_prdata", cap_masked(bist_apb_prdata), cap_masked(apb_prdata))
    `BIST_LOCKSTEP_PORT(apb_pready)
    `BIST_LOCKSTEP_PORT(apb_pslverr)

    // SRAM macro inputs
    `BIST_LOCKSTEP_MACRO(u_table.strip[0].u_sram.u_macro)
    `BIST_LOCKSTEP_MACRO(u_table.strip[1].u_sram.u_macro)
    `BIST_LOCKSTEP_MACRO(u_table.strip[2].u_sram.u_macro)
    `BIST_LOCKSTEP_MACRO(u_table.strip[3].u_sram.u_macro)
    `BIST_LOCKSTEP_MACRO(u_surface.u_sram.u_macro)
    `BIST_LOCKSTEP_MACRO(u_law.u_sram.u_macro)
  endtask

  initial begin
    compares  = 0;
    remapped  = 0;
    cap_words = 0;
    differed  = 1'b0;
  end

  always @(posedge clk) begin
    #0.001;
    compare("clk rise");
  end

  always @(negedge clk) begin
    #0.001;
    compare("clk fall");
  end

  always @(posedge pclk) begin
    #0.001;
    compare("pclk rise");
  end

  always @(negedge pclk) begin
    #0.001;
    compare("pclk fall");
  end

  // Accesses moved off the self-test registers and CAP words masked
  always @(posedge pclk) begin
    if (apb_pready && in_hole) begin
      remapped++;
    end
    if (apb_pready && (cap_masked(apb_prdata) !== apb_prdata)) begin
      cap_words++;
    end
  end

  final begin
    if (!differed) begin
      $display("lockstep: %0d comparisons, %0d accesses moved to 0x068, %0d CAP words masked, no difference",
               compares, remapped, cap_words);
    end
  end

endmodule
