// ============================================================================
// block_pack.sv  BC1 endpoint ordering and BC1/BC3 block assembly
// ============================================================================

module block_pack
  import bcenc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,
  input  logic         color_valid,
  output logic         color_ready,
  input  block_info_t  color_info,
  input  color565_t    color_endpoint0,
  input  color565_t    color_endpoint1,
  input  logic [31:0]  color_indices,
  input  logic         alpha_valid,
  output logic         alpha_ready,
  input  logic [63:0]  alpha_block,
  output logic         pack_valid,
  input  logic         pack_ready,
  output block_info_t  pack_info,
  output logic [127:0] pack_block
);

  localparam logic [31:0] SWAP_INDICES = 32'h5555_5555;

  logic        output_free;
  logic        load;
  logic        swapped;
  logic        equal;
  color565_t   color0;
  color565_t   color1;
  logic [31:0] indices;
  logic [63:0] color_block;

  // ==========================================================================
  // Join
  // ==========================================================================

  assign output_free = !pack_valid | pack_ready;
  assign color_ready = alpha_valid & output_free;
  assign alpha_ready = color_valid & output_free;
  assign load        = color_valid & alpha_valid & output_free;

  // ==========================================================================
  // Colour block
  // ==========================================================================

  // Endpoint order
  assign swapped = color_endpoint0 < color_endpoint1;
  assign equal   = color_endpoint0 == color_endpoint1;
  assign color0  = swapped ? color_endpoint1 : color_endpoint0;
  assign color1  = swapped ? color_endpoint0 : color_endpoint1;

  // Swapping the endpoints exchanges indices 0 and 1 and indices 2 and 3,
  // which inverts the low bit of every 2-bit index.
  always_comb begin
    if (equal) begin
      indices = '0;
    end else if (swapped) begin
      indices = color_indices ^ SWAP_INDICES;
    end else begin
      indices = color_indices;
    end
  end

  assign color_block = {indices, color1, color0};

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else if (output_free) begin
      pack_valid <= color_valid & alpha_valid;
    end
  end

  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (load),
    .scan_enable (scan_enable),
    .gated_clk   (record_clk)
  );

  // Block assembly
  always_ff @(posedge record_clk) begin
    pack_info <= color_info;
    if (color_info.format == FORMAT_BC3) begin
      pack_block <= {color_block, alpha_block};
    end else begin
      pack_block <= {64'b0, color_block};
    end
  end

endmodule
