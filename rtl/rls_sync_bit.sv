module rls_sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      q <= 1'b0;
    end else begin
      stage_1 <= d;
      q <= stage_1;
    end
  end

endmodule
