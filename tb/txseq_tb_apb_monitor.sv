// ----------------------------------------------------------------------------
// txseq_tb_apb_monitor.sv  APB completer protocol checks
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module txseq_tb_apb_monitor #(
  parameter int ACCESS_LIMIT = 12
) (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic [31:0] apb_prdata,
  output int          errors,
  output int          accesses,
  output int          longest
);

  longint cycle;
  int     length;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR APB, pclk cycle %0d: %s", $time, cycle, message);
    end
  endtask

  initial begin
    errors   = 0;
    accesses = 0;
    longest  = 0;
    cycle    = 0;
    length   = 0;
  end

  always @(posedge pclk) begin
    cycle <= cycle + 1;

    if (!enable) begin
      length <= 0;
    end else if (!apb_rst_n) begin
      if (apb_pready !== 1'b0) begin
        report($sformatf("pready is %b in APB reset", apb_pready));
      end
      // A setup phase may begin while the bridge is still leaving reset
      length <= apb_psel && !apb_penable ? length + 1 : 0;
    end else begin
      if ($isunknown(apb_pready)) begin
        report("pready unknown");
      end
      if (apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
        report("pready outside an access phase");
      end
      if (apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata})) begin
        report($sformatf("pslverr %b or prdata %h unknown with pready", apb_pslverr, apb_prdata));
      end

      // Access length from the setup phase
      if (apb_psel && !(apb_penable && apb_pready === 1'b1)) begin
        length <= length + 1;
        if (length == ACCESS_LIMIT) begin
          report($sformatf("access still open after %0d pclk cycles", ACCESS_LIMIT));
        end
      end else if (apb_psel) begin
        accesses <= accesses + 1;
        if (length + 1 > longest) begin
          longest <= length + 1;
        end
        length <= 0;
      end else begin
        length <= 0;
      end
    end
  end

endmodule
