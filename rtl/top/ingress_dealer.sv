// ============================================================================
// ingress_dealer.sv  Ingress port registers and round-robin tile dealing
// ============================================================================

module ingress_dealer
  import bcenc_pkg::*;
#(
  parameter int SLICE_COUNT = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,

  input  logic                   enable,
  input  logic                   format,

  input  logic                   ingress_valid,
  output logic                   ingress_ready,
  input  logic [127:0]           ingress_data,
  input  logic                   ingress_last,
  input  logic [15:0]            ingress_tag,

  output logic [SLICE_COUNT-1:0] bus_valid,
  output logic [127:0]           bus_data,
  output logic                   bus_last,
  output logic [15:0]            bus_tag,
  output logic                   bus_format,
  input  logic [SLICE_COUNT-1:0] tile_credit,

  output logic                   tile_started,
  output logic                   tile_received,
  output logic                   last_early,
  output logic                   last_missing
);

  localparam int SLICE_BITS = $clog2(SLICE_COUNT);

  logic                            enable_shadow;
  logic                            format_shadow;
  logic                            ready;
  logic [7:0]                      beat_count;
  logic [SLICE_BITS-1:0]           slice_pointer;
  logic [SLICE_BITS-1:0]           next_slice;
  logic [SLICE_COUNT-1:0][1:0]     credits;
  logic [SLICE_COUNT-1:0]          pointer_decode;
  logic                            transfer;
  logic                            first_beat;
  logic                            final_beat;
  logic                            credit_here;
  logic                            credit_next;
  logic                            ready_after_transfer;
  logic                            ready_when_idle;
  logic                            data_clk;

  // ==========================================================================
  // Control shadows
  // ==========================================================================

  // CONTROL lives on ctrl_clk. These flops copy it every core cycle, and
  // the path into them is an ordinary one-period core_clk path.
  always_ff @(posedge clk) begin
    enable_shadow <= enable;
    format_shadow <= format;
  end

  // ==========================================================================
  // Beat and tile sequencing
  // ==========================================================================

  assign transfer   = ingress_valid & ready;
  assign first_beat = beat_count == 8'd0;
  assign final_beat = beat_count == 8'hFF;
  assign next_slice = slice_pointer == SLICE_BITS'(SLICE_COUNT - 1) ? '0 : slice_pointer + 1'b1;

  always_comb begin
    pointer_decode = '0;
    pointer_decode[slice_pointer] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count    <= '0;
      slice_pointer <= '0;
    end else if (transfer) begin
      beat_count <= beat_count + 1'b1;
      if (final_beat)
        slice_pointer <= next_slice;
    end
  end

  // Tile credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICE_COUNT; s++)
        credits[s] <= 2'(TILE_CREDITS);
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++)
        credits[s] <= credits[s] + {1'b0, tile_credit[s]} - {1'b0, transfer & first_beat & pointer_decode[s]};
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready is registered, so it is worked out for both outcomes of this
  // cycle's transfer and the late ingress_valid only picks one.
  assign credit_here          = credits[slice_pointer] != 2'd0 || tile_credit[slice_pointer];
  assign credit_next          = credits[next_slice] != 2'd0 || tile_credit[next_slice];
  assign ready_after_transfer = !final_beat || (credit_next && enable_shadow);
  assign ready_when_idle      = !first_beat || (credit_here && enable_shadow);

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= transfer ? ready_after_transfer : ready_when_idle;
  end

  assign ingress_ready = ready & rst_n;

  // ==========================================================================
  // Broadcast bus root
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      bus_valid <= '0;
    else
      bus_valid <= transfer ? pointer_decode : '0;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (transfer),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bus_data <= ingress_data;
    bus_last <= final_beat;
  end

  // Tag and format of the tile
  always_ff @(posedge clk) begin
    if (transfer && first_beat) begin
      bus_tag    <= ingress_tag;
      bus_format <= format_shadow;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_started  <= 1'b0;
      tile_received <= 1'b0;
      last_early    <= 1'b0;
      last_missing  <= 1'b0;
    end else begin
      tile_started  <= transfer & first_beat;
      tile_received <= transfer & final_beat;
      last_early    <= transfer & ingress_last & !final_beat;
      last_missing  <= transfer & !ingress_last & final_beat;
    end
  end

endmodule
