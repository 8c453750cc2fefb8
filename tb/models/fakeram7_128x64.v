// ============================================================================
// fakeram7_128x64.v  Behavioural model of the kit's 128x64 SRAM
// ============================================================================

// The kit ships only an empty stub for this macro. The model follows the
// kit's other fakeram models, except that a write replaces the word.
module fakeram7_128x64 (
  output reg  [63:0] rd_out,
  input       [6:0] addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
