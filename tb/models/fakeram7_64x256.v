// ============================================================================
// fakeram7_64x256.v  Behavioural model of the kit's 64x256 SRAM
// ============================================================================

// The kit ships only an empty stub for this macro. The model follows the
// kit's other fakeram models, except that a write replaces the word.
module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input       [5:0] addr_in,
  input              we_in,
  input       [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
