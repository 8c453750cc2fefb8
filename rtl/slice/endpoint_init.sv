// ============================================================================
// endpoint_init.sv  Extreme texels on the axis as 565 endpoints
// ============================================================================

module endpoint_init
  import bcenc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,

  input  logic            init_in_valid,
  output logic            init_in_ready,
  input  block_info_t     init_in_info,
  input  rgb_t [15:0]     init_in_texels,
  input  logic [2:0][5:0] init_in_axis,

  output logic            init_valid,
  input  logic            init_ready,
  output block_info_t     init_info,
  output rgb_t [15:0]     init_texels,
  output color565_t       init_endpoint0,
  output color565_t       init_endpoint1
);

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  localparam logic [4:0] FIRST_EXTREME = 5'd4;
  localparam logic [4:0] LAST_EXTREME  = 5'd11;
  localparam logic [4:0] LOAD_LOW      = 5'd12;
  localparam logic [4:0] LOAD_HIGH     = 5'd13;
  localparam logic [4:0] QUANTIZE_LOW  = 5'd14;
  localparam logic [4:0] QUANTIZE_HIGH = 5'd15;

  logic       busy;
  logic [4:0] step;
  logic       accept;
  logic       release_block;
  logic       extreme_step;
  logic       quantize_step;

  assign accept        = init_in_valid && init_in_ready;
  assign release_block = init_valid && init_ready;
  assign init_in_ready = rst_n && !busy;
  assign extreme_step  = busy && (step >= FIRST_EXTREME) && (step <= LAST_EXTREME);
  assign quantize_step = busy && (step == QUANTIZE_LOW || step == QUANTIZE_HIGH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      init_valid <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
      end else if (release_block) begin
        busy <= 1'b0;
      end

      if (release_block) begin
        init_valid <= 1'b0;
      end else if (busy && step == QUANTIZE_HIGH) begin
        init_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      step <= 5'd0;
    end else if (busy && !init_valid) begin
      step <= step + 5'd1;
    end
  end

  // ==========================================================================
  // Block record and recoded axis
  // ==========================================================================

  // Each axis entry is recoded into three radix-4 Booth digits
  logic        record_clk;
  logic [8:0]  next_negative;
  logic [8:0]  next_one;
  logic [8:0]  next_two;
  logic [8:0]  digit_negative;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [17:0] axis_bits;

  assign axis_bits = init_in_axis;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 3; i++) begin
        logic high;
        logic middle;
        logic low;
        high   = axis_bits[6*c + 2*i + 1];
        middle = axis_bits[6*c + 2*i];
        low    = (i == 0) ? 1'b0 : axis_bits[6*c + 2*i - 1];
        next_negative[3*c + i] = high;
        next_one[3*c + i]      = middle ^ low;
        next_two[3*c + i]      = (high && !middle && !low) || (!high && middle && low);
      end
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_enable (scan_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    init_info      <= init_in_info;
    init_texels    <= init_in_texels;
    digit_negative <= next_negative;
    digit_one      <= next_one;
    digit_two      <= next_two;
  end

  // ==========================================================================
  // Texel pair selection
  // ==========================================================================

  logic [3:0] high_index;
  logic [3:0] low_index;
  logic [2:0] pair_index   [6];
  logic [7:0] even_channel [3];
  logic [7:0] odd_channel  [3];

  // One pair counter per channel lane limits the select fanout. After the scan
  // the counters fetch the minimum pair, then the maximum pair.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 6; lane++) begin
      if (accept) begin
        pair_index[lane] <= 3'd0;
      end else if (busy && step == LOAD_LOW) begin
        pair_index[lane] <= low_index[3:1];
      end else if (busy && step == LOAD_HIGH) begin
        pair_index[lane] <= high_index[3:1];
      end else if (busy) begin
        pair_index[lane] <= pair_index[lane] + 3'd1;
      end
    end
  end

  logic [383:0] record_bits;

  assign record_bits = init_texels;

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
  // Projections
  // ==========================================================================

  // A negative Booth digit contributes the complement of its 9-bit multiple
  // with no plus-one and no sign extension. Every row is then positive, and each
  // projection carries the same block constant, which leaves the extremes and
  // their tie order unchanged.
  logic [14:0] even_sum;
  logic [14:0] even_carry;
  logic [14:0] odd_sum;
  logic [14:0] odd_carry;
  logic [14:0] even_projection;
  logic [14:0] odd_projection;

  function automatic logic [29:0] carry_save(input logic [14:0] a, input logic [14:0] b, input logic [14:0] c);
    logic [14:0] sum;
    logic [14:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Projection of one texel in carry-save form
  function automatic logic [29:0] project(input logic [7:0] red, input logic [7:0] green, input logic [7:0] blue);
    logic [14:0] partial [9];
    logic [29:0] level_a;
    logic [29:0] level_b;
    logic [29:0] level_c;
    logic [29:0] level_d;
    logic [29:0] level_e;
    logic [29:0] level_f;
    logic [7:0]  channel [3];
    channel[0] = red;
    channel[1] = green;
    channel[2] = blue;

    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 3; i++) begin
        logic [8:0] multiple;
        if (digit_one[3*c + i]) begin
          multiple = {1'b0, channel[c]};
        end else if (digit_two[3*c + i]) begin
          multiple = {channel[c], 1'b0};
        end else begin
          multiple = 9'd0;
        end
        partial[3*c + i] = 15'(multiple ^ {9{digit_negative[3*c + i]}}) << (2 * i);
      end
    end

    level_a = carry_save(partial[0], partial[1], partial[2]);
    level_b = carry_save(partial[3], partial[4], partial[5]);
    level_c = carry_save(partial[6], partial[7], partial[8]);
    level_d = carry_save(level_a[14:0], level_a[29:15], level_b[14:0]);
    level_e = carry_save(level_b[29:15], level_c[14:0], level_c[29:15]);
    level_f = carry_save(level_d[14:0], level_d[29:15], level_e[14:0]);
    return carry_save(level_f[14:0], level_f[29:15], level_e[29:15]);
  endfunction

  // Stage 1
  always_ff @(posedge clk) begin
    {even_carry, even_sum} <= project(even_channel[0], even_channel[1], even_channel[2]);
    {odd_carry, odd_sum}   <= project(odd_channel[0], odd_channel[1], odd_channel[2]);
  end

  // Stage 2
  always_ff @(posedge clk) begin
    even_projection <= even_sum + even_carry;
    odd_projection  <= odd_sum + odd_carry;
  end

  // ==========================================================================
  // Extremes, lowest index on ties
  // ==========================================================================

  logic [14:0] pair_high;
  logic [14:0] pair_low;
  logic        pair_high_odd;
  logic        pair_low_odd;
  logic        extreme_clk;
  logic        first_extreme;
  logic [2:0]  extreme_pair;
  logic [14:0] high_projection;
  logic [14:0] low_projection;

  // Larger and smaller projection of the pair, the even texel on a tie
  always_ff @(posedge clk) begin
    pair_high_odd <= odd_projection > even_projection;
    pair_low_odd  <= odd_projection < even_projection;
    pair_high     <= (odd_projection > even_projection) ? odd_projection : even_projection;
    pair_low      <= (odd_projection < even_projection) ? odd_projection : even_projection;
  end

  assign first_extreme = (step == FIRST_EXTREME);
  assign extreme_pair  = 3'(step - FIRST_EXTREME);

  clock_gate u_extreme_gate (
    .clk         (clk),
    .enable      (extreme_step),
    .scan_enable (scan_enable),
    .gated_clk   (extreme_clk)
  );

  // A later pair replaces the running extreme only when strictly beyond it
  always_ff @(posedge extreme_clk) begin
    if (first_extreme || pair_high > high_projection) begin
      high_projection <= pair_high;
      high_index      <= {extreme_pair, pair_high_odd};
    end
    if (first_extreme || pair_low < low_projection) begin
      low_projection <= pair_low;
      low_index      <= {extreme_pair, pair_low_odd};
    end
  end

  // ==========================================================================
  // Quantization to 565
  // ==========================================================================

  // Nearest code of every 8-bit value, as a constant table
  function automatic logic [1535:0] build_codes(input int levels, input int width);
    logic [1535:0] codes;
    codes = '0;
    for (int value = 0; value < 256; value++) begin
      int scaled;
      scaled = value * levels + 128;
      for (int b = 0; b < width; b++) begin
        codes[width*value + b] = 1'(((scaled + (scaled >> 8)) >> 8) >> b);
      end
    end
    return codes;
  endfunction

  localparam logic [1535:0] CODES_5 = build_codes(31, 5);
  localparam logic [1535:0] CODES_6 = build_codes(63, 6);

  logic       endpoint_clk;
  logic       pick_odd;
  logic [7:0] red;
  logic [7:0] green;
  logic [7:0] blue;
  color565_t  quantized;

  // Texel of the fetched pair, chosen a step ahead
  always_ff @(posedge clk) begin
    pick_odd <= (step == LOAD_HIGH) ? low_index[0] : high_index[0];
  end

  assign red   = pick_odd ? odd_channel[0] : even_channel[0];
  assign green = pick_odd ? odd_channel[1] : even_channel[1];
  assign blue  = pick_odd ? odd_channel[2] : even_channel[2];
  assign quantized = {CODES_5[5*red +: 5], CODES_6[6*green +: 6], CODES_5[5*blue +: 5]};

  clock_gate u_endpoint_gate (
    .clk         (clk),
    .enable      (quantize_step),
    .scan_enable (scan_enable),
    .gated_clk   (endpoint_clk)
  );

  // The minimum goes in first and moves to endpoint 1 when the maximum follows
  always_ff @(posedge endpoint_clk) begin
    init_endpoint0 <= quantized;
    init_endpoint1 <= init_endpoint0;
  end

endmodule
