module rls_tile_fold_stage
  import rls_pkg::*;
(
  input  logic                 clk,
  input  logic                 row,
  input  logic                 boundary,
  input  logic [WORD_BITS-1:0] x,
  input  logic [WORD_BITS-1:0] y,
  output logic [WORD_BITS-1:0] x_out,
  output logic [WORD_BITS-1:0] y_out
);

  logic own_fold;
  logic own_negative;
  logic fold_a;
  logic fold_b;
  logic negative_a;
  logic negative_b;
  logic fold;
  logic negative;
  logic y_in_x_negative;
  logic x_in_y_negative;
  logic [WORD_BITS-1:0] x_next;
  logic [WORD_BITS-1:0] y_next;

  // boundary directions
  // the folded y is -y, which is negative for y > 0 and for the most negative word (it wraps)
  assign own_fold = x[WORD_BITS-1];
  assign own_negative = own_fold ? (y != '0) && (!y[WORD_BITS-1] || y[WORD_BITS-2:0] == '0) : y[WORD_BITS-1];

  assign fold = boundary ? own_fold : (row ? fold_b : fold_a);
  assign negative = boundary ? own_negative : (row ? negative_b : negative_a);

  // fold and first micro-rotation in one sum: x' = f*x + s*f*y, y' = f*y - s*f*x
  assign y_in_x_negative = fold ^ negative;
  assign x_in_y_negative = ~(fold ^ negative);
  assign x_next = (x ^ {WORD_BITS{fold}}) + (y ^ {WORD_BITS{y_in_x_negative}})
                + WORD_BITS'(fold) + WORD_BITS'(y_in_x_negative);
  assign y_next = (y ^ {WORD_BITS{fold}}) + (x ^ {WORD_BITS{x_in_y_negative}})
                + WORD_BITS'(fold) + WORD_BITS'(x_in_y_negative);

  always_ff @(posedge clk) begin
    x_out <= x_next;
    y_out <= y_next;
    if (boundary && !row) begin
      fold_a <= own_fold;
      negative_a <= own_negative;
    end
    if (boundary && row) begin
      fold_b <= own_fold;
      negative_b <= own_negative;
    end
  end

endmodule
