// ----------------------------------------------------------------------------
// RM_IHPSG13_1P_256x64_c2_bm_bist.sv  Strip SRAM model with a planted fault
// ----------------------------------------------------------------------------

// The kit's behavioural core holds the memory, and the fault that
// +sram_fault_<key>=<kind>:<p1>:<p2> names for this instance (key strip0 to strip7,
// found in the instance path) is planted around it, so the core stays as
// the kit has it. Faulty cells of the kinds other than af, mw and nb are
// held here and override their DOUT bits.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int WIDTH = 64;

  localparam int NONE          = 0;
  localparam int STUCK_0       = 1;
  localparam int STUCK_1       = 2;
  localparam int NO_RISE       = 3;
  localparam int NO_FALL       = 4;
  localparam int ADDRESS       = 5;
  localparam int WORD_COUPLING = 6;
  localparam int BIT_COUPLING  = 7;
  localparam int MASK          = 8;
  localparam int BRIDGE        = 9;

  // ==========================================================================
  // Fault from the plusarg
  // ==========================================================================

  string      fault_key;
  int         kind          = NONE;
  logic [7:0] fault_address = '0;
  int         fault_bit     = 0;
  logic [7:0] alias_address = '0;
  logic       tracks_second = 1'b0;
  logic [7:0] second_address = '0;
  int         second_bit    = 0;

  function automatic int field_value(input string text);
    int value;
    value = 0;
    if (text.len() == 0 || text.len() > 5)
      return -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9")
        return -1;
      value = value * 10 + int'(text[i] - "0");
    end
    return value;
  endfunction

  // Index d of name[d], name_d_ or name\[d\] at position i of the path, or -1
  function automatic int index_at(input string path, input int i, input string name);
    string digit;
    int    after;
    after = i + name.len();
    if (after + 3 > path.len() || path.substr(i, after - 1) != name)
      return -1;
    if ((path[after] == "[" && path[after + 2] == "]") || (path[after] == "_" && path[after + 2] == "_"))
      digit = path.substr(after + 1, after + 1);
    else if (after + 5 <= path.len() && path.substr(after, after + 1) == "\\[" && path.substr(after + 3, after + 4) == "\\]")
      digit = path.substr(after + 2, after + 2);
    else
      return -1;
    return (digit[0] >= "0" && digit[0] <= "9") ? digit.atoi() : -1;
  endfunction

  initial begin : plant
    string path;
    string key;
    string text;
    string name;
    int    first_colon;
    int    second_colon;
    int    first;
    int    second;
    int    bank;
    int    strip;

    // Instance key. Bank 1 of the double-buffered table moves the strip's
    // key up by four, so a path without a bank keeps its key.
    path = $sformatf("%m");
    key  = "";
    bank = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (index_at(path, i, "bank") >= 0)
        bank = index_at(path, i, "bank");
      strip = index_at(path, i, "strip");
      if (strip >= 0 && strip <= 3)
        key = $sformatf("strip%0d", (bank == 1) ? strip + 4 : strip);
    end
    fault_key = key;

    if (key != "" && $value$plusargs({"sram_fault_", key, "=%s"}, text)) begin
      first_colon  = -1;
      second_colon = -1;
      for (int i = 0; i < text.len(); i++)
        if (text[i] == ":") begin
          if (first_colon < 0)
            first_colon = i;
          else if (second_colon < 0)
            second_colon = i;
          else
            second_colon = text.len();
        end
      if (first_colon < 1 || second_colon < 0 || second_colon >= text.len()) begin
        name   = "";
        first  = -1;
        second = -1;
      end else begin
        name   = text.substr(0, first_colon - 1);
        first  = field_value(text.substr(first_colon + 1, second_colon - 1));
        second = field_value(text.substr(second_colon + 1, text.len() - 1));
      end

      case (name)
        "sa0":   kind = STUCK_0;
        "sa1":   kind = STUCK_1;
        "tfr":   kind = NO_RISE;
        "tff":   kind = NO_FALL;
        "af":    kind = ADDRESS;
        "cw":    kind = WORD_COUPLING;
        "cb":    kind = BIT_COUPLING;
        "mw":    kind = MASK;
        "nb":    kind = BRIDGE;
        default: kind = NONE;
      endcase

      // Range of each kind's address and bit
      if (kind == NONE || first < 0 || first > 255 || second < 0 ||
          (kind == ADDRESS && (second > 255 || second == first)) ||
          (kind != ADDRESS && second >= WIDTH) ||
          (kind == WORD_COUPLING && first == 255) ||
          ((kind == BIT_COUPLING || kind == BRIDGE) && second == WIDTH - 1)) begin
        $error("%m: +sram_fault_%s=%s is not a fault of a 256x%0d macro", key, text, WIDTH);
        kind = NONE;
      end else if (kind == ADDRESS) begin
        fault_address = 8'(first);
        alias_address = 8'(second);
        $display("%m: fault af, accesses to address %0d reach word %0d", second, first);
      end else begin
        fault_address = 8'(first);
        fault_bit     = second;
        $display("%m: fault %s at address %0d bit %0d", name, first, second);
      end

      // Second faulty cell of the coupling faults
      if (kind == WORD_COUPLING) begin
        tracks_second  = 1'b1;
        second_address = 8'(first + 1);
        second_bit     = second;
      end
      if (kind == BIT_COUPLING) begin
        tracks_second  = 1'b1;
        second_address = 8'(first);
        second_bit     = second + 1;
      end
    end
  end

  // ==========================================================================
  // Core
  // ==========================================================================

  wire [7:0]       core_address      = (kind == ADDRESS && A_ADDR == alias_address) ? fault_address : A_ADDR;
  wire [7:0]       core_bist_address = (kind == ADDRESS && A_BIST_ADDR == alias_address) ? fault_address : A_BIST_ADDR;
  wire [WIDTH-1:0] leak              = (kind == MASK) ? (WIDTH'(1) << fault_bit) : '0;
  wire [WIDTH-1:0] core_mask         = A_BM | ((A_ADDR == fault_address) ? leak : '0);
  wire [WIDTH-1:0] core_bist_mask    = A_BIST_BM | ((A_BIST_ADDR == fault_address) ? leak : '0);
  wire [WIDTH-1:0] core_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_ADDR      (core_address),
    .A_DIN       (A_DIN),
    .A_BM        (core_mask),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_DOUT      (core_dout),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (core_bist_address),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (core_bist_mask),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK)
  );

  // ==========================================================================
  // Faulty cells
  // ==========================================================================

  // The port select is the core's own, so the cells follow the port that
  // the core uses.
  wire             test_port = (A_BIST_EN == 1'b1);
  wire             clock     = test_port ? A_BIST_CLK : A_CLK;
  wire             enable    = test_port ? A_BIST_MEN : A_MEN;
  wire             write     = test_port ? A_BIST_WEN : A_WEN;
  wire             read      = test_port ? A_BIST_REN : A_REN;
  wire [7:0]       address   = test_port ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data      = test_port ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] mask      = test_port ? A_BIST_BM : A_BM;

  wire tracks_first = (kind != NONE && kind != ADDRESS && kind != MASK && kind != BRIDGE);

  logic             first_state   = 1'b0;
  logic             second_state  = 1'b0;
  logic [WIDTH-1:0] override_mask = '0;
  logic [WIDTH-1:0] override_data = '0;

  always @(posedge clock) begin
    logic first_next;
    logic second_next;
    logic written;
    logic rises;

    first_next  = (kind == STUCK_1) ? 1'b1 : (kind == STUCK_0) ? 1'b0 : first_state;
    second_next = second_state;
    rises       = 1'b0;

    if (tracks_first && enable == 1'b1 && write == 1'b1) begin
      if (address == fault_address) begin
        written = mask[fault_bit] ? data[fault_bit] : first_state;
        case (kind)
          NO_RISE: first_next = written & first_state;
          NO_FALL: first_next = written | first_state;
          STUCK_0: first_next = 1'b0;
          STUCK_1: first_next = 1'b1;
          default: first_next = written;
        endcase
        rises = !first_state && first_next;
      end
      if (tracks_second && address == second_address)
        second_next = mask[second_bit] ? data[second_bit] : second_state;
      if (tracks_second && rises)
        second_next = !second_next;
    end

    // DOUT loads on a read and on a write-through, as the core's does.
    if (tracks_first && enable == 1'b1 && read == 1'b1) begin
      override_mask <= '0;
      override_data <= '0;
      if (address == fault_address) begin
        override_mask[fault_bit] <= 1'b1;
        override_data[fault_bit] <= first_next;
      end
      if (tracks_second && address == second_address) begin
        override_mask[second_bit] <= 1'b1;
        override_data[second_bit] <= second_next;
      end
    end

    first_state  <= first_next;
    second_state <= second_next;
  end

  // Bridged bit: the last read of the faulty word gives bit p2 AND bit p2 + 1.
  logic bridged = 1'b0;

  always @(posedge clock)
    if (kind == BRIDGE && enable == 1'b1 && read == 1'b1)
      bridged <= (address == fault_address);

  wire [WIDTH-1:0] bridge_clear = (kind == BRIDGE && bridged) ? ((WIDTH'(1) << fault_bit) & ~(core_dout >> 1)) : '0;
  wire [WIDTH-1:0] read_data    = core_dout & ~bridge_clear;

  assign A_DOUT = (read_data & ~override_mask) | (override_data & override_mask);

  // ==========================================================================
  // Access count
  // ==========================================================================

  // Clock edges with MEN at 1, for a bench that checks a stretch without
  // any access (a scan shift)
  int unsigned access_count = 0;

  always @(posedge clock)
    if (enable == 1'b1)
      access_count <= access_count + 1;

endmodule
