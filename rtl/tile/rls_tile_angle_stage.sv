module rls_tile_angle_stage
  import rls_pkg::*;
#(
  parameter int SHIFT = 0
) (
  input  logic                 clk,
  input  logic                 row,
  input  logic                 boundary,
  input  logic [WORD_BITS-1:0] a_re,
  input  logic [WORD_BITS-1:0] b_re,
  input  logic [WORD_BITS-1:0] a_im,
  input  logic [WORD_BITS-1:0] b_im,
  output logic [WORD_BITS-1:0] a_re_out,
  output logic [WORD_BITS-1:0] b_re_out,
  output logic [WORD_BITS-1:0] a_im_out,
  output logic [WORD_BITS-1:0] b_im_out
);

  logic own_negative;
  logic negative_a;
  logic negative_b;
  logic negative;
  logic [WORD_BITS-1:0] a_re_next;
  logic [WORD_BITS-1:0] b_re_next;
  logic [WORD_BITS-1:0] a_im_next;
  logic [WORD_BITS-1:0] b_im_next;

  // the boundary vectors its real pair, and the imaginary pair follows the same angle
  assign own_negative = b_re[WORD_BITS-1];
  assign negative = boundary ? own_negative : (row ? negative_b : negative_a);

  rls_tile_rotator #(
    .SHIFT(SHIFT)
  ) u_real (
    .negative(negative),
    .a       (a_re),
    .b       (b_re),
    .a_next  (a_re_next),
    .b_next  (b_re_next)
  );

  rls_tile_rotator #(
    .SHIFT(SHIFT)
  ) u_imaginary (
    .negative(negative),
    .a       (a_im),
    .b       (b_im),
    .a_next  (a_im_next),
    .b_next  (b_im_next)
  );

  always_ff @(posedge clk) begin
    a_re_out <= a_re_next;
    b_re_out <= b_re_next;
    a_im_out <= a_im_next;
    b_im_out <= b_im_next;
    if (boundary && !row) begin
      negative_a <= own_negative;
    end
    if (boundary && row) begin
      negative_b <= own_negative;
    end
  end

endmodule
