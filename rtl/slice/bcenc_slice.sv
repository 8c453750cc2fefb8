// ============================================================================
// bcenc_slice.sv  Encoder slice: tile buffer, mip levels, BC1/BC3 encoder
// ============================================================================

module bcenc_slice
  import bcenc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         tile_valid,
  input  logic [127:0] tile_data,
  input  logic         tile_last,
  input  logic [15:0]  tile_tag,
  input  logic         tile_format,
  output logic         tile_credit,

  output logic         block_valid,
  output logic [63:0]  block_data,
  output logic         block_first,
  output logic [2:0]   block_level,
  output logic [5:0]   block_index,
  output logic [15:0]  block_tag,
  input  logic         block_credit
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // ==========================================================================
  // Tile buffer and sequencing
  // ==========================================================================

  logic [1:0]       half_full;
  logic [1:0][15:0] half_tag;
  logic [1:0]       half_format;
  logic             release_valid;
  logic             release_half;
  logic             buffer_read;
  logic             buffer_read_half;
  logic [7:0]       buffer_address;
  logic [127:0]     buffer_read_data;

  tile_writer u_tile_writer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .tile_valid       (tile_valid),
    .tile_data        (tile_data),
    .tile_last        (tile_last),
    .tile_tag         (tile_tag),
    .tile_format      (tile_format),
    .tile_credit      (tile_credit),
    .half_full        (half_full),
    .half_tag         (half_tag),
    .half_format      (half_format),
    .release_valid    (release_valid),
    .release_half     (release_half),
    .buffer_read      (buffer_read),
    .buffer_read_half (buffer_read_half),
    .buffer_address   (buffer_address),
    .buffer_read_data (buffer_read_data)
  );

  logic        command_valid;
  logic        command_ready;
  block_info_t command_info;
  logic        command_half;
  logic        command_drain;
  logic        command_first;

  slice_control u_slice_control (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .half_full     (half_full),
    .half_tag      (half_tag),
    .half_format   (half_format),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .command_info  (command_info),
    .command_half  (command_half),
    .command_drain (command_drain),
    .command_first (command_first)
  );

  // ==========================================================================
  // Block fetch and mip levels
  // ==========================================================================

  logic          store_read;
  logic          store_select;
  logic [7:0]    store_address;
  logic [63:0]   store_read_data;
  logic          filter_valid;
  logic [2:0]    filter_level;
  logic [5:0]    filter_index;
  logic [3:0]    filter_position;
  rgba_t         filter_srgb;
  linear_texel_t filter_linear;
  logic          filter_idle;
  logic          write_request;
  logic          write_request_coarse;

  logic          fetch_valid;
  logic          fetch_ready;
  block_info_t   fetch_info;
  rgba_t [15:0]  fetch_texels;

  block_fetch u_block_fetch (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_enable          (scan_enable),
    .command_valid        (command_valid),
    .command_ready        (command_ready),
    .command_info         (command_info),
    .command_half         (command_half),
    .command_drain        (command_drain),
    .command_first        (command_first),
    .buffer_read          (buffer_read),
    .buffer_read_half     (buffer_read_half),
    .buffer_address       (buffer_address),
    .buffer_read_data     (buffer_read_data),
    .release_valid        (release_valid),
    .release_half         (release_half),
    .store_read           (store_read),
    .store_select         (store_select),
    .store_address        (store_address),
    .store_read_data      (store_read_data),
    .filter_valid         (filter_valid),
    .filter_level         (filter_level),
    .filter_index         (filter_index),
    .filter_position      (filter_position),
    .filter_srgb          (filter_srgb),
    .filter_linear        (filter_linear),
    .filter_idle          (filter_idle),
    .write_request        (write_request),
    .write_request_coarse (write_request_coarse),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_info           (fetch_info),
    .fetch_texels         (fetch_texels)
  );

  mip_filter u_mip_filter (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_enable          (scan_enable),
    .texel_valid          (filter_valid),
    .texel_level          (filter_level),
    .texel_index          (filter_index),
    .texel_position       (filter_position),
    .texel_srgb           (filter_srgb),
    .texel_linear         (filter_linear),
    .idle                 (filter_idle),
    .write_request        (write_request),
    .write_request_coarse (write_request_coarse),
    .store_read           (store_read),
    .store_select         (store_select),
    .store_address        (store_address),
    .store_read_data      (store_read_data)
  );

  // ==========================================================================
  // Fork to the colour and alpha paths
  // ==========================================================================

  logic             stats_in_valid;
  logic             stats_in_ready;
  rgb_t [15:0]      fetch_colours;
  logic             alpha_in_valid;
  logic             alpha_in_ready;
  logic [15:0][7:0] fetch_alphas;

  for (genvar texel = 0; texel < 16; texel++) begin : gen_split
    assign fetch_colours[texel] = fetch_texels[texel][23:0];
    assign fetch_alphas[texel]  = fetch_texels[texel][31:24];
  end

  assign fetch_ready    = stats_in_ready && alpha_in_ready;
  assign stats_in_valid = fetch_valid && alpha_in_ready;
  assign alpha_in_valid = fetch_valid && stats_in_ready;

  // ==========================================================================
  // Colour front
  // ==========================================================================

  logic             stats_out_valid;
  logic             stats_out_ready;
  block_info_t      stats_out_info;
  rgb_t [15:0]      stats_out_texels;
  logic [5:0][11:0] stats_out_products;

  block_stats u_block_stats (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_enable        (scan_enable),
    .stats_in_valid     (stats_in_valid),
    .stats_in_ready     (stats_in_ready),
    .stats_in_info      (fetch_info),
    .stats_in_texels    (fetch_colours),
    .stats_out_valid    (stats_out_valid),
    .stats_out_ready    (stats_out_ready),
    .stats_out_info     (stats_out_info),
    .stats_out_texels   (stats_out_texels),
    .stats_out_products (stats_out_products)
  );

  logic            axis_out_valid;
  logic            axis_out_ready;
  block_info_t     axis_out_info;
  rgb_t [15:0]     axis_out_texels;
  logic [2:0][5:0] axis_out_vector;

  principal_axis u_principal_axis (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .axis_in_valid    (stats_out_valid),
    .axis_in_ready    (stats_out_ready),
    .axis_in_info     (stats_out_info),
    .axis_in_texels   (stats_out_texels),
    .axis_in_products (stats_out_products),
    .axis_out_valid   (axis_out_valid),
    .axis_out_ready   (axis_out_ready),
    .axis_out_info    (axis_out_info),
    .axis_out_texels  (axis_out_texels),
    .axis_out_vector  (axis_out_vector)
  );

  logic        init_valid;
  logic        init_ready;
  block_info_t init_info;
  rgb_t [15:0] init_texels;
  color565_t   init_endpoint0;
  color565_t   init_endpoint1;

  endpoint_init u_endpoint_init (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .init_in_valid  (axis_out_valid),
    .init_in_ready  (axis_out_ready),
    .init_in_info   (axis_out_info),
    .init_in_texels (axis_out_texels),
    .init_in_axis   (axis_out_vector),
    .init_valid     (init_valid),
    .init_ready     (init_ready),
    .init_info      (init_info),
    .init_texels    (init_texels),
    .init_endpoint0 (init_endpoint0),
    .init_endpoint1 (init_endpoint1)
  );

  // ==========================================================================
  // Refinement loop and final indices
  // ==========================================================================

  logic        refine_valid;
  logic        refine_ready;
  block_info_t refine_info;
  rgb_t [15:0] refine_texels;
  color565_t   refine_endpoint0;
  color565_t   refine_endpoint1;

  endpoint_refine u_endpoint_refine (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .init_valid       (init_valid),
    .init_ready       (init_ready),
    .init_info        (init_info),
    .init_texels      (init_texels),
    .init_endpoint0   (init_endpoint0),
    .init_endpoint1   (init_endpoint1),
    .refine_valid     (refine_valid),
    .refine_ready     (refine_ready),
    .refine_info      (refine_info),
    .refine_texels    (refine_texels),
    .refine_endpoint0 (refine_endpoint0),
    .refine_endpoint1 (refine_endpoint1)
  );

  logic        color_valid;
  logic        color_ready;
  block_info_t color_info;
  color565_t   color_endpoint0;
  color565_t   color_endpoint1;
  logic [31:0] color_indices;

  index_select u_index_select (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_enable      (scan_enable),
    .refine_valid     (refine_valid),
    .refine_ready     (refine_ready),
    .refine_info      (refine_info),
    .refine_texels    (refine_texels),
    .refine_endpoint0 (refine_endpoint0),
    .refine_endpoint1 (refine_endpoint1),
    .color_valid      (color_valid),
    .color_ready      (color_ready),
    .color_info       (color_info),
    .color_endpoint0  (color_endpoint0),
    .color_endpoint1  (color_endpoint1),
    .color_indices    (color_indices)
  );

  // ==========================================================================
  // Alpha, packing and output queue
  // ==========================================================================

  logic        alpha_out_valid;
  logic        alpha_out_ready;
  logic [63:0] alpha_out_block;

  alpha_encode u_alpha_encode (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .alpha_in_valid  (alpha_in_valid),
    .alpha_in_ready  (alpha_in_ready),
    .alpha_in_values (fetch_alphas),
    .alpha_out_valid (alpha_out_valid),
    .alpha_out_ready (alpha_out_ready),
    .alpha_out_block (alpha_out_block)
  );

  logic         pack_valid;
  logic         pack_ready;
  block_info_t  pack_info;
  logic [127:0] pack_block;

  block_pack u_block_pack (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_enable     (scan_enable),
    .color_valid     (color_valid),
    .color_ready     (color_ready),
    .color_info      (color_info),
    .color_endpoint0 (color_endpoint0),
    .color_endpoint1 (color_endpoint1),
    .color_indices   (color_indices),
    .alpha_valid     (alpha_out_valid),
    .alpha_ready     (alpha_out_ready),
    .alpha_block     (alpha_out_block),
    .pack_valid      (pack_valid),
    .pack_ready      (pack_ready),
    .pack_info       (pack_info),
    .pack_block      (pack_block)
  );

  output_queue u_output_queue (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .pack_valid   (pack_valid),
    .pack_ready   (pack_ready),
    .pack_info    (pack_info),
    .pack_block   (pack_block),
    .block_valid  (block_valid),
    .block_data   (block_data),
    .block_first  (block_first),
    .block_level  (block_level),
    .block_index  (block_index),
    .block_tag    (block_tag),
    .block_credit (block_credit)
  );

endmodule
