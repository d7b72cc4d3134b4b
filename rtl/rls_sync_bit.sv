module rls_sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset, so the output follows its input through either reset of the receiving side
  logic stage_1;

  always_ff @(posedge clk) begin
    stage_1 <= d;
    q <= stage_1;
  end

endmodule
