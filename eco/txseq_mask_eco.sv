// ----------------------------------------------------------------------------
// txseq_mask_eco.sv  Element-mask logic added to the release 1.0 netlist
// ----------------------------------------------------------------------------

// Each port stands for a release 1.0 net that the ECO taps or feeds. The
// instance names equal those of the patched RTL, so the new registers and
// clock gates get the names that its synthesis gives them. The release
// netlist carries the law word's enable inverted into the queue and port
// registers, so the ECO takes and gives it in that polarity.
module txseq_mask_eco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // APB side of the register file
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

  // Law buffer
  input  logic        open_q,
  input  logic        fill_bank,
  input  logic        drain_bank,
  input  logic [5:0]  returned_element,
  input  logic        enable_n,
  output logic        enable_n_next
);

  logic [63:0] elem_mask;

  txseq_mask_eco_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .perform         (perform),
    .access_addr     (access_addr),
    .access_write    (access_write),
    .access_strb     (access_strb),
    .access_wdata    (access_wdata),
    .frame_busy      (frame_busy),
    .read_value      (read_value),
    .refused         (refused),
    .read_value_next (read_value_next),
    .refused_next    (refused_next),
    .cfg_elem_mask   (elem_mask)
  );

  txseq_mask_eco_law u_law (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .wr_mask          (elem_mask),
    .open_q           (open_q),
    .fill_bank        (fill_bank),
    .drain_bank       (drain_bank),
    .returned_element (returned_element),
    .enable_n         (enable_n),
    .enable_n_next    (enable_n_next)
  );

endmodule
