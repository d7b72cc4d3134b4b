// The small spare cluster of the top's channel windows: one scan flop, one buffer, one inverter, one
// NAND2 and a tie-low cell, tied and clocked as in rls_spare_cluster. Cell instances and nets only.
module rls_spare_cluster_small (
  input logic clk,
  input logic scan_en
);

  logic tie_low;

  TIELOx1_ASAP7_75t_R u_tie_lo (.L(tie_low));

  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN());

  INVx1_ASAP7_75t_R u_inv_0 (.A(tie_low), .Y());
  NAND2x1_ASAP7_75t_R u_nand2_0 (.A(tie_low), .B(tie_low), .Y());
  BUFx4_ASAP7_75t_R u_buf (.A(tie_low), .Y());

endmodule
