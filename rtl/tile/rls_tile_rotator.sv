module rls_tile_rotator
  import rls_pkg::*;
#(
  parameter int SHIFT = 0
) (
  input  logic                 a_negative,
  input  logic                 b_negative,
  input  logic [WORD_BITS-1:0] a,
  input  logic [WORD_BITS-1:0] b,
  output logic [WORD_BITS-1:0] a_next,
  output logic [WORD_BITS-1:0] b_next
);

  logic b_positive;
  logic [WORD_BITS-1:0] a_shifted;
  logic [WORD_BITS-1:0] b_shifted;

  assign b_positive = ~b_negative;
  assign a_shifted = WORD_BITS'($signed(a) >>> SHIFT);
  assign b_shifted = WORD_BITS'($signed(b) >>> SHIFT);

  // a -/+ (b >>> SHIFT) and b +/- (a >>> SHIFT), one adder each with the sign as carry-in
  assign a_next = a + (b_shifted ^ {WORD_BITS{a_negative}}) + WORD_BITS'(a_negative);
  assign b_next = b + (a_shifted ^ {WORD_BITS{b_positive}}) + WORD_BITS'(b_positive);

endmodule
