// ----------------------------------------------------------------------------
// sram_models_tb.sv  Project and kit SRAM models in lock-step
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The kit's cell wrappers come in with the prefix kit_ (checks/prefix_modules.py)
// and share the kit's behavioural cores with the project models. The project
// models sit under strip[0], bank[1].strip[2], u_law and u_surface, so
// +sram_fault_strip0, strip6, law and surface plant a fault in them.
module sram_models_tb;

  localparam int CYCLES = 20000;

  logic clock = 1'b0;
  int   cycle = 0;
  int   differences = 0;
  int   seed = 1;

  // ==========================================================================
  // Stimulus of one macro port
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
  access_t bank_pins;
  access_t law_pins;
  access_t port_a_pins;
  access_t port_b_pins;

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

  // Pins that the core takes, with the test port selected or not
  function automatic logic enabled(input access_t access);
    return access.bist_en ? access.bist_men : access.men;
  endfunction

  function automatic logic writes(input access_t access);
    return enabled(access) && (access.bist_en ? access.bist_wen : access.wen);
  endfunction

  function automatic logic [7:0] word_of(input access_t access);
    return access.bist_en ? access.bist_address : access.address;
  endfunction

  // ==========================================================================
  // Single-port pairs
  // ==========================================================================

  wire [63:0] strip_project;
  wire [63:0] strip_kit;
  wire [63:0] bank_project;
  wire [63:0] bank_kit;
  wire [31:0] law_project;
  wire [31:0] law_kit;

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

  for (genvar b = 1; b < 2; b++) begin : bank
    for (genvar k = 2; k < 3; k++) begin : strip
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK (clock), .A_MEN (bank_pins.men), .A_WEN (bank_pins.wen), .A_REN (bank_pins.ren),
        .A_ADDR (bank_pins.address), .A_DIN (bank_pins.data), .A_DLY (1'b1), .A_DOUT (bank_project),
        .A_BM (bank_pins.mask), .A_BIST_CLK (clock), .A_BIST_EN (bank_pins.bist_en),
        .A_BIST_MEN (bank_pins.bist_men), .A_BIST_WEN (bank_pins.bist_wen), .A_BIST_REN (bank_pins.bist_ren),
        .A_BIST_ADDR (bank_pins.bist_address), .A_BIST_DIN (bank_pins.bist_data), .A_BIST_BM (bank_pins.bist_mask)
      );

      kit_RM_IHPSG13_1P_256x64_c2_bm_bist u_kit (
        .A_CLK (clock), .A_MEN (bank_pins.men), .A_WEN (bank_pins.wen), .A_REN (bank_pins.ren),
        .A_ADDR (bank_pins.address), .A_DIN (bank_pins.data), .A_DLY (1'b1), .A_DOUT (bank_kit),
        .A_BM (bank_pins.mask), .A_BIST_CLK (clock), .A_BIST_EN (bank_pins.bist_en),
        .A_BIST_MEN (bank_pins.bist_men), .A_BIST_WEN (bank_pins.bist_wen), .A_BIST_REN (bank_pins.bist_ren),
        .A_BIST_ADDR (bank_pins.bist_address), .A_BIST_DIN (bank_pins.bist_data), .A_BIST_BM (bank_pins.bist_mask)
      );
    end
  end

  if (1) begin : u_law
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK (clock), .A_MEN (law_pins.men), .A_WEN (law_pins.wen), .A_REN (law_pins.ren),
      .A_ADDR (law_pins.address), .A_DIN (law_pins.data[31:0]), .A_DLY (1'b1), .A_DOUT (law_project),
      .A_BM (law_pins.mask[31:0]), .A_BIST_CLK (clock), .A_BIST_EN (law_pins.bist_en),
      .A_BIST_MEN (law_pins.bist_men), .A_BIST_WEN (law_pins.bist_wen), .A_BIST_REN (law_pins.bist_ren),
      .A_BIST_ADDR (law_pins.bist_address), .A_BIST_DIN (law_pins.bist_data[31:0]),
      .A_BIST_BM (law_pins.bist_mask[31:0])
    );

    kit_RM_IHPSG13_1P_256x32_c2_bm_bist u_kit (
      .A_CLK (clock), .A_MEN (law_pins.men), .A_WEN (law_pins.wen), .A_REN (law_pins.ren),
      .A_ADDR (law_pins.address), .A_DIN (law_pins.data[31:0]), .A_DLY (1'b1), .A_DOUT (law_kit),
      .A_BM (law_pins.mask[31:0]), .A_BIST_CLK (clock), .A_BIST_EN (law_pins.bist_en),
      .A_BIST_MEN (law_pins.bist_men), .A_BIST_WEN (law_pins.bist_wen), .A_BIST_REN (law_pins.bist_ren),
      .A_BIST_ADDR (law_pins.bist_address), .A_BIST_DIN (law_pins.bist_data[31:0]),
      .A_BIST_BM (law_pins.bist_mask[31:0])
    );
  end

  // ==========================================================================
  // Two-port pair
  // ==========================================================================

  wire [31:0] port_a_project;
  wire [31:0] port_a_kit;
  wire [31:0] port_b_project;
  wire [31:0] port_b_kit;

  if (1) begin : u_surface
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK (clock), .A_MEN (port_a_pins.men), .A_WEN (port_a_pins.wen), .A_REN (port_a_pins.ren),
      .A_ADDR (port_a_pins.address), .A_DIN (port_a_pins.data[31:0]), .A_DLY (1'b1), .A_DOUT (port_a_project),
      .A_BM (port_a_pins.mask[31:0]), .A_BIST_CLK (clock), .A_BIST_EN (port_a_pins.bist_en),
      .A_BIST_MEN (port_a_pins.bist_men), .A_BIST_WEN (port_a_pins.bist_wen), .A_BIST_REN (port_a_pins.bist_ren),
      .A_BIST_ADDR (port_a_pins.bist_address), .A_BIST_DIN (port_a_pins.bist_data[31:0]),
      .A_BIST_BM (port_a_pins.bist_mask[31:0]),
      .B_CLK (clock), .B_MEN (port_b_pins.men), .B_WEN (port_b_pins.wen), .B_REN (port_b_pins.ren),
      .B_ADDR (port_b_pins.address), .B_DIN (port_b_pins.data[31:0]), .B_DLY (1'b1), .B_DOUT (port_b_project),
      .B_BM (port_b_pins.mask[31:0]), .B_BIST_CLK (clock), .B_BIST_EN (port_b_pins.bist_en),
      .B_BIST_MEN (port_b_pins.bist_men), .B_BIST_WEN (port_b_pins.bist_wen), .B_BIST_REN (port_b_pins.bist_ren),
      .B_BIST_ADDR (port_b_pins.bist_address), .B_BIST_DIN (port_b_pins.bist_data[31:0]),
      .B_BIST_BM (port_b_pins.bist_mask[31:0])
    );

    kit_RM_IHPSG13_2P_256x32_c2_bm_bist u_kit (
      .A_CLK (clock), .A_MEN (port_a_pins.men), .A_WEN (port_a_pins.wen), .A_REN (port_a_pins.ren),
      .A_ADDR (port_a_pins.address), .A_DIN (port_a_pins.data[31:0]), .A_DLY (1'b1), .A_DOUT (port_a_kit),
      .A_BM (port_a_pins.mask[31:0]), .A_BIST_CLK (clock), .A_BIST_EN (port_a_pins.bist_en),
      .A_BIST_MEN (port_a_pins.bist_men), .A_BIST_WEN (port_a_pins.bist_wen), .A_BIST_REN (port_a_pins.bist_ren),
      .A_BIST_ADDR (port_a_pins.bist_address), .A_BIST_DIN (port_a_pins.bist_data[31:0]),
      .A_BIST_BM (port_a_pins.bist_mask[31:0]),
      .B_CLK (clock), .B_MEN (port_b_pins.men), .B_WEN (port_b_pins.wen), .B_REN (port_b_pins.ren),
      .B_ADDR (port_b_pins.address), .B_DIN (port_b_pins.data[31:0]), .B_DLY (1'b1), .B_DOUT (port_b_kit),
      .B_BM (port_b_pins.mask[31:0]), .B_BIST_CLK (clock), .B_BIST_EN (port_b_pins.bist_en),
      .B_BIST_MEN (port_b_pins.bist_men), .B_BIST_WEN (port_b_pins.bist_wen), .B_BIST_REN (port_b_pins.bist_ren),
      .B_BIST_ADDR (port_b_pins.bist_address), .B_BIST_DIN (port_b_pins.bist_data[31:0]),
      .B_BIST_BM (port_b_pins.bist_mask[31:0])
    );
  end

  // ==========================================================================
  // Instance keys
  // ==========================================================================

  // Names that the RTL, the netlist and the sign-off's renamed netlist give
  // the macros, each with the key that its fault plusarg must carry
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.strip[1].u_sram.u_macro (.A_CLK (1'b0));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_u_table.strip[3].u_sram.u_macro (.A_CLK (1'b0));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[0].strip[2].u_sram.u_macro (.A_CLK (1'b0));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank_0_.strip_3_.u_sram.u_macro (.A_CLK (1'b0));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank[1].strip[0].u_sram.u_macro (.A_CLK (1'b0));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank_1_.strip_1_.u_sram.u_macro (.A_CLK (1'b0));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_table.bank\[1\].strip\[2\].u_sram.u_macro (.A_CLK (1'b0));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_u_table.bank[1].strip[3].u_sram.u_macro (.A_CLK (1'b0));
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_u_law.u_sram.u_macro (.A_CLK (1'b0));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_u_surface.u_sram.u_macro (.A_CLK (1'b0), .B_CLK (1'b0));

  task automatic check_key(input string name, input string key, input string expected);
    if (key != expected) begin
      differences++;
      $display("sram_models: %s has key '%s', expected '%s'", name, key, expected);
    end
  endtask

  task automatic check_keys();
    check_key("strip[0]", strip[0].u_macro.fault_key, "strip0");
    check_key("bank[1].strip[2]", bank[1].strip[2].u_macro.fault_key, "strip6");
    check_key("u_law", u_law.u_macro.fault_key, "law");
    check_key("u_surface", u_surface.u_macro.fault_key, "surface");
    check_key("u_table.strip[1]", \u_table.strip[1].u_sram.u_macro .fault_key, "strip1");
    check_key("u_u_table.strip[3]", \u_u_table.strip[3].u_sram.u_macro .fault_key, "strip3");
    check_key("u_table.bank[0].strip[2]", \u_table.bank[0].strip[2].u_sram.u_macro .fault_key, "strip2");
    check_key("u_table.bank_0_.strip_3_", \u_table.bank_0_.strip_3_.u_sram.u_macro .fault_key, "strip3");
    check_key("u_table.bank[1].strip[0]", \u_table.bank[1].strip[0].u_sram.u_macro .fault_key, "strip4");
    check_key("u_table.bank_1_.strip_1_", \u_table.bank_1_.strip_1_.u_sram.u_macro .fault_key, "strip5");
    check_key("u_table.bank\\[1\\].strip\\[2\\]", \u_table.bank\[1\].strip\[2\].u_sram.u_macro .fault_key, "strip6");
    check_key("u_u_table.bank[1].strip[3]", \u_u_table.bank[1].strip[3].u_sram.u_macro .fault_key, "strip7");
    check_key("u_u_law", \u_u_law.u_sram.u_macro .fault_key, "law");
    check_key("u_u_surface", \u_u_surface.u_sram.u_macro .fault_key, "surface");
  endtask

  // ==========================================================================
  // Access counts
  // ==========================================================================

  int unsigned strip_accesses  = 0;
  int unsigned bank_accesses   = 0;
  int unsigned law_accesses    = 0;
  int unsigned port_a_accesses = 0;
  int unsigned port_b_accesses = 0;

  always @(posedge clock) begin
    strip_accesses  <= strip_accesses + enabled(strip_pins);
    bank_accesses   <= bank_accesses + enabled(bank_pins);
    law_accesses    <= law_accesses + enabled(law_pins);
    port_a_accesses <= port_a_accesses + enabled(port_a_pins);
    port_b_accesses <= port_b_accesses + enabled(port_b_pins);
  end

  task automatic check_count(input string name, input int unsigned count, input int unsigned expected);
    if (count != expected) begin
      differences++;
      $display("sram_models: %s access count %0d, expected %0d", name, count, expected);
    end
  endtask

  task automatic check_counts();
    check_count("strip", strip[0].u_macro.access_count, strip_accesses);
    check_count("bank", bank[1].strip[2].u_macro.access_count, bank_accesses);
    check_count("law", u_law.u_macro.access_count, law_accesses);
    check_count("surface port A", u_surface.u_macro.access_count_a, port_a_accesses);
    check_count("surface port B", u_surface.u_macro.access_count_b, port_b_accesses);
    check_count("surface", u_surface.u_macro.access_count, port_a_accesses + port_b_accesses);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  always #5 clock = ~clock;

  int strip_differences  = 0;
  int bank_differences   = 0;
  int law_differences    = 0;
  int port_a_differences = 0;
  int port_b_differences = 0;

  task automatic compare_port(input string name, input logic [63:0] project, input logic [63:0] kit,
                              inout int count);
    if (project !== kit) begin
      count++;
      differences++;
      if (differences <= 5)
        $display("sram_models: cycle %0d %s DOUT %h, kit %h", cycle, name, project, kit);
    end
  endtask

  task automatic compare();
    compare_port("strip", strip_project, strip_kit, strip_differences);
    compare_port("bank", bank_project, bank_kit, bank_differences);
    compare_port("law", {32'h0, law_project}, {32'h0, law_kit}, law_differences);
    compare_port("surface port A", {32'h0, port_a_project}, {32'h0, port_a_kit}, port_a_differences);
    compare_port("surface port B", {32'h0, port_b_project}, {32'h0, port_b_kit}, port_b_differences);
  endtask

  // Both ports writing one word in one cycle is a conflict in the kit's
  // core, so port B moves to the next word.
  task automatic separate_ports();
    if (writes(port_a_pins) && writes(port_b_pins) && word_of(port_a_pins) == word_of(port_b_pins)) begin
      if (port_b_pins.bist_en)
        port_b_pins.bist_address ^= 8'h01;
      else
        port_b_pins.address ^= 8'h01;
    end
  endtask

  initial begin
    logic bist_en;
    logic bist_en_b;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    strip_pins  = '0;
    bank_pins   = '0;
    law_pins    = '0;
    port_a_pins = '0;
    port_b_pins = '0;
    bist_en     = 1'b0;
    bist_en_b   = 1'b0;

    #1;
    check_keys();

    // Every word written once through the function ports, port B reading
    for (int address = 0; address < 256; address++) begin
      @(negedge clock);
      compare();
      strip_pins  = fill_access(address);
      bank_pins   = fill_access(address);
      law_pins    = fill_access(address);
      port_a_pins = fill_access(address);
      port_b_pins = '0;
      cycle++;
    end

    // Random accesses with write-through; the test ports take over in
    // stretches of 32 cycles, switched while the clock is low.
    for (int step = 0; step < CYCLES; step++) begin
      @(negedge clock);
      compare();
      if (step % 32 == 0) begin
        bist_en   = ($urandom_range(0, 7) == 0);
        bist_en_b = ($urandom_range(0, 7) == 0);
      end
      strip_pins  = random_access(bist_en);
      bank_pins   = random_access(bist_en);
      law_pins    = random_access(bist_en);
      port_a_pins = random_access(bist_en);
      port_b_pins = random_access(bist_en_b);
      separate_ports();
      cycle++;
    end
    @(negedge clock);
    compare();
    check_counts();

    $display("sram_models: %0d cycles, %0d DOUT differences", cycle, differences);
    $display("sram_models: differences strip %0d bank %0d law %0d surface_a %0d surface_b %0d",
             strip_differences, bank_differences, law_differences, port_a_differences, port_b_differences);
    if (differences == 0)
      $display("SRAM MODELS PASS");
    else
      $display("SRAM MODELS FAIL");
    $finish;
  end

endmodule
