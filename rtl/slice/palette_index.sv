// ============================================================================
// palette_index.sv  Nearest palette entry of one texel
// ============================================================================

module palette_index (
  input  logic                 clk,

  input  logic [2:0][8:0]      offset,
  input  logic [2:0][3:0][4:0] digits,
  input  logic [1:0]           correction,
  input  logic [17:0]          length,

  output logic [1:0]           entry,
  output logic [1:0]           entry_inverse,
  output logic [1:0]           entry_copy,
  output logic                 middle
);

  localparam int WIDTH = 23;

  typedef logic [WIDTH-1:0] row_t;

  function automatic logic [2*WIDTH-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum   = a ^ b ^ c;
    carry = row_t'(((a & b) | (a & c) | (b & c)) << 1);
    return {carry, sum};
  endfunction

  // ==========================================================================
  // Offset multiples
  // ==========================================================================

  logic [2:0][10:0] single;
  logic [2:0][10:0] triple;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      single[c] <= 11'($signed(offset[c]));
      triple[c] <= 11'($signed(offset[c])) + 11'($signed({offset[c], 1'b0}));
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each row is digit * offset for one radix-8 digit of six times the axis.
  // The row sign bit is inverted and the negation carry is placed in a free
  // bit of the next row. The last row holds the correction constant and the
  // summed negation carries of the top digits, so the rows add to 6t + 2^22.
  row_t rows [13];

  for (genvar c = 0; c < 3; c++) begin : g_channel
    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic [10:0] selected;
      logic [10:0] flipped;
      row_t        carry_in;

      assign selected = (digits[c][j][0] ? single[c]               : 11'd0)
                      | (digits[c][j][1] ? {single[c][9:0], 1'b0} : 11'd0)
                      | (digits[c][j][2] ? triple[c]              : 11'd0)
                      | (digits[c][j][3] ? {single[c][8:0], 2'b0} : 11'd0);
      assign flipped  = digits[c][j][4] ? ~selected : selected;

      if (j > 0) begin : g_carry
        assign carry_in = row_t'(digits[c][j-1][4]) << (3 * j - 3);
      end else begin : g_first
        assign carry_in = '0;
      end

      assign rows[4*c+j] = (row_t'({!flipped[10], flipped[9:0]}) << (3 * j)) | carry_in;
    end
  end

  assign rows[12] = row_t'(23'h249000) | row_t'({correction[1], !correction[1], correction[0], 9'd0});

  // ==========================================================================
  // Carry-save reduction, 13 rows to 2
  // ==========================================================================

  row_t level1 [9];
  row_t level2 [6];
  row_t level3 [4];
  row_t level4 [3];
  row_t sum_row;
  row_t carry_row;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[8] = rows[12];
    for (int i = 0; i < 3; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {carry_row, sum_row} = compress(level4[0], level4[1], level4[2]);
  end

  row_t projection_sum;
  row_t projection_carry;

  always_ff @(posedge clk) begin
    projection_sum   <= sum_row;
    projection_carry <= carry_row;
  end

  // ==========================================================================
  // Projection sum
  // ==========================================================================

  function automatic row_t add23(input row_t a, input row_t b);
    logic [11:0] low;
    logic [11:0] high;
    logic [11:0] high_carry;
    low        = {1'b0, a[10:0]} + {1'b0, b[10:0]};
    high       = a[22:11] + b[22:11];
    high_carry = a[22:11] + b[22:11] + 12'd1;
    return {low[11] ? high_carry : high, low[10:0]};
  endfunction

  row_t projection;

  always_ff @(posedge clk) begin
    projection <= add23(projection_sum, projection_carry);
  end

  // ==========================================================================
  // Comparison with D, 3D and 5D
  // ==========================================================================

  // 6t > kD is read as the carry out of 6t + 2^22 + ~(2^22 + D) + ~(k-1)D + 1,
  // so each test is one carry-save level and one carry chain.
  localparam int WIDE = WIDTH + 2;

  typedef logic [WIDE-1:0] wide_t;

  function automatic logic [2*WIDE-1:0] compress_wide(input wide_t a, input wide_t b, input wide_t c);
    wide_t sum;
    wide_t carry;
    sum   = a ^ b ^ c;
    carry = wide_t'(((a & b) | (a & c) | (b & c)) << 1);
    return {carry, sum};
  endfunction

  row_t       threshold_complement;
  row_t       difference_complement [3];
  logic [2:0] beyond;

  assign threshold_complement     = ~{1'b1, 4'd0, length};
  assign difference_complement[0] = '1;
  assign difference_complement[1] = ~row_t'({length, 1'b0});
  assign difference_complement[2] = ~row_t'({length, 2'b0});

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      wide_t step_sum;
      wide_t step_carry;
      wide_t total;
      {step_carry, step_sum} = compress_wide(wide_t'(projection), wide_t'(threshold_complement),
                                             wide_t'(difference_complement[k]));
      total     = step_sum + {step_carry[WIDE-1:1], 1'b1};
      beyond[k] = total[WIDE-1];
    end
  end

  // Entry 0 to 3 counts the steps from endpoint 0 along the line. Middle
  // marks entries 1 and 2. An inverted copy and a copy written from other
  // terms share the fanout into the sums. Because 5D >= 3D >= D, the copy's
  // terms equal the entry, and synthesis keeps it apart from the first.
  always_ff @(posedge clk) begin
    entry         <= {beyond[1], beyond[0] ^ beyond[1] ^ beyond[2]};
    entry_inverse <= ~{beyond[1], beyond[0] ^ beyond[1] ^ beyond[2]};
    entry_copy    <= {beyond[0] && beyond[1], (beyond[0] && !beyond[1]) || beyond[2]};
    middle        <= beyond[0] ^ beyond[2];
  end

endmodule
