module rls_tile_phase_stage
  import rls_pkg::*;
#(
  parameter int SHIFT = 1
) (
  input  logic                 clk,
  input  logic                 row,
  input  logic                 boundary,
  input  logic [WORD_BITS-1:0] x,
  input  logic [WORD_BITS-1:0] y,
  output logic [WORD_BITS-1:0] x_out,
  output logic [WORD_BITS-1:0] y_out
);

  logic own_negative;
  logic negative_a;
  logic negative_b;
  logic negative;
  logic [WORD_BITS-1:0] x_next;
  logic [WORD_BITS-1:0] y_next;

  assign own_negative = y[WORD_BITS-1];
  assign negative = boundary ? own_negative : (row ? negative_b : negative_a);

  rls_tile_rotator #(
    .SHIFT(SHIFT)
  ) u_rotator (
    .negative(negative),
    .a       (x),
    .b       (y),
    .a_next  (x_next),
    .b_next  (y_next)
  );

  always_ff @(posedge clk) begin
    x_out <= x_next;
    y_out <= y_next;
    if (boundary && !row) begin
      negative_a <= own_negative;
    end
    if (boundary && row) begin
      negative_b <= own_negative;
    end
  end

endmodule
