// ----------------------------------------------------------------------------
// RM_IHPSG13_2P_256x32_c2_bm_bist.sv  Two-port surface SRAM model with a planted fault
// ----------------------------------------------------------------------------

// The kit's two-port behavioural core holds the memory, and the fault that
// +sram_fault_surface=<kind>:<p1>:<p2>[:a|:b] names is planted around it, as
// the single-port models do. Without a port field the fault sits in the
// array and both ports see it. With one, a stuck-at fault sticks that port's
// read bit, a transition fault fails that port's writes, and af and mw act
// on that port's decoder and mask. Coupling faults (cw, cb) and the bridge
// (nb) belong to the array and refuse a port field.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  localparam int WIDTH = 32;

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

  localparam int BOTH_PORTS = 0;
  localparam int PORT_A     = 1;
  localparam int PORT_B     = 2;

  // ==========================================================================
  // Fault from the plusarg
  // ==========================================================================

  string      fault_key;
  int         kind           = NONE;
  int         fault_port     = BOTH_PORTS;
  logic [7:0] fault_address  = '0;
  int         fault_bit      = 0;
  logic [7:0] alias_address  = '0;
  logic       tracks_second  = 1'b0;
  logic [7:0] second_address = '0;
  int         second_bit     = 0;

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

  initial begin : plant
    string path;
    string key;
    string text;
    string fields [$];
    int    start;
    int    first;
    int    second;
    int    port;
    bit    valid;

    // Instance key, with the underscore that the sign-off's renamed
    // netlist instance puts before the unit's name
    path = $sformatf("%m");
    key  = "";
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "u_surface." && (i == 0 || path[i - 1] inside {".", "_", "\\"}))
        key = "surface";
    fault_key = key;

    if (key != "" && $value$plusargs({"sram_fault_", key, "=%s"}, text)) begin
      start = 0;
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ":") begin
          fields.push_back((i > start) ? text.substr(start, i - 1) : "");
          start = i + 1;
        end

      valid  = (fields.size() == 3 || fields.size() == 4);
      first  = valid ? field_value(fields[1]) : -1;
      second = valid ? field_value(fields[2]) : -1;
      port   = BOTH_PORTS;
      if (fields.size() == 4)
        case (fields[3])
          "a":     port = PORT_A;
          "b":     port = PORT_B;
          default: valid = 0;
        endcase

      case (valid ? fields[0] : "")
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

      // Range of each kind's address and bit, and the kinds that refuse a port
      if (kind == NONE || first < 0 || first > 255 || second < 0 ||
          (kind == ADDRESS && (second > 255 || second == first)) ||
          (kind != ADDRESS && second >= WIDTH) ||
          (kind == WORD_COUPLING && first == 255) ||
          ((kind == BIT_COUPLING || kind == BRIDGE) && second == WIDTH - 1)) begin
        $error("%m: +sram_fault_%s=%s is not a fault of a two-port 256x%0d macro", key, text, WIDTH);
        kind = NONE;
      end else if (port != BOTH_PORTS && kind inside {WORD_COUPLING, BIT_COUPLING, BRIDGE}) begin
        $error("%m: +sram_fault_%s=%s: %s is a fault of the array and takes no port", key, text, fields[0]);
        kind = NONE;
      end else if (kind == ADDRESS) begin
        fault_port    = port;
        fault_address = 8'(first);
        alias_address = 8'(second);
        $display("%m: fault af%s, accesses to address %0d reach word %0d",
                 (port == PORT_A) ? " on port A" : (port == PORT_B) ? " on port B" : "", second, first);
      end else begin
        fault_port    = port;
        fault_address = 8'(first);
        fault_bit     = second;
        $display("%m: fault %s%s at address %0d bit %0d",
                 fields[0], (port == PORT_A) ? " on port A" : (port == PORT_B) ? " on port B" : "", first, second);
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

  wire on_a = (kind != NONE && fault_port != PORT_B);
  wire on_b = (kind != NONE && fault_port != PORT_A);

  wire [WIDTH-1:0] leak = (kind == MASK) ? (WIDTH'(1) << fault_bit) : '0;

  wire             a_alias             = (kind == ADDRESS && on_a);
  wire [7:0]       a_core_address      = (a_alias && A_ADDR == alias_address) ? fault_address : A_ADDR;
  wire [7:0]       a_core_bist_address = (a_alias && A_BIST_ADDR == alias_address) ? fault_address : A_BIST_ADDR;
  wire [WIDTH-1:0] a_core_mask         = A_BM | ((on_a && A_ADDR == fault_address) ? leak : '0);
  wire [WIDTH-1:0] a_core_bist_mask    = A_BIST_BM | ((on_a && A_BIST_ADDR == fault_address) ? leak : '0);

  wire             b_alias             = (kind == ADDRESS && on_b);
  wire [7:0]       b_core_address      = (b_alias && B_ADDR == alias_address) ? fault_address : B_ADDR;
  wire [7:0]       b_core_bist_address = (b_alias && B_BIST_ADDR == alias_address) ? fault_address : B_BIST_ADDR;
  wire [WIDTH-1:0] b_core_mask         = B_BM | ((on_b && B_ADDR == fault_address) ? leak : '0);
  wire [WIDTH-1:0] b_core_bist_mask    = B_BIST_BM | ((on_b && B_BIST_ADDR == fault_address) ? leak : '0);

  wire [WIDTH-1:0] a_core_dout;
  wire [WIDTH-1:0] b_core_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (WIDTH),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (a_core_address),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (a_core_dout),
    .A_BM        (a_core_mask),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (a_core_bist_address),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (a_core_bist_mask),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (b_core_address),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (b_core_dout),
    .B_BM        (b_core_mask),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (b_core_bist_address),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (b_core_bist_mask)
  );

  // ==========================================================================
  // Port pins as the core selects them
  // ==========================================================================

  wire             a_test    = (A_BIST_EN == 1'b1);
  wire             a_clock   = a_test ? A_BIST_CLK : A_CLK;
  wire             a_enable  = a_test ? A_BIST_MEN : A_MEN;
  wire             a_write   = a_test ? A_BIST_WEN : A_WEN;
  wire             a_read    = a_test ? A_BIST_REN : A_REN;
  wire [7:0]       a_address = a_test ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] a_data    = a_test ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] a_mask    = a_test ? A_BIST_BM : A_BM;

  wire             b_test    = (B_BIST_EN == 1'b1);
  wire             b_clock   = b_test ? B_BIST_CLK : B_CLK;
  wire             b_enable  = b_test ? B_BIST_MEN : B_MEN;
  wire             b_write   = b_test ? B_BIST_WEN : B_WEN;
  wire             b_read    = b_test ? B_BIST_REN : B_REN;
  wire [7:0]       b_address = b_test ? B_BIST_ADDR : B_ADDR;
  wire [WIDTH-1:0] b_data    = b_test ? B_BIST_DIN : B_DIN;
  wire [WIDTH-1:0] b_mask    = b_test ? B_BIST_BM : B_BM;

  // ==========================================================================
  // Faulty cells, shared by the ports
  // ==========================================================================

  // Both ports update these, each only when it writes them, as both write
  // the core's array. Writes of one cell by both ports in the same cycle
  // are a conflict here as they are in the core.
  wire tracks_first = (kind inside {NO_RISE, NO_FALL, WORD_COUPLING, BIT_COUPLING});
  wire stuck        = (kind == STUCK_0 || kind == STUCK_1);

  logic first_state  = 1'b0;
  logic second_state = 1'b0;

  // A port-confined af leaves the aliased word to the other port alone.
  // Its bits start at 0, as the faulty cells do, until that port writes them.
  logic [WIDTH-1:0] alias_written = '0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  for (genvar port = 0; port < 2; port++) begin : side
    wire             clock     = (port == 0) ? a_clock : b_clock;
    wire             enable    = (port == 0) ? a_enable : b_enable;
    wire             write     = (port == 0) ? a_write : b_write;
    wire             read      = (port == 0) ? a_read : b_read;
    wire [7:0]       address   = (port == 0) ? a_address : b_address;
    wire [WIDTH-1:0] data      = (port == 0) ? a_data : b_data;
    wire [WIDTH-1:0] mask      = (port == 0) ? a_mask : b_mask;
    wire [WIDTH-1:0] dout      = (port == 0) ? a_core_dout : b_core_dout;
    wire             acts      = (port == 0) ? on_a : on_b;
    wire             unaliased = (kind == ADDRESS && fault_port == ((port == 0) ? PORT_B : PORT_A));

    logic             bridged       = 1'b0;
    logic [WIDTH-1:0] override_mask = '0;
    logic [WIDTH-1:0] override_data = '0;
    int unsigned      access_count  = 0;

    always @(posedge clock) begin
      logic             first_next;
      logic             second_next;
      logic             written;
      logic             rises;
      logic [WIDTH-1:0] alias_next;

      first_next  = first_state;
      second_next = second_state;
      alias_next  = alias_written;
      rises       = 1'b0;

      if (enable == 1'b1)
        access_count <= access_count + 1;

      // Writes
      if (tracks_first && enable == 1'b1 && write == 1'b1) begin
        if (address == fault_address) begin
          written = mask[fault_bit] ? data[fault_bit] : first_state;
          case (kind)
            NO_RISE: first_next = acts ? written & first_state : written;
            NO_FALL: first_next = acts ? written | first_state : written;
            default: first_next = written;
          endcase
          rises = !first_state && first_next;
          first_state <= first_next;
        end
        if (tracks_second && address == second_address)
          second_next = mask[second_bit] ? data[second_bit] : second_state;
        if (tracks_second && rises)
          second_next = !second_next;
        if (tracks_second && (address == second_address || rises))
          second_state <= second_next;
      end

      if (unaliased && enable == 1'b1 && write == 1'b1 && address == alias_address) begin
        alias_next     = alias_written | mask;
        alias_written <= alias_next;
      end

      // DOUT loads on a read and on a write-through, as the core's does.
      if (enable == 1'b1 && read == 1'b1) begin
        override_mask <= '0;
        override_data <= '0;
        if (address == fault_address && (tracks_first || (stuck && acts))) begin
          override_mask[fault_bit] <= 1'b1;
          override_data[fault_bit] <= stuck ? (kind == STUCK_1) : first_next;
        end
        if (tracks_second && address == second_address) begin
          override_mask[second_bit] <= 1'b1;
          override_data[second_bit] <= second_next;
        end
        if (unaliased && address == alias_address)
          override_mask <= ~alias_next;
        bridged <= (kind == BRIDGE && address == fault_address);
      end
    end

    // Bridged bit: the last read of the faulty word gives bit p2 AND bit p2 + 1.
    wire [WIDTH-1:0] bridge_clear = bridged ? ((WIDTH'(1) << fault_bit) & ~(dout >> 1)) : '0;
    wire [WIDTH-1:0] read_data    = dout & ~bridge_clear;
    wire [WIDTH-1:0] port_dout    = (read_data & ~override_mask) | (override_data & override_mask);
  end

  assign A_DOUT = side[0].port_dout;
  assign B_DOUT = side[1].port_dout;

  // ==========================================================================
  // Access counts
  // ==========================================================================

  // Clock edges with MEN at 1 on each port, for a bench that checks a
  // stretch without any access (a scan shift)
  int unsigned access_count_a;
  int unsigned access_count_b;
  int unsigned access_count;

  assign access_count_a = side[0].access_count;
  assign access_count_b = side[1].access_count;
  assign access_count   = access_count_a + access_count_b;

endmodule
