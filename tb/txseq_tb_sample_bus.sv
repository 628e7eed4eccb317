// ----------------------------------------------------------------------------
// txseq_tb_sample_bus.sv  Sample bus traffic and pass-through checker
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module txseq_tb_sample_bus (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         enable,
  input  logic [63:0]  seed,
  output logic [191:0] in_data,
  output logic         in_valid,
  input  logic [191:0] out_data,
  input  logic         out_valid,
  output int           errors,
  output int           transfers,
  output int           dropped
);

  logic [63:0]  random_state;
  int           burst_left;
  int           burst_percent;
  longint       cycle;

  logic         stage1_valid;
  logic         stage2_valid;
  logic [191:0] stage1_data;
  logic [191:0] expected_data;
  logic         expected_known;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic logic [191:0] random_word();
    logic [191:0] word;
    for (int i = 0; i < 6; i++) begin
      word[32*i +: 32] = next_random();
    end
    return word;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR sample bus, clk cycle %0d: %s", $time, cycle, message);
    end
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  initial begin
    random_state   = seed ^ 64'h5A3C_96E1_0F87_1D2B;
    errors         = 0;
    transfers      = 0;
    dropped        = 0;
    cycle          = 0;
    burst_left     = 0;
    burst_percent  = 100;
    in_valid       = 1'b0;
    in_data        = random_word();
    stage1_valid   = 1'b0;
    stage2_valid   = 1'b0;
    stage1_data    = '0;
    expected_data  = '0;
    expected_known = 1'b0;
  end

  // Bursts alternate between back-to-back, gapped and silent stretches.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (burst_left == 0) begin
      case (next_random() % 6)
        0, 1:    burst_percent = 100;
        2:       burst_percent = 50;
        3:       burst_percent = 25;
        4:       burst_percent = 5;
        default: burst_percent = 0;
      endcase
      burst_left = 8 + int'(next_random() % 72);
    end
    burst_left = burst_left - 1;
    in_valid <= (next_random() % 100) < burst_percent;
    in_data  <= random_word();
  end

  // ==========================================================================
  // Expected pipe
  // ==========================================================================

  always @(posedge clk) begin
    if (!enable) begin
    end else if (!core_rst_n) begin
      if (out_valid !== 1'b0) begin
        report($sformatf("smp_out_valid is %b in core reset", out_valid));
      end
    end else begin
      if (out_valid !== stage2_valid) begin
        report($sformatf("smp_out_valid is %b, expected %b", out_valid, stage2_valid));
      end
      if (expected_known && out_data !== expected_data) begin
        report($sformatf("smp_out_data is %h, expected %h", out_data, expected_data));
      end
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dropped      <= dropped + int'(stage1_valid) + int'(stage2_valid);
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_data  <= in_data;
      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        expected_data  <= stage1_data;
        expected_known <= enable;
      end
      if (in_valid) begin
        transfers <= transfers + 1;
      end
    end
  end

endmodule
