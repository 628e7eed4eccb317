// ----------------------------------------------------------------------------
// sram_models_tb.sv  Project and kit SRAM models in lock-step
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The kit's cell wrappers come in with the prefix kit_ (checks/prefix_modules.py)
// and share the kit's behavioural core with the project models. The project
// models sit under strip[0] and u_surface, so +sram_fault_strip0 and
// +sram_fault_surface plant a fault in them.
module sram_models_tb;

  localparam int CYCLES = 20000;

  logic clock = 1'b0;
  int   cycle = 0;
  int   differences = 0;
  int   seed = 1;

  // ==========================================================================
  // Stimulus of one macro pair
  // ==========================================================================

  typedef struct packed {
    logic        bist_en;
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_address;
    logic [63:0] bist_data;
    logic [63:0] bist_mask;
  } access_t;

  access_t strip_pins;
  access_t surface_pins;

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Half the accesses stay in the first eight words, so that a planted
  // fault there is reached often.
  function automatic logic [7:0] random_address();
    return ($urandom_range(0, 1) == 0) ? 8'($urandom_range(0, 255)) : 8'($urandom_range(0, 7));
  endfunction

  function automatic logic [63:0] random_mask();
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return '1;
      4, 5, 6:    return random_word();
      7:          return 64'h5555_5555_5555_5555;
      8:          return 64'hAAAA_AAAA_AAAA_AAAA;
      default:    return '0;
    endcase
  endfunction

  function automatic access_t random_access(input logic bist_en);
    access_t access;
    access.bist_en      = bist_en;
    access.men          = ($urandom_range(0, 9) != 0);
    access.wen          = 1'($urandom_range(0, 1));
    access.ren          = 1'($urandom_range(0, 1));
    access.address      = random_address();
    access.data         = random_word();
    access.mask         = random_mask();
    access.bist_men     = ($urandom_range(0, 9) != 0);
    access.bist_wen     = 1'($urandom_range(0, 1));
    access.bist_ren     = 1'($urandom_range(0, 1));
    access.bist_address = random_address();
    access.bist_data    = random_word();
    access.bist_mask    = random_mask();
    return access;
  endfunction

  function automatic access_t fill_access(input int address);
    access_t access;
    access         = '0;
    access.men     = 1'b1;
    access.wen     = 1'b1;
    access.address = 8'(address);
    access.data    = random_word();
    access.mask    = '1;
    return access;
  endfunction

  // ==========================================================================
  // Models
  // ==========================================================================

  wire [63:0] strip_project;
  wire [63:0] strip_kit;
  wire [31:0] surface_project;
  wire [31:0] surface_kit;

  for (genvar k = 0; k < 1; k++) begin : strip
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK (clock), .A_MEN (strip_pins.men), .A_WEN (strip_pins.wen), .A_REN (strip_pins.ren),
      .A_ADDR (strip_pins.address), .A_DIN (strip_pins.data), .A_DLY (1'b1), .A_DOUT (strip_project),
      .A_BM (strip_pins.mask), .A_BIST_CLK (clock), .A_BIST_EN (strip_pins.bist_en),
      .A_BIST_MEN (strip_pins.bist_men), .A_BIST_WEN (strip_pins.bist_wen), .A_BIST_REN (strip_pins.bist_ren),
      .A_BIST_ADDR (strip_pins.bist_address), .A_BIST_DIN (strip_pins.bist_data), .A_BIST_BM (strip_pins.bist_mask)
    );

    kit_RM_IHPSG13_1P_256x64_c2_bm_bist u_kit (
      .A_CLK (clock), .A_MEN (strip_pins.men), .A_WEN (strip_pins.wen), .A_REN (strip_pins.ren),
      .A_ADDR (strip_pins.address), .A_DIN (strip_pins.data), .A_DLY (1'b1), .A_DOUT (strip_kit),
      .A_BM (strip_pins.mask), .A_BIST_CLK (clock), .A_BIST_EN (strip_pins.bist_en),
      .A_BIST_MEN (strip_pins.bist_men), .A_BIST_WEN (strip_pins.bist_wen), .A_BIST_REN (strip_pins.bist_ren),
      .A_BIST_ADDR (strip_pins.bist_address), .A_BIST_DIN (strip_pins.bist_data), .A_BIST_BM (strip_pins.bist_mask)
    );
  end

  if (1) begin : u_surface
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK (clock), .A_MEN (surface_pins.men), .A_WEN (surface_pins.wen), .A_REN (surface_pins.ren),
      .A_ADDR (surface_pins.address), .A_DIN (surface_pins.data[31:0]), .A_DLY (1'b1), .A_DOUT (surface_project),
      .A_BM (surface_pins.mask[31:0]), .A_BIST_CLK (clock), .A_BIST_EN (surface_pins.bist_en),
      .A_BIST_MEN (surface_pins.bist_men), .A_BIST_WEN (surface_pins.bist_wen), .A_BIST_REN (surface_pins.bist_ren),
      .A_BIST_ADDR (surface_pins.bist_address), .A_BIST_DIN (surface_pins.bist_data[31:0]),
      .A_BIST_BM (surface_pins.bist_mask[31:0])
    );

    kit_RM_IHPSG13_1P_256x32_c2_bm_bist u_kit (
      .A_CLK (clock), .A_MEN (surface_pins.men), .A_WEN (surface_pins.wen), .A_REN (surface_pins.ren),
      .A_ADDR (surface_pins.address), .A_DIN (surface_pins.data[31:0]), .A_DLY (1'b1), .A_DOUT (surface_kit),
      .A_BM (surface_pins.mask[31:0]), .A_BIST_CLK (clock), .A_BIST_EN (surface_pins.bist_en),
      .A_BIST_MEN (surface_pins.bist_men), .A_BIST_WEN (surface_pins.bist_wen), .A_BIST_REN (surface_pins.bist_ren),
      .A_BIST_ADDR (surface_pins.bist_address), .A_BIST_DIN (surface_pins.bist_data[31:0]),
      .A_BIST_BM (surface_pins.bist_mask[31:0])
    );
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  always #5 clock = ~clock;

  task automatic compare();
    if (strip_project !== strip_kit) begin
      differences++;
      if (differences <= 5)
        $display("sram_models: cycle %0d strip DOUT %h, kit %h", cycle, strip_project, strip_kit);
    end
    if (surface_project !== surface_kit) begin
      differences++;
      if (differences <= 5)
        $display("sram_models: cycle %0d surface DOUT %h, kit %h", cycle, surface_project, surface_kit);
    end
  endtask

  initial begin
    logic bist_en;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    strip_pins   = '0;
    surface_pins = '0;
    bist_en      = 1'b0;

    // Every word written once through the function port
    for (int address = 0; address < 256; address++) begin
      @(negedge clock);
      compare();
      strip_pins   = fill_access(address);
      surface_pins = fill_access(address);
      cycle++;
    end

    // Random accesses with write-through; the test port takes over in
    // stretches of 32 cycles, switched while the clock is low.
    for (int step = 0; step < CYCLES; step++) begin
      @(negedge clock);
      compare();
      if (step % 32 == 0)
        bist_en = ($urandom_range(0, 7) == 0);
      strip_pins   = random_access(bist_en);
      surface_pins = random_access(bist_en);
      cycle++;
    end
    @(negedge clock);
    compare();

    $display("sram_models: %0d cycles, %0d DOUT differences", cycle, differences);
    if (differences == 0)
      $display("SRAM MODELS PASS");
    else
      $display("SRAM MODELS FAIL");
    $finish;
  end

endmodule
