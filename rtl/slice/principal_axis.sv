// ============================================================================
// principal_axis.sv  Power iteration on the scaled colour matrix
// ============================================================================

module principal_axis
  import bcenc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic             axis_in_valid,
  output logic             axis_in_ready,
  input  block_info_t      axis_in_info,
  input  rgb_t [15:0]      axis_in_texels,
  input  logic [5:0][11:0] axis_in_products,

  output logic             axis_out_valid,
  input  logic             axis_out_ready,
  output block_info_t      axis_out_info,
  output rgb_t [15:0]      axis_out_texels,
  output logic [2:0][5:0]  axis_out_vector
);

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  localparam logic [2:0] LAST_PHASE     = 3'd5;
  localparam logic [1:0] LAST_ITERATION = 2'd3;

  logic       busy;
  logic       start_step;
  logic [2:0] phase;
  logic [1:0] iteration;
  logic       accept;
  logic       release_block;
  logic       running;
  logic       normalize_step;

  assign accept         = axis_in_valid && axis_in_ready;
  assign release_block  = axis_out_valid && axis_out_ready;
  assign axis_in_ready  = rst_n && !busy;
  assign running        = busy && !start_step && !axis_out_valid;
  assign normalize_step = running && (phase == LAST_PHASE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      start_step     <= 1'b0;
      axis_out_valid <= 1'b0;
    end else begin
      start_step <= accept;

      if (accept) begin
        busy <= 1'b1;
      end else if (release_block) begin
        busy <= 1'b0;
      end

      if (release_block) begin
        axis_out_valid <= 1'b0;
      end else if (normalize_step && iteration == LAST_ITERATION) begin
        axis_out_valid <= 1'b1;
      end
    end
  end

  // Iteration 0 is the start step, so three iterations follow it
  always_ff @(posedge clk) begin
    if (start_step) begin
      phase     <= 3'd0;
      iteration <= 2'd1;
    end else if (running) begin
      if (phase == LAST_PHASE) begin
        phase     <= 3'd0;
        iteration <= iteration + 2'd1;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Block record and scaled matrix
  // ==========================================================================

  logic              record_clk;
  logic [10:0]       red_diagonal;
  logic [10:0]       green_diagonal;
  logic [10:0]       blue_diagonal;
  logic [10:0]       diagonal_any;
  logic [2:0]        matrix_shift;
  logic [1:0]        start_column;
  logic [1:0]        column;
  logic signed [5:0] matrix     [6];
  logic [17:0]       matrix_row [3];

  // Diagonal products are never negative, so bit 11 is always clear
  assign red_diagonal   = axis_in_products[0][10:0];
  assign green_diagonal = axis_in_products[1][10:0];
  assign blue_diagonal  = axis_in_products[2][10:0];
  assign diagonal_any   = red_diagonal | green_diagonal | blue_diagonal;

  // Shift that brings the largest diagonal product within five bits
  always_comb begin
    matrix_shift = 3'd0;
    for (int b = 5; b < 11; b++) begin
      if (diagonal_any[b]) begin
        matrix_shift = 3'(b - 4);
      end
    end
  end

  // Column of the largest diagonal product, lowest index on ties
  always_comb begin
    if (blue_diagonal > red_diagonal && blue_diagonal > green_diagonal) begin
      start_column = 2'd2;
    end else if (green_diagonal > red_diagonal) begin
      start_column = 2'd1;
    end else begin
      start_column = 2'd0;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (accept),
    .scan_enable (scan_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    axis_out_info   <= axis_in_info;
    axis_out_texels <= axis_in_texels;
    column          <= start_column;
    for (int t = 0; t < 6; t++) begin
      matrix[t] <= 6'($signed(axis_in_products[t]) >>> matrix_shift);
    end
  end

  // Matrix order rr, gg, bb, rg, rb, gb
  assign matrix_row[0] = {matrix[4], matrix[3], matrix[0]};
  assign matrix_row[1] = {matrix[5], matrix[1], matrix[3]};
  assign matrix_row[2] = {matrix[2], matrix[5], matrix[4]};

  // ==========================================================================
  // Row recoding
  // ==========================================================================

  // The next row is recoded a step ahead into radix-4 Booth digits, three per
  // entry, with the sum of its negation bits as a correction term.
  logic        row_clk;
  logic        row_load;
  logic [1:0]  next_row;
  logic [17:0] next_entries;
  logic [8:0]  next_negative;
  logic [8:0]  next_one;
  logic [8:0]  next_two;
  logic [6:0]  next_correction;
  logic [8:0]  digit_negative;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [6:0]  correction;

  assign row_load = start_step || (running && phase <= 3'd2);

  always_comb begin
    if (start_step || phase == 3'd2) begin
      next_row = 2'd0;
    end else if (phase == 3'd0) begin
      next_row = 2'd1;
    end else begin
      next_row = 2'd2;
    end
    next_entries = matrix_row[next_row];

    next_correction = 7'd0;
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        logic high;
        logic middle;
        logic low;
        high   = next_entries[6*j + 2*i + 1];
        middle = next_entries[6*j + 2*i];
        low    = (i == 0) ? 1'b0 : next_entries[6*j + 2*i - 1];
        next_negative[3*j + i] = high;
        next_one[3*j + i]      = middle ^ low;
        next_two[3*j + i]      = (high && !middle && !low) || (!high && middle && low);
        next_correction        = next_correction + (7'(high) << (2 * i));
      end
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .scan_enable (scan_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    digit_negative <= next_negative;
    digit_one      <= next_one;
    digit_two      <= next_two;
    correction     <= next_correction;
  end

  // ==========================================================================
  // Matrix-vector product, one row a step
  // ==========================================================================

  logic signed [5:0]  vector [3];
  logic [12:0]        row_sum;
  logic [12:0]        row_carry;
  logic               product_clk;
  logic               product_shift;
  logic signed [12:0] product [3];

  function automatic logic [25:0] carry_save(input logic [12:0] a, input logic [12:0] b, input logic [12:0] c);
    logic [12:0] sum;
    logic [12:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Booth rows of the vector entries, reduced to carry-save form
  function automatic logic [25:0] row_product();
    logic [12:0] partial [10];
    logic [25:0] level_a;
    logic [25:0] level_b;
    logic [25:0] level_c;
    logic [25:0] level_d;
    logic [25:0] level_e;
    logic [25:0] level_f;
    logic [25:0] level_g;

    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 3; i++) begin
        logic [12:0] multiple;
        if (digit_one[3*j + i]) begin
          multiple = 13'(vector[j]);
        end else if (digit_two[3*j + i]) begin
          multiple = 13'(vector[j]) << 1;
        end else begin
          multiple = 13'd0;
        end
        partial[3*j + i] = (multiple ^ {13{digit_negative[3*j + i]}}) << (2 * i);
      end
    end
    partial[9] = 13'(correction);

    level_a = carry_save(partial[0], partial[1], partial[2]);
    level_b = carry_save(partial[3], partial[4], partial[5]);
    level_c = carry_save(partial[6], partial[7], partial[8]);
    level_d = carry_save(level_a[12:0], level_a[25:13], level_b[12:0]);
    level_e = carry_save(level_b[25:13], level_c[12:0], level_c[25:13]);
    level_f = carry_save(level_d[12:0], level_d[25:13], level_e[12:0]);
    level_g = carry_save(level_e[25:13], partial[9], level_f[12:0]);
    return carry_save(level_f[25:13], level_g[12:0], level_g[25:13]);
  endfunction

  // Stage 1
  always_ff @(posedge clk) begin
    {row_carry, row_sum} <= row_product();
  end

  assign product_shift = running && (phase >= 3'd1) && (phase <= 3'd3);

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_shift),
    .scan_enable (scan_enable),
    .gated_clk   (product_clk)
  );

  // Stage 2, where rows 0 to 2 arrive in turn and line up in product[0] to product[2]
  always_ff @(posedge product_clk) begin
    product[2] <= $signed(row_sum + row_carry);
    product[1] <= product[2];
    product[0] <= product[1];
  end

  // ==========================================================================
  // Normalization by leading-zero shift
  // ==========================================================================

  logic [11:0]       magnitude;
  logic [12:0]       length;
  logic [3:0]        product_length;
  logic signed [5:0] normalized [3];
  logic [17:0]       start;
  logic              start_zero;

  // Ones' complement magnitudes, so that a negative power of two needs no extra bit
  assign magnitude = 12'(product[0] ^ {13{product[0][12]}})
                   | 12'(product[1] ^ {13{product[1][12]}})
                   | 12'(product[2] ^ {13{product[2][12]}});

  always_comb begin
    product_length = 4'd0;
    for (int b = 0; b < 12; b++) begin
      if (magnitude[b]) begin
        product_length = 4'(b + 1);
      end
    end
  end

  // Length held one-hot so that each select bit drives few gates
  always_ff @(posedge clk) begin
    for (int position = 0; position < 13; position++) begin
      length[position] <= (product_length == 4'(position));
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      normalized[i] = 6'd0;
      for (int position = 0; position < 13; position++) begin
        if (length[position]) begin
          normalized[i] = normalized[i] | 6'((product[i] <<< (12 - position)) >>> 7);
        end
      end
    end
  end

  // The start vector is the matrix column itself, already within six bits
  assign start      = matrix_row[column];
  assign start_zero = (start == 18'd0);

  // A zero start column, from a block of one colour, becomes (1, 1, 1) at the
  // normalized scale. An iteration never returns zero, because the matrix is
  // symmetric and each vector lies close to the range of the matrix.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (start_step) begin
        vector[i] <= start_zero ? 6'sd16 : start[6*i +: 6];
      end else if (normalize_step) begin
        vector[i] <= normalized[i];
      end
    end
  end

  assign axis_out_vector = {vector[2], vector[1], vector[0]};

endmodule
