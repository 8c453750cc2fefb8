// ============================================================================
// alpha_encode.sv  BC4 alpha block encoder with result FIFO
// ============================================================================

module alpha_encode (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             alpha_in_valid,
  output logic             alpha_in_ready,
  input  logic [15:0][7:0] alpha_in_values,
  output logic             alpha_out_valid,
  input  logic             alpha_out_ready,
  output logic [63:0]      alpha_out_block
);

  localparam int RESULT_DEPTH = 8;

  // Steps after a block is accepted
  localparam logic [4:0] STEP_FIRST_EXTREME = 5'd1;
  localparam logic [4:0] STEP_LAST_EXTREME  = 5'd8;
  localparam logic [4:0] STEP_DIFFERENCE    = 5'd9;
  localparam logic [4:0] STEP_QUOTIENT      = 5'd10;
  localparam logic [4:0] STEP_PALETTE       = 5'd11;
  localparam logic [4:0] STEP_FIRST_INDEX   = 5'd12;
  localparam logic [4:0] STEP_LAST_INDEX    = 5'd19;

  // Division by 7 is a multiply by 293 and a shift by 11, exact for every
  // 8-bit difference.
  localparam int RECIPROCAL_SEVEN = 293;
  localparam int RECIPROCAL_SHIFT = 11;

  logic             busy;
  logic [4:0]       step;
  logic             accept;
  logic             result_ready;
  logic             pair_load;
  logic             extreme_step;
  logic             index_step;

  logic [7:0][15:0] alphas;
  logic [7:0]       pair_select;
  logic [15:0]      pair_selected;
  logic [1:0][7:0]  pair_texels;

  logic [7:0]       maximum;
  logic [7:0]       minimum;
  logic [7:0]       pair_maximum;
  logic [7:0]       pair_minimum;

  logic [7:0]       difference;
  logic [5:0]       quotient;
  logic [2:0]       remainder;
  logic [4:0]       digit_sum;
  logic [3:0]       folded_sum;
  logic [5:0][7:0]  palette;
  logic [7:0][7:0]  ordered;
  logic [6:0][8:0]  thresholds;
  logic [1:0][2:0]  pair_indices;
  logic [41:0]      indices;

  logic             result_valid;
  logic [63:0]      result_block;

  // Room for the result is checked when a block is taken, so the push at the
  // end never meets a full FIFO.
  assign alpha_in_ready = !busy & result_ready;
  assign accept         = alpha_in_valid & alpha_in_ready;

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= step != STEP_LAST_INDEX;
      step <= step + 5'd1;
    end
  end

  // Step decode
  assign pair_load    = busy & ((step < STEP_LAST_EXTREME) | ((step >= STEP_PALETTE) & (step < STEP_LAST_INDEX)));
  assign extreme_step = busy & (step >= STEP_FIRST_EXTREME) & (step <= STEP_LAST_EXTREME);
  assign index_step   = busy & (step >= STEP_FIRST_INDEX);

  // ==========================================================================
  // Input register and pair selection
  // ==========================================================================

  logic alphas_clk;

  clock_gate u_alphas_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_enable (scan_enable),
    .gated_clk   (alphas_clk)
  );

  always_ff @(posedge alphas_clk) begin
    alphas <= alpha_in_values;
  end

  // Pair selection
  always_ff @(posedge clk) begin
    if (accept) begin
      pair_select <= 8'd1;
    end else if (pair_load) begin
      pair_select <= {pair_select[6:0], pair_select[7]};
    end
  end

  always_comb begin
    pair_selected = '0;
    for (int pair = 0; pair < 8; pair++) begin
      pair_selected = pair_selected | (alphas[pair] & {16{pair_select[pair]}});
    end
  end

  // Pair register, loaded one step ahead of use
  always_ff @(posedge clk) begin
    if (pair_load) begin
      pair_texels <= pair_selected;
    end
  end

  // ==========================================================================
  // Extremes
  // ==========================================================================

  assign pair_maximum = (pair_texels[1] > pair_texels[0]) ? pair_texels[1] : pair_texels[0];
  assign pair_minimum = (pair_texels[1] > pair_texels[0]) ? pair_texels[0] : pair_texels[1];

  always_ff @(posedge clk) begin
    if (extreme_step) begin
      if (step == STEP_FIRST_EXTREME || pair_maximum > maximum) begin
        maximum <= pair_maximum;
      end
      if (step == STEP_FIRST_EXTREME || pair_minimum < minimum) begin
        minimum <= pair_minimum;
      end
    end
  end

  // ==========================================================================
  // Palette
  // ==========================================================================

  // Entry i = min + k q + floor((k r + 3) / 7) with k = 8 - i and
  // max - min = 7q + r, so only the remainder meets a division.
  always_ff @(posedge clk) begin
    if (busy && step == STEP_DIFFERENCE) begin
      difference <= maximum - minimum;
    end
  end

  // The remainder sums the octal digits, because 8 leaves 1 on division by 7
  assign digit_sum  = {3'b000, difference[7:6]} + {2'b00, difference[5:3]} + {2'b00, difference[2:0]};
  assign folded_sum = {2'b00, digit_sum[4:3]} + {1'b0, digit_sum[2:0]};

  always_ff @(posedge clk) begin
    if (busy && step == STEP_QUOTIENT) begin
      quotient  <= 6'((19'(difference) * RECIPROCAL_SEVEN) >> RECIPROCAL_SHIFT);
      remainder <= (folded_sum >= 4'd7) ? 3'(folded_sum - 4'd7) : folded_sum[2:0];
    end
  end

  // Entries 2 to 7
  logic palette_clk;

  clock_gate u_palette_gate (
    .clk         (clk),
    .enable      (busy & (step == STEP_PALETTE)),
    .scan_enable (scan_enable),
    .gated_clk   (palette_clk)
  );

  for (genvar entry = 0; entry < 6; entry++) begin : g_palette
    localparam int WEIGHT = 6 - entry;

    logic [2:0] share;
    logic [7:0] value;

    always_comb begin
      share = '0;
      for (int candidate = 0; candidate < 7; candidate++) begin
        if (remainder == 3'(candidate)) begin
          share = 3'((WEIGHT * candidate + 3) / 7);
        end
      end
    end

    always_ff @(posedge palette_clk) begin
      value <= minimum + 8'(WEIGHT * quotient) + {5'b00000, share};
    end

    assign palette[entry] = value;
  end

  // Neighbour sums in falling order
  assign ordered[0] = maximum;
  assign ordered[7] = minimum;

  for (genvar entry = 0; entry < 6; entry++) begin : g_ordered
    assign ordered[entry + 1] = palette[entry];
  end

  for (genvar boundary = 0; boundary < 7; boundary++) begin : g_threshold
    assign thresholds[boundary] = {1'b0, ordered[boundary]} + {1'b0, ordered[boundary + 1]};
  end

  // ==========================================================================
  // Index choice, two texels a step
  // ==========================================================================

  // A sum equal to twice the value does not count, so a tie goes to the entry
  // nearer index 0 in the falling order 0, 2, 3, 4, 5, 6, 7, 1.
  for (genvar texel = 0; texel < 2; texel++) begin : g_texel
    logic [6:0] above;
    logic [2:0] position;

    for (genvar boundary = 0; boundary < 7; boundary++) begin : g_compare
      assign above[boundary] = {pair_texels[texel], 1'b0} < thresholds[boundary];
    end

    // Thermometer to binary
    assign position[2] = above[3];
    assign position[1] = (above[1] & !above[3]) | above[5];
    assign position[0] = (above[0] & !above[1]) | (above[2] & !above[3]) | (above[4] & !above[5]) | above[6];

    // Position to index
    always_comb begin
      if (position == 3'd0) begin
        pair_indices[texel] = 3'd0;
      end else if (position == 3'd7) begin
        pair_indices[texel] = 3'd1;
      end else begin
        pair_indices[texel] = position + 3'd1;
      end
    end
  end

  // Index shift register
  logic indices_clk;

  clock_gate u_indices_gate (
    .clk         (clk),
    .enable      (index_step),
    .scan_enable (scan_enable),
    .gated_clk   (indices_clk)
  );

  always_ff @(posedge indices_clk) begin
    indices <= {pair_indices, indices[41:6]};
  end

  // ==========================================================================
  // Result FIFO
  // ==========================================================================

  assign result_valid = busy & (step == STEP_LAST_INDEX);
  assign result_block = {pair_indices, indices, minimum, maximum};

  sync_fifo #(
    .WIDTH (64),
    .DEPTH (RESULT_DEPTH)
  ) u_results (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (result_valid),
    .in_ready    (result_ready),
    .in_data     (result_block),
    .out_valid   (alpha_out_valid),
    .out_ready   (alpha_out_ready),
    .out_data    (alpha_out_block)
  );

endmodule
