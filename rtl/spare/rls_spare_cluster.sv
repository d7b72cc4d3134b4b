// Spare cells for changes in the metal layers alone: one cluster of regular-threshold kit cells.
// Every gate input and each flop's D and SI are tied to the cluster's tie-low cell, and gate outputs
// are left open. The flops are on the level's core clock and on scan_en, so the layout's scan
// stitching takes them into the chains through SI and QN. The module holds cell instances and nets
// only, so that no logic of its own can change.
module rls_spare_cluster (
  input logic clk,
  input logic scan_en
);

  logic tie_low;

  TIELOx1_ASAP7_75t_R u_tie_lo (.L(tie_low));

  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN());
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN());

  INVx1_ASAP7_75t_R u_inv_0 (.A(tie_low), .Y());
  INVx1_ASAP7_75t_R u_inv_1 (.A(tie_low), .Y());
  NAND2x1_ASAP7_75t_R u_nand2_0 (.A(tie_low), .B(tie_low), .Y());
  NAND2x1_ASAP7_75t_R u_nand2_1 (.A(tie_low), .B(tie_low), .Y());
  NOR2x1_ASAP7_75t_R u_nor2_0 (.A(tie_low), .B(tie_low), .Y());
  NOR2x1_ASAP7_75t_R u_nor2_1 (.A(tie_low), .B(tie_low), .Y());
  AO21x1_ASAP7_75t_R u_ao21 (.A1(tie_low), .A2(tie_low), .B(tie_low), .Y());
  AOI22x1_ASAP7_75t_R u_aoi22 (.A1(tie_low), .A2(tie_low), .B1(tie_low), .B2(tie_low), .Y());
  XOR2x1_ASAP7_75t_R u_xor2 (.A(tie_low), .B(tie_low), .Y());
  BUFx4_ASAP7_75t_R u_buf (.A(tie_low), .Y());

endmodule
