// ============================================================================
// block_stats.sv  Scaled colour deviation products of a block
// ============================================================================

module block_stats
  import bcenc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             stats_in_valid,
  output logic             stats_in_ready,
  input  block_info_t      stats_in_info,
  input  rgb_t [15:0]      stats_in_texels,

  output logic             stats_out_valid,
  input  logic             stats_out_ready,
  output block_info_t      stats_out_info,
  output rgb_t [15:0]      stats_out_texels,
  output logic [5:0][11:0] stats_out_products
);

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  localparam logic [4:0] PAIR_HOLD_STEP   = 5'd8;
  localparam logic [4:0] FIRST_RANGE      = 5'd1;
  localparam logic [4:0] LAST_RANGE       = 5'd9;
  localparam logic [4:0] FIRST_ACCUMULATE = 5'd12;
  localparam logic [4:0] LAST_ACCUMULATE  = 5'd19;

  logic       busy;
  logic [4:0] step;
  logic       accept;
  logic       release_block;
  logic       range_pass;
  logic       accumulate;
  logic [2:0] pair_index [6];

  assign accept         = stats_in_valid && stats_in_ready;
  assign release_block  = stats_out_valid && stats_out_ready;
  assign stats_in_ready = rst_n && !busy;
  assign range_pass     = busy && (step >= FIRST_RANGE) && (step <= LAST_RANGE);
  assign accumulate     = busy && (step >= FIRST_ACCUMULATE) && (step <= LAST_ACCUMULATE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      stats_out_valid <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (release_block) begin
        busy <= 1'b0;
      end

      if (release_block) begin
        stats_out_valid <= 1'b0;
      end else if (busy && step == LAST_ACCUMULATE) begin
        stats_out_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      step <= 5'd0;
    end else if (busy && !stats_out_valid) begin
      step <= step + 5'd1;
    end
  end

  // One pair counter per channel lane limits the select fanout. The counters
  // hold for one step, so that pass 2 starts at pair 0 once the centre is known.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 6; lane++) begin
      if (accept) begin
        pair_index[lane] <= 3'd0;
      end else if (busy && step != PAIR_HOLD_STEP) begin
        pair_index[lane] <= pair_index[lane] + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Block record and texel pair
  // ==========================================================================

  logic         record_clk;
  logic [383:0] record_bits;
  logic [7:0]   even_channel [3];
  logic [7:0]   odd_channel  [3];

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_enable (scan_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    stats_out_info   <= stats_in_info;
    stats_out_texels <= stats_in_texels;
  end

  assign record_bits = stats_out_texels;

  function automatic logic [7:0] select_channel(input logic [2:0] pair, input int channel, input logic odd);
    logic [7:0] result;
    result = 8'd0;
    for (int k = 0; k < 8; k++) begin
      result = result | ({8{pair == 3'(k)}} & record_bits[24*(2*k + int'(odd)) + 8*channel +: 8]);
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      even_channel[c] <= select_channel(pair_index[c], c, 1'b0);
      odd_channel[c]  <= select_channel(pair_index[c + 3], c, 1'b1);
    end
  end

  // ==========================================================================
  // Pass 1: channel ranges, centre and scale
  // ==========================================================================

  logic       range_clk;
  logic       first_pair;
  logic [7:0] pair_low    [3];
  logic [7:0] pair_high   [3];
  logic [7:0] channel_min [3];
  logic [7:0] channel_max [3];
  logic [7:0] spread;
  logic [7:0] centre      [3];
  logic [2:0] scale;

  assign first_pair = (step == FIRST_RANGE);

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (odd_channel[c] < even_channel[c]) begin
        pair_low[c]  = odd_channel[c];
        pair_high[c] = even_channel[c];
      end else begin
        pair_low[c]  = even_channel[c];
        pair_high[c] = odd_channel[c];
      end
    end
  end

  assign spread = (channel_max[0] - channel_min[0])
                | (channel_max[1] - channel_min[1])
                | (channel_max[2] - channel_min[2]);

  // Shift that keeps every deviation within four signed bits
  function automatic logic [2:0] scale_of(input logic [7:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (value[b]) begin
        length = 4'(b + 1);
      end
    end
    return (length > 4'd4) ? 3'(length - 4'd4) : 3'd0;
  endfunction

  clock_gate u_range_gate (
    .clk         (clk),
    .enable      (range_pass),
    .scan_enable (scan_enable),
    .gated_clk   (range_clk)
  );

  // The last range step takes the centre and scale from the final ranges and
  // loads the ranges once more with pair 0, which nothing reads afterwards.
  always_ff @(posedge range_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (first_pair || pair_low[c] < channel_min[c]) begin
        channel_min[c] <= pair_low[c];
      end
      if (first_pair || pair_high[c] > channel_max[c]) begin
        channel_max[c] <= pair_high[c];
      end
      centre[c] <= 8'((9'(channel_min[c]) + 9'(channel_max[c]) + 9'd1) >> 1);
    end
    scale <= scale_of(spread);
  end

  // ==========================================================================
  // Pass 2: deviations, products and their sums
  // ==========================================================================

  logic signed [3:0] even_deviation [3];
  logic signed [3:0] odd_deviation  [3];
  logic signed [7:0] even_product   [6];
  logic signed [7:0] odd_product    [6];
  logic              accumulate_clk;

  // Only the four bits at the scale are kept, which hold the whole deviation
  function automatic logic signed [3:0] deviation(input logic [7:0] value, input logic [7:0] middle,
                                                  input logic [2:0] shift);
    logic [7:0] difference;
    difference = value - middle;
    case (shift)
      3'd0:    return difference[3:0];
      3'd1:    return difference[4:1];
      3'd2:    return difference[5:2];
      3'd3:    return difference[6:3];
      default: return difference[7:4];
    endcase
  endfunction

  function automatic logic signed [7:0] product(input logic signed [3:0] first, input logic signed [3:0] second);
    logic signed [7:0] result;
    result = first * second;
    return result;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      even_deviation[c] <= deviation(even_channel[c], centre[c], scale);
      odd_deviation[c]  <= deviation(odd_channel[c], centre[c], scale);
    end
  end

  // Product order rr, gg, bb, rg, rb, gb
  always_ff @(posedge clk) begin
    even_product[0] <= product(even_deviation[0], even_deviation[0]);
    even_product[1] <= product(even_deviation[1], even_deviation[1]);
    even_product[2] <= product(even_deviation[2], even_deviation[2]);
    even_product[3] <= product(even_deviation[0], even_deviation[1]);
    even_product[4] <= product(even_deviation[0], even_deviation[2]);
    even_product[5] <= product(even_deviation[1], even_deviation[2]);
    odd_product[0]  <= product(odd_deviation[0], odd_deviation[0]);
    odd_product[1]  <= product(odd_deviation[1], odd_deviation[1]);
    odd_product[2]  <= product(odd_deviation[2], odd_deviation[2]);
    odd_product[3]  <= product(odd_deviation[0], odd_deviation[1]);
    odd_product[4]  <= product(odd_deviation[0], odd_deviation[2]);
    odd_product[5]  <= product(odd_deviation[1], odd_deviation[2]);
  end

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate),
    .scan_enable (scan_enable),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int t = 0; t < 6; t++) begin
      if (step == FIRST_ACCUMULATE) begin
        stats_out_products[t] <= 12'(even_product[t]) + 12'(odd_product[t]);
      end else begin
        stats_out_products[t] <= stats_out_products[t] + 12'(even_product[t]) + 12'(odd_product[t]);
      end
    end
  end

endmodule
