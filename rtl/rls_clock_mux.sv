module rls_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  // select is static in every mode, so a plain mux cannot glitch
  assign clk_out = select ? clk_1 : clk_0;

endmodule
