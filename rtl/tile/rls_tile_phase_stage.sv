module rls_tile_phase_stage
  import rls_pkg::*;
#(
  parameter int SHIFT = 1
) (
  input  logic                 clk,
  input  logic                 input_clk,
  input  logic                 entering_row,
  input  logic                 entering_boundary,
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
  logic [1:0] stored_negative;
  logic [1:0] own_direction;
  logic [1:0] negative;
  logic [WORD_BITS-1:0] x_next;
  logic [WORD_BITS-1:0] y_next;

  // the direction is selected as the element enters the input register, one copy per adder
  // negative_a and negative_b can't change in between, because the element one cycle ahead is of the other row
  always_ff @(posedge input_clk) begin
    stored_negative <= {2{entering_row ? negative_b : negative_a}};
    own_direction <= {2{entering_boundary}};
  end

  assign own_negative = y[WORD_BITS-1];

  for (genvar copy = 0; copy < 2; copy++) begin : g_direction
    assign negative[copy] = own_direction[copy] ? own_negative : stored_negative[copy];
  end

  rls_tile_rotator #(
    .SHIFT(SHIFT)
  ) u_rotator (
    .a_negative(negative[0]),
    .b_negative(negative[1]),
    .a         (x),
    .b         (y),
    .a_next    (x_next),
    .b_next    (y_next)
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
