// ============================================================================
// block_fetch.sv  Block reads in level order and fetch records
// ============================================================================

module block_fetch
  import bcenc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             command_valid,
  output logic             command_ready,
  input  block_info_t      command_info,
  input  logic             command_half,
  input  logic             command_drain,
  input  logic             command_first,

  output logic             buffer_read,
  output logic             buffer_read_half,
  output logic [7:0]       buffer_address,
  input  logic [127:0]     buffer_read_data,
  output logic             release_valid,
  output logic             release_half,

  output logic             store_read,
  output logic             store_select,
  output logic [7:0]       store_address,
  input  logic [63:0]      store_read_data,

  output logic             filter_valid,
  output logic [2:0]       filter_level,
  output logic [5:0]       filter_index,
  output logic [3:0]       filter_position,
  output rgba_t            filter_srgb,
  output linear_texel_t    filter_linear,
  input  logic             filter_idle,
  input  logic             write_request,
  input  logic             write_request_coarse,

  output logic             fetch_valid,
  input  logic             fetch_ready,
  output block_info_t      fetch_info,
  output rgba_t [15:0]     fetch_texels
);

  // ==========================================================================
  // Block start
  // ==========================================================================

  logic       running;
  logic [3:0] position;
  logic [2:0] level;
  logic [5:0] index;
  logic       half;
  logic       sequencer_free;
  logic       stall;
  logic       advance;
  logic       start;
  logic       pipeline_empty;
  logic       encoder_busy;
  logic       path_clear;
  logic       fetch_accept;
  logic [1:0] info_taken;

  // Texel stages after the sequencer
  logic       request_valid;
  logic       memory_valid;
  logic       texel_valid;

  // Drain conditions
  // A block that must drain waits until every earlier texel has left the
  // filter, so its reads see finished data. A tile's first block also waits
  // for the encoder, because level-0 texels bypass it and would overtake.
  assign sequencer_free = !running || (position == 4'd15 && !stall);
  assign pipeline_empty = !running && !request_valid && !memory_valid && !texel_valid && filter_idle;

  always_comb begin
    if (command_first) begin
      path_clear = pipeline_empty && !encoder_busy;
    end else if (command_drain) begin
      path_clear = pipeline_empty;
    end else begin
      path_clear = sequencer_free;
    end
  end

  // Start decision
  // At most two blocks are between start and acceptance, one in the output
  // register and one in flight or in the assembly register.
  assign command_ready = info_taken != 2'b11 && path_clear;
  assign start         = command_valid && command_ready;
  assign fetch_accept  = fetch_valid && fetch_ready;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Write stall
  // A read of the store that mip_filter writes next cycle is held for one
  // cycle. Level 0 reads the tile buffer and never collides.
  assign stall   = running && level != 3'd0 && write_request && write_request_coarse == (level >= 3'd2);
  assign advance = running && !stall;

  // Position counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      position <= 4'd0;
    end else if (start) begin
      running  <= 1'b1;
      position <= 4'd0;
    end else if (advance) begin
      running  <= position != 4'd15;
      position <= position + 4'd1;
    end
  end

  // Block registers
  // They follow the command while the sequencer is free, so only the
  // control flops depend on the start decision.
  always_ff @(posedge clk) begin
    if (sequencer_free) begin
      level <= command_info.level;
      index <= command_info.index;
      half  <= command_half;
    end
  end

  // Read addresses
  logic [1:0] x;
  logic [1:0] y;
  logic [7:0] address;

  assign x = position[1:0];
  assign y = position[3:2];

  always_comb begin
    case (level)
      3'd0:    address = {index[5:3], y, index[2:0]};
      3'd1:    address = {index[3:2], y, index[1:0], x};
      3'd2:    address = {2'b00, index[1], y, index[0], x};
      3'd3:    address = {4'b0100, y, x};
      3'd4:    address = {6'b010100, y[0], x[0]};
      default: address = 8'd84;
    endcase
  end

  // ==========================================================================
  // Read request
  // ==========================================================================

  logic [2:0] request_level;
  logic [5:0] request_index;
  logic [3:0] request_position;

  // Request flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      buffer_read   <= 1'b0;
      store_read    <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      request_valid <= advance;
      buffer_read   <= advance && level == 3'd0 && x == 2'd0;
      store_read    <= advance && level != 3'd0;
      release_valid <= advance && level == 3'd0 && index == 6'd63 && position == 4'd12;
    end
  end

  // Addresses and tags
  always_ff @(posedge clk) begin
    request_level    <= level;
    request_index    <= index;
    request_position <= position;
    buffer_read_half <= half;
    buffer_address   <= address;
    store_address    <= address;
    store_select     <= level >= 3'd2;
    release_half     <= half;
  end

  // ==========================================================================
  // Memory cycle
  // ==========================================================================

  logic [2:0] memory_level;
  logic [5:0] memory_index;
  logic [3:0] memory_position;
  logic       memory_coarse;
  logic       memory_row_start;
  logic [2:0] memory_row_lane;

  // Memory stage tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= request_valid;
    end
  end

  // One-hot texel source, so each select flop drives only its own lane
  always_ff @(posedge clk) begin
    memory_level     <= request_level;
    memory_index     <= request_index;
    memory_position  <= request_position;
    memory_coarse    <= request_level != 3'd0;
    memory_row_start <= request_level == 3'd0 && request_position[1:0] == 2'd0;
    for (int lane = 0; lane < 3; lane++) begin
      memory_row_lane[lane] <= request_level == 3'd0 && request_position[1:0] == 2'(lane + 1);
    end
  end

  // Row register
  // A level-0 word holds a block row. Texel 0 goes straight on, texels 1 to
  // 3 follow from this register in the next three cycles.
  logic [2:0][31:0] row_rest;
  logic             row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (memory_valid && memory_row_start),
    .scan_enable (scan_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_rest <= buffer_read_data[127:32];
  end

  // ==========================================================================
  // Texel stage
  // ==========================================================================

  logic [2:0]    texel_level;
  logic [5:0]    texel_index;
  logic [3:0]    texel_position;
  logic          texel_coarse;
  rgba_t         texel_srgb;
  linear_texel_t texel_linear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      texel_valid <= 1'b0;
    end else begin
      texel_valid <= memory_valid;
    end
  end

  // Texel registers
  // Store read data is zero in cycles without a store read, which keeps the
  // linear texel at zero during level 0.
  always_ff @(posedge clk) begin
    texel_level    <= memory_level;
    texel_index    <= memory_index;
    texel_position <= memory_position;
    texel_coarse   <= memory_coarse;
    texel_linear   <= store_read_data;
    texel_srgb     <= (buffer_read_data[31:0] & {32{memory_row_start}})
                    | (row_rest[0] & {32{memory_row_lane[0]}})
                    | (row_rest[1] & {32{memory_row_lane[1]}})
                    | (row_rest[2] & {32{memory_row_lane[2]}});
  end

  // Filter outputs
  assign filter_valid    = texel_valid;
  assign filter_level    = texel_level;
  assign filter_index    = texel_index;
  assign filter_position = texel_position;
  assign filter_srgb     = texel_srgb;
  assign filter_linear   = texel_linear;

  // ==========================================================================
  // sRGB encode of levels 1 to 5
  // ==========================================================================

  logic  encoded_valid;
  rgba_t encoded_texel;

  srgb_encode u_encode (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (texel_valid && texel_coarse),
    .in_texel  (texel_linear),
    .busy      (encoder_busy),
    .out_valid (encoded_valid),
    .out_texel (encoded_texel)
  );

  // ==========================================================================
  // Block assembly
  // ==========================================================================

  // Texels shift in at the top, so texel i sits in slot i once all sixteen
  // have arrived. The start decision keeps a texel from reaching a full
  // assembly register.
  logic          shift;
  rgba_t         shift_texel;
  rgba_t [15:0]  assembly;
  logic [4:0]    assembly_count;
  logic          assembly_full;
  logic          transfer;
  logic          assembly_clk;
  logic          output_clk;

  assign shift         = encoded_valid || (texel_valid && !texel_coarse);
  assign shift_texel   = encoded_valid ? encoded_texel : texel_srgb;
  assign assembly_full = assembly_count[4];
  assign transfer      = assembly_full && (!fetch_valid || fetch_ready);

  // Assembly register
  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (shift),
    .scan_enable (scan_enable),
    .gated_clk   (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= {shift_texel, assembly[15:1]};
  end

  // Texel count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_count <= 5'd0;
    end else begin
      assembly_count <= (transfer ? 5'd0 : assembly_count) + {4'd0, shift};
    end
  end

  // Output record
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (transfer),
    .scan_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fetch_texels <= assembly;
  end

  // Record valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (transfer) begin
      fetch_valid <= 1'b1;
    end else if (fetch_ready) begin
      fetch_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Block information
  // ==========================================================================

  // One entry per block between start and acceptance. A free entry follows
  // the command, so it holds the block's information from its start.
  logic        info_write;
  logic        info_read;
  block_info_t info_entry [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_info
    always_ff @(posedge clk) begin
      if (!info_taken[entry]) begin
        info_entry[entry] <= command_info;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        info_taken[entry] <= 1'b0;
      end else if (start && info_write == entry) begin
        info_taken[entry] <= 1'b1;
      end else if (fetch_accept && info_read == entry) begin
        info_taken[entry] <= 1'b0;
      end
    end
  end

  // Entry pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write <= 1'b0;
      info_read  <= 1'b0;
    end else begin
      info_write <= info_write ^ start;
      info_read  <= info_read ^ fetch_accept;
    end
  end

  assign fetch_info = info_entry[info_read];

endmodule
