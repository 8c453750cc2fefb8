// ============================================================================
// reset_synchronizer.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

// Assertion and release are both taken at clock edges, so every handshake
// that the reset forces low changes only at an edge. The two stages stay off
// the scan chains, and test_mode hands the port straight to the logic.
module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_n;
    second_stage <= first_stage;
  end

  assign synced_reset_n = test_mode ? reset_n : second_stage;

endmodule
