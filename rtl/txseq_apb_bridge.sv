// ----------------------------------------------------------------------------
// txseq_apb_bridge.sv  APB slave and request side of the crossing
// ----------------------------------------------------------------------------

module txseq_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  // A transfer is recognized from psel alone and closed by the registered
  // pready, so penable and the byte offset are never needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [3:0]  apb_pstrb,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [11:2] addr,
  output logic        write,
  output logic [3:0]  strb,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        err,
  input  logic        core_rst_n
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic ack_sync;
  logic core_up;
  logic core_in_reset;

  txseq_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_sync)
  );

  txseq_sync u_core_rst_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_rst_n),
    .q     (core_up)
  );

  assign core_in_reset = !core_up;

  // The core-in-reset flag reads set until its synchronizer has sampled
  // the core twice after an APB reset. Transfers wait out those two cycles
  // so that one begun just after an APB reset alone is not refused.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  logic pending;
  logic start;
  logic refuse_now;
  logic answered;

  // The cycle in which pready is 1 still shows the finishing transfer.
  assign pending = apb_psel && !apb_pready && settled;

  // No request is raised while the core is in reset, so a core leaving
  // reset never sees one that the bridge has already refused.
  assign refuse_now = !req && pending && core_in_reset;
  assign start      = !req && pending && !core_in_reset && !ack_sync;
  assign answered   = req && (ack_sync || core_in_reset);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (answered) begin
        req <= 1'b0;
      end
      apb_pready  <= refuse_now || answered;
      apb_pslverr <= refuse_now || (answered && (err || core_in_reset));
    end
  end

  // Held request fields
  always_ff @(posedge pclk) begin
    if (start) begin
      addr  <= apb_paddr[11:2];
      write <= apb_pwrite;
      strb  <= apb_pstrb;
      wdata <= apb_pwdata;
    end
  end

  // Read data
  always_ff @(posedge pclk) begin
    if (refuse_now || answered) begin
      apb_prdata <= (answered && !core_in_reset) ? rdata : 32'd0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  pready_one_cycle : assert property (@(posedge pclk) disable iff (!presetn)
    apb_pready |=> !apb_pready);
  /* verilator lint_on SYNCASYNCNET */

endmodule
