// ============================================================================
// palette_setup.sv  Palette base, axis digits and squared axis length
// ============================================================================

module palette_setup
  import bcenc_pkg::*;
#(
  parameter int COPIES = 1
)
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_enable,

  input  logic                             start,
  input  color565_t                        endpoint0,
  input  color565_t                        endpoint1,

  output logic [2:0][7:0]                  base,
  output logic [COPIES-1:0][2:0][3:0][4:0] digits,
  output logic [1:0]                       correction,
  output logic [17:0]                      length
);

  // ==========================================================================
  // Step strobes
  // ==========================================================================

  logic [4:1] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[3:1], start};
    end
  end

  // ==========================================================================
  // Expansion
  // ==========================================================================

  function automatic logic [2:0][7:0] expand(input color565_t endpoint);
    return {{endpoint[4:0],   endpoint[4:2]},
            {endpoint[10:5],  endpoint[10:9]},
            {endpoint[15:11], endpoint[15:13]}};
  endfunction

  logic            start_clk;
  logic [2:0][7:0] end_colour;
  logic [2:0][7:0] base_inverse;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .scan_enable (scan_enable),
    .gated_clk   (start_clk)
  );

  // The texel lanes read the base. The steps here read an inverted copy, so
  // that synthesis keeps the two apart and each drives half the load.
  always_ff @(posedge start_clk) begin
    base         <= expand(endpoint0);
    base_inverse <= ~expand(endpoint0);
    end_colour   <= expand(endpoint1);
  end

  // ==========================================================================
  // Axis magnitude and six times the axis
  // ==========================================================================

  // Six times the axis is 4c1 + 2c1 - 4c0 - 2c0: two carry-save levels, the
  // complement carries in the carry LSBs, and one add.
  function automatic logic [11:0] six_times(input logic [7:0] from, input logic [7:0] to);
    logic [11:0] a;
    logic [11:0] b;
    logic [11:0] c;
    logic [11:0] d;
    logic [11:0] sum;
    logic [11:0] carry;
    logic [11:0] last_sum;
    logic [11:0] last_carry;
    a          = {2'd0, to, 2'd0};
    b          = {3'd0, to, 1'd0};
    c          = ~{2'd0, from, 2'd0};
    d          = ~{3'd0, from, 1'd0};
    sum        = a ^ b ^ c;
    carry      = 12'({((a & b) | (a & c) | (b & c)), 1'b1});
    last_sum   = sum ^ carry ^ d;
    last_carry = 12'({((sum & carry) | (sum & d) | (carry & d)), 1'b1});
    return last_sum + last_carry;
  endfunction

  logic             scale_clk;
  logic [2:0][11:0] scaled;
  logic [2:0][7:0]  magnitude;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (step[1]),
    .scan_enable (scan_enable),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int c = 0; c < 3; c++) begin
      logic [8:0] forward;
      logic [8:0] backward;
      forward      = {1'b0, end_colour[c]} - {1'b0, ~base_inverse[c]};
      backward     = {1'b0, ~base_inverse[c]} - {1'b0, end_colour[c]};
      magnitude[c] <= forward[8] ? backward[7:0] : forward[7:0];
      scaled[c]    <= six_times(~base_inverse[c], end_colour[c]);
    end
  end

  // ==========================================================================
  // Radix-8 digits
  // ==========================================================================

  // A digit is held as {negative, four, three, two, one}; none of the four
  // magnitudes set means zero. The negation carries of the top digits are
  // summed here into two bits of the lane's constant row.
  logic [2:0][3:0][4:0] step_digits;
  logic [1:0]           step_correction;
  logic                 digit_clk;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic top;
      logic high;
      logic middle;
      logic low;
      logic sum0;
      logic sum1;
      logic sum2;
      logic sum3;
      logic sum4;

      assign top    = scaled[c][3*j+2];
      assign high   = scaled[c][3*j+1];
      assign middle = scaled[c][3*j];
      assign sum0   = !high && !middle && !low;
      assign sum1   = !high && (middle ^ low);
      assign sum2   = (high && !middle && !low) || (!high && middle && low);
      assign sum3   = high && (middle ^ low);
      assign sum4   = high && middle && low;

      if (j == 0) begin : g_first
        assign low = 1'b0;
      end else begin : g_next
        assign low = scaled[c][3*j-1];
      end

      assign step_digits[c][j] = {top && !sum4,
                                  (!top && sum4) || (top && sum0),
                                  (!top && sum3) || (top && sum1),
                                  sum2,
                                  (!top && sum1) || (top && sum3)};
    end
  end

  assign step_correction = {(step_digits[0][3][4] && step_digits[1][3][4])
                         || (step_digits[0][3][4] && step_digits[2][3][4])
                         || (step_digits[1][3][4] && step_digits[2][3][4]),
                            step_digits[0][3][4] ^ step_digits[1][3][4] ^ step_digits[2][3][4]};

  clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (step[2]),
    .scan_enable (scan_enable),
    .gated_clk   (digit_clk)
  );

  // A second copy of the digits serves a second texel lane. It is held
  // inverted, so that synthesis does not merge it with the first.
  logic [COPIES-1:0][2:0][3:0][4:0] stored_digits;

  always_ff @(posedge digit_clk) begin
    for (int k = 0; k < COPIES; k++) begin
      stored_digits[k] <= (k % 2 == 1) ? ~step_digits : step_digits;
    end
    correction <= step_correction;
  end

  always_comb begin
    for (int k = 0; k < COPIES; k++) begin
      digits[k] = (k % 2 == 1) ? ~stored_digits[k] : stored_digits[k];
    end
  end

  // ==========================================================================
  // Squared axis length
  // ==========================================================================

  // Each 8-bit magnitude is squared as (16h + l)^2 = 256h^2 + 32hl + l^2. The
  // nine terms are registered, reduced to a sum and a carry, and added.
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [17:0] carry;
    sum   = a ^ b ^ c;
    carry = 18'(((a & b) | (a & c) | (b & c)) << 1);
    return {carry, sum};
  endfunction

  logic [2:0][7:0] high_square;
  logic [2:0][7:0] cross_product;
  logic [2:0][7:0] low_square;

  for (genvar c = 0; c < 3; c++) begin : g_square
    always_ff @(posedge clk) begin
      high_square[c]   <= magnitude[c][7:4] * magnitude[c][7:4];
      cross_product[c] <= magnitude[c][7:4] * magnitude[c][3:0];
      low_square[c]    <= magnitude[c][3:0] * magnitude[c][3:0];
    end
  end

  logic [17:0] terms [9];
  logic [17:0] level1 [6];
  logic [17:0] level2 [4];
  logic [17:0] level3 [3];
  logic [17:0] square_sum;
  logic [17:0] square_carry;
  logic [17:0] length_sum;
  logic [17:0] length_carry;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      terms[3*c]   = 18'({high_square[c], 8'd0});
      terms[3*c+1] = 18'({cross_product[c], 5'd0});
      terms[3*c+2] = 18'(low_square[c]);
    end
    {level1[1], level1[0]} = compress(terms[0], terms[1], terms[2]);
    {level1[3], level1[2]} = compress(terms[3], terms[4], terms[5]);
    {level1[5], level1[4]} = compress(terms[6], terms[7], terms[8]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {square_carry, square_sum} = compress(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    length_sum   <= square_sum;
    length_carry <= square_carry;
  end

  always_ff @(posedge clk) begin
    if (step[4]) begin
      length <= length_sum + length_carry;
    end
  end

endmodule
