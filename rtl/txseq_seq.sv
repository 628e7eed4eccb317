// ----------------------------------------------------------------------------
// txseq_seq.sv  Frame sequencer, distance engines and law writer
// ----------------------------------------------------------------------------

module txseq_seq
  import txseq_pkg::*;
#(
  parameter int COUPLANT_ENGINES = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [1:0]        cfg_mode,
  input  logic [23:0]       cfg_elem_x0,
  input  logic [23:0]       cfg_elem_z0,
  input  logic [23:0]       cfg_elem_dx,
  input  logic [23:0]       cfg_elem_dz,
  input  logic [23:0]       cfg_foc_x0,
  input  logic [23:0]       cfg_foc_z0,
  input  logic [23:0]       cfg_foc_dx,
  input  logic [23:0]       cfg_foc_dz,
  input  logic [7:0]        cfg_foc_nx,
  input  logic [7:0]        cfg_foc_nz,
  input  logic [15:0]       cfg_slow_couplant,
  input  logic [15:0]       cfg_slow_part,
  input  logic [15:0]       cfg_win_base,
  input  logic [15:0]       cfg_win_step,
  input  logic [8:0]        srf_count,

  input  logic              frame_start,
  output logic              frame_busy,
  output logic [15:0]       load_cycles,

  output logic              couplant_fetch_valid,
  output logic [7:0]        couplant_fetch_index,
  output logic [1:0]        couplant_fetch_tag,
  input  logic              couplant_point_valid,
  input  logic [1:0]        couplant_point_tag,
  output logic              part_fetch_valid,
  output logic [7:0]        part_fetch_index,
  output logic [5:0]        part_fetch_tag,
  input  logic              part_fetch_grant,
  input  logic              part_point_valid,
  input  logic [5:0]        part_point_tag,
  input  logic [31:0]       point,

  output logic [3:0]        table_wr_valid,
  output logic [3:0][7:0]   table_wr_addr,
  output logic [3:0][1:0]   table_wr_lane,
  output logic [3:0][15:0]  table_wr_time,
  output logic              table_rd_valid,
  output logic [7:0]        table_rd_addr,
  output logic [12:0]       table_rd_tag,

  output logic              fill_valid,
  output logic [5:0]        fill_entry,
  output logic [15:0]       fill_time,

  input  logic              min_valid,
  input  logic [5:0]        min_element,
  input  logic [16:0]       min_time,

  input  logic              law_bank_free,
  output logic              law_open,
  output logic [1:0]        law_mode,
  output logic              law_valid,
  output logic [5:0]        law_element,
  output logic [16:0]       law_time,
  output logic              law_close
);

  localparam int N = COUPLANT_ENGINES;

  // Compare counts at which the next column and point are prepared. The
  // load of the next column starts so that its first table write reaches
  // the strip pins one cycle after the last compare read (issue 255, pins
  // 256). The fill of the next point starts so that entry k is written no
  // earlier than the lane reads element 63, beat k/16 (issue 252 + k/16,
  // lane stage three cycles later).
  localparam int LOAD_COUNT   = 247 - DIST_LATENCY;
  localparam int FILL_COUNT   = 250 - DIST_LATENCY;
  localparam int COLUMN_COUNT = LOAD_COUNT - 8;

  if (N < 1 || N > 3) begin : engines_check
    $fatal(1, "txseq_seq: COUPLANT_ENGINES must be 1 to 3");
  end

  // ==========================================================================
  // Frame control
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    FOCAL,
    HADAMARD_WAIT,
    HADAMARD_RUN,
    FMC
  } frame_state_t;

  frame_state_t state;
  logic [1:0]   mode;
  logic [2:0]   setup_count;
  logic         pending;
  logic         bank_ready;
  logic         focal;
  logic         hadamard;

  logic         load_go;
  logic         fill_go;
  logic         column_step;
  logic         row_step;
  logic         row_reset;
  logic         compare_start;
  logic         compare_end;
  logic         last_point;
  logic         last_row;

  logic         compare_running;
  logic [7:0]   compare_count;
  logic [7:0]   point_column;
  logic [7:0]   point_row;
  logic         table_loaded;
  logic         fill_done;

  assign focal    = (mode == MODE_FOCAL);
  assign hadamard = (mode == MODE_HADAMARD);

  assign last_row   = (point_row == cfg_foc_nz);
  assign last_point = last_row && (point_column == cfg_foc_nx);

  assign compare_start = (state == FOCAL) && pending && !compare_running &&
                         table_loaded && fill_done && bank_ready;
  assign compare_end   = compare_running && (compare_count == 8'd255);

  always_comb begin
    load_go     = 1'b0;
    fill_go     = 1'b0;
    column_step = 1'b0;
    row_step    = 1'b0;
    row_reset   = 1'b0;

    case (state)
      SETUP: begin
        if (setup_count == 3'd0 && focal) begin
          load_go = 1'b1;
          fill_go = 1'b1;
        end
      end
      FOCAL: begin
        if (compare_running && last_row && !last_point) begin
          column_step = (compare_count == 8'(COLUMN_COUNT));
          load_go     = (compare_count == 8'(LOAD_COUNT));
        end
        if (compare_running && !last_point && compare_count == 8'(FILL_COUNT)) begin
          fill_go   = 1'b1;
          row_step  = !last_row;
          row_reset = last_row;
        end
      end
      HADAMARD_WAIT: begin
        load_go = bank_ready;
      end
      HADAMARD_RUN: begin
        if (law_close && !last_point) begin
          row_step    = !last_row;
          row_reset   = last_row;
          column_step = last_row;
        end
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      mode        <= MODE_FOCAL;
      setup_count <= '0;
      frame_busy  <= 1'b0;
      pending     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_start) begin
            state       <= SETUP;
            mode        <= cfg_mode;
            setup_count <= 3'd4;
            frame_busy  <= 1'b1;
            pending     <= 1'b1;
          end
        end
        SETUP: begin
          setup_count <= setup_count - 3'd1;
          if (setup_count == 3'd0) begin
            case (mode)
              MODE_FOCAL:    state <= FOCAL;
              MODE_HADAMARD: state <= HADAMARD_WAIT;
              default:       state <= FMC;
            endcase
          end
        end
        FOCAL: begin
          if (compare_start && last_point) begin
            pending <= 1'b0;
          end
        end
        HADAMARD_WAIT: begin
          if (load_go) begin
            state <= HADAMARD_RUN;
            if (last_point) begin
              pending <= 1'b0;
            end
          end
        end
        HADAMARD_RUN: begin
          if (law_close) begin
            state <= HADAMARD_WAIT;
          end
        end
        FMC: begin
          if (bank_ready) begin
            pending <= 1'b0;
          end
        end
        default: state <= IDLE;
      endcase

      // The frame ends with the close of its last law.
      if (law_close && !pending) begin
        state      <= IDLE;
        frame_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Point counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_column <= '0;
      point_row    <= '0;
    end else if (state == IDLE) begin
      point_column <= '0;
      point_row    <= '0;
    end else if (compare_end || (state == HADAMARD_RUN && law_close)) begin
      if (last_row) begin
        point_row    <= '0;
        point_column <= point_column + 8'd1;
      end else begin
        point_row <= point_row + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Column and focal geometry
  // ==========================================================================

  // Positions accumulate at 1/16384 mm with the rounding half already
  // added, so bits [23:6] are the rounded position at 1/256 mm.
  logic [23:0]        focal_x;
  logic [23:0]        focal_z;
  logic signed [23:0] window_sum;
  logic signed [17:0] window_start;
  logic [7:0]         window_limit;
  logic [7:0]         column_base;
  logic [6:0]         column_count;
  logic [8:0]         column_room;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      focal_x    <= cfg_foc_x0 + 24'd32;
      window_sum <= '0;
    end else if (column_step) begin
      focal_x    <= focal_x + cfg_foc_dx;
      window_sum <= window_sum + 24'(signed'(cfg_win_step));
    end

    if (state == IDLE || row_reset) begin
      focal_z <= cfg_foc_z0 + 24'd32;
    end else if (row_step) begin
      focal_z <= focal_z + cfg_foc_dz;
    end
  end

  // Window base, settled three cycles after a column step
  assign column_room = srf_count - {1'b0, column_base};

  always_ff @(posedge clk) begin
    window_start <= 18'(signed'(cfg_win_base)) + 18'(window_sum >>> 8);
    window_limit <= (srf_count > 9'd64) ? 8'(srf_count - 9'd64) : 8'd0;

    if (window_start < 0) begin
      column_base <= 8'd0;
    end else if (window_start > signed'({10'd0, window_limit})) begin
      column_base <= window_limit;
    end else begin
      column_base <= window_start[7:0];
    end

    column_count <= (column_room > 9'd64) ? 7'd64 : column_room[6:0];
  end

  // ==========================================================================
  // Table load phases
  // ==========================================================================

  // Each phase lasts eight cycles. In phase q engine i works the next eight
  // items of strip (q + i) % 4, so no strip takes two writes in a cycle. A
  // phase is planned one phase ahead so that its points can be fetched.
  logic               phase_running;
  logic [2:0]         phase_cycle;
  logic [1:0]         phase_index;
  logic               boundary;
  logic [7:0]         queue [4];

  logic [N-1:0]       plan_valid;
  logic [1:0]         plan_strip [N];
  logic [6:0]         plan_chunk [N];
  logic [N-1:0]       cur_valid;
  logic [1:0]         cur_strip [N];
  logic [6:0]         cur_chunk [N];
  logic               cur_final;

  logic [1:0]         start_index;
  logic [7:0]         start_queue [4];
  logic [N-1:0]       next_valid;
  logic [1:0]         next_strip [N];
  logic [6:0]         next_chunk [N];
  logic [3:0]         taken;

  assign boundary = load_go || (phase_running && phase_cycle == 3'd7);

  // Next phase plan
  always_comb begin
    start_index = load_go ? 2'd0 : phase_index;
    for (int k = 0; k < 4; k++) begin
      start_queue[k] = load_go ? 8'd0 : queue[k];
    end

    taken = '0;
    for (int i = 0; i < N; i++) begin
      if (hadamard) begin
        next_valid[i] = (i == 0) && !start_queue[0][3];
        next_strip[i] = 2'd0;
        next_chunk[i] = {4'd0, start_queue[0][2:0]};
      end else begin
        next_strip[i] = 2'(start_index + 2'(i));
        next_valid[i] = !start_queue[next_strip[i]][7];
        next_chunk[i] = start_queue[next_strip[i]][6:0];
      end
      if (next_valid[i]) begin
        taken[next_strip[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_running <= 1'b0;
      phase_cycle   <= '0;
      phase_index   <= '0;
      plan_valid    <= '0;
      cur_valid     <= '0;
      cur_final     <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        queue[k] <= '0;
      end
    end else if (boundary) begin
      phase_running <= load_go || (|plan_valid);
      phase_cycle   <= '0;
      phase_index   <= start_index + 2'd1;
      plan_valid    <= next_valid;
      cur_valid     <= load_go ? '0 : plan_valid;
      cur_final     <= !load_go && (|plan_valid) && !(|next_valid);
      for (int k = 0; k < 4; k++) begin
        queue[k] <= start_queue[k] + 8'(taken[k]);
      end
    end else if (phase_running) begin
      phase_cycle <= phase_cycle + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      for (int i = 0; i < N; i++) begin
        plan_strip[i] <= next_strip[i];
        plan_chunk[i] <= next_chunk[i];
        cur_strip[i]  <= plan_strip[i];
        cur_chunk[i]  <= plan_chunk[i];
      end
    end
  end

  // ==========================================================================
  // Point fetches for the next phase
  // ==========================================================================

  // Engine i fetches its point in cycle i of the phase before it needs it.
  // The store answers three cycles later, well before the boundary.
  logic       fetch_plan;
  logic [5:0] fetch_candidate;

  always_comb begin
    fetch_plan      = 1'b0;
    fetch_candidate = '0;
    for (int i = 0; i < N; i++) begin
      if (phase_cycle == 3'(i)) begin
        fetch_plan      = plan_valid[i];
        fetch_candidate = {plan_chunk[i][6:5], plan_strip[i], plan_chunk[i][4:3]};
      end
    end
  end

  assign couplant_fetch_valid = phase_running && focal && fetch_plan;
  assign couplant_fetch_index = column_base + {2'd0, fetch_candidate};
  assign couplant_fetch_tag   = phase_cycle[1:0];

  // ==========================================================================
  // Couplant engines
  // ==========================================================================

  localparam int TAG_WIDTH = 13;

  logic [N-1:0]           engine_out_valid;
  logic [15:0]            engine_out_time [N];
  logic [TAG_WIDTH-1:0]   engine_out_tag [N];

  for (genvar i = 0; i < N; i++) begin : couplant

    logic [31:0]          next_point;
    logic signed [17:0]   point_x;
    logic signed [17:0]   point_z;
    logic [23:0]          step_x;
    logic [23:0]          step_z;
    logic [23:0]          base_x;
    logic [23:0]          base_z;
    logic [23:0]          element_x;
    logic [23:0]          element_z;
    logic [2:0]           block;
    logic [TAG_WIDTH-1:0] in_tag;
    logic                 position_clk;

    always_ff @(posedge clk) begin
      if (couplant_point_valid && couplant_point_tag == 2'(i)) begin
        next_point <= point;
      end
    end

    // Position and point registers run only while a load or source runs.
    txseq_clock_gate u_gate (
      .clk         (clk),
      .enable      (phase_running || load_go),
      .test_enable (scan_en),
      .gclk        (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (boundary) begin
        if (hadamard) begin
          point_x <= focal_x[23:6];
          point_z <= focal_z[23:6];
        end else begin
          point_x <= {next_point[31:16], 2'b00};
          point_z <= {next_point[15:0], 2'b00};
        end
      end
    end

    // Element 8*block + cycle: the block start is formed during the phase
    // before, then one pitch is added per cycle.
    assign block = plan_chunk[i][2:0];

    always_ff @(posedge position_clk) begin
      step_x <= (block[0] ? cfg_elem_dx : 24'd0) + (block[1] ? cfg_elem_dx << 1 : 24'd0) +
                (block[2] ? cfg_elem_dx << 2 : 24'd0);
      step_z <= (block[0] ? cfg_elem_dz : 24'd0) + (block[1] ? cfg_elem_dz << 1 : 24'd0) +
                (block[2] ? cfg_elem_dz << 2 : 24'd0);
      base_x <= cfg_elem_x0 + 24'd32 + (step_x << 3);
      base_z <= cfg_elem_z0 + 24'd32 + (step_z << 3);

      if (boundary) begin
        element_x <= base_x;
        element_z <= base_z;
      end else begin
        element_x <= element_x + cfg_elem_dx;
        element_z <= element_z + cfg_elem_dz;
      end
    end

    // Tag: final flag, strip, lane, table address {element, candidate / 16}
    assign in_tag = {cur_final && (phase_cycle == 3'd7), cur_strip[i], cur_chunk[i][4:3],
                     cur_chunk[i][2:0], phase_cycle, cur_chunk[i][6:5]};

    txseq_dist_engine #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_engine (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (cur_valid[i]),
      .a_x       (element_x[23:6]),
      .a_z       (element_z[23:6]),
      .b_x       (point_x),
      .b_z       (point_z),
      .slowness  (cfg_slow_couplant),
      .in_tag    (in_tag),
      .out_valid (engine_out_valid[i]),
      .out_time  (engine_out_time[i]),
      .out_tag   (engine_out_tag[i])
    );

  end

  // ==========================================================================
  // Table writes
  // ==========================================================================

  logic load_last_write;

  always_comb begin
    table_wr_valid  = '0;
    table_wr_addr   = '0;
    table_wr_lane   = '0;
    table_wr_time   = '0;
    load_last_write = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (focal && engine_out_valid[i]) begin
        table_wr_valid[engine_out_tag[i][11:10]] = 1'b1;
        table_wr_addr[engine_out_tag[i][11:10]]  = engine_out_tag[i][7:0];
        table_wr_lane[engine_out_tag[i][11:10]]  = engine_out_tag[i][9:8];
        table_wr_time[engine_out_tag[i][11:10]]  = engine_out_time[i];
        load_last_write = load_last_write || engine_out_tag[i][12];
      end
    end
  end

  logic [3:0] strip_writers [N];

  for (genvar i = 0; i < N; i++) begin : writer
    assign strip_writers[i] = engine_out_valid[i] ? 4'b0001 << engine_out_tag[i][11:10] : 4'b0000;
  end

  for (genvar k = 0; k < 4; k++) begin : strip_check
    logic [N-1:0] writing;
    for (genvar i = 0; i < N; i++) begin : engine
      assign writing[i] = strip_writers[i][k];
    end
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(writing))
      else $error("txseq_seq: strip %0d written by two engines in one cycle", k);
  end

  // Table state and load length
  logic        load_first;
  logic        load_timing;
  logic [15:0] load_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_loaded <= 1'b0;
      load_first   <= 1'b0;
      load_timing  <= 1'b0;
      load_count   <= '0;
      load_cycles  <= '0;
    end else begin
      if (state == IDLE && frame_start && cfg_mode == MODE_FOCAL) begin
        load_cycles <= '0;
      end

      if (state == IDLE) begin
        table_loaded <= 1'b0;
      end else if (load_go && focal) begin
        table_loaded <= 1'b0;
        load_first   <= 1'b1;
      end else if (load_last_write) begin
        table_loaded <= 1'b1;
      end

      // Counted from the first engine issue to the cycle the last write
      // is on the strip pins, both included.
      if (load_first && (|cur_valid)) begin
        load_first  <= 1'b0;
        load_timing <= 1'b1;
        load_count  <= 16'd1;
      end else if (load_timing && load_last_write) begin
        load_timing <= 1'b0;
        if (load_count + 16'd2 > load_cycles) begin
          load_cycles <= load_count + 16'd2;
        end
      end else if (load_timing) begin
        load_count <= load_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Row fill
  // ==========================================================================

  logic [6:0]  fill_index;
  logic [6:0]  fill_written;
  logic        part_out_valid;
  logic [15:0] part_out_time;
  logic [5:0]  part_out_tag;

  assign part_fetch_valid = !fill_index[6];
  assign part_fetch_index = column_base + {2'd0, fill_index[5:0]};
  assign part_fetch_tag   = fill_index[5:0];
  assign fill_done        = fill_written[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_index   <= 7'd64;
      fill_written <= '0;
      fill_valid   <= 1'b0;
    end else begin
      if (fill_go) begin
        fill_index <= '0;
      end else if (part_fetch_grant) begin
        fill_index <= fill_index + 7'd1;
      end

      if (fill_go) begin
        fill_written <= '0;
      end else if (fill_valid) begin
        fill_written <= fill_written + 7'd1;
      end

      fill_valid <= part_out_valid;
    end
  end

  txseq_dist_engine #(
    .TAG_WIDTH (6)
  ) u_part_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (part_point_valid),
    .a_x       ({point[31:16], 2'b00}),
    .a_z       ({point[15:0], 2'b00}),
    .b_x       (focal_x[23:6]),
    .b_z       (focal_z[23:6]),
    .slowness  (cfg_slow_part),
    .in_tag    (part_point_tag),
    .out_valid (part_out_valid),
    .out_time  (part_out_time),
    .out_tag   (part_out_tag)
  );

  always_ff @(posedge clk) begin
    if (part_out_valid) begin
      fill_entry <= part_out_tag;
      fill_time  <= part_out_time;
    end
  end

  // ==========================================================================
  // Compare issue
  // ==========================================================================

  logic [6:0]        compare_limit;
  logic [1:0]        beat;
  logic signed [7:0] beat_room;
  logic [4:0]        beat_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_running <= 1'b0;
      compare_count   <= '0;
    end else if (compare_start) begin
      compare_running <= 1'b1;
      compare_count   <= '0;
    end else if (compare_running) begin
      compare_running <= !compare_end;
      compare_count   <= compare_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_start) begin
      compare_limit <= column_count;
    end
  end

  // Lanes below the limit hold candidates inside the stored surface.
  assign beat      = compare_count[1:0];
  assign beat_room = signed'({1'b0, compare_limit}) - signed'({2'b00, beat, 4'd0});

  always_comb begin
    if (beat_room < 0) begin
      beat_limit = 5'd0;
    end else if (beat_room > 8'sd16) begin
      beat_limit = 5'd16;
    end else begin
      beat_limit = beat_room[4:0];
    end
  end

  assign table_rd_valid = compare_running;
  assign table_rd_addr  = compare_count;
  assign table_rd_tag   = {compare_count[7:2], beat, beat_limit};

  // ==========================================================================
  // Law writer
  // ==========================================================================

  logic open_now;

  assign open_now = frame_busy && pending && !bank_ready && !law_open && law_bank_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= 1'b0;
      law_open   <= 1'b0;
      law_valid  <= 1'b0;
      law_close  <= 1'b0;
    end else begin
      law_open  <= open_now;
      law_valid <= (focal && min_valid) || (hadamard && engine_out_valid[0]);
      law_close <= (focal && min_valid && min_element == 6'd63) ||
                   (hadamard && engine_out_valid[0] && engine_out_tag[0][7:2] == 6'd63) ||
                   (state == FMC && bank_ready && pending);

      if (open_now) begin
        bank_ready <= 1'b1;
      end else if (compare_start || (state == HADAMARD_WAIT && load_go) || state == IDLE) begin
        bank_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      law_mode <= mode;
    end
    if (focal) begin
      law_element <= min_element;
      law_time    <= min_time;
    end else begin
      law_element <= engine_out_tag[0][7:2];
      law_time    <= {1'b0, engine_out_time[0]};
    end
  end

endmodule
