// ============================================================================
// tile_writer.sv  Tile port, double tile buffer and tile credits
// ============================================================================

module tile_writer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             tile_valid,
  input  logic [127:0]     tile_data,
  input  logic             tile_last,
  input  logic [15:0]      tile_tag,
  input  logic             tile_format,
  output logic             tile_credit,

  output logic [1:0]       half_full,
  output logic [1:0][15:0] half_tag,
  output logic [1:0]       half_format,
  input  logic             release_valid,
  input  logic             release_half,

  input  logic             buffer_read,
  input  logic             buffer_read_half,
  input  logic [7:0]       buffer_address,
  output logic [127:0]     buffer_read_data
);

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [15:0]  beat_tag;
  logic         beat_format;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tile_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data   <= tile_data;
    beat_last   <= tile_last;
    beat_tag    <= tile_tag;
    beat_format <= tile_format;
  end

  // ==========================================================================
  // Write sequencing
  // ==========================================================================

  // Tiles fill the halves alternately. The top sends a tile only against a
  // credit, so the half that the next tile goes to is always free.
  logic       write_half;
  logic [7:0] write_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half    <= 1'b0;
      write_address <= 8'd0;
    end else if (beat_valid) begin
      write_half    <= write_half ^ beat_last;
      write_address <= beat_last ? 8'd0 : write_address + 8'd1;
    end
  end

  // Tag and format per half
  for (genvar half = 0; half < 2; half++) begin : g_half_record
    always_ff @(posedge clk) begin
      if (beat_valid && write_half == half && write_address == 8'd0) begin
        half_tag[half]    <= beat_tag;
        half_format[half] <= beat_format;
      end
    end
  end

  // Full flags
  for (genvar half = 0; half < 2; half++) begin : g_half_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        half_full[half] <= 1'b0;
      end else if (beat_valid && beat_last && write_half == half) begin
        half_full[half] <= 1'b1;
      end else if (release_valid && release_half == half) begin
        half_full[half] <= 1'b0;
      end
    end
  end

  // Credit pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_credit <= 1'b0;
    end else begin
      tile_credit <= release_valid;
    end
  end

  // ==========================================================================
  // Tile buffer
  // ==========================================================================

  logic [1:0][127:0] half_read_data;
  logic [1:0]        half_was_read;

  // Buffer halves
  for (genvar half = 0; half < 2; half++) begin : g_buffer
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = beat_valid && write_half == half;
    assign read_here  = buffer_read && buffer_read_half == half;
    assign address    = write_here ? write_address : buffer_address;

    sram_256x128 u_buffer (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .address    (address),
      .write_data (beat_data),
      .read_data  (half_read_data[half])
    );

    always_ff @(posedge clk) begin
      half_was_read[half] <= read_here;
    end
  end

  // Read data
  // Each half is gated by its own read flag, which spreads the select load
  // over two flops. The data reads zero after a cycle without a read.
  assign buffer_read_data = (half_read_data[0] & {128{half_was_read[0]}}) |
                            (half_read_data[1] & {128{half_was_read[1]}});

endmodule
