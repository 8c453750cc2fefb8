// ============================================================================
// srgb_decode.sv  Two-stage sRGB8 to 16-bit linear table
// ============================================================================

module srgb_decode
  import srgb_table_pkg::*;
(
  input  logic        clk,
  input  logic        valid,
  input  logic [7:0]  code,
  output logic [15:0] linear
);

  // Predecoded code
  // Four one-hot groups of two code bits each. A binary code register
  // driving all 256 entries measured well over the stage budget. Without a
  // valid code the groups are cleared, so the output reads zero.
  logic [15:0] groups;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      groups[4*group +: 4] <= valid ? 4'b0001 << code[2*group +: 2] : 4'b0000;
    end
  end

  // Table
  // A one-hot mux tree, one level per group, lowest code bits first. The
  // flat sum of 256 products mapped to long gate chains.
  logic [63:0][15:0] by_group0;
  logic [15:0][15:0] by_group1;
  logic [3:0][15:0]  by_group2;
  logic [15:0]       lookup;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      by_group0[entry] = '0;
      for (int value = 0; value < 4; value++) begin
        by_group0[entry] = by_group0[entry] | (srgb_decode_value(8'(4*entry + value)) & {16{groups[value]}});
      end
    end

    for (int entry = 0; entry < 16; entry++) begin
      by_group1[entry] = '0;
      for (int value = 0; value < 4; value++) begin
        by_group1[entry] = by_group1[entry] | (by_group0[4*entry + value] & {16{groups[4 + value]}});
      end
    end

    for (int entry = 0; entry < 4; entry++) begin
      by_group2[entry] = '0;
      for (int value = 0; value < 4; value++) begin
        by_group2[entry] = by_group2[entry] | (by_group1[4*entry + value] & {16{groups[8 + value]}});
      end
    end

    lookup = '0;
    for (int value = 0; value < 4; value++) begin
      lookup = lookup | (by_group2[value] & {16{groups[12 + value]}});
    end
  end

  always_ff @(posedge clk) begin
    linear <= lookup;
  end

endmodule
