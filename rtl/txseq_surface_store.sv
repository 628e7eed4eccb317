// ----------------------------------------------------------------------------
// txseq_surface_store.sv  Surface point loader and store
// ----------------------------------------------------------------------------

module txseq_surface_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] srf_data,
  input  logic        srf_valid,
  input  logic        srf_last,
  output logic        srf_ready,

  input  logic        frame_start,
  input  logic        frame_busy,

  output logic        stored,
  output logic        loading,
  output logic [8:0]  count,
  output logic        overflow,

  input  logic        couplant_valid,
  input  logic [7:0]  couplant_index,
  input  logic [1:0]  couplant_tag,
  output logic        couplant_point_valid,
  output logic [1:0]  couplant_point_tag,

  input  logic        part_valid,
  input  logic [7:0]  part_index,
  input  logic [5:0]  part_tag,
  output logic        part_grant,
  output logic        part_point_valid,
  output logic [5:0]  part_point_tag,

  output logic [31:0] point
);

  // ==========================================================================
  // Stream loader
  // ==========================================================================

  logic accept;
  logic first;
  logic store_point;
  logic expect_first;
  logic stored_q;
  logic loading_q;

  assign accept      = srf_valid && srf_ready;
  assign first       = accept && expect_first;
  assign store_point = first || (accept && !count[8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srf_ready    <= 1'b0;
      expect_first <= 1'b1;
      stored_q     <= 1'b0;
      loading_q    <= 1'b0;
      count        <= '0;
      overflow     <= 1'b0;
    end else begin
      srf_ready <= !(frame_busy || frame_start);
      overflow  <= accept && !first && count[8];

      if (accept) begin
        expect_first <= srf_last;
        stored_q     <= srf_last;
        loading_q    <= !srf_last;
      end

      if (first) begin
        count <= 9'd1;
      end else if (store_point) begin
        count <= count + 9'd1;
      end
    end
  end

  // A focal start must lose to the first point of a new surface in the same
  // cycle, so the status already shows that point as accepted.
  assign stored  = stored_q && !first;
  assign loading = loading_q || first;

  // ==========================================================================
  // Port arbitration and pin registers
  // ==========================================================================

  // Writes happen only while no frame runs and reads only while one does.
  // Couplant fetches never wait, so their latency is fixed, and part reads
  // take the cycles left over.
  assign part_grant = part_valid && !couplant_valid;

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [31:0] din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= store_point || couplant_valid || part_valid;
      wen_q <= store_point;
      ren_q <= !store_point && (couplant_valid || part_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (store_point) begin
      addr_q <= first ? 8'd0 : count[7:0];
      din_q  <= srf_data;
    end else if (couplant_valid) begin
      addr_q <= couplant_index;
    end else if (part_valid) begin
      addr_q <= part_index;
    end
  end

  logic [31:0] dout;

  txseq_sram_256x32 u_sram (
    .clk  (clk),
    .men  (men_q),
    .wen  (wen_q),
    .ren  (ren_q),
    .addr (addr_q),
    .din  (din_q),
    .bm   ('1),
    .dout (dout)
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic       couplant_pin;
  logic       couplant_dout;
  logic       part_pin;
  logic       part_dout;
  logic [1:0] couplant_pin_tag;
  logic [1:0] couplant_dout_tag;
  logic [5:0] part_pin_tag;
  logic [5:0] part_dout_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      couplant_pin         <= 1'b0;
      couplant_dout        <= 1'b0;
      couplant_point_valid <= 1'b0;
      part_pin             <= 1'b0;
      part_dout            <= 1'b0;
      part_point_valid     <= 1'b0;
    end else begin
      couplant_pin         <= couplant_valid;
      couplant_dout        <= couplant_pin;
      couplant_point_valid <= couplant_dout;
      part_pin             <= part_grant;
      part_dout            <= part_pin;
      part_point_valid     <= part_dout;
    end
  end

  always_ff @(posedge clk) begin
    couplant_pin_tag   <= couplant_tag;
    couplant_dout_tag  <= couplant_pin_tag;
    couplant_point_tag <= couplant_dout_tag;
    part_pin_tag       <= part_tag;
    part_dout_tag      <= part_pin_tag;
    part_point_tag     <= part_dout_tag;
    point              <= dout;
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(store_point && (couplant_valid || part_valid)))
    else $error("txseq_surface_store: point read while a point is stored");

endmodule
