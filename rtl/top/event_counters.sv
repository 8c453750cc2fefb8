// ============================================================================
// event_counters.sv  Core-domain event counters and sticky error flags
// ============================================================================

module event_counters
  import bcenc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        test_mode,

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
  output logic        busy,
  output logic [1:0]  error_flags
);

  localparam int COUNTERS = 3;
  localparam int BYTES    = 4;

  logic                      reset_copy;
  logic                      local_reset_n;
  logic                      started;
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][31:0] count;
  logic [1:0]                clear_seen;
  logic [1:0]                clear_pulse;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // The counters sit at the far corner from the reset synchronizer, so they
  // take a registered copy of the synchronized reset beside them and enter
  // and leave reset one edge after the rest of the top. Test mode bypasses
  // the copy as it bypasses the synchronizer.
  always_ff @(posedge clk)
    reset_copy <= rst_n;

  assign local_reset_n = test_mode ? rst_n : reset_copy;

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // The ingress events come from the far end of the band, so every event
  // is registered here before any arithmetic uses it.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      started     <= 1'b0;
      count_event <= '0;
    end else begin
      started     <= tile_started;
      count_event <= {block_delivered, tile_delivered, tile_received};
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Each counter is kept as four bytes. A flag per byte records that the
  // byte holds 0xFF, so the carry into a byte is an AND of registered flags
  // and no add is longer than eight bits. All bytes change at the same edge.
  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    logic [BYTES-1:0][7:0] value;
    logic [BYTES-2:0]      full;
    logic [BYTES-1:0]      carry;
    logic                  count_clk;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_event[c] || !local_reset_n),
      .scan_enable (scan_enable),
      .gated_clk   (count_clk)
    );

    assign carry[0] = 1'b1;
    for (genvar b = 1; b < BYTES; b++) begin : gen_carry
      assign carry[b] = carry[b-1] & full[b-1];
    end

    always_ff @(posedge count_clk) begin
      if (!local_reset_n) begin
        value <= '0;
        full  <= '0;
      end else begin
        for (int b = 0; b < BYTES; b++) begin
          if (carry[b])
            value[b] <= value[b] + 8'd1;
        end
        for (int b = 0; b < BYTES - 1; b++) begin
          if (carry[b])
            full[b] <= value[b] == 8'hFE;
        end
      end
    end

    assign count[c] = value;
  end

  assign tiles_in   = count[0];
  assign tiles_out  = count[1];
  assign blocks_out = count[2];

  // ==========================================================================
  // Pending blocks
  // ==========================================================================

  // PENDING rises by 87 with a first beat and falls by 1 with a block. The
  // low byte adds one of four constants, and its carry or borrow is decoded
  // from the low byte itself. The high byte keeps its value plus one and
  // minus one in registers beside it, so the late carry only selects
  // between registers and no add follows it.
  localparam logic [7:0] TILE_BLOCKS = 8'(BLOCKS_PER_TILE);

  logic [7:0] pending_low;
  logic [7:0] pending_high;
  logic [7:0] high_above;
  logic [7:0] high_below;
  logic [7:0] low_step;
  logic       delivered;
  logic       high_up;
  logic       high_down;

  assign delivered = count_event[2];

  always_comb begin
    case ({started, delivered})
      2'b10:   low_step = TILE_BLOCKS;
      2'b01:   low_step = 8'hFF;
      2'b11:   low_step = TILE_BLOCKS - 8'd1;
      default: low_step = 8'd0;
    endcase
  end

  assign high_up   = started && (delivered ? pending_low >= 8'd170 : pending_low >= 8'd169);
  assign high_down = !started && delivered && pending_low == 8'd0;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      pending_low  <= '0;
      pending_high <= '0;
      high_above   <= 8'd1;
      high_below   <= 8'hFF;
    end else begin
      pending_low <= pending_low + low_step;
      if (high_up) begin
        pending_high <= high_above;
        high_above   <= high_above + 8'd1;
        high_below   <= pending_high;
      end else if (high_down) begin
        pending_high <= high_below;
        high_above   <= pending_high;
        high_below   <= high_below - 8'd1;
      end
    end
  end

  // BUSY follows PENDING without a compare of the new value. A first beat
  // always leaves blocks pending, and a block alone ends them only from 1.
  always_ff @(posedge clk) begin
    if (!local_reset_n)
      busy <= 1'b0;
    else if (started)
      busy <= 1'b1;
    else if (delivered)
      busy <= {pending_high, pending_low} != 16'd1;
  end

  assign pending = {pending_high, pending_low};

  // ==========================================================================
  // Sticky error flags
  // ==========================================================================

  // The flags take the dealer's events without the extra register, because
  // a flag only ORs them in, and the clear rule of the register map depends
  // on that edge. The clear comes from a ctrl_clk register and is seen at
  // two core edges. It is applied at the first of them only, so an error at
  // the second edge is kept.
  assign clear_pulse = error_clear & ~clear_seen;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      clear_seen  <= '0;
      error_flags <= '0;
    end else begin
      clear_seen  <= error_clear;
      error_flags <= (error_flags & ~clear_pulse) | {last_missing, last_early};
    end
  end

endmodule
