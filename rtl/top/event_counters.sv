// ============================================================================
// event_counters.sv  Core-domain event counters and sticky error flags
// ============================================================================

module event_counters
  import bcenc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        tile_started,
  input  logic        tile_received,
  input  logic        block_delivered,
  input  logic        tile_delivered,
  input  logic        last_early,
  input  logic        last_missing,
  input  logic [1:0]  error_clear,

  output logic [31:0] tiles_in,
  output logic [31:0] tiles_out,
  output logic [31:0] blocks_out,
  output logic [15:0] pending,
  output logic [1:0]  error_flags
);

  localparam int COUNTERS = 3;

  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] count;
  logic [15:0]               blocks_due;
  logic [1:0]                clear_seen;
  logic [1:0]                clear_pulse;

  // ==========================================================================
  // Counters
  // ==========================================================================

  assign count_event = {block_delivered, tile_delivered, tile_received};

  // Each counter is kept as two 16-bit halves. The carry into the upper half
  // is registered one event ahead, so both halves still change at the same
  // edge and a read never sees a half-updated count.
  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;
    logic        count_clk;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_event[c] || !rst_n),
      .scan_enable (scan_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        low      <= '0;
        high     <= '0;
        low_full <= 1'b0;
      end else begin
        low      <= low + 1'b1;
        low_full <= low == 16'hFFFE;
        if (low_full)
          high <= high + 1'b1;
      end
    end

    assign count[c] = {high, low};
  end

  assign tiles_in   = count[0];
  assign tiles_out  = count[1];
  assign blocks_out = count[2];

  // Blocks owed by the tiles received so far
  always_ff @(posedge clk) begin
    if (!rst_n)
      blocks_due <= '0;
    else if (tile_started)
      blocks_due <= blocks_due + 16'(BLOCKS_PER_TILE);
  end

  assign pending = blocks_due - blocks_out[15:0];

  // ==========================================================================
  // Sticky error flags
  // ==========================================================================

  // The clear comes from a ctrl_clk register and is seen at two core edges.
  // It is applied at the first of them only, so an error at the second edge
  // is kept.
  assign clear_pulse = error_clear & ~clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen  <= '0;
      error_flags <= '0;
    end else begin
      clear_seen  <= error_clear;
      error_flags <= (error_flags & ~clear_pulse) | {last_missing, last_early};
    end
  end

endmodule
