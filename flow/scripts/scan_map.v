// ============================================================================
// scan_map.v  Swap of plain flops for scan flops
// ============================================================================

// Each flop keeps its instance name through _TECHMAP_REPLACE_. SE and SI are
// held low by a tie cell of its own until the chains are stitched.

module DFFHQNx1_ASAP7_75t_R (input D, input CLK, output QN);
  wire scan_low;
  TIELOx1_ASAP7_75t_R scan_tie (.L(scan_low));
  SDFHx1_ASAP7_75t_R _TECHMAP_REPLACE_ (.D(D), .SE(scan_low), .SI(scan_low), .CLK(CLK), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_R (input D, input CLK, output QN);
  wire scan_low;
  TIELOx1_ASAP7_75t_R scan_tie (.L(scan_low));
  SDFHx2_ASAP7_75t_R _TECHMAP_REPLACE_ (.D(D), .SE(scan_low), .SI(scan_low), .CLK(CLK), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_R (input D, input CLK, output QN);
  wire scan_low;
  TIELOx1_ASAP7_75t_R scan_tie (.L(scan_low));
  SDFHx3_ASAP7_75t_R _TECHMAP_REPLACE_ (.D(D), .SE(scan_low), .SI(scan_low), .CLK(CLK), .QN(QN));
endmodule
