module rls_tile_rotator
  import rls_pkg::*;
#(
  parameter int SHIFT = 0
) (
  input  logic                 negative,
  input  logic [WORD_BITS-1:0] a,
  input  logic [WORD_BITS-1:0] b,
  output logic [WORD_BITS-1:0] a_next,
  output logic [WORD_BITS-1:0] b_next
);

  logic positive;
  logic [WORD_BITS-1:0] a_shifted;
  logic [WORD_BITS-1:0] b_shifted;

  assign positive = ~negative;
  assign a_shifted = WORD_BITS'($signed(a) >>> SHIFT);
  assign b_shifted = WORD_BITS'($signed(b) >>> SHIFT);

  // a -/+ (b >>> SHIFT) and b +/- (a >>> SHIFT), one adder each with the sign as carry-in
  assign a_next = a + (b_shifted ^ {WORD_BITS{negative}}) + WORD_BITS'(negative);
  assign b_next = b + (a_shifted ^ {WORD_BITS{positive}}) + WORD_BITS'(positive);

endmodule
