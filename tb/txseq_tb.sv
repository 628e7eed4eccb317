// ----------------------------------------------------------------------------
// txseq_tb.sv  Self-checking top-level testbench of TXSEQ
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module txseq_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_CAP         = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_LOAD_CYCLES = 12'h00C;
  localparam logic [11:0] ADDR_MODE        = 12'h010;
  localparam logic [11:0] ADDR_FOC_X0      = 12'h024;
  localparam logic [11:0] ADDR_FOC_N       = 12'h034;
  localparam logic [11:0] ADDR_WINDOW      = 12'h03C;

  localparam logic [1:0] MODE_FOCAL    = 2'd0;
  localparam logic [1:0] MODE_FMC      = 2'd1;
  localparam logic [1:0] MODE_HADAMARD = 2'd2;

  localparam int STATUS_BUSY          = 0;
  localparam int STATUS_LAW_READY     = 1;
  localparam int STATUS_SRF_VALID     = 3;
  localparam int STATUS_SRF_LOADING   = 4;
  localparam int STATUS_TRIGGER_ERROR = 5;
  localparam int STATUS_SRF_OVERFLOW  = 6;

  localparam logic [31:0] CASE_END_MARKER = 32'hE0F0_E0F0;
  localparam int          CASE_WORDS      = 1 << 16;

  // Reset edges are kept off every clock edge so that the bench reset models
  // switch in the same cycle as the design.
  localparam realtime RESET_SKEW_NS = 1.002;

  // Inputs are driven this long after the clock edge, because Verilator runs
  // non-blocking assignments in initial processes as blocking ones.
  localparam realtime DRIVE_NS = 1.0;

  // pclk never runs faster than its constraint, and a reset lasts four of
  // its longest periods.
  localparam realtime PCLK_PERIOD_NS  = 20.0;
  localparam realtime PCLK_LONGEST_NS = 20.4;
  localparam realtime RESET_MIN_NS    = 4.0 * PCLK_LONGEST_NS;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;
  logic [191:0] smp_in_data;
  logic         smp_in_valid;
  logic [191:0] smp_out_data;
  logic         smp_out_valid;
  logic [31:0]  srf_data;
  logic         srf_valid;
  logic         srf_last;
  logic         srf_ready;
  logic [31:0]  pul_data;
  logic         pul_valid;
  logic         pul_ready;
  logic         shot_trigger;
  logic         law_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [2:0]   apb_pprot;
  logic [3:0]   apb_pstrb;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  txseq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid),
    .srf_data      (srf_data),
    .srf_valid     (srf_valid),
    .srf_last      (srf_last),
    .srf_ready     (srf_ready),
    .pul_data      (pul_data),
    .pul_valid     (pul_valid),
    .pul_ready     (pul_ready),
    .shot_trigger  (shot_trigger),
    .law_ready     (law_ready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pprot     (apb_pprot),
    .apb_pstrb     (apb_pstrb),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // ==========================================================================
  // Run settings and random numbers
  // ==========================================================================

  string       test_name;
  logic [63:0] seed;
  logic [63:0] random_state;
  realtime     clk_period_ns;
  realtime     pclk_offset_ns;
  longint      watchdog_us;
  int          errors;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  initial begin
    longint seed_value;
    real    period_value;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    seed = 64'(seed_value);
    random_state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    period_value = 7.14;
    void'($value$plusargs("period_ns=%f", period_value));
    clk_half_ps   = longint'(period_value * 500.0);
    clk_period_ns = real'(2 * clk_half_ps) / 1000.0;
    watchdog_us = 0;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The pclk period is swept as a triangle from PCLK_PERIOD_NS to
  // PCLK_LONGEST_NS and back, PCLK_STEP_PS a cycle, as a spread-spectrum
  // source would sweep it. With a fixed period an access that follows a
  // completion starts a fixed number of pclk periods after the previous
  // request, and below a clk period of about 6.46 ns some clk phases are then
  // never reached back-to-back. The sweep also walks the phase where the
  // periods are commensurate (16 clk periods are 5 pclk periods at 6.25 ns).
  // The seed sets the pclk start offset and the start point of the sweep.
  localparam longint CLK_START_PS   = 1;
  localparam longint PCLK_PERIOD_PS = longint'(PCLK_PERIOD_NS * 1000.0);
  localparam longint PCLK_SPREAD_PS = longint'((PCLK_LONGEST_NS - PCLK_PERIOD_NS) * 1000.0);
  localparam longint PCLK_STEP_PS   = 4;

  // Edges of clk, pclk, rst_n and presetn are kept this far apart
  localparam longint EDGE_GUARD_PS = 3;

  longint clk_half_ps;
  longint pclk_nominal_ps;
  longint pclk_spread_ps;
  longint pclk_step_ps;
  longint pclk_last_edge_ps;
  longint pclk_next_edge_ps;

  // $realtime is copied before the cast, which Verilator would read as $time
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint clk_edge_distance(input longint time_ps);
    longint since;
    if (time_ps < CLK_START_PS) begin
      return CLK_START_PS - time_ps;
    end
    since = (time_ps - CLK_START_PS) % clk_half_ps;
    return since < clk_half_ps - since ? since : clk_half_ps - since;
  endfunction

  // Time from time_ps to the next rising edge of clk
  function automatic longint clk_phase_ps(input longint time_ps);
    return 2 * clk_half_ps - (time_ps - CLK_START_PS) % (2 * clk_half_ps);
  endfunction

  function automatic longint pclk_edge_distance(input longint time_ps);
    longint last;
    longint next;
    last = time_ps - pclk_last_edge_ps;
    next = pclk_next_edge_ps - time_ps;
    last = last < 0 ? -last : last;
    next = next < 0 ? -next : next;
    return last < next ? last : next;
  endfunction

  // A pclk edge is pushed clear of clk. The pushes never add up, because
  // each edge is taken from the unmoved schedule.
  function automatic longint pclk_clear_of_clk(input longint nominal_ps);
    longint time_ps;
    time_ps = nominal_ps;
    while (clk_edge_distance(time_ps) < EDGE_GUARD_PS) begin
      time_ps++;
    end
    return time_ps;
  endfunction

  // Schedule after an edge that leaves pclk at level. The generator and the
  // access planner both step the schedule with it.
  function automatic void pclk_step(inout longint nominal_ps, inout longint spread_ps, inout longint step_ps,
                                    input logic level);
    longint period_ps;
    period_ps   = PCLK_PERIOD_PS + spread_ps;
    nominal_ps += level ? period_ps / 2 : period_ps - period_ps / 2;
    if (!level) begin
      if (spread_ps + step_ps > PCLK_SPREAD_PS || spread_ps + step_ps < 0) begin
        step_ps = -step_ps;
      end
      spread_ps += step_ps;
    end
  endfunction

  initial begin
    longint edge_ps;
    clk     = 1'b0;
    edge_ps = CLK_START_PS;
    forever begin
      #(real'(edge_ps - now_ps()) / 1000.0);
      clk      = ~clk;
      edge_ps += clk_half_ps;
    end
  end

  initial begin
    longint start;
    pclk = 1'b0;
    #0.001;
    pclk_offset_ns    = 0.005 + 0.01 * real'((seed * 64'd7919) % 64'd700);
    start             = longint'((seed * 64'd104729) % 64'(2 * PCLK_SPREAD_PS / PCLK_STEP_PS));
    pclk_spread_ps    = start <= PCLK_SPREAD_PS / PCLK_STEP_PS ? start * PCLK_STEP_PS
                        : 2 * PCLK_SPREAD_PS - start * PCLK_STEP_PS;
    pclk_step_ps      = start < PCLK_SPREAD_PS / PCLK_STEP_PS ? PCLK_STEP_PS : -PCLK_STEP_PS;
    pclk_nominal_ps   = CLK_START_PS + longint'(pclk_offset_ns * 1000.0) + PCLK_PERIOD_PS / 2;
    pclk_last_edge_ps = -PCLK_PERIOD_PS;
    pclk_next_edge_ps = pclk_clear_of_clk(pclk_nominal_ps);
    forever begin
      #(real'(pclk_next_edge_ps - now_ps()) / 1000.0);
      pclk              = ~pclk;
      pclk_last_edge_ps = pclk_next_edge_ps;
      pclk_step(pclk_nominal_ps, pclk_spread_ps, pclk_step_ps, pclk);
      pclk_next_edge_ps = pclk_clear_of_clk(pclk_nominal_ps);
    end
  end

  // Times of the next rising pclk edges, from a copy of the schedule
  localparam int PLAN_EDGES = 20;

  function automatic void pclk_rises_ahead(output longint rises[PLAN_EDGES]);
    longint nominal_ps;
    longint spread_ps;
    longint step_ps;
    logic   level;
    int     count;
    nominal_ps = pclk_nominal_ps;
    spread_ps  = pclk_spread_ps;
    step_ps    = pclk_step_ps;
    level      = pclk;
    count      = 0;
    while (count < PLAN_EDGES) begin
      level = ~level;
      if (level) begin
        rises[count] = pclk_clear_of_clk(nominal_ps);
        count++;
      end
      pclk_step(nominal_ps, spread_ps, step_ps, level);
    end
  endfunction

  // ==========================================================================
  // Edge separation
  // ==========================================================================

  longint reset_edge_ps;
  longint last_edge_ps[4];
  string  edge_names[4];

  initial begin
    reset_edge_ps = -PCLK_PERIOD_PS;
    edge_names    = '{"clk", "pclk", "rst_n", "presetn"};
    for (int i = 0; i < 4; i++) begin
      last_edge_ps[i] = -PCLK_PERIOD_PS;
    end
  end

  // A reset edge waits until it is clear of both clocks and of the last
  // edge of either reset.
  task automatic clear_of_edges();
    while (clk_edge_distance(now_ps()) < EDGE_GUARD_PS || pclk_edge_distance(now_ps()) < EDGE_GUARD_PS
           || now_ps() - reset_edge_ps < EDGE_GUARD_PS) begin
      #0.001;
    end
    reset_edge_ps = now_ps();
  endtask

  task automatic drive_rst_n(input logic value);
    clear_of_edges();
    rst_n = value;
  endtask

  task automatic drive_presetn(input logic value);
    clear_of_edges();
    presetn = value;
  endtask

  // Values set at time 0 are not edges
  task automatic note_edge(input int source);
    longint time_ps;
    time_ps = now_ps();
    if (time_ps == 0) begin
      return;
    end
    for (int i = 0; i < 4; i++) begin
      if (i != source && time_ps - last_edge_ps[i] < EDGE_GUARD_PS) begin
        fail($sformatf("%s edge %0d ps after a %s edge", edge_names[source], time_ps - last_edge_ps[i],
                       edge_names[i]));
      end
    end
    last_edge_ps[source] = time_ps;
  endtask

  always @(clk) begin
    note_edge(0);
  end

  always @(pclk) begin
    note_edge(1);
  end

  always @(rst_n) begin
    note_edge(2);
  end

  always @(presetn) begin
    note_edge(3);
  end

  longint cycle;
  longint pclk_cycle;

  initial begin
    cycle      = 0;
    pclk_cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // ==========================================================================
  // Reset models
  // ==========================================================================

  logic judging;
  logic core_sync_meta;
  logic core_rst_model_n;
  logic apb_sync_meta;
  logic apb_rst_model_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_meta   <= 1'b0;
      core_rst_model_n <= 1'b0;
    end else begin
      core_sync_meta   <= 1'b1;
      core_rst_model_n <= core_sync_meta;
    end
  end

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_sync_meta   <= 1'b0;
      apb_rst_model_n <= 1'b0;
    end else begin
      apb_sync_meta   <= 1'b1;
      apb_rst_model_n <= apb_sync_meta;
    end
  end

  // Reset edges in pclk cycles, for the access time bounds
  longint core_fall_pclk;
  longint core_rise_pclk;
  longint apb_rise_pclk;

  initial begin
    core_fall_pclk = 0;
    core_rise_pclk = 0;
    apb_rise_pclk  = 0;
  end

  always @(negedge rst_n) begin
    core_fall_pclk = pclk_cycle;
  end

  always @(posedge rst_n) begin
    core_rise_pclk = pclk_cycle;
  end

  always @(posedge presetn) begin
    apb_rise_pclk = pclk_cycle;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int sample_errors;
  int sample_transfers;
  int sample_dropped;

  txseq_tb_sample_bus u_sample_bus (
    .clk        (clk),
    .core_rst_n (core_rst_model_n),
    .enable     (judging),
    .seed       (seed),
    .in_data    (smp_in_data),
    .in_valid   (smp_in_valid),
    .out_data   (smp_out_data),
    .out_valid  (smp_out_valid),
    .errors     (sample_errors),
    .transfers  (sample_transfers),
    .dropped    (sample_dropped)
  );

  int   law_errors;
  int   shots;
  int   law_words;
  int   triggers_accepted;
  int   triggers_ignored;
  int   shots_lost;
  logic drain_active;

  txseq_tb_law_monitor u_law_monitor (
    .clk               (clk),
    .core_rst_n        (core_rst_model_n),
    .enable            (judging),
    .pul_data          (pul_data),
    .pul_valid         (pul_valid),
    .pul_ready         (pul_ready),
    .shot_trigger      (shot_trigger),
    .law_ready         (law_ready),
    .errors            (law_errors),
    .shots             (shots),
    .words             (law_words),
    .triggers_accepted (triggers_accepted),
    .triggers_ignored  (triggers_ignored),
    .shots_lost        (shots_lost),
    .drain_active      (drain_active)
  );

  int apb_errors;
  int apb_accesses;
  int apb_longest;

  txseq_tb_apb_monitor u_apb_monitor (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_model_n),
    .enable      (judging),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_prdata  (apb_prdata),
    .errors      (apb_errors),
    .accesses    (apb_accesses),
    .longest     (apb_longest)
  );

  // Surface port and static pins
  always @(posedge clk) begin
    if (judging && !core_rst_model_n && srf_ready !== 1'b0) begin
      fail($sformatf("srf_ready is %b in core reset", srf_ready));
    end
    if (judging && core_rst_model_n && $isunknown(srf_ready)) begin
      fail("srf_ready unknown");
    end
    if (judging && core_rst_model_n && scan_out !== 9'd0) begin
      fail($sformatf("scan_out is %b", scan_out));
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0t] ERROR %s, clk cycle %0d: %s", $time, test_name, cycle, message);
    end
  endtask

  function automatic int total_errors();
    return errors + sample_errors + law_errors + apb_errors;
  endfunction

  task automatic finish_run();
    report_access_times();
    $display("summary: %0d law words, %0d shots, %0d triggers accepted, %0d ignored, %0d shots cut by reset",
             law_words, shots, triggers_accepted, triggers_ignored, shots_lost);
    $display("summary: %0d sample transfers, %0d dropped by reset, %0d APB accesses, longest %0d pclk cycles",
             sample_transfers, sample_dropped, apb_accesses, apb_longest);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (bench %0d, sample bus %0d, pulser stream %0d, APB %0d)",
               total_errors(), errors, sample_errors, law_errors, apb_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic step(input string text);
    $display("[%0t] clk cycle %0d: %s", $time, cycle, text);
  endtask

  // A stuck wait ends the run at once rather than letting the watchdog fire.
  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  initial begin
    longint limit_us;
    #0.002;
    limit_us = watchdog_us != 0 ? watchdog_us : 3000;
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

  // ==========================================================================
  // Pulser side
  // ==========================================================================

  typedef enum int {
    TRIGGER_NONE,
    TRIGGER_ON_READY,
    TRIGGER_RANDOM_READY,
    TRIGGER_EVERY_CYCLE
  } trigger_policy_t;

  trigger_policy_t trigger_policy;
  int              ready_percent;
  int              trigger_percent;
  logic [63:0]     pulser_random;

  function automatic logic [31:0] pulser_next();
    pulser_random = pulser_random ^ (pulser_random >> 12);
    pulser_random = pulser_random ^ (pulser_random << 25);
    pulser_random = pulser_random ^ (pulser_random >> 27);
    return 32'((pulser_random * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  initial begin
    trigger_policy  = TRIGGER_NONE;
    ready_percent   = 100;
    trigger_percent = 100;
    #0.002;
    pulser_random = seed ^ 64'hC2B2_AE3D_27D4_EB4F;
  end

  always @(posedge clk) begin
    pul_ready <= (pulser_next() % 100) < 32'(ready_percent);
  end

  // The trigger follows law_ready within the same cycle, so it is driven on
  // the falling edge after law_ready has settled.
  always @(negedge clk) begin
    case (trigger_policy)
      TRIGGER_ON_READY:     shot_trigger = law_ready === 1'b1;
      TRIGGER_RANDOM_READY: shot_trigger = law_ready === 1'b1 && (pulser_next() % 100) < 32'(trigger_percent);
      TRIGGER_EVERY_CYCLE:  shot_trigger = 1'b1;
      default:              shot_trigger = 1'b0;
    endcase
  end

  // ==========================================================================
  // Law collection
  // ==========================================================================

  logic [31:0] expected_laws[$];
  int          expected_index;
  longint      law_end_cycles[$];
  realtime     law_end_time;

  initial begin
    expected_index = 0;
    law_end_time   = 0;
  end

  // Law completion is the handshake of the word with last set.
  always @(posedge clk) begin
    if (judging && core_rst_model_n && pul_valid === 1'b1 && pul_ready === 1'b1) begin
      if (expected_index >= expected_laws.size()) begin
        fail($sformatf("law word %h beyond the %0d expected words", pul_data, expected_laws.size()));
      end else if (pul_data !== expected_laws[expected_index]) begin
        fail($sformatf("law word %0d (shot %0d, element %0d) is %h, expected %h",
                       expected_index, expected_index / 64, expected_index % 64,
                       pul_data, expected_laws[expected_index]));
      end
      expected_index++;
      if (pul_data[24]) begin
        law_end_cycles.push_back(cycle);
        law_end_time = $realtime;
      end
    end
  end

  task automatic expect_laws(input logic [31:0] words[$]);
    expected_laws  = words;
    expected_index = 0;
    law_end_time   = 0;
    law_end_cycles.delete();
  endtask

  task automatic expect_no_laws();
    logic [31:0] none[$];
    expect_laws(none);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  logic [31:0] apb_read_data;
  logic        apb_error;
  logic        apb_aborted;
  int          apb_wait_states;
  realtime     apb_setup_time;
  logic        rst_n_at_response;
  longint      apb_response_pclk;
  logic        apb_back_to_back;
  realtime     apb_end_time;
  longint      apb_setup_pclk;
  longint      apb_end_pclk;
  longint      apb_phase_ps;

  task automatic apb_idle_bus();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = next_random() % 2 == 0;
    apb_paddr   = 12'(next_random());
    apb_pstrb   = 4'(next_random());
    apb_pwdata  = next_random();
    apb_pprot   = 3'(next_random());
  endtask

  // One process carries out every access, which keeps the compiled bench
  // small. The master drops its access when presetn falls, as a master
  // sharing that reset would.
  logic        apb_request;
  logic        apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [3:0]  apb_request_strobe;
  event        apb_done;

  task automatic apb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, input logic [3:0] strobe);
    apb_request_write   = write;
    apb_request_address = address;
    apb_request_data    = data;
    apb_request_strobe  = strobe;
    apb_request         = 1'b1;
    @(apb_done);
  endtask

  // With apb_back_to_back set, a request made as the previous access ends
  // gets its setup phase in the cycle right after the completing one.
  initial begin
    int waited;
    apb_request      = 1'b0;
    apb_back_to_back = 1'b0;
    apb_end_time     = -1.0;
    apb_end_pclk     = 0;
    forever begin
      wait (apb_request === 1'b1);
      apb_aborted   = 1'b0;
      apb_error     = 1'b0;
      apb_read_data = '0;
      if (!(apb_back_to_back && $realtime == apb_end_time)) begin
        @(posedge pclk);
        #(DRIVE_NS);
      end
      apb_setup_time = $realtime;
      apb_setup_pclk = pclk_cycle;
      apb_psel       = 1'b1;
      apb_penable    = 1'b0;
      apb_pwrite     = apb_request_write;
      apb_paddr      = apb_request_address;
      apb_pwdata     = apb_request_write ? apb_request_data : next_random();
      apb_pstrb      = apb_request_write ? apb_request_strobe : 4'd0;
      apb_pprot      = 3'(next_random());
      @(posedge pclk);
      apb_phase_ps = clk_phase_ps(now_ps());
      if (!presetn) begin
        apb_aborted = 1'b1;
      end else begin
        #(DRIVE_NS);
        apb_penable = 1'b1;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            apb_aborted = 1'b1;
            break;
          end
          if (apb_pready === 1'b1) begin
            break;
          end
          waited++;
          if (waited > 40) begin
            abort_run($sformatf("%s of %h never completed", apb_request_write ? "write" : "read",
                                apb_request_address));
          end
        end
        rst_n_at_response = rst_n;
        apb_response_pclk = pclk_cycle;
        apb_wait_states   = waited;
        apb_read_data     = apb_prdata;
        apb_error         = apb_pslverr;
      end
      #(DRIVE_NS);
      if (!apb_aborted) begin
        judge_access_time();
        apb_end_pclk = pclk_cycle;
      end
      apb_end_time = $realtime;
      apb_idle_bus();
      apb_request = 1'b0;
      -> apb_done;
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic expect_error = 1'b0);
    apb_access(1'b1, address, data, 4'hF);
    if (apb_error !== expect_error) begin
      fail($sformatf("write of %h to %h gave pslverr %b, expected %b",
                     data, address, apb_error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, '0, 4'h0);
    if (apb_error !== 1'b0) begin
      fail($sformatf("read of %h gave pslverr", address));
    end
    data = apb_read_data;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] expected,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h is %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  logic [31:0] status;

  task automatic read_status();
    apb_read(ADDR_STATUS, status);
  endtask

  // ==========================================================================
  // APB access time
  // ==========================================================================

  typedef enum int {
    ACCESS_UNTIMED,
    ACCESS_IDLE,
    ACCESS_FRAME,
    ACCESS_IN_CORE_RESET,
    ACCESS_AFTER_CORE_RESET,
    ACCESS_AFTER_APB_RESET,
    ACCESS_AFTER_BOTH_RESETS,
    ACCESS_SITUATIONS
  } access_situation_t;

  // Gap classes: setup phase right after the completing cycle, one idle
  // cycle between, or two and more
  localparam int GAP_CLASSES = 3;
  localparam int PHASE_BINS  = 7;

  function automatic int phase_bin(input longint phase_ps);
    int bin;
    bin = int'(phase_ps * PHASE_BINS / (2 * clk_half_ps));
    return bin >= PHASE_BINS ? PHASE_BINS - 1 : bin;
  endfunction

  access_situation_t            timing_situation;
  int                           timing_count[ACCESS_SITUATIONS][GAP_CLASSES][2];
  int                           timing_shortest[ACCESS_SITUATIONS][GAP_CLASSES][2];
  int                           timing_longest[ACCESS_SITUATIONS][GAP_CLASSES][2];
  logic [PHASE_BINS-1:0]        timing_phases[ACCESS_SITUATIONS][GAP_CLASSES][2];

  // Bounds in pclk edges
  //
  // req rises on the edge that ends the setup phase and returns as ack 3 to
  // 4 clk cycles later (two synchronizer stages, capture, perform), 21.4 to
  // 28.6 ns at 7.14 ns, so the second pclk edge after req always samples it.
  // Two synchronizer stages and the pready register add three edges, and an
  // isolated access completes 6 pclk cycles after its setup phase begins.
  int answer_edges;

  // ack falls at most 3 clk cycles (21.4 ns) after req falls with pready, so
  // the bridge sees it low on the second edge after the completing one and
  // can raise the next req on the third.
  int hold_edges;

  // The bridge leaves reset on the second pclk edge after presetn rises and
  // waits two more for its core-in-reset synchronizer, so nothing is taken
  // before the fifth.
  localparam int APB_RELEASE_EDGES = 5;

  initial begin
    timing_situation = ACCESS_UNTIMED;
    for (int i = 0; i < ACCESS_SITUATIONS; i++) begin
      for (int gap = 0; gap < GAP_CLASSES; gap++) begin
        for (int write = 0; write < 2; write++) begin
          timing_count[i][gap][write]    = 0;
          timing_shortest[i][gap][write] = 0;
          timing_longest[i][gap][write]  = 0;
          timing_phases[i][gap][write]   = '0;
        end
      end
    end
    #0.002;
    // At the shortest pclk period a delay spans the most edges
    answer_edges = 3 + int'($ceil(4.0 * clk_period_ns / PCLK_PERIOD_NS));
    hold_edges   = 1 + int'($ceil(3.0 * clk_period_ns / PCLK_PERIOD_NS));
  end

  function automatic string situation_name(input access_situation_t situation);
    case (situation)
      ACCESS_IDLE:              return "core idle";
      ACCESS_FRAME:             return "frame running";
      ACCESS_IN_CORE_RESET:     return "core in reset";
      ACCESS_AFTER_CORE_RESET:  return "after rst_n";
      ACCESS_AFTER_APB_RESET:   return "after presetn";
      ACCESS_AFTER_BOTH_RESETS: return "after both resets";
      default:                  return "untimed";
    endcase
  endfunction

  function automatic string gap_name(input int gap);
    case (gap)
      0:       return "back-to-back";
      1:       return "one idle cycle";
      default: return "isolated";
    endcase
  endfunction

  // Called as an access ends, with pclk_cycle at the completing edge. An
  // access whose refusal is certain (core-in-reset flag set from a core
  // reset two edges old) must end on the first edge the bridge may answer.
  task automatic judge_access_time();
    int     cycles;
    longint answer_edge;
    longint start_edge;
    longint limit;
    logic   core_held;
    int     gap;
    int     bin;
    int     write;
    string  direction;

    direction   = apb_pwrite ? "write" : "read";
    cycles      = apb_wait_states + 2;
    answer_edge = apb_setup_pclk + 1;
    if (apb_rise_pclk + APB_RELEASE_EDGES > answer_edge) begin
      answer_edge = apb_rise_pclk + APB_RELEASE_EDGES;
    end
    start_edge = answer_edge;
    if (apb_end_pclk + hold_edges > start_edge) begin
      start_edge = apb_end_pclk + hold_edges;
    end
    core_held = core_fall_pclk + 3 <= answer_edge
                && (core_rise_pclk < core_fall_pclk || core_rise_pclk + 2 >= answer_edge);

    if (core_held) begin
      limit = answer_edge + 1 - apb_setup_pclk;
      if (cycles != limit || apb_error !== 1'b1) begin
        fail($sformatf("%s of %h in core reset took %0d pclk cycles with pslverr %b, expected %0d with pslverr",
                       direction, apb_paddr, cycles, apb_error, limit));
      end
    end else begin
      limit = start_edge + answer_edges - apb_setup_pclk;
      if (cycles > limit) begin
        fail($sformatf("%s of %h took %0d pclk cycles, bound %0d", direction, apb_paddr, cycles, limit));
      end
    end

    if (timing_situation != ACCESS_UNTIMED) begin
      gap   = apb_setup_pclk - apb_end_pclk >= 2 ? 2 : int'(apb_setup_pclk - apb_end_pclk);
      bin   = phase_bin(apb_phase_ps);
      write = apb_pwrite ? 1 : 0;
      if (timing_count[timing_situation][gap][write] == 0 || cycles < timing_shortest[timing_situation][gap][write]) begin
        timing_shortest[timing_situation][gap][write] = cycles;
      end
      if (cycles > timing_longest[timing_situation][gap][write]) begin
        timing_longest[timing_situation][gap][write] = cycles;
      end
      timing_count[timing_situation][gap][write]++;
      timing_phases[timing_situation][gap][write][bin] = 1'b1;
    end
  endtask

  // One loop with a variable bound, so that the report is not unrolled in
  // each of the many places that end a run.
  int report_entries;

  initial begin
    report_entries = (ACCESS_SITUATIONS - 1) * GAP_CLASSES * 2;
  end

  task automatic report_access_times();
    int situation;
    int gap;
    int write;
    for (int entry = 0; entry < report_entries; entry++) begin
      situation = 1 + entry / (GAP_CLASSES * 2);
      gap       = (entry / 2) % GAP_CLASSES;
      write     = entry % 2;
      if (timing_count[situation][gap][write] > 0) begin
        $display("access time: %-18s %-15s %-5s %2d to %2d pclk cycles, %2d to %2d wait states, %3d accesses, %0d of %0d phases",
                 situation_name(access_situation_t'(situation)), gap_name(gap), write ? "write" : "read",
                 timing_shortest[situation][gap][write], timing_longest[situation][gap][write],
                 timing_shortest[situation][gap][write] - 2, timing_longest[situation][gap][write] - 2,
                 timing_count[situation][gap][write], $countones(timing_phases[situation][gap][write]), PHASE_BINS);
      end
    end
  endtask

  // ==========================================================================
  // Register reference
  // ==========================================================================

  logic [31:0] register_value[16];

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (address[11:2])
      10'h004:                   return 32'h0000_0003;
      10'h005, 10'h006, 10'h007,
      10'h008, 10'h009, 10'h00A,
      10'h00B, 10'h00C:          return 32'h00FF_FFFF;
      10'h00D:                   return 32'h0000_FFFF;
      10'h00E, 10'h00F:          return 32'hFFFF_FFFF;
      default:                   return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic is_config(input logic [11:0] address);
    return address[11:6] == 6'd0 && address[5:2] >= 4'd4;
  endfunction

  task automatic clear_register_reference();
    for (int i = 0; i < 16; i++) begin
      register_value[i] = '0;
    end
  endtask

  task automatic write_config(input logic [11:0] address, input logic [31:0] data);
    apb_write(address, data);
    if (!apb_error) begin
      register_value[address[5:2]] = data & register_mask(address);
    end
  endtask

  task automatic check_config_registers();
    for (int i = 4; i < 16; i++) begin
      apb_check(12'(4 * i), register_value[i]);
    end
  endtask

  function automatic logic [31:0] config_pattern(input int index, input int salt);
    logic [31:0] value;
    value = 32'h5A00_0000 ^ (32'(index) * 32'h0013_5795) ^ (32'(salt) * 32'h0F0E_0D0C);
    if (index == 4) begin
      value = 32'(1 + (salt + index) % 2);
    end
    return value & register_mask(12'(4 * index));
  endfunction

  task automatic load_config_patterns(input int salt);
    for (int i = 4; i < 16; i++) begin
      write_config(12'(4 * i), config_pattern(i, salt));
    end
  endtask

  task automatic check_capability();
    logic [31:0] data;
    apb_read(ADDR_CAP, data);
    if (data[31:24] !== 8'h01 || data[23:16] !== 8'd16 || data[15:8] !== 8'd64 || data[7:4] !== 4'd0
        || data[3:0] < 4'd1 || data[3:0] > 4'd3) begin
      fail($sformatf("CAP is %h", data));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic wait_core_ready();
    while (!core_rst_model_n) begin
      @(posedge clk);
    end
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_apb_ready();
    while (!apb_rst_model_n) begin
      @(posedge pclk);
    end
  endtask

  task automatic align_to_pclk();
    @(posedge pclk);
    #(RESET_SKEW_NS);
  endtask

  task automatic pulse_core_reset(input realtime length_ns = RESET_MIN_NS);
    align_to_pclk();
    drive_rst_n(1'b0);
    expect_no_laws();
    clear_register_reference();
    #(length_ns);
    drive_rst_n(1'b1);
  endtask

  task automatic pulse_apb_reset(input realtime length_ns = RESET_MIN_NS);
    align_to_pclk();
    drive_presetn(1'b0);
    #(length_ns);
    drive_presetn(1'b1);
  endtask

  task automatic pulse_both_resets(input realtime core_length_ns, input realtime apb_length_ns);
    align_to_pclk();
    drive_rst_n(1'b0);
    drive_presetn(1'b0);
    expect_no_laws();
    clear_register_reference();
    fork
      begin
        #(core_length_ns);
        drive_rst_n(1'b1);
      end
      begin
        #(apb_length_ns);
        drive_presetn(1'b1);
      end
    join
  endtask

  task automatic restart_core();
    pulse_core_reset();
    wait_core_ready();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_words[CASE_WORDS];
  string       case_name;
  logic [11:0] case_addresses[$];
  logic [31:0] case_values[$];
  logic [31:0] case_points[$];
  logic [31:0] case_laws[$];
  logic [1:0]  case_mode;
  int          case_columns;
  int          case_rows;
  int          case_sections[$];

  // Case files are read by one process to keep the compiled bench small.
  string case_request_name;
  logic  case_request;
  event  case_loaded;

  task automatic load_case(input string name);
    case_request_name = name;
    case_request      = 1'b1;
    @(case_loaded);
  endtask

  // Surface points and law words from position up to the end marker
  task automatic parse_section(inout int position);
    int count;
    case_points.delete();
    case_laws.delete();
    if (case_words[position] > 32'd4096) begin
      abort_run($sformatf("case %s: %0d surface points, file malformed", case_name, case_words[position]));
    end
    count = int'(case_words[position]);
    position++;
    for (int i = 0; i < count; i++) begin
      case_points.push_back(case_words[position]);
      position++;
    end

    if (case_words[position] < 32'd64 || case_words[position] % 64 != 0
        || case_words[position] >= 32'(CASE_WORDS - position - 1)) begin
      abort_run($sformatf("case %s: %0d law words, file malformed", case_name, case_words[position]));
    end
    count = int'(case_words[position]);
    position++;
    for (int i = 0; i < count; i++) begin
      case_laws.push_back(case_words[position]);
      position++;
    end

    if (case_words[position] !== CASE_END_MARKER) begin
      abort_run($sformatf("case %s: end marker missing at word %0d", case_name, position));
    end
    position++;
  endtask

  task automatic select_section(input int index);
    int position;
    position = case_sections[index];
    parse_section(position);
  endtask

  initial begin
    int position;
    int first_section;
    int count;
    int file;
    case_request = 1'b0;
    forever begin
      wait (case_request === 1'b1);
      case_name = case_request_name;
      for (int i = 0; i < CASE_WORDS; i++) begin
        case_words[i] = '0;
      end
      file = $fopen({"tests/cases/", case_request_name, ".hex"}, "r");
      if (file == 0) begin
        abort_run($sformatf("case file tests/cases/%s.hex missing", case_request_name));
      end
      $fclose(file);
      $readmemh({"tests/cases/", case_request_name, ".hex"}, case_words);
      case_addresses.delete();
      case_values.delete();
      case_mode    = MODE_FOCAL;
      case_columns = 1;
      case_rows    = 1;

      position = 0;
      if (case_words[position] > 32'd64) begin
        abort_run($sformatf("case %s: %0d register writes, file malformed", case_name, case_words[position]));
      end
      count = int'(case_words[position]);
      position++;
      for (int i = 0; i < count; i++) begin
        case_addresses.push_back(case_words[position][11:0]);
        case_values.push_back(case_words[position + 1]);
        if (case_words[position][11:0] == ADDR_MODE) begin
          case_mode = case_words[position + 1][1:0];
        end
        if (case_words[position][11:0] == ADDR_FOC_N) begin
          case_columns = int'(case_words[position + 1][7:0]) + 1;
          case_rows    = int'(case_words[position + 1][15:8]) + 1;
        end
        position += 2;
      end

      first_section = position;
      parse_section(position);

      // Further surfaces, each with its own laws, follow the end marker
      case_sections.delete();
      while (case_words[position] != 32'd0) begin
        case_sections.push_back(position);
        parse_section(position);
      end
      parse_section(first_section);
      $display("case %s: %0d writes, %0d points, %0d law words, mode %0d, %0d x %0d focal points, %0d more surfaces",
               case_name, case_addresses.size(), case_points.size(), case_laws.size(),
               case_mode, case_columns, case_rows, case_sections.size());
      case_request = 1'b0;
      -> case_loaded;
    end
  end

  task automatic apply_case_writes();
    for (int i = 0; i < case_addresses.size(); i++) begin
      write_config(case_addresses[i], case_values[i]);
      if (apb_error) begin
        fail($sformatf("case %s: write %0d refused", case_name, i));
      end
    end
  endtask

  // ==========================================================================
  // Surface stream
  // ==========================================================================

  int     surface_gap_percent;
  longint surface_accept_cycle;
  logic   surface_aborted;

  initial begin
    surface_gap_percent = 20;
  end

  // Points first to last_index - 1 go out, and srf_last marks the final
  // point of the case when mark_last is set. The stream is dropped when
  // rst_n falls.
  int     stream_first;
  int     stream_last_index;
  logic   stream_mark_last;
  longint stream_wait_limit;
  logic   stream_request;
  event   stream_done;

  task automatic stream_points(input int first, input int last_index, input logic mark_last,
                               input longint wait_limit = 20000);
    stream_first      = first;
    stream_last_index = last_index;
    stream_mark_last  = mark_last;
    stream_wait_limit = wait_limit;
    stream_request    = 1'b1;
    @(stream_done);
  endtask

  initial begin
    longint waited;
    stream_request = 1'b0;
    forever begin
      wait (stream_request === 1'b1);
      surface_aborted = 1'b0;
      @(posedge clk);
      #(DRIVE_NS);
      for (int i = stream_first; i < stream_last_index; i++) begin
        while (random_below(100) < surface_gap_percent && rst_n) begin
          srf_valid = 1'b0;
          srf_last  = 1'b0;
          srf_data  = next_random();
          @(posedge clk);
          #(DRIVE_NS);
        end
        srf_valid = 1'b1;
        srf_data  = case_points[i];
        srf_last  = stream_mark_last && i == case_points.size() - 1;
        waited = 0;
        forever begin
          @(posedge clk);
          if (!rst_n) begin
            surface_aborted = 1'b1;
            break;
          end
          if (srf_ready === 1'b1) begin
            break;
          end
          waited++;
          if (waited > stream_wait_limit) begin
            abort_run($sformatf("surface point %0d not taken after %0d cycles", i, stream_wait_limit));
          end
        end
        surface_accept_cycle = cycle;
        #(DRIVE_NS);
        if (surface_aborted) begin
          break;
        end
      end
      srf_valid = 1'b0;
      srf_last  = 1'b0;
      srf_data  = next_random();
      stream_request = 1'b0;
      -> stream_done;
    end
  end

  task automatic stream_case_surface();
    stream_points(0, case_points.size(), 1'b1);
  endtask

  task automatic check_surface_stored();
    int points;
    points = case_points.size() > 256 ? 256 : case_points.size();
    read_status();
    if (!status[STATUS_SRF_VALID] || status[STATUS_SRF_LOADING] || status[24:16] !== 9'(points)
        || status[STATUS_SRF_OVERFLOW] !== (case_points.size() > 256)) begin
      fail($sformatf("case %s: STATUS %h after %0d points", case_name, status, case_points.size()));
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  realtime frame_start_time;

  task automatic start_frame(input logic expect_refusal = 1'b0);
    frame_start_time = $realtime;
    apb_write(ADDR_CTRL, 32'd1, expect_refusal);
  endtask

  function automatic longint frame_cycle_limit();
    if (case_mode == MODE_FOCAL) begin
      return 6000 + longint'(case_columns) * (6000 + longint'(case_rows) * 1200);
    end
    return 4000 + longint'(case_laws.size()) * 8 * 100 / longint'(ready_percent);
  endfunction

  task automatic wait_laws(input longint limit);
    longint waited;
    waited = 0;
    while (expected_index < expected_laws.size()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        abort_run($sformatf("case %s: %0d of %0d law words after %0d cycles",
                            case_name, expected_index, expected_laws.size(), limit));
      end
    end
  endtask

  // The block is idle when no frame runs, no law waits and no shot drains;
  // a further stretch without pul_valid shows that nothing else follows.
  task automatic wait_idle();
    int polls;
    polls = 0;
    forever begin
      read_status();
      if (status[2:0] == 3'b000) begin
        break;
      end
      polls++;
      if (polls > 400) begin
        abort_run($sformatf("block not idle, STATUS %h", status));
      end
    end
    repeat (100) begin
      @(posedge clk);
      if (pul_valid === 1'b1) begin
        fail("pul_valid after the frame had ended");
        break;
      end
    end
  endtask

  // Streams the case surface, starts the frame and checks every law word.
  task automatic run_case(input string name, input logic fresh_core = 1'b1);
    load_case(name);
    if (fresh_core) begin
      restart_core();
    end
    apply_case_writes();
    if (case_points.size() > 0) begin
      stream_case_surface();
      check_surface_stored();
    end
    expect_laws(case_laws);
    start_frame();
    wait_laws(frame_cycle_limit());
    wait_idle();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    longint      longest;
    logic [31:0] data;
    longint      column_cycles;
    int          engines;

    trigger_policy = TRIGGER_ON_READY;
    ready_percent  = 100;
    check_capability();
    load_case("workload");
    apply_case_writes();
    stream_case_surface();
    check_surface_stored();
    expect_laws(case_laws);
    start_frame();
    watch_load_cycles(frame_cycle_limit());
    wait_idle();

    longest = 0;
    for (int i = 1; i < law_end_cycles.size(); i++) begin
      if (i % case_rows != 0 && law_end_cycles[i] - law_end_cycles[i - 1] > longest) begin
        longest = law_end_cycles[i] - law_end_cycles[i - 1];
      end
    end
    if (law_end_cycles.size() != case_laws.size() / 64) begin
      fail($sformatf("%0d laws completed, expected %0d", law_end_cycles.size(), case_laws.size() / 64));
    end

    read_status();
    if (status[STATUS_TRIGGER_ERROR]) begin
      fail("trigger_error set although every trigger met law_ready");
    end
    apb_read(ADDR_LOAD_CYCLES, data);
    column_cycles = longint'(data[15:0]);
    if (data[31:16] !== 16'd0) begin
      fail($sformatf("LOAD_CYCLES is %h", data));
    end
    apb_read(ADDR_CAP, data);
    engines = int'(data[3:0]);
    if (column_cycles * engines < 4096) begin
      fail($sformatf("LOAD_CYCLES %0d is below 4096 / %0d engines", column_cycles, engines));
    end

    $display("FIGURE law_cycles %0d", longest);
    $display("FIGURE column_cycles %0d", column_cycles);
    $display("FIGURE couplant_engines %0d", engines);
    $display("FIGURE workload_start_ns %0d", longint'(frame_start_time));
    $display("FIGURE workload_end_ns %0d", longint'(law_end_time));
  endtask

  // LOAD_CYCLES is read through a focal frame until its last law word. It
  // holds the longest load so far, so it never falls, and it is set once the
  // first law is out, since every column is loaded before its first compare.
  task automatic watch_load_cycles(input longint limit);
    logic [31:0] data;
    logic [15:0] longest;
    int          laws_out;
    longint      start_cycle;

    longest     = 16'd0;
    start_cycle = cycle;
    while (expected_index < expected_laws.size()) begin
      laws_out = law_end_cycles.size();
      apb_read(ADDR_LOAD_CYCLES, data);
      if (data[15:0] < longest) begin
        fail($sformatf("LOAD_CYCLES fell from %0d to %0d within the frame", longest, data[15:0]));
      end
      if (laws_out > 0 && data[15:0] == 16'd0) begin
        fail("LOAD_CYCLES still 0 after the first law");
      end
      longest = data[15:0];
      repeat (150) @(posedge clk);
      if (cycle - start_cycle > limit) begin
        abort_run($sformatf("case %s: %0d of %0d law words after %0d cycles",
                            case_name, expected_index, expected_laws.size(), limit));
      end
    end
    apb_read(ADDR_LOAD_CYCLES, data);
    if (data[15:0] !== longest) begin
      fail($sformatf("LOAD_CYCLES %0d after the frame, %0d during it", data[15:0], longest));
    end
  endtask

  // ==========================================================================
  // Test: Hadamard and full-matrix frames
  // ==========================================================================

  task automatic test_modes();
    int accepted_before;
    trigger_policy  = TRIGGER_RANDOM_READY;
    trigger_percent = 30;
    ready_percent   = 70;
    accepted_before = triggers_accepted;
    run_case("hadamard");
    if (triggers_accepted - accepted_before != case_laws.size() / 64) begin
      fail($sformatf("%0d triggers accepted for %0d shots", triggers_accepted - accepted_before,
                     case_laws.size() / 64));
    end

    // Next frame without a reset between
    trigger_policy = TRIGGER_ON_READY;
    ready_percent  = 100;
    run_case("fmc", 1'b0);
    apb_check(ADDR_MODE, MODE_FMC);
    read_status();
    if (status[STATUS_TRIGGER_ERROR]) begin
      fail("trigger_error set although every trigger met law_ready");
    end
  endtask

  // ==========================================================================
  // Test: focal edge cases
  // ==========================================================================

  string focal_cases[$];

  task automatic test_focal();
    trigger_policy = TRIGGER_ON_READY;
    ready_percent  = 80;

    // Start with no surface
    apb_check(ADDR_MODE, MODE_FOCAL);
    start_frame(1'b1);
    apb_write(ADDR_CTRL, 32'd0);
    read_status();
    if (status[STATUS_BUSY] || status[STATUS_SRF_VALID]) begin
      fail($sformatf("STATUS %h after a refused start", status));
    end

    // Start while a surface loads
    load_case(focal_cases[0]);
    apply_case_writes();
    stream_points(0, 3, 1'b0);
    read_status();
    if (!status[STATUS_SRF_LOADING] || status[STATUS_SRF_VALID] || status[24:16] !== 9'd3) begin
      fail($sformatf("STATUS %h with three points loaded", status));
    end
    start_frame(1'b1);
    stream_points(3, case_points.size(), 1'b1);
    check_surface_stored();
    expect_laws(case_laws);
    start_frame();
    wait_laws(frame_cycle_limit());
    wait_idle();

    // Each edge case on a fresh core
    foreach (focal_cases[i]) begin
      run_case(focal_cases[i]);
    end

    // 257th point
    run_case("overflow");
    read_status();
    if (!status[STATUS_SRF_OVERFLOW] || status[24:16] !== 9'd256) begin
      fail($sformatf("STATUS %h after 257 points", status));
    end
    apb_write(ADDR_STATUS, 32'h0000_0000);
    apb_write(ADDR_STATUS, 32'h0000_0020);
    read_status();
    if (!status[STATUS_SRF_OVERFLOW]) begin
      fail("srf_overflow cleared by a write without bit 6");
    end
    apb_write(ADDR_STATUS, 32'h0000_0040);
    read_status();
    if (status[STATUS_SRF_OVERFLOW] || !status[STATUS_SRF_VALID] || status[24:16] !== 9'd256) begin
      fail($sformatf("STATUS %h after clearing srf_overflow", status));
    end

    masking_boundaries("masking");
    race_point_and_start(focal_cases[0]);
  endtask

  // The first surface of the case fills the store with decoys. Each later,
  // shorter surface leaves decoys past its count, and one of them wins if a
  // lane at the count boundary is not masked.
  task automatic masking_boundaries(input string name);
    load_case(name);
    restart_core();
    apply_case_writes();
    stream_case_surface();
    check_surface_stored();
    for (int k = 0; k < case_sections.size(); k++) begin
      select_section(k);
      stream_case_surface();
      check_surface_stored();
      expect_laws(case_laws);
      start_frame();
      wait_laws(frame_cycle_limit());
      wait_idle();
    end
    if (case_sections.size() == 0) begin
      fail($sformatf("case %s holds no further surfaces", name));
    end
  endtask

  // A start and the first point of a new surface are offered with the point
  // one clk cycle later on every try, until the start wins. At the try where
  // both meet in one cycle the point must win. The delay counts clk edges
  // from the pclk edge that samples the setup phase, so that every try keeps
  // the same relation to the crossing whatever the clock phase.
  task automatic race_point_and_start(input string name);
    logic   accepted;
    longint setup_cycle;
    longint first_point_cycle;
    int     delay;

    load_case(name);
    restart_core();
    apply_case_writes();
    stream_case_surface();
    check_surface_stored();
    surface_gap_percent = 0;
    accepted = 1'b0;
    delay = 0;
    while (!accepted && delay < 60) begin
      expect_laws(case_laws);
      fork
        begin
          frame_start_time = $realtime;
          apb_access(1'b1, ADDR_CTRL, 32'd1, 4'hF);
        end
        begin
          @(posedge pclk);
          @(posedge pclk);
          setup_cycle = cycle;
          repeat (delay) @(posedge clk);
          stream_points(0, 1, 1'b0, 50000);
          first_point_cycle = surface_accept_cycle;
        end
      join
      accepted = !apb_error;
      if (!accepted) begin
        if (expected_index != 0) begin
          fail("law words after a refused start");
        end
        read_status();
        if (!status[STATUS_SRF_LOADING] || status[24:16] !== 9'd1 || status[STATUS_BUSY]) begin
          fail($sformatf("delay %0d: start refused but STATUS is %h", delay, status));
        end
        stream_points(1, case_points.size(), 1'b1);
        check_surface_stored();
      end else begin
        if (first_point_cycle - setup_cycle < 1000) begin
          fail($sformatf("delay %0d: start accepted but the point was taken %0d cycles after the setup phase",
                         delay, first_point_cycle - setup_cycle));
        end
        wait_laws(frame_cycle_limit());
        wait_idle();
        read_status();
        if (!status[STATUS_SRF_LOADING] || status[24:16] !== 9'd1) begin
          fail($sformatf("STATUS %h after the frame that won the race", status));
        end
        stream_points(1, case_points.size(), 1'b1);
        check_surface_stored();
      end
      delay++;
    end
    if (!accepted) begin
      fail("the start never won against a later point");
    end
    $display("race of point and start: the start first won with the point %0d cycles late", delay - 1);
    surface_gap_percent = 20;
  endtask

  // ==========================================================================
  // Test: offers in the middle of a frame
  // ==========================================================================

  string midframe_case;
  string buffered_case;

  task automatic test_midframe();
    realtime last_busy_setup;
    realtime ready_rise_time;
    logic    watching;

    trigger_policy = TRIGGER_ON_READY;
    ready_percent  = 90;
    load_case(midframe_case);
    restart_core();
    apply_case_writes();
    stream_case_surface();
    check_surface_stored();
    expect_laws(case_laws);
    start_frame();

    // srf_ready must stay 0 up to the last STATUS read that shows busy
    watching        = 1'b1;
    ready_rise_time = 0;
    last_busy_setup = 0;
    fork
      begin
        while (watching && ready_rise_time == 0) begin
          @(posedge clk);
          if (srf_ready === 1'b1) begin
            ready_rise_time = $realtime;
          end
        end
      end
    join_none

    fork
      begin
        repeat (300) @(posedge clk);
        stream_points(0, case_points.size(), 1'b1, 200000);
      end
      begin
        repeat (500) @(posedge clk);
        for (int i = 5; i < 16; i++) begin
          apb_write(12'(4 * i), ~register_value[i], 1'b1);
        end
        apb_write(ADDR_MODE, 32'd2, 1'b1);
        apb_write(ADDR_CTRL, 32'd1, 1'b1);
        apb_write(ADDR_STATUS, 32'h0000_0060);
        forever begin
          read_status();
          if (!status[STATUS_BUSY]) begin
            break;
          end
          last_busy_setup = apb_setup_time;
          if (status[STATUS_SRF_LOADING] || status[24:16] !== 9'(case_points.size())) begin
            fail($sformatf("STATUS %h: the surface changed while the frame ran", status));
          end
        end
        check_config_registers();
      end
    join
    wait_laws(frame_cycle_limit());
    watching = 1'b0;
    if (last_busy_setup == 0) begin
      fail("no STATUS read saw the frame busy");
    end
    if (ready_rise_time != 0 && ready_rise_time < last_busy_setup) begin
      fail($sformatf("srf_ready rose at %0t while the frame was busy (busy read at %0t)",
                     ready_rise_time, last_busy_setup));
    end
    wait_idle();
    check_surface_stored();
    check_config_registers();

    // Same surface again, so the same laws
    expect_laws(case_laws);
    start_frame();
    wait_laws(frame_cycle_limit());
    wait_idle();

    buffered_law_after_mode_change();
  endtask

  // Laws left in the buffer after the frame must drain as focal laws even when
  // MODE changes before their triggers.
  task automatic buffered_law_after_mode_change();
    int polls;
    trigger_policy = TRIGGER_NONE;
    run_case_without_triggers(buffered_case);
    apb_write(ADDR_MODE, MODE_HADAMARD);
    apb_check(ADDR_MODE, MODE_HADAMARD);
    read_status();
    if (status[STATUS_BUSY] || !status[STATUS_LAW_READY]) begin
      fail($sformatf("STATUS %h with laws buffered after the frame", status));
    end
    trigger_policy = TRIGGER_ON_READY;
    wait_laws(20000);
    wait_idle();
  endtask

  task automatic run_case_without_triggers(input string name);
    int polls;
    load_case(name);
    if (case_laws.size() > 128) begin
      abort_run($sformatf("case %s has more laws than the buffer holds", name));
    end
    restart_core();
    apply_case_writes();
    stream_case_surface();
    check_surface_stored();
    expect_laws(case_laws);
    start_frame();
    polls = 0;
    forever begin
      read_status();
      if (!status[STATUS_BUSY]) begin
        break;
      end
      polls++;
      if (polls > 2000) begin
        abort_run("frame did not end with every law buffered");
      end
    end
    if (expected_index != 0) begin
      fail("law words with no trigger");
    end
  endtask

  // ==========================================================================
  // Test: triggers under back-pressure
  // ==========================================================================

  task automatic test_trigger();
    int accepted_before;

    // Idle trigger
    check_config_registers();
    read_status();
    if (status[STATUS_TRIGGER_ERROR]) begin
      fail("trigger_error set after reset");
    end
    @(negedge clk);
    trigger_policy = TRIGGER_EVERY_CYCLE;
    repeat (3) @(posedge clk);
    trigger_policy = TRIGGER_NONE;
    read_status();
    if (!status[STATUS_TRIGGER_ERROR]) begin
      fail("trigger with no law did not set trigger_error");
    end
    apb_write(ADDR_STATUS, 32'h0000_0020);
    read_status();
    if (status[STATUS_TRIGGER_ERROR]) begin
      fail("trigger_error not cleared by writing 1");
    end

    // A trigger in every cycle of every drain
    trigger_policy  = TRIGGER_EVERY_CYCLE;
    ready_percent   = 45;
    accepted_before = triggers_accepted;
    run_case("fmc", 1'b0);
    if (triggers_accepted - accepted_before != case_laws.size() / 64) begin
      fail($sformatf("%0d triggers accepted for %0d shots", triggers_accepted - accepted_before,
                     case_laws.size() / 64));
    end
    trigger_policy = TRIGGER_NONE;
    read_status();
    if (!status[STATUS_TRIGGER_ERROR]) begin
      fail("triggers during drains did not set trigger_error");
    end
    apb_write(ADDR_STATUS, 32'h0000_0020);
    read_status();
    if (status[STATUS_TRIGGER_ERROR]) begin
      fail("trigger_error not cleared by writing 1");
    end

    // Same on a focal frame
    trigger_policy  = TRIGGER_EVERY_CYCLE;
    ready_percent   = 60;
    run_case(midframe_case);
    trigger_policy = TRIGGER_NONE;
  endtask

  // ==========================================================================
  // Test: resets in the middle of traffic
  // ==========================================================================

  task automatic check_all_reset_values();
    apb_check(ADDR_CTRL, 32'd0);
    apb_check(ADDR_STATUS, 32'd0);
    apb_check(ADDR_LOAD_CYCLES, 32'd0);
    check_config_registers();
  endtask

  // A read placed in the first pclk cycle after a reset ends. It may be
  // refused, because the bridge takes the core for held in reset until its
  // own synchronizer of the core reset has filled.
  task automatic first_access_after_reset();
    apb_access(1'b0, ADDR_FOC_X0, '0, 4'h0);
    if (apb_aborted) begin
      fail("first access after reset dropped");
    end else if (!apb_error && apb_read_data !== register_value[ADDR_FOC_X0[5:2]]) begin
      fail($sformatf("first read after reset returned %h, expected %h",
                     apb_read_data, register_value[ADDR_FOC_X0[5:2]]));
    end
    wait_core_ready();
  endtask

  task automatic test_reset_traffic();
    trigger_policy = TRIGGER_ON_READY;
    ready_percent  = 75;

    step("core reset during a column load");
    load_case(midframe_case);
    apply_case_writes();
    stream_case_surface();
    expect_laws(case_laws);
    start_frame();
    repeat (400) @(posedge clk);
    pulse_core_reset();
    first_access_after_reset();
    check_all_reset_values();
    run_case(midframe_case, 1'b0);

    step("core reset during a drain");
    load_case(midframe_case);
    restart_core();
    apply_case_writes();
    stream_case_surface();
    ready_percent = 30;
    expect_laws(case_laws);
    start_frame();
    while (expected_index < 20) begin
      @(posedge clk);
    end
    if (!drain_active) begin
      fail("no shot draining at the reset");
    end
    pulse_core_reset();
    wait_core_ready();
    check_all_reset_values();
    ready_percent = 75;
    run_case(midframe_case, 1'b0);

    step("core reset during a surface load");
    load_case(midframe_case);
    restart_core();
    apply_case_writes();
    fork
      stream_points(0, case_points.size(), 1'b1);
      begin
        repeat (25) @(posedge clk);
        pulse_core_reset();
      end
    join
    if (!surface_aborted) begin
      fail("surface stream finished before the reset");
    end
    first_access_after_reset();
    read_status();
    if (status[STATUS_SRF_VALID] || status[STATUS_SRF_LOADING] || status[24:16] !== 9'd0) begin
      fail($sformatf("STATUS %h after a reset during a surface load", status));
    end
    run_case(midframe_case, 1'b0);

    step("APB reset during an access, with a frame running");
    load_case(midframe_case);
    restart_core();
    apply_case_writes();
    stream_case_surface();
    expect_laws(case_laws);
    start_frame();
    fork
      apb_access(1'b0, ADDR_WINDOW, '0, 4'h0);
      begin
        @(posedge pclk);
        @(posedge pclk);
        pulse_apb_reset();
      end
    join
    if (!apb_aborted) begin
      fail("read completed across the APB reset");
    end
    first_access_after_reset();
    check_config_registers();
    read_status();
    if (!status[STATUS_BUSY] && expected_index < expected_laws.size()) begin
      fail($sformatf("STATUS %h: frame stopped by an APB reset", status));
    end
    wait_laws(frame_cycle_limit());
    wait_idle();

    step("both resets together, during a frame and an access");
    load_case(midframe_case);
    apply_case_writes();
    expect_laws(case_laws);
    start_frame();
    repeat (200) @(posedge clk);
    fork
      apb_access(1'b1, ADDR_FOC_X0, 32'h0000_1234, 4'hF);
      begin
        @(posedge pclk);
        @(posedge pclk);
        pulse_both_resets(RESET_MIN_NS, RESET_MIN_NS + 40.0);
      end
    join
    first_access_after_reset();
    check_all_reset_values();
    pulse_both_resets(RESET_MIN_NS + 60.0, RESET_MIN_NS);
    first_access_after_reset();
    check_all_reset_values();
    run_case(midframe_case, 1'b0);

    step("accesses while the core is held in reset");
    accesses_in_core_reset();

    // Kinds 2 to 4 release both resets together, rst_n last and presetn last.
    // The idle cycles before each pulse move the release across the clk phase.
    step("first accesses after each reset");
    for (int round = 0; round < 3; round++) begin
      for (int delay = 0; delay < 4; delay++) begin
        for (int write = 0; write < 2; write++) begin
          for (int kind = 0; kind < 5; kind++) begin
            repeat (random_below(5)) @(posedge pclk);
            case (kind)
              0:       pulse_core_reset();
              1:       pulse_apb_reset();
              default: pulse_both_resets(RESET_MIN_NS + (kind == 3 ? 40.0 : 0.0),
                                         RESET_MIN_NS + (kind == 4 ? 40.0 : 0.0));
            endcase
            access_after_reset(kind == 0 ? ACCESS_AFTER_CORE_RESET
                               : kind == 1 ? ACCESS_AFTER_APB_RESET : ACCESS_AFTER_BOTH_RESETS,
                               write[0], delay);
          end
        end
      end
    end
  endtask

  // The access is placed delay pclk cycles after the reset ends. Only the
  // core-in-reset flag may refuse it, and a refused write must leave no trace.
  task automatic access_after_reset(input access_situation_t situation, input logic write, input int delay);
    logic [31:0] value;
    value = next_random() & register_mask(ADDR_FOC_X0);
    repeat (delay) @(posedge pclk);
    timing_situation = situation;
    apb_access(write, ADDR_FOC_X0, value, 4'hF);
    timing_situation = ACCESS_UNTIMED;
    if (apb_aborted) begin
      fail($sformatf("first access %s dropped", situation_name(situation)));
    end else if (apb_error && situation == ACCESS_AFTER_APB_RESET) begin
      fail("first access after an APB reset alone refused");
    end else if (!apb_error && write) begin
      register_value[ADDR_FOC_X0[5:2]] = value;
    end else if (!apb_error && apb_read_data !== register_value[ADDR_FOC_X0[5:2]]) begin
      fail($sformatf("first read %s returned %h, expected %h", situation_name(situation),
                     apb_read_data, register_value[ADDR_FOC_X0[5:2]]));
    end
    wait_core_ready();
    apb_check(ADDR_FOC_X0, register_value[ADDR_FOC_X0[5:2]]);
  endtask

  // Once the core-in-reset flag has set, an access completes at once, so
  // pready must come in its first access-phase cycle with pslverr and no data.
  task automatic accesses_in_core_reset();
    logic [11:0] addresses[$];

    load_config_patterns(3);
    align_to_pclk();
    drive_rst_n(1'b0);
    expect_no_laws();
    clear_register_reference();
    repeat (4) @(posedge pclk);
    addresses = '{ADDR_FOC_X0, ADDR_STATUS, ADDR_CAP, ADDR_CTRL, ADDR_WINDOW, 12'h040};
    timing_situation = ACCESS_IN_CORE_RESET;
    foreach (addresses[k]) begin
      for (int write = 0; write < 2; write++) begin
        apb_access(write[0], addresses[k], 32'hFFFF_FFFF, 4'hF);
        if (apb_aborted || apb_error !== 1'b1 || apb_read_data !== 32'd0) begin
          fail($sformatf("%s of %h in core reset: pslverr %b, prdata %h",
                         write ? "write" : "read", addresses[k], apb_error, apb_read_data));
        end
      end
    end
    timing_situation = ACCESS_UNTIMED;
    drive_rst_n(1'b1);
    wait_core_ready();
    check_all_reset_values();
  endtask

  // ==========================================================================
  // Test: reset sweeps over one access
  // ==========================================================================

  localparam logic [11:0] SWEEP_ADDRESS       = 12'h028;
  localparam logic [11:0] SWEEP_NEIGHBOUR     = 12'h02C;
  localparam realtime     SWEEP_CORE_RESET_NS = 120.0;

  // Places a reset at step offset of one write or read, counted in pclk or
  // clk cycles from the setup phase, then checks every register.
  task automatic sweep_point(input logic core_reset, input logic write,
                             input logic clk_steps, input int offset, input int salt);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] final_value;
    logic [31:0] neighbour_value;
    logic        neighbour_error;
    logic        access_aborted;
    logic        access_error;
    logic [31:0] access_data;
    longint      reset_pclk;
    logic        in_deep_reset;

    if (core_reset) begin
      load_config_patterns(salt);
    end
    old_value = register_value[SWEEP_ADDRESS[5:2]];
    new_value = ~old_value & register_mask(SWEEP_ADDRESS);

    @(posedge pclk);
    fork
      apb_access(write, SWEEP_ADDRESS, new_value, 4'hF);
      begin
        if (clk_steps) begin
          @(posedge pclk);
          repeat (offset) @(posedge clk);
          #(RESET_SKEW_NS);
        end else begin
          repeat (offset + 1) @(posedge pclk);
          #(RESET_SKEW_NS);
        end
        if (core_reset) begin
          drive_rst_n(1'b0);
          reset_pclk = pclk_cycle;
          #(SWEEP_CORE_RESET_NS);
          drive_rst_n(1'b1);
        end else begin
          drive_presetn(1'b0);
          reset_pclk = pclk_cycle;
          #(RESET_MIN_NS);
          drive_presetn(1'b1);
        end
      end
    join

    // Response against the reset. A response sampled on the fourth pclk edge
    // of the core reset or later cannot come from an access made before it.
    access_aborted = apb_aborted;
    access_error   = apb_error;
    access_data    = apb_read_data;
    in_deep_reset  = core_reset && apb_response_pclk - reset_pclk + 1 >= 4 && !rst_n_at_response;
    if (core_reset) begin
      if (access_aborted) begin
        fail("access dropped in a core reset");
      end
      if (!write && !access_error && access_data !== old_value && access_data !== 32'd0) begin
        fail($sformatf("offset %0d: read returned %h without pslverr in a core reset",
                       offset, access_data));
      end
      if (!write && !access_error && in_deep_reset) begin
        fail($sformatf("offset %0d: read completed without pslverr deep in a core reset", offset));
      end
    end else if (!access_aborted) begin
      if (access_error) begin
        fail($sformatf("offset %0d: access refused across an APB reset", offset));
      end
      if (!write && access_data !== old_value) begin
        fail($sformatf("offset %0d: read returned %h, expected %h", offset, access_data, old_value));
      end
    end

    // A write in the first cycle after the reset, then the contents
    if (core_reset) begin
      clear_register_reference();
    end
    neighbour_value = ~register_value[SWEEP_NEIGHBOUR[5:2]] & register_mask(SWEEP_NEIGHBOUR);
    apb_access(1'b1, SWEEP_NEIGHBOUR, neighbour_value, 4'hF);
    neighbour_error = apb_error;
    if (apb_aborted) begin
      fail("first access after reset dropped");
    end
    read_until_core_answers(SWEEP_NEIGHBOUR, final_value);
    if (neighbour_error && final_value === neighbour_value) begin
      fail($sformatf("offset %0d: first write after the reset refused with pslverr but took effect", offset));
    end else if (!neighbour_error && final_value !== neighbour_value) begin
      fail($sformatf("offset %0d: first write after the reset completed but was lost", offset));
    end
    register_value[SWEEP_NEIGHBOUR[5:2]] = final_value;
    read_until_core_answers(SWEEP_ADDRESS, final_value);
    if (write) begin
      if (core_reset && access_error && final_value !== 32'd0) begin
        fail($sformatf("offset %0d: write refused with pslverr but took effect (%h)", offset, final_value));
      end
      if (core_reset && final_value !== 32'd0 && final_value !== new_value) begin
        fail($sformatf("offset %0d: register %h after a core reset", offset, final_value));
      end
      if (!core_reset && !access_aborted && final_value !== new_value) begin
        fail($sformatf("offset %0d: completed write lost (%h)", offset, final_value));
      end
      if (!core_reset && final_value !== new_value && final_value !== old_value) begin
        fail($sformatf("offset %0d: register %h is neither old %h nor new %h",
                       offset, final_value, old_value, new_value));
      end
      register_value[SWEEP_ADDRESS[5:2]] = final_value;
    end else if (final_value !== register_value[SWEEP_ADDRESS[5:2]]) begin
      fail($sformatf("offset %0d: read changed the register to %h", offset, final_value));
    end
    check_config_registers();
  endtask

  // Right after a reset the bridge may still refuse accesses for a few pclk
  // cycles, and later refusals are errors.
  task automatic read_until_core_answers(input logic [11:0] address, output logic [31:0] data);
    int tries;
    tries = 0;
    forever begin
      apb_access(1'b0, address, '0, 4'h0);
      if (!apb_error) begin
        break;
      end
      tries++;
      if (tries > 4) begin
        abort_run("reads still refused well after the core reset");
      end
    end
    data = apb_read_data;
  endtask

  task automatic test_reset_sweep(input logic core_reset);
    int salt;
    salt = 1;
    if (!core_reset) begin
      load_config_patterns(salt);
    end
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 9; offset++) begin
        sweep_point(core_reset, write[0], 1'b0, offset, salt);
        salt++;
      end
      for (int offset = 0; offset < 26; offset++) begin
        sweep_point(core_reset, write[0], 1'b1, offset, salt);
        salt++;
      end
    end
  endtask

  // ==========================================================================
  // Test: APB register map
  // ==========================================================================

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [3:0]  strobe;
    logic [11:0] address;
    logic [11:0] unmapped[$];

    // Reset values
    check_capability();
    check_all_reset_values();

    // Full writes of every configuration register
    for (int round = 0; round < 3; round++) begin
      for (int i = 4; i < 16; i++) begin
        value = next_random();
        if (i == 4) begin
          value = 32'(random_below(3)) | (next_random() & 32'hFFFF_FFFC);
        end
        write_config(12'(4 * i), value);
      end
      check_config_registers();
    end

    // Byte strobes
    for (int k = 0; k < 48; k++) begin
      address = 12'(4 * (5 + random_below(11)));
      value   = next_random();
      strobe  = 4'(next_random());
      apb_access(1'b1, address, value, strobe);
      if (apb_error) begin
        fail($sformatf("strobed write %h to %h refused", strobe, address));
      end
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          register_value[address[5:2]][8 * b +: 8] = value[8 * b +: 8];
        end
      end
      register_value[address[5:2]] &= register_mask(address);
      apb_check(address, register_value[address[5:2]]);
    end
    check_config_registers();

    // Low address bits ignored
    write_config(ADDR_FOC_X0 | 12'h003, 32'h00AB_CDEF);
    register_value[ADDR_FOC_X0[5:2]] = 32'h00AB_CDEF;
    apb_check(ADDR_FOC_X0 | 12'h001, 32'h00AB_CDEF);

    // Refused writes
    apb_write(ADDR_CAP, 32'hFFFF_FFFF, 1'b1);
    check_capability();
    write_config(ADDR_MODE, MODE_FMC);
    apb_write(ADDR_MODE, 32'd3, 1'b1);
    apb_check(ADDR_MODE, MODE_FMC);
    apb_write(ADDR_MODE, 32'hFFFF_FFFF, 1'b1);
    apb_check(ADDR_MODE, MODE_FMC);
    apb_access(1'b1, ADDR_LOAD_CYCLES, 32'hFFFF_FFFF, 4'hF);
    apb_check(ADDR_LOAD_CYCLES, 32'd0);

    // Unmapped addresses. 0x040 to 0x07C repeat the low address bits of
    // every register, which also select the register clock gates.
    unmapped = '{12'h080, 12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    for (int k = 0; k < 16; k++) begin
      unmapped.push_back(12'h040 + 12'(4 * k));
    end
    for (int k = 0; k < 6; k++) begin
      unmapped.push_back(12'h040 + 12'(4 * random_below(1008)));
    end
    foreach (unmapped[k]) begin
      apb_access(1'b0, unmapped[k], '0, 4'h0);
      if (!apb_error || apb_read_data !== 32'd0) begin
        fail($sformatf("read of unmapped %h gave %h, pslverr %b", unmapped[k], apb_read_data, apb_error));
      end
      apb_access(1'b1, unmapped[k], next_random(), 4'hF);
      if (!apb_error) begin
        fail($sformatf("write to unmapped %h accepted", unmapped[k]));
      end
    end
    check_config_registers();
    apb_check(ADDR_STATUS, 32'd0);

    // CTRL reads 0, a write of 0 does nothing, a start needs strb[0]
    apb_check(ADDR_CTRL, 32'd0);
    apb_write(ADDR_CTRL, 32'd0);
    apb_access(1'b1, ADDR_CTRL, 32'h0000_0001, 4'b1110);
    repeat (20) @(posedge clk);
    read_status();
    if (status[STATUS_BUSY] || status[STATUS_LAW_READY] || law_ready) begin
      fail($sformatf("CTRL write without strb[0] started a frame (STATUS %h)", status));
    end

    // Sticky flags and write-1-to-clear
    @(negedge clk);
    trigger_policy = TRIGGER_EVERY_CYCLE;
    @(posedge clk);
    trigger_policy = TRIGGER_NONE;
    load_case("overflow");
    surface_gap_percent = 0;
    stream_case_surface();
    surface_gap_percent = 20;
    read_status();
    if (status !== 32'h0100_0068) begin
      fail($sformatf("STATUS %h with both flags set and 256 points stored", status));
    end
    apb_access(1'b1, ADDR_STATUS, 32'h0000_0060, 4'b1110);
    apb_check(ADDR_STATUS, 32'h0100_0068);
    apb_write(ADDR_STATUS, 32'hFFFF_FF9F);
    apb_check(ADDR_STATUS, 32'h0100_0068);
    apb_write(ADDR_STATUS, 32'h0000_0020);
    apb_check(ADDR_STATUS, 32'h0100_0048);
    apb_write(ADDR_STATUS, 32'h0000_0040);
    apb_check(ADDR_STATUS, 32'h0100_0008);

    // Partial surface
    stream_points(0, 10, 1'b0);
    apb_check(ADDR_STATUS, 32'h000A_0010);
    check_config_registers();

    // Access time with the core idle, then during a Hadamard frame
    sweep_access_time(ACCESS_IDLE);
    trigger_policy = TRIGGER_ON_READY;
    ready_percent  = 100;
    load_case("hadamard");
    apply_case_writes();
    expect_laws(case_laws);
    start_frame();
    sweep_access_time(ACCESS_FRAME);
    wait_laws(frame_cycle_limit());
    wait_idle();
    check_config_registers();
  endtask

  localparam int TIMING_ROUNDS_MIN = 16;
  localparam int TIMING_ROUNDS_MAX = 200;

  function automatic logic phases_seen(input access_situation_t situation);
    for (int gap = 0; gap < GAP_CLASSES; gap++) begin
      for (int write = 0; write < 2; write++) begin
        if (!(&timing_phases[situation][gap][write])) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // A read or write whose setup phase follows the previous completion after
  // gap idle pclk cycles. Configuration writes would be refused in a frame,
  // so a neutral STATUS write stands in for them there.
  task automatic timed_access(input logic write, input int gap);
    logic [11:0] address;
    address = 12'(4 * (5 + random_below(11)));
    if (gap == 0) begin
      apb_back_to_back = 1'b1;
    end else begin
      repeat (gap - 1) @(posedge pclk);
    end
    if (write && timing_situation == ACCESS_FRAME) begin
      apb_write(ADDR_STATUS, 32'd0);
    end else if (write) begin
      write_config(address, next_random());
    end else begin
      apb_check(address, register_value[address[5:2]]);
    end
    apb_back_to_back = 1'b0;
  endtask

  // Bins of an isolated access after gap idle cycles and of the access that
  // follows it after follow_gap, predicted from the pclk schedule and the
  // handshake. ack rises three clk cycles after the first clk edge that
  // samples req, and the master sees pready on the fourth pclk edge after.
  task automatic predict_pair(input longint rises[PLAN_EDGES], input int gap, input int follow_gap,
                              output int bin, output int follow_bin);
    longint ack_ps;
    int     index;
    bin    = phase_bin(clk_phase_ps(rises[gap]));
    ack_ps = rises[gap] + clk_phase_ps(rises[gap]) + 6 * clk_half_ps;
    index  = gap + 1;
    while (index < PLAN_EDGES - 6 && rises[index] < ack_ps) begin
      index++;
    end
    follow_bin = phase_bin(clk_phase_ps(rises[index + 4 + follow_gap]));
  endtask

  // Five gaps, two follow-on gaps, two directions
  localparam int PLAN_CHOICES = 20;

  // The idle cycles before the isolated access (2 to 6) and the class of the
  // access behind it are chosen so that the second access, else the first,
  // lands in a bin not yet seen. With no such choice they follow the seed.
  task automatic plan_pair(input access_situation_t situation, input logic write, input int round,
                           output int gap, output int follow_gap, output logic follow_write);
    longint rises[PLAN_EDGES];
    int     first;
    int     choice;
    int     try_gap;
    int     try_follow_gap;
    int     try_follow_write;
    int     bin;
    int     follow_bin;
    int     own_gap;

    pclk_rises_ahead(rises);
    gap          = 2 + random_below(5);
    follow_gap   = (round / 2) % 2;
    follow_write = round % 2 == 1;
    own_gap      = 0;
    first        = random_below(PLAN_CHOICES);
    for (int k = 0; k < PLAN_CHOICES; k++) begin
      choice           = (first + k) % PLAN_CHOICES;
      try_gap          = 2 + choice % 5;
      try_follow_gap   = (choice / 5) % 2;
      try_follow_write = choice / 10;
      predict_pair(rises, try_gap, try_follow_gap, bin, follow_bin);
      if (!timing_phases[situation][try_follow_gap][try_follow_write][follow_bin]) begin
        gap          = try_gap;
        follow_gap   = try_follow_gap;
        follow_write = try_follow_write == 1;
        return;
      end
      if (own_gap == 0 && !timing_phases[situation][2][write][bin]) begin
        own_gap = try_gap;
      end
    end
    if (own_gap != 0) begin
      gap = own_gap;
    end
  endtask

  // Each round sends an isolated access, whose request edge can take any clk
  // phase, and then one at a gap of 0 or 1 behind it. A chain of short gaps
  // would lock the phase to the lengths.
  task automatic sweep_access_time(input access_situation_t situation);
    int   round;
    logic write;
    int   gap;
    int   follow_gap;
    logic follow_write;
    round            = 0;
    timing_situation = situation;
    while (round < TIMING_ROUNDS_MIN || !phases_seen(situation)) begin
      if (round == TIMING_ROUNDS_MAX
          || (situation == ACCESS_FRAME && expected_index >= expected_laws.size())) begin
        break;
      end
      write = random_below(2) == 1;
      plan_pair(situation, write, round, gap, follow_gap, follow_write);
      timed_access(write, gap);
      timed_access(follow_write, follow_gap);
      round++;
    end
    timing_situation = ACCESS_UNTIMED;
    if (!phases_seen(situation)) begin
      fail($sformatf("%s: access time not seen in every clk phase after %0d pairs",
                     situation_name(situation), round));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    judging      = 1'b0;
    rst_n        = 1'b0;
    presetn      = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    srf_data     = '0;
    srf_valid    = 1'b0;
    srf_last     = 1'b0;
    pul_ready    = 1'b0;
    shot_trigger = 1'b0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = '0;
    apb_pprot    = '0;
    apb_pstrb    = '0;
    apb_pwdata   = '0;
    clear_register_reference();
    focal_cases   = '{"focal_short", "focal_full", "focal_clamp", "focal_range", "focal_sat", "focal_tie",
                      "focal_round"};
    midframe_case = "focal_full";
    buffered_case = "focal_short";

    // The resets are pulsed once before the judged reset. From random start
    // contents a register with a gated clock is only reset by an edge of the
    // synchronized reset, and the first pulse fills both synchronizers so
    // that the second makes one. Nothing is judged before the second pulse.
    #0.003;
    repeat (3) @(posedge pclk);
    #(RESET_SKEW_NS);
    drive_rst_n(1'b1);
    drive_presetn(1'b1);
    repeat (3) @(posedge pclk);
    #(RESET_SKEW_NS);
    drive_rst_n(1'b0);
    drive_presetn(1'b0);
    judging = 1'b1;
    repeat (5) @(posedge pclk);
    #(RESET_SKEW_NS);
    drive_presetn(1'b1);
    repeat (2) @(posedge pclk);
    #(RESET_SKEW_NS);
    drive_rst_n(1'b1);
    wait_apb_ready();
    wait_core_ready();
    $display("test %s, seed %0d, clk %.3f ns, pclk offset %.3f ns", test_name, seed, clk_period_ns,
             pclk_offset_ns);

    case (test_name)
      "workload":         test_workload();
      "modes":            test_modes();
      "focal":            test_focal();
      "midframe":         test_midframe();
      "trigger":          test_trigger();
      "reset_traffic":    test_reset_traffic();
      "reset_sweep_core": test_reset_sweep(1'b1);
      "reset_sweep_apb":  test_reset_sweep(1'b0);
      "apb":              test_apb();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
