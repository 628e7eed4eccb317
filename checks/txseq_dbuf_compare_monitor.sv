// ----------------------------------------------------------------------------
// txseq_dbuf_compare_monitor.sv  Trace of law words, samples and APB reads
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into txseq, so that the same monitor records either release under
// the same testbench. Each line of the trace file names one event:
//   L cycle word                     law word taken on pul_* (pul_valid and pul_ready)
//   S cycle word                     sample-bus word on smp_out_*
//   R cycle pclk_cycle addr data err APB read completion
//   F cycle                          frame start accepted (CTRL bit 0 written without error)
//   C cycle level                    rst_n edge
//   T cycle level                    scan_en edge
//   E cycle end|cut errors           close of the run
// A cycle is the count of clk rising edges from time 0 before the event.
module txseq_dbuf_compare_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         scan_en,
  input logic [191:0] smp_out_data,
  input logic         smp_out_valid,
  input logic [31:0]  pul_data,
  input logic         pul_valid,
  input logic         pul_ready,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [3:0]   apb_pstrb,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  int     trace;
  longint cycle;
  longint pclk_cycle;

  initial begin
    string path;
    cycle      = 0;
    pclk_cycle = 0;
    if (!$value$plusargs("compare_trace=%s", path)) begin
      $fatal(1, "compare monitor: no +compare_trace=FILE");
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "compare monitor: cannot write %s", path);
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always @(posedge clk) begin
    if (pul_valid && pul_ready) begin
      $fwrite(trace, "L %0d %h\n", cycle, pul_data);
    end
    if (smp_out_valid) begin
      $fwrite(trace, "S %0d %h\n", cycle, smp_out_data);
    end
    cycle = cycle + 1;
  end

  localparam logic [9:0] CTRL_WORD = 10'h001;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready && !apb_pwrite) begin
      $fwrite(trace, "R %0d %0d %h %h %0d\n", cycle, pclk_cycle, apb_paddr, apb_prdata, apb_pslverr);
    end
    if (apb_psel && apb_penable && apb_pready && apb_pwrite && !apb_pslverr &&
        apb_paddr[11:2] == CTRL_WORD && apb_pstrb[0] && apb_pwdata[0]) begin
      $fwrite(trace, "F %0d\n", cycle);
    end
    pclk_cycle = pclk_cycle + 1;
  end

  always @(rst_n) begin
    $fwrite(trace, "C %0d %0d\n", cycle, rst_n);
  end

  always @(scan_en) begin
    $fwrite(trace, "T %0d %0d\n", cycle, scan_en);
  end

  // ==========================================================================
  // Close
  // ==========================================================================

  // The testbench's stuck-wait aborts and its watchdog log one error and
  // finish at once, while its normal close follows 20 idle clk cycles. Its
  // error count is therefore taken on every falling clk edge, and a run
  // whose count has moved since then is marked cut, so that a truncated
  // trace is never compared.
  int errors_seen;
  initial errors_seen = 0;

  always @(negedge clk) begin
    errors_seen = txseq_tb.errors;
  end

  final begin
    $fwrite(trace, "E %0d %s %0d\n", cycle, (txseq_tb.errors != errors_seen) ? "cut" : "end", txseq_tb.errors);
    $fclose(trace);
  end

endmodule

bind txseq txseq_dbuf_compare_monitor u_compare_monitor (.*);
