// ============================================================================
// endpoint_solver.sv  Least-squares endpoint solve and 565 requantize
// ============================================================================

module endpoint_solver
  import bcenc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             start,
  input  logic [5:0]       weight,
  input  logic [4:0]       middle_count,
  input  logic [2:0][13:0] weighted,
  input  logic [2:0][11:0] totals,

  output logic             keep,
  output color565_t        endpoint0,
  output color565_t        endpoint1
);

  // ==========================================================================
  // Step strobes
  // ==========================================================================

  // Red goes through the numerator, alignment, product and requantize stages
  // in steps 1 to 6, green one step later and blue two steps later. Blue and
  // the keep flag are presented in step 8 without a register, for the slot
  // to load at the end of that step.
  logic [7:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[6:1], start};
    end
  end

  // ==========================================================================
  // Sums of the pass
  // ==========================================================================

  // The loop sums the endpoint 1 weights b and b * colour. The endpoint 0
  // sums follow from a = 3 - b: A = 48 - B and X = 3T - Y.
  function automatic logic [13:0] endpoint0_sum(input logic [11:0] total, input logic [13:0] sum_b);
    logic [13:0] a;
    logic [13:0] b;
    logic [13:0] c;
    logic [13:0] sum;
    logic [13:0] carry;
    logic [7:0]  low;
    logic [6:0]  high;
    logic [6:0]  high_carry;
    a          = 14'(total);
    b          = {1'b0, total, 1'b0};
    c          = ~sum_b;
    sum        = a ^ b ^ c;
    carry      = 14'({((a & b) | (a & c) | (b & c)), 1'b1});
    low        = {1'b0, sum[6:0]} + {1'b0, carry[6:0]};
    high       = sum[13:7] + carry[13:7];
    high_carry = sum[13:7] + carry[13:7] + 7'd1;
    return {low[7] ? high_carry : high, low[6:0]};
  endfunction

  logic             sums_clk;
  logic [5:0]       held_b;
  logic [11:0]      held_b_square;
  logic [4:0]       held_middle;
  logic [2:0][13:0] held_weighted_a;
  logic [2:0][13:0] held_weighted_b;
  logic [2:0][11:0] held_totals;

  clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (start),
    .scan_enable (scan_enable),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    held_b          <= weight;
    held_b_square   <= weight * weight;
    held_middle     <= middle_count;
    held_weighted_b <= weighted;
    held_totals     <= totals;
    for (int c = 0; c < 3; c++) begin
      held_weighted_a[c] <= endpoint0_sum(totals[c], weighted[c]);
    end
  end

  // ==========================================================================
  // Determinant and reciprocal
  // ==========================================================================

  // The determinant over nine is A * B - 32H = 48B - B^2 - 32H. The two
  // carries of the complements enter as the carry LSBs.
  function automatic logic [9:0] determinant_of(input logic [5:0] b, input logic [11:0] b_square,
                                                input logic [4:0] middle);
    logic [11:0] a;
    logic [11:0] c;
    logic [11:0] d;
    logic [11:0] e;
    logic [11:0] sum;
    logic [11:0] carry;
    logic [11:0] last_sum;
    logic [11:0] last_carry;
    a          = {1'b0, b, 5'd0};
    c          = {2'b0, b, 4'd0};
    d          = ~b_square;
    e          = ~{2'b0, middle, 5'd0};
    sum        = a ^ c ^ d;
    carry      = 12'({((a & c) | (a & d) | (c & d)), 1'b1});
    last_sum   = sum ^ carry ^ e;
    last_carry = 12'({((sum & carry) | (sum & e) | (carry & e)), 1'b1});
    return 10'(last_sum + last_carry);
  endfunction

  logic [9:0]  step_determinant;
  logic [9:0]  determinant;
  logic        singular;
  logic [3:0]  normalize_shift;
  logic [7:0]  normalized;
  logic [3:0]  shift;
  logic [3:0]  shift_inverse;
  logic [19:0] overflow_mask;
  logic [7:0]  table_entry;
  logic [7:0]  table_entry_inverse;
  logic [9:0]  reciprocal31;
  logic [9:0]  reciprocal63;
  logic [9:0]  factor31;
  logic [9:0]  factor63;

  assign step_determinant = determinant_of(held_b, held_b_square, held_middle);

  always_ff @(posedge clk) begin
    if (step[1]) begin
      determinant <= step_determinant;
      singular    <= step_determinant == 10'd0;
    end
  end

  // Normalize in four steps of 8, 4, 2 and 1, each deciding from the top
  // bits of the previous step, so every select drives one 10-bit row.
  always_comb begin
    logic [9:0] by8;
    logic [9:0] by4;
    logic [9:0] by2;
    logic [9:0] by1;
    normalize_shift[3] = determinant[9:2] == 8'd0;
    by8                = normalize_shift[3] ? {determinant[1:0], 8'd0} : determinant;
    normalize_shift[2] = by8[9:6] == 4'd0;
    by4                = normalize_shift[2] ? {by8[5:0], 4'd0} : by8;
    normalize_shift[1] = by4[9:8] == 2'd0;
    by2                = normalize_shift[1] ? {by4[7:0], 2'd0} : by4;
    normalize_shift[0] = !by2[9];
    by1                = normalize_shift[0] ? {by2[8:0], 1'b0} : by2;
    normalized         = by1[8:1];
  end

  // One shift copy per numerator limits the select fanout. The second copy
  // is held inverted so that synthesis keeps it apart. The aligned numerator
  // overflows 18 bits when any of its bits from 18 - shift up is set, which
  // the mask marks.
  always_ff @(posedge clk) begin
    if (step[2]) begin
      shift               <= normalize_shift;
      shift_inverse       <= ~normalize_shift;
      overflow_mask       <= ~(20'hfffff >> (2 + normalize_shift));
      table_entry         <= normalized;
      table_entry_inverse <= ~normalized;
    end
  end

  reciprocal_table u_table (
    .entry31      (table_entry),
    .entry63      (~table_entry_inverse),
    .reciprocal31 (reciprocal31),
    .reciprocal63 (reciprocal63)
  );

  logic reciprocal_clk;

  clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (step[3]),
    .scan_enable (scan_enable),
    .gated_clk   (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    factor31 <= reciprocal31;
    factor63 <= reciprocal63;
  end

  // ==========================================================================
  // Numerators, one channel a step
  // ==========================================================================

  // X * B - 2HT and Y * A - 2HT are each one carry-save tree. The -2HT rows
  // are the complements of the T * H partial products. Their constant ones
  // and the five carries of the negation add to NEGATION_CONSTANT mod 2^21.
  localparam logic [20:0] NEGATION_CONSTANT = 21'h1c203e;

  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [20:0] sum;
    logic [20:0] carry;
    sum   = a ^ b ^ c;
    carry = 21'(((a & b) | (a & c) | (b & c)) << 1);
    return {carry, sum};
  endfunction

  function automatic logic [41:0] reduce12(input logic [11:0][20:0] rows);
    logic [20:0] level1 [8];
    logic [20:0] level2 [6];
    logic [20:0] level3 [4];
    logic [20:0] level4 [3];
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress(level4[0], level4[1], level4[2]);
  endfunction

  // The channel choice is folded into the gate of each partial product. The
  // gates are registered per channel and pass from red to green to blue, so
  // every gate flop drives one row of one channel.
  logic [17:0]       gate_a;
  logic [17:0]       gate_b;
  logic [14:0]       gate_middle;
  logic [11:0][20:0] rows0;
  logic [11:0][20:0] rows1;

  always_ff @(posedge clk) begin
    gate_a      <= {gate_a[11:0],     {6{start}} & (6'd48 - weight)};
    gate_b      <= {gate_b[11:0],     {6{start}} & weight};
    gate_middle <= {gate_middle[9:0], {5{start}} & middle_count};
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      rows0[k] = '0;
      rows1[k] = '0;
      for (int c = 0; c < 3; c++) begin
        rows0[k] = rows0[k] | (gate_b[6*c+k] ? 21'(held_weighted_a[c]) << k : 21'd0);
        rows1[k] = rows1[k] | (gate_a[6*c+k] ? 21'(held_weighted_b[c]) << k : 21'd0);
      end
    end
    for (int k = 0; k < 5; k++) begin
      logic [11:0] middle_product;
      logic [11:0] middle_complement;
      middle_product = '0;
      for (int c = 0; c < 3; c++) begin
        middle_product = middle_product | (gate_middle[5*c+k] ? held_totals[c] : 12'd0);
      end
      middle_complement = ~middle_product;
      rows0[6+k] = 21'(middle_complement) << (k + 1);
      rows1[6+k] = 21'(middle_complement) << (k + 1);
    end
    rows0[11] = NEGATION_CONSTANT;
    rows1[11] = NEGATION_CONSTANT;
  end

  logic [20:0] numerator_sum0;
  logic [20:0] numerator_carry0;
  logic [20:0] numerator_sum1;
  logic [20:0] numerator_carry1;

  always_ff @(posedge clk) begin
    {numerator_carry0, numerator_sum0} <= reduce12(rows0);
    {numerator_carry1, numerator_sum1} <= reduce12(rows1);
  end

  // Carry-select add, 10 and 11 bits.
  function automatic logic [20:0] add21(input logic [20:0] a, input logic [20:0] b);
    logic [10:0] low;
    logic [10:0] high;
    logic [10:0] high_carry;
    low        = {1'b0, a[9:0]} + {1'b0, b[9:0]};
    high       = a[20:10] + b[20:10];
    high_carry = a[20:10] + b[20:10] + 11'd1;
    return {low[10] ? high_carry : high, low[9:0]};
  endfunction

  logic signed [20:0] numerator0;
  logic signed [20:0] numerator1;

  always_ff @(posedge clk) begin
    numerator0 <= $signed(add21(numerator_sum0, numerator_carry0));
    numerator1 <= $signed(add21(numerator_sum1, numerator_carry1));
  end

  // ==========================================================================
  // Alignment to the determinant
  // ==========================================================================

  logic [17:6] aligned0;
  logic [17:6] aligned1;
  logic [11:0] scaled0;
  logic [11:0] scaled1;
  logic        low0;
  logic        low1;
  logic        high0;
  logic        high1;

  always_comb begin
    aligned0 = 12'({numerator0[19:0], 9'd0} << shift >> 15);
    aligned1 = 12'({numerator1[19:0], 9'd0} << ~shift_inverse >> 15);
  end

  always_ff @(posedge clk) begin
    scaled0 <= aligned0[17:6];
    scaled1 <= aligned1[17:6];
    low0    <= numerator0[20] || numerator0 == 21'sd0;
    low1    <= numerator1[20] || numerator1 == 21'sd0;
    high0   <= |(numerator0[19:0] & overflow_mask);
    high1   <= |(numerator1[19:0] & overflow_mask);
  end

  // ==========================================================================
  // Endpoint products
  // ==========================================================================

  // Green uses the factor scaled one bit lower and rounds one bit lower. The
  // rounding bit sits in the free upper bits of the first row. The rows read
  // the 31 column of the table register, XOR a register that holds the
  // difference to the 63 column during the green step and zero otherwise,
  // so no select sits behind the table.
  logic             green_product;
  logic [9:0]       factor_difference;
  logic [9:0]       factor;
  logic             difference_clk;
  logic [9:0][21:0] product_rows0;
  logic [9:0][21:0] product_rows1;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (step[3] || step[4] || step[5]),
    .scan_enable (scan_enable),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    factor_difference <= step[4] ? factor63 ^ factor31 : 10'd0;
  end

  assign factor = factor31 ^ factor_difference;

  always_ff @(posedge clk) begin
    green_product <= step[4];
  end

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      product_rows0[k] = factor[k] ? 22'(scaled0) << k : 22'd0;
      product_rows1[k] = factor[k] ? 22'(scaled1) << k : 22'd0;
    end
    product_rows0[0][15] = !green_product;
    product_rows0[0][14] = green_product;
    product_rows1[0][15] = !green_product;
    product_rows1[0][14] = green_product;
  end

  function automatic logic [43:0] compress22(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum   = a ^ b ^ c;
    carry = 22'(((a & b) | (a & c) | (b & c)) << 1);
    return {carry, sum};
  endfunction

  function automatic logic [43:0] reduce10(input logic [9:0][21:0] rows);
    logic [21:0] level1 [7];
    logic [21:0] level2 [5];
    logic [21:0] level3 [4];
    logic [21:0] level4 [3];
    {level1[1], level1[0]} = compress22(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = compress22(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = compress22(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    {level2[1], level2[0]} = compress22(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress22(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    {level3[1], level3[0]} = compress22(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];
    {level4[1], level4[0]} = compress22(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    return compress22(level4[0], level4[1], level4[2]);
  endfunction

  logic [21:0] endpoint_sum0;
  logic [21:0] endpoint_carry0;
  logic [21:0] endpoint_sum1;
  logic [21:0] endpoint_carry1;
  logic        product_low0;
  logic        product_low1;
  logic        product_high0;
  logic        product_high1;

  always_ff @(posedge clk) begin
    {endpoint_carry0, endpoint_sum0} <= reduce10(product_rows0);
    {endpoint_carry1, endpoint_sum1} <= reduce10(product_rows1);
    product_low0  <= low0;
    product_low1  <= low1;
    product_high0 <= high0;
    product_high1 <= high1;
  end

  // Only bits 21:15 of the rounded product are kept.
  function automatic logic [6:0] upper_bits(input logic [21:0] a, input logic [21:0] b);
    logic [11:0] low;
    logic [10:0] high;
    logic [10:0] high_carry;
    low        = {1'b0, a[10:0]} + {1'b0, b[10:0]};
    high       = a[21:11] + b[21:11];
    high_carry = a[21:11] + b[21:11] + 11'd1;
    return low[11] ? high_carry[10:4] : high[10:4];
  endfunction

  logic [6:0] value0;
  logic [6:0] value1;
  logic       value_low0;
  logic       value_low1;
  logic       value_high0;
  logic       value_high1;

  always_ff @(posedge clk) begin
    value0      <= upper_bits(endpoint_sum0, endpoint_carry0);
    value1      <= upper_bits(endpoint_sum1, endpoint_carry1);
    value_low0  <= product_low0;
    value_low1  <= product_low1;
    value_high0 <= product_high0;
    value_high1 <= product_high1;
  end

  // ==========================================================================
  // Requantize
  // ==========================================================================

  logic       green_value;
  logic [6:0] levels;
  logic [6:0] candidate0;
  logic [6:0] candidate1;
  logic [5:0] quantized0;
  logic [5:0] quantized1;

  assign green_value = step[7];

  always_comb begin
    levels     = green_value ? 7'd63 : 7'd31;
    candidate0 = green_value ? value0 : {1'b0, value0[6:1]};
    candidate1 = green_value ? value1 : {1'b0, value1[6:1]};
    if (value_low0) begin
      quantized0 = 6'd0;
    end else if (value_high0 || candidate0 > levels) begin
      quantized0 = levels[5:0];
    end else begin
      quantized0 = candidate0[5:0];
    end
    if (value_low1) begin
      quantized1 = 6'd0;
    end else if (value_high1 || candidate1 > levels) begin
      quantized1 = levels[5:0];
    end else begin
      quantized1 = candidate1[5:0];
    end
  end

  logic [4:0] red0;
  logic [4:0] red1;
  logic [5:0] green0;
  logic [5:0] green1;

  always_ff @(posedge clk) begin
    if (step[6]) begin
      red0 <= quantized0[4:0];
      red1 <= quantized1[4:0];
    end
    if (step[7]) begin
      green0 <= quantized0;
      green1 <= quantized1;
    end
  end

  assign keep      = singular;
  assign endpoint0 = {red0, green0, quantized0[4:0]};
  assign endpoint1 = {red1, green1, quantized1[4:0]};

endmodule
