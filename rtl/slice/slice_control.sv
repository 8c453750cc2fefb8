// ============================================================================
// slice_control.sv  Tile sequencing and block counters
// ============================================================================

module slice_control
  import bcenc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       half_full,
  input  logic [1:0][15:0] half_tag,
  input  logic [1:0]       half_format,

  output logic             command_valid,
  input  logic             command_ready,
  output block_info_t      command_info,
  output logic             command_half,
  output logic             command_drain,
  output logic             command_first
);

  // ==========================================================================
  // Tile sequencing
  // ==========================================================================

  logic        tile_active;
  logic        read_half;
  logic [15:0] tile_tag;
  logic        tile_format;
  logic [2:0]  level;
  logic [5:0]  index;
  logic        last_of_level;
  logic        last_of_tile;
  logic        advance;

  // Last block of a level
  always_comb begin
    case (level)
      3'd0:    last_of_level = index == 6'd63;
      3'd1:    last_of_level = index == 6'd15;
      3'd2:    last_of_level = index == 6'd3;
      default: last_of_level = 1'b1;
    endcase
  end

  assign last_of_tile = last_of_level && level == 3'd5;
  assign advance      = command_valid && command_ready;

  // Tile start and end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
      read_half   <= 1'b0;
    end else if (!tile_active) begin
      tile_active <= half_full[read_half];
    end else if (advance && last_of_tile) begin
      tile_active <= 1'b0;
      read_half   <= ~read_half;
    end
  end

  // Tag and format are copied at tile start, because the half that holds
  // them is refilled as soon as its level-0 reads are done.
  always_ff @(posedge clk) begin
    if (!tile_active) begin
      tile_tag    <= half_tag[read_half];
      tile_format <= half_format[read_half];
    end
  end

  // ==========================================================================
  // Level and block counters
  // ==========================================================================

  logic [2:0] level_next;
  logic [5:0] index_next;

  // Next block
  always_comb begin
    level_next = level;
    index_next = index + 6'd1;
    if (last_of_tile) begin
      level_next = 3'd0;
      index_next = 6'd0;
    end else if (last_of_level) begin
      level_next = level + 3'd1;
      index_next = 6'd0;
    end
  end

  // Counters and drain flags
  // A level's first block and every block of levels 2 to 5 wait for the
  // filter to drain, and a tile's first block also for the encoder. The flags
  // are registered with the counters to keep them off the start decision.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level         <= 3'd0;
      index         <= 6'd0;
      command_drain <= 1'b1;
      command_first <= 1'b1;
    end else if (advance) begin
      level         <= level_next;
      index         <= index_next;
      command_drain <= index_next == 6'd0 || level_next >= 3'd2;
      command_first <= last_of_tile;
    end
  end

  // ==========================================================================
  // Block command
  // ==========================================================================

  assign command_valid       = tile_active;
  assign command_half        = read_half;
  assign command_info.format = tile_format;
  assign command_info.tag    = tile_tag;
  assign command_info.level  = level;
  assign command_info.index  = index;

endmodule
