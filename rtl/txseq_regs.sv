// ----------------------------------------------------------------------------
// txseq_regs.sv  Register file and core side of the APB crossing
// ----------------------------------------------------------------------------

module txseq_regs
  import txseq_pkg::*;
#(
  parameter int COUPLANT_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_req,
  input  logic [11:2] apb_addr,
  input  logic        apb_write,
  input  logic [3:0]  apb_strb,
  input  logic [31:0] apb_wdata,
  output logic        apb_ack,
  output logic [31:0] apb_rdata,
  output logic        apb_err,
  output logic [1:0]  cfg_mode,
  output logic [23:0] cfg_elem_x0,
  output logic [23:0] cfg_elem_z0,
  output logic [23:0] cfg_elem_dx,
  output logic [23:0] cfg_elem_dz,
  output logic [23:0] cfg_foc_x0,
  output logic [23:0] cfg_foc_z0,
  output logic [23:0] cfg_foc_dx,
  output logic [23:0] cfg_foc_dz,
  output logic [7:0]  cfg_foc_nx,
  output logic [7:0]  cfg_foc_nz,
  output logic [15:0] cfg_slow_couplant,
  output logic [15:0] cfg_slow_part,
  output logic [15:0] cfg_win_base,
  output logic [15:0] cfg_win_step,
  output logic        frame_start,
  input  logic        frame_busy,
  input  logic        law_ready,
  input  logic        drain_busy,
  input  logic        srf_valid,
  input  logic        srf_loading,
  input  logic [8:0]  srf_count,
  input  logic        srf_overflow,
  input  logic        trigger_error,
  input  logic [15:0] load_cycles
);

  // Word addresses
  localparam logic [9:0] ADDR_CAP         = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_LOAD_CYCLES = 10'h003;
  localparam logic [9:0] ADDR_MODE        = 10'h004;
  localparam logic [9:0] ADDR_POSITION    = 10'h005;
  localparam logic [9:0] ADDR_FOC_N       = 10'h00D;
  localparam logic [9:0] ADDR_SLOWNESS    = 10'h00E;
  localparam logic [9:0] ADDR_WINDOW      = 10'h00F;

  localparam logic [31:0] CAP_VALUE = {8'h01, 8'd16, 8'd64, 4'd0, 4'(COUPLANT_ENGINES)};

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  logic req_sync;
  logic capture;
  logic perform;
  logic perform_q;

  txseq_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_req),
    .q     (req_sync)
  );

  // One cycle copies the held fields, the next performs the access and
  // raises ack. ack falls once req is seen low.
  assign capture = req_sync && !apb_ack && !perform_q;
  assign perform = perform_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perform_q <= 1'b0;
      apb_ack   <= 1'b0;
    end else begin
      perform_q <= capture;
      if (perform) begin
        apb_ack <= 1'b1;
      end else if (!req_sync) begin
        apb_ack <= 1'b0;
      end
    end
  end

  // Copied request
  logic        capture_clk;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [3:0]  access_strb;
  logic [31:0] access_wdata;

  txseq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_addr  <= apb_addr;
    access_write <= apb_write;
    access_strb  <= apb_strb;
    access_wdata <= apb_wdata;
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic        mapped;
  logic [3:0]  index;
  logic        is_cfg;
  logic        write_access;
  logic        cfg_write;
  logic        mode_refused;
  logic        start_requested;
  logic        start_allowed;
  logic        clear_trigger_error;
  logic        clear_srf_overflow;

  assign mapped       = (access_addr[9:4] == 6'd0);
  assign index        = access_addr[3:0];
  assign is_cfg       = mapped && (index >= ADDR_MODE[3:0]);
  assign write_access = perform && access_write;

  assign mode_refused    = (index == ADDR_MODE[3:0]) && access_strb[0] && (access_wdata[1:0] == 2'd3);
  assign cfg_write       = write_access && is_cfg && !frame_busy && !mode_refused;
  assign start_requested = access_strb[0] && access_wdata[0];
  assign start_allowed   = !frame_busy && ((cfg_mode != MODE_FOCAL) || (srf_valid && !srf_loading));

  assign clear_trigger_error = write_access && mapped && (index == ADDR_STATUS[3:0])
                               && access_strb[0] && access_wdata[5];
  assign clear_srf_overflow  = write_access && mapped && (index == ADDR_STATUS[3:0])
                               && access_strb[0] && access_wdata[6];

  // Write refusals
  logic refused;

  always_comb begin
    refused = 1'b0;
    if (!mapped) begin
      refused = 1'b1;
    end else if (access_write) begin
      case (index)
        ADDR_CAP[3:0]:         refused = 1'b1;
        ADDR_CTRL[3:0]:        refused = start_requested && !start_allowed;
        ADDR_STATUS[3:0]:      refused = 1'b0;
        ADDR_LOAD_CYCLES[3:0]: refused = 1'b1;
        default:               refused = frame_busy || mode_refused;
      endcase
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [3:0] strobes);
    for (int i = 0; i < 4; i++) begin
      if (strobes[i]) begin
        old_value[8*i +: 8] = new_value[8*i +: 8];
      end
    end
    return old_value;
  endfunction

  // Each register loads through its own clock gate, opened by its write.
  logic [15:4] reg_clk;

  for (genvar i = 4; i < 16; i++) begin : cfg_gate
    txseq_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_write && (index == 4'(i))),
      .test_enable (scan_en),
      .gclk        (reg_clk[i])
    );
  end

  // Mode
  always_ff @(posedge reg_clk[ADDR_MODE] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mode <= 2'd0;
    end else if (access_strb[0]) begin
      cfg_mode <= access_wdata[1:0];
    end
  end

  // Element and focal positions
  logic [23:0] position [8];

  for (genvar i = 0; i < 8; i++) begin : position_reg
    logic [23:0] value;

    always_ff @(posedge reg_clk[ADDR_POSITION + i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= 24'd0;
      end else begin
        value <= 24'(merge({8'd0, value}, access_wdata, {1'b0, access_strb[2:0]}));
      end
    end

    assign position[i] = value;
  end

  assign cfg_elem_x0 = position[0];
  assign cfg_elem_z0 = position[1];
  assign cfg_elem_dx = position[2];
  assign cfg_elem_dz = position[3];
  assign cfg_foc_x0  = position[4];
  assign cfg_foc_z0  = position[5];
  assign cfg_foc_dx  = position[6];
  assign cfg_foc_dz  = position[7];

  // Focal grid
  always_ff @(posedge reg_clk[ADDR_FOC_N] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_foc_nz <= 8'd0;
      cfg_foc_nx <= 8'd0;
    end else begin
      {cfg_foc_nz, cfg_foc_nx} <= 16'(merge({16'd0, cfg_foc_nz, cfg_foc_nx}, access_wdata,
                                             {2'b00, access_strb[1:0]}));
    end
  end

  // Slowness
  always_ff @(posedge reg_clk[ADDR_SLOWNESS] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_slow_part     <= 16'd0;
      cfg_slow_couplant <= 16'd0;
    end else begin
      {cfg_slow_part, cfg_slow_couplant} <= merge({cfg_slow_part, cfg_slow_couplant}, access_wdata,
                                                  access_strb);
    end
  end

  // Window
  always_ff @(posedge reg_clk[ADDR_WINDOW] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_win_step <= 16'd0;
      cfg_win_base <= 16'd0;
    end else begin
      {cfg_win_step, cfg_win_base} <= merge({cfg_win_step, cfg_win_base}, access_wdata, access_strb);
    end
  end

  // ==========================================================================
  // Frame start and status flags
  // ==========================================================================

  // The start pulse leaves in the cycle that performs the write, not from a
  // register, so busy rises and srf_ready falls in the next cycle and a
  // surface point offered then cannot slip in behind an accepted start.
  assign frame_start = write_access && mapped && (index == ADDR_CTRL[3:0]) && start_requested && start_allowed;

  logic sticky_trigger_error;
  logic sticky_srf_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_trigger_error <= 1'b0;
      sticky_srf_overflow  <= 1'b0;
    end else begin
      sticky_trigger_error <= trigger_error || (sticky_trigger_error && !clear_trigger_error);
      sticky_srf_overflow  <= srf_overflow || (sticky_srf_overflow && !clear_srf_overflow);
    end
  end

  // ==========================================================================
  // Read data and response
  // ==========================================================================

  logic [31:0] status_value;
  logic [31:0] read_value;

  assign status_value = {7'd0, srf_count, 9'd0, sticky_srf_overflow, sticky_trigger_error,
                         srf_loading, srf_valid, drain_busy, law_ready, frame_busy};

  always_comb begin
    read_value = 32'd0;
    if (mapped && !access_write) begin
      case (index)
        ADDR_CAP[3:0]:         read_value = CAP_VALUE;
        ADDR_STATUS[3:0]:      read_value = status_value;
        ADDR_LOAD_CYCLES[3:0]: read_value = {16'd0, load_cycles};
        ADDR_MODE[3:0]:        read_value = {30'd0, cfg_mode};
        ADDR_FOC_N[3:0]:       read_value = {16'd0, cfg_foc_nz, cfg_foc_nx};
        ADDR_SLOWNESS[3:0]:    read_value = {cfg_slow_part, cfg_slow_couplant};
        ADDR_WINDOW[3:0]:      read_value = {cfg_win_step, cfg_win_base};
        ADDR_CTRL[3:0]:        read_value = 32'd0;
        default:               read_value = {8'd0, position[3'(index - ADDR_POSITION[3:0])]};
      endcase
    end
  end

  // Held response
  logic result_clk;

  txseq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    apb_rdata <= read_value;
    apb_err   <= refused;
  end

endmodule
