module rls_tile_angle_stage
  import rls_pkg::*;
#(
  parameter int SHIFT = 0
) (
  input  logic                 clk,
  input  logic                 input_clk,
  input  logic                 entering_row,
  input  logic                 entering_boundary,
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
  logic [3:0] stored_negative;
  logic [3:0] own_direction;
  logic [3:0] negative;
  logic [WORD_BITS-1:0] a_re_next;
  logic [WORD_BITS-1:0] b_re_next;
  logic [WORD_BITS-1:0] a_im_next;
  logic [WORD_BITS-1:0] b_im_next;

  // direction selected on entry, one copy per adder, as in the phase stages
  always_ff @(posedge input_clk) begin
    stored_negative <= {4{entering_row ? negative_b : negative_a}};
    own_direction <= {4{entering_boundary}};
  end

  // the boundary vectors its real pair, and the imaginary pair follows the same angle
  assign own_negative = b_re[WORD_BITS-1];

  for (genvar copy = 0; copy < 4; copy++) begin : g_direction
    assign negative[copy] = own_direction[copy] ? own_negative : stored_negative[copy];
  end

  rls_tile_rotator #(
    .SHIFT(SHIFT)
  ) u_real (
    .a_negative(negative[0]),
    .b_negative(negative[1]),
    .a         (a_re),
    .b         (b_re),
    .a_next    (a_re_next),
    .b_next    (b_re_next)
  );

  rls_tile_rotator #(
    .SHIFT(SHIFT)
  ) u_imaginary (
    .a_negative(negative[2]),
    .b_negative(negative[3]),
    .a         (a_im),
    .b         (b_im),
    .a_next    (a_im_next),
    .b_next    (b_im_next)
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
