// ============================================================================
// srgb_encode.sv  Pipelined linear to sRGB8 threshold search
// ============================================================================

module srgb_encode
  import bcenc_pkg::*;
  import srgb_table_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  linear_texel_t in_texel,
  output logic          busy,
  output logic          out_valid,
  output rgba_t         out_texel
);

  localparam int STEPS = 8;

  // Threshold candidate lookup
  // The code found so far is held as four one-hot groups of two bits (group
  // 0 holds bits 7:6), because a binary prefix register driving the table
  // missed the stage budget. Bits not yet decided read as zero, and groups
  // not yet started are ignored.
  function automatic logic [15:0] candidate(input logic [15:0] groups,
                                            input int          decided,
                                            input logic [7:0]  extra);
    logic [15:0] result;
    logic        match;
    result = '0;
    for (int code = 0; code < 256; code += 256 >> decided) begin
      match = 1'b1;
      for (int group = 0; group < (decided + 1) / 2; group++) begin
        match = match & groups[4*group + ((code >> (6 - 2*group)) & 3)];
      end
      if (match) begin
        result = result | srgb_threshold(8'(code) | extra);
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [STEPS-1:0] valid_pipe;

  // Valid bits and busy flag
  // The busy flag is registered ahead, so it equals any valid in the pipe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      busy       <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[STEPS-2:0], in_valid};
      busy       <= in_valid || valid_pipe[STEPS-2:0] != '0;
    end
  end

  assign out_valid = valid_pipe[STEPS-1];

  // ==========================================================================
  // Colour channels
  // ==========================================================================

  // Step k decides code bit 7-k by comparing against T[prefix | 1 << (7-k)].
  // Both candidates for the next step are looked up while the compare runs.
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [15:0] value     [1:STEPS-1];
    logic [15:0] groups    [1:STEPS-1];
    logic [15:0] threshold [1:STEPS-1];
    logic [7:0]  code;

    for (genvar step = 0; step < STEPS - 1; step++) begin : g_step
      localparam logic [7:0] TEST_BIT = 8'd1 << (7 - step);
      localparam logic [7:0] NEXT_BIT = 8'd1 << (6 - step);
      localparam int         GROUP    = step / 2;

      logic [15:0] value_in;
      logic [15:0] groups_in;
      logic [15:0] threshold_in;
      logic        above;
      logic [15:0] groups_next;
      logic [15:0] next_if_below;
      logic [15:0] next_if_above;

      // Stage inputs
      if (step == 0) begin : g_first
        assign value_in     = in_texel[16*channel +: 16];
        assign groups_in    = '0;
        assign threshold_in = srgb_threshold(8'd128);
      end else begin : g_later
        assign value_in     = value[step];
        assign groups_in    = groups[step];
        assign threshold_in = threshold[step];
      end

      // Compare and decided bit
      assign above = value_in >= threshold_in;

      always_comb begin
        groups_next = groups_in;
        if (step % 2 == 0) begin
          groups_next[4*GROUP +: 4] = above ? 4'b0100 : 4'b0001;
        end else if (above) begin
          groups_next[4*GROUP +: 4] = {groups_in[4*GROUP +: 3], 1'b0};
        end
      end

      // Next threshold
      assign next_if_below = candidate(groups_in, step, NEXT_BIT);
      assign next_if_above = candidate(groups_in, step, TEST_BIT | NEXT_BIT);

      // Stage registers
      always_ff @(posedge clk) begin
        value[step+1]     <= value_in;
        groups[step+1]    <= groups_next;
        threshold[step+1] <= above ? next_if_above : next_if_below;
      end
    end

    // Code from the groups
    logic [6:0] decided_bits;

    for (genvar group = 0; group < 4; group++) begin : g_code
      if (group < 3) begin : g_full
        assign decided_bits[6-2*group -: 2] = {groups[STEPS-1][4*group+2] | groups[STEPS-1][4*group+3],
                                               groups[STEPS-1][4*group+1] | groups[STEPS-1][4*group+3]};
      end else begin : g_high
        assign decided_bits[0] = groups[STEPS-1][4*group+2];
      end
    end

    // Last compare
    always_ff @(posedge clk) begin
      code <= {decided_bits, value[STEPS-1] >= threshold[STEPS-1]};
    end

    assign out_texel[8*channel +: 8] = code;
  end

  // ==========================================================================
  // Alpha
  // ==========================================================================

  logic [7:0] alpha_rounded;
  logic [7:0] alpha_pipe [1:STEPS];

  // Rounding to eight bits

  assign alpha_rounded = 8'(({in_texel[63:48], 8'd0} - {8'd0, in_texel[63:48]} + 24'd32768) >> 16);

  always_ff @(posedge clk) begin
    alpha_pipe[1] <= alpha_rounded;
  end

  // Delay to the colour result
  for (genvar stage = 2; stage <= STEPS; stage++) begin : g_alpha_delay
    always_ff @(posedge clk) begin
      alpha_pipe[stage] <= alpha_pipe[stage-1];
    end
  end

  assign out_texel[31:24] = alpha_pipe[STEPS];

endmodule
