module rls_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  // An and-or of kit cells, kept as written: with select held by case analysis the timer then
  // sees only one clock at the output, which a merged mux with a consensus term would not give.
  logic select_n;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1(clk_1),
    .A2(select),
    .B1(clk_0),
    .B2(select_n),
    .Y (clk_out)
  );

endmodule
