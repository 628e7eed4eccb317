// ----------------------------------------------------------------------------
// txseq_tb_law_monitor.sv  Pulser stream, trigger and shot framing checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module txseq_tb_law_monitor (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        enable,
  input  logic [31:0] pul_data,
  input  logic        pul_valid,
  input  logic        pul_ready,
  input  logic        shot_trigger,
  input  logic        law_ready,
  output int          errors,
  output int          shots,
  output int          words,
  output int          triggers_accepted,
  output int          triggers_ignored,
  output int          shots_lost,
  output logic        drain_active
);

  longint      cycle;
  logic [5:0]  next_element;
  logic        stalled;
  logic [31:0] stalled_data;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR pulser stream, clk cycle %0d: %s", $time, cycle, message);
    end
  endtask

  initial begin
    errors            = 0;
    shots             = 0;
    words             = 0;
    triggers_accepted = 0;
    triggers_ignored  = 0;
    shots_lost        = 0;
    drain_active      = 1'b0;
    cycle             = 0;
    next_element      = '0;
    stalled           = 1'b0;
    stalled_data      = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Ports in core reset
  // ==========================================================================

  always @(posedge clk) begin
    if (enable && !core_rst_n) begin
      if (pul_valid !== 1'b0) begin
        report($sformatf("pul_valid is %b in core reset", pul_valid));
      end
      if (law_ready !== 1'b0) begin
        report($sformatf("law_ready is %b in core reset", law_ready));
      end
    end
  end

  // ==========================================================================
  // Stream and shot rules
  // ==========================================================================

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n || !enable) begin
      if (drain_active) begin
        shots_lost <= shots_lost + 1;
      end
      drain_active <= 1'b0;
      next_element <= '0;
      stalled      <= 1'b0;
    end else begin
      if ($isunknown({pul_valid, law_ready})) begin
        report($sformatf("pul_valid %b, law_ready %b unknown", pul_valid, law_ready));
      end

      // Held word under back-pressure
      if (stalled && pul_valid !== 1'b1) begin
        report("pul_valid fell before the handshake");
      end else if (stalled && pul_data !== stalled_data) begin
        report($sformatf("pul_data changed from %h to %h before the handshake", stalled_data, pul_data));
      end

      // Law ready against a running drain
      if (drain_active && law_ready) begin
        report("law_ready is 1 while a shot drains");
      end

      // Trigger acceptance
      if (shot_trigger === 1'b1 && law_ready === 1'b1) begin
        triggers_accepted <= triggers_accepted + 1;
        drain_active      <= 1'b1;
      end else if (shot_trigger === 1'b1) begin
        triggers_ignored <= triggers_ignored + 1;
      end

      // Words of one shot
      if (pul_valid === 1'b1 && !drain_active) begin
        report($sformatf("pul_valid with no accepted trigger (pul_data %h)", pul_data));
      end
      if (pul_valid === 1'b1 && pul_ready === 1'b1) begin
        words <= words + 1;
        if (pul_data[31:25] !== 7'd0) begin
          report($sformatf("pul_data %h has reserved bits set", pul_data));
        end
        if (pul_data[21:16] !== next_element) begin
          report($sformatf("element %0d arrived where %0d was due (pul_data %h)",
                           pul_data[21:16], next_element, pul_data));
        end
        if (pul_data[24] !== (next_element == 6'd63)) begin
          report($sformatf("last is %b on word %0d of a shot (pul_data %h)",
                           pul_data[24], next_element, pul_data));
        end
        next_element <= next_element + 6'd1;
        if (next_element == 6'd63) begin
          shots        <= shots + 1;
          drain_active <= 1'b0;
        end
      end

      stalled      <= pul_valid === 1'b1 && pul_ready !== 1'b1;
      stalled_data <= pul_data;
    end
  end

endmodule
