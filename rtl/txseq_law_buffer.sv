// ----------------------------------------------------------------------------
// txseq_law_buffer.sv  Double-banked law store and pulser drain
// ----------------------------------------------------------------------------

module txseq_law_buffer
  import txseq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        wr_bank_free,
  input  logic        wr_open,
  input  logic [1:0]  wr_mode,
  input  logic        wr_valid,
  input  logic [5:0]  wr_element,
  input  logic [16:0] wr_time,
  input  logic        wr_close,
  input  logic        shot_trigger,
  output logic        law_ready,
  output logic [31:0] pul_data,
  output logic        pul_valid,
  input  logic        pul_ready,
  output logic        trigger_error,
  output logic        drain_busy,
  output logic        idle
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2
  } bank_state_t;

  // Limit on words at the port, in the queue and in flight together. A word
  // is counted for at least three cycles from its read to its handshake, so
  // four keep a shot at a word a cycle when the pulser never stalls.
  localparam int HELD_LIMIT = 4;

  // ==========================================================================
  // Writer
  // ==========================================================================

  // Registered writer requests
  logic        open_q;
  logic        close_q;
  logic        write_q;
  logic [1:0]  mode_q;
  logic [5:0]  element_q;
  logic [16:0] time_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q  <= 1'b0;
      close_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      open_q  <= wr_open;
      close_q <= wr_close;
      write_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_open) begin
      mode_q <= wr_mode;
    end
    if (wr_valid) begin
      element_q <= wr_element;
      time_q    <= wr_time;
    end
  end

  // Bank records
  bank_state_t state [2];
  logic [1:0]  bank_mode [2];
  logic [16:0] bank_max [2];
  logic [16:0] bank_min [2];
  logic        fill_bank;
  logic        drain_bank;
  logic        bank_done;

  logic [16:0] base_max;
  logic [16:0] base_min;

  assign base_max = open_q ? 17'd0 : bank_max[fill_bank];
  assign base_min = open_q ? 17'h1FFFF : bank_min[fill_bank];

  always_ff @(posedge clk) begin
    if (open_q) begin
      bank_mode[fill_bank] <= mode_q;
    end
    if (open_q || write_q) begin
      bank_max[fill_bank] <= (write_q && time_q > base_max) ? time_q : base_max;
      bank_min[fill_bank] <= (write_q && time_q < base_min) ? time_q : base_min;
    end
  end

  // Bank states and pointers
  bank_state_t state_next [2];
  logic        fill_bank_next;
  logic        drain_bank_next;

  always_comb begin
    state_next[0]   = state[0];
    state_next[1]   = state[1];
    fill_bank_next  = fill_bank;
    drain_bank_next = drain_bank;

    if (open_q) begin
      state_next[fill_bank] = FILLING;
    end
    if (close_q) begin
      state_next[fill_bank] = FULL;
      fill_bank_next        = ~fill_bank;
    end
    if (bank_done) begin
      state_next[drain_bank] = EMPTY;
      drain_bank_next        = ~drain_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0]   <= EMPTY;
      state[1]   <= EMPTY;
      fill_bank  <= 1'b0;
      drain_bank <= 1'b0;
    end else begin
      state[0]   <= state_next[0];
      state[1]   <= state_next[1];
      fill_bank  <= fill_bank_next;
      drain_bank <= drain_bank_next;
    end
  end

  assign wr_bank_free = (state[fill_bank] == EMPTY) && !open_q;

  // ==========================================================================
  // Drain control
  // ==========================================================================

  logic       trigger_taken;
  logic       handshake;
  logic       last_handshake;
  logic       busy_next;
  logic [6:0] issue_element;
  logic [5:0] shot;
  logic [2:0] held;
  logic       issue;
  logic       last_push;

  assign trigger_taken  = shot_trigger && law_ready;
  assign handshake      = pul_valid && pul_ready;
  assign last_handshake = handshake && pul_data[24];
  assign busy_next      = trigger_taken || (drain_busy && !last_handshake);

  // The writer owns the port whenever it has a word.
  assign issue = drain_busy && !issue_element[6] && (held < 3'(HELD_LIMIT)) && !write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy    <= 1'b0;
      law_ready     <= 1'b0;
      trigger_error <= 1'b0;
      issue_element <= 7'd0;
      shot          <= 6'd0;
      held          <= 3'd0;
    end else begin
      drain_busy    <= busy_next;
      law_ready     <= !busy_next && (state_next[drain_bank_next] == FULL);
      trigger_error <= shot_trigger && !law_ready;
      if (trigger_taken) begin
        issue_element <= 7'd0;
      end else if (issue) begin
        issue_element <= issue_element + 7'd1;
      end
      if (bank_done) begin
        shot <= 6'd0;
      end else if (last_push) begin
        shot <= shot + 6'd1;
      end
      held <= held + 3'(issue) - 3'(handshake);
    end
  end

  // ==========================================================================
  // Law memory
  // ==========================================================================

  logic [7:0]  sram_addr;
  // Only the low 17 bits are written and read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] sram_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sram_addr = write_q ? {fill_bank, 1'b0, element_q} : {drain_bank, 1'b0, issue_element[5:0]};

  txseq_sram_256x32 u_sram (
    .clk  (clk),
    .men  (write_q || issue),
    .wen  (write_q),
    .ren  (issue),
    .addr (sram_addr),
    .din  ({15'd0, time_q}),
    .bm   (32'hFFFF_FFFF),
    .dout (sram_dout)
  );

  // Read pipeline
  logic        read_pending;
  logic        read_returned;
  logic [5:0]  pending_element;
  logic [5:0]  returned_element;
  logic [16:0] read_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_pending  <= issue;
      read_returned <= read_pending;
    end
  end

  // Drain data registers run only during a shot.
  logic drain_clk;

  txseq_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_busy),
    .test_enable (scan_en),
    .gclk        (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    pending_element  <= issue_element[5:0];
    returned_element <= pending_element;
    read_time        <= sram_dout[16:0];
  end

  // ==========================================================================
  // Word format
  // ==========================================================================

  logic [1:0]  shot_mode;
  logic [16:0] minuend;
  logic [16:0] subtrahend;
  logic [16:0] spread;
  logic [15:0] delay;
  logic        polarity;
  logic        enable;
  logic [24:0] word;

  assign shot_mode  = bank_mode[drain_bank];
  assign minuend    = (shot_mode == MODE_HADAMARD) ? read_time : bank_max[drain_bank];
  assign subtrahend = (shot_mode == MODE_HADAMARD) ? bank_min[drain_bank] : read_time;
  assign spread     = minuend - subtrahend;

  always_comb begin
    delay    = spread[16] ? 16'hFFFF : spread[15:0];
    polarity = 1'b0;
    enable   = 1'b1;
    if (shot_mode == MODE_HADAMARD) begin
      polarity = ^(shot & returned_element);
    end else if (shot_mode == MODE_FMC) begin
      delay  = 16'd0;
      enable = (returned_element == shot);
    end
  end

  assign word      = {&returned_element, enable, polarity, returned_element, delay};
  assign last_push = read_returned && (&returned_element);
  assign bank_done = last_push && ((shot_mode == MODE_FOCAL) || (&shot));

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // pul_data comes straight from its own register. Words behind it wait in
  // a three-entry ring, and pul_ready only steers the port register and the
  // ring pointers.
  logic [24:0] queue [3];
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [1:0]  queue_count;
  logic        port_free;
  logic        from_queue;
  logic        to_port;
  logic        to_queue;
  logic [24:0] port_word;
  logic [24:0] queued_word;

  assign port_free  = !pul_valid || pul_ready;
  assign from_queue = port_free && (queue_count != 2'd0);
  assign to_port    = port_free && (queue_count == 2'd0) && read_returned;
  assign to_queue   = read_returned && !to_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pul_valid   <= 1'b0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (port_free) begin
        pul_valid <= from_queue || read_returned;
      end
      if (from_queue) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      if (to_queue) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      queue_count <= queue_count + 2'(to_queue) - 2'(from_queue);
    end
  end

  always_comb begin
    case (queue_read)
      2'd1:    queued_word = queue[1];
      2'd2:    queued_word = queue[2];
      default: queued_word = queue[0];
    endcase
  end

  always_ff @(posedge drain_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (to_queue && queue_write == 2'(i)) begin
        queue[i] <= word;
      end
    end
    if (from_queue || to_port) begin
      port_word <= (queue_count != 2'd0) ? queued_word : word;
    end
  end

  assign pul_data = {7'd0, port_word};

  // ==========================================================================
  // Status
  // ==========================================================================

  assign idle = (state[0] == EMPTY) && (state[1] == EMPTY) && !drain_busy && !open_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  open_only_when_free : assert property (@(posedge clk) disable iff (!rst_n)
    wr_open |-> wr_bank_free);

  write_only_when_open : assert property (@(posedge clk) disable iff (!rst_n)
    write_q |-> (state[fill_bank] == FILLING) || open_q);

  queue_never_overflows : assert property (@(posedge clk) disable iff (!rst_n)
    !(to_queue && queue_count == 2'd3 && !from_queue));

  valid_held_under_backpressure : assert property (@(posedge clk) disable iff (!rst_n)
    pul_valid && !pul_ready |=> pul_valid && $stable(pul_data));
  /* verilator lint_on SYNCASYNCNET */

endmodule
