// ============================================================================
// index_select.sv  Final BC1 indices against the final endpoints
// ============================================================================

module index_select
  import bcenc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        refine_valid,
  output logic        refine_ready,
  input  block_info_t refine_info,
  input  rgb_t [15:0] refine_texels,
  input  color565_t   refine_endpoint0,
  input  color565_t   refine_endpoint1,

  output logic        color_valid,
  input  logic        color_ready,
  output block_info_t color_info,
  output color565_t   color_endpoint0,
  output color565_t   color_endpoint1,
  output logic [31:0] color_indices
);

  localparam logic [4:0] TEXELS = 5'd16;

  // ==========================================================================
  // Block intake
  // ==========================================================================

  logic        capture;
  logic        release_block;
  logic [4:0]  reads_left;
  logic [1:0]  occupancy;
  logic        held_clk;
  block_info_t held_info;
  color565_t   held_endpoint0;
  color565_t   held_endpoint1;
  rgb_t [15:0] held_texels;

  // A block is taken in the cycle of its last texel read at the earliest.
  // At most two blocks are inside, so a finished block never finds both the
  // collect and the output register full.
  assign refine_ready  = reads_left <= 5'd1 && occupancy != 2'd2;
  assign capture       = refine_valid && refine_ready;
  assign release_block = color_valid && color_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
      occupancy  <= '0;
    end else begin
      if (capture) begin
        reads_left <= TEXELS;
      end else if (reads_left != 5'd0) begin
        reads_left <= reads_left - 5'd1;
      end
      occupancy <= occupancy + 2'(capture) - 2'(release_block);
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture),
    .scan_enable (scan_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_info      <= refine_info;
    held_endpoint0 <= refine_endpoint0;
    held_endpoint1 <= refine_endpoint1;
    held_texels    <= refine_texels;
  end

  // ==========================================================================
  // Palette of the final endpoints
  // ==========================================================================

  logic [2:0][7:0]      base;
  logic [0:0][2:0][3:0][4:0] digits;
  logic [1:0]                correction;
  logic [17:0]          length;

  palette_setup u_setup (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .start       (capture),
    .endpoint0   (refine_endpoint0),
    .endpoint1   (refine_endpoint1),
    .base        (base),
    .digits      (digits),
    .correction  (correction),
    .length      (length)
  );

  // ==========================================================================
  // Texel stream, one texel a cycle
  // ==========================================================================

  logic [15:0]     read_step;
  rgb_t            read_colour;
  logic [2:0][8:0] offset;
  logic [4:1]      index_valid;
  logic [1:0]      entry;
  logic            middle;

  always_ff @(posedge clk) begin
    if (capture) begin
      read_step <= 16'd1;
    end else begin
      read_step <= {read_step[14:0], read_step[15]};
    end
  end

  always_comb begin
    read_colour = '0;
    for (int i = 0; i < 16; i++) begin
      if (read_step[i]) begin
        read_colour = read_colour | held_texels[i];
      end
    end
  end

  // Offset x - c0 as a 9-bit two's complement number, carry-select in two
  // halves so that it fits behind the texel select.
  function automatic logic [8:0] offset_of(input logic [7:0] colour, input logic [7:0] base_colour);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] high_borrow;
    low         = {1'b0, colour[3:0]} + {1'b0, ~base_colour[3:0]} + 5'd1;
    high        = {1'b0, colour[7:4]} + {1'b1, ~base_colour[7:4]};
    high_borrow = {1'b0, colour[7:4]} + {1'b1, ~base_colour[7:4]} + 5'd1;
    return {low[4] ? high_borrow : high, low[3:0]};
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      offset[c] <= offset_of(read_colour[8*c +: 8], base[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= '0;
    end else begin
      index_valid <= {index_valid[3:1], reads_left != 5'd0};
    end
  end

  palette_index u_index (
    .clk           (clk),
    .offset        (offset),
    .digits        (digits[0]),
    .correction    (correction),
    .length        (length),
    .entry         (entry),
    .entry_inverse (),
    .entry_copy    (),
    .middle        (middle)
  );

  // ==========================================================================
  // Index collection
  // ==========================================================================

  logic        collect_valid;
  logic [3:0]  collect_texel;
  logic        collect_complete;
  logic        first_index;
  logic        transfer;
  logic        collect_clk;
  logic        collect_record_clk;
  logic [31:0] collect_indices;
  block_info_t collect_info;
  color565_t   collect_endpoint0;
  color565_t   collect_endpoint1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= index_valid[4];
    end
  end

  assign first_index = collect_valid && collect_texel == 4'd0;
  assign transfer    = collect_complete && !color_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_texel    <= '0;
      collect_complete <= 1'b0;
    end else begin
      if (collect_valid) begin
        collect_texel <= collect_texel + 4'd1;
      end
      if (collect_valid && collect_texel == 4'd15) begin
        collect_complete <= 1'b1;
      end else if (transfer) begin
        collect_complete <= 1'b0;
      end
    end
  end

  clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (collect_valid),
    .scan_enable (scan_enable),
    .gated_clk   (collect_clk)
  );

  // Entries 0, 1, 2, 3 along the line are BC1 indices 0, 2, 3, 1. Texel 0
  // enters first, so after sixteen shifts it sits in bits [1:0].
  always_ff @(posedge collect_clk) begin
    collect_indices <= {middle, entry[1], collect_indices[31:2]};
  end

  clock_gate u_collect_record_gate (
    .clk         (clk),
    .enable      (first_index),
    .scan_enable (scan_enable),
    .gated_clk   (collect_record_clk)
  );

  always_ff @(posedge collect_record_clk) begin
    collect_info      <= held_info;
    collect_endpoint0 <= held_endpoint0;
    collect_endpoint1 <= held_endpoint1;
  end

  // ==========================================================================
  // Output record
  // ==========================================================================

  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_valid <= 1'b0;
    end else if (transfer) begin
      color_valid <= 1'b1;
    end else if (color_ready) begin
      color_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (transfer),
    .scan_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    color_info      <= collect_info;
    color_endpoint0 <= collect_endpoint0;
    color_endpoint1 <= collect_endpoint1;
    color_indices   <= collect_indices;
  end

endmodule
