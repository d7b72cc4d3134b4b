module rls_tile_gain_product
  import rls_pkg::*;
#(
  parameter int WIDTH = 34,
  parameter int KEPT_LSB = 7
) (
  input  logic [WORD_BITS-1:0]     value,
  output logic [WIDTH-1:KEPT_LSB] sum,
  output logic [WIDTH-1:KEPT_LSB] carry
);

  // canonical signed digits of 107922: 2^17 - 2^15 + 2^13 + 2^11 - 2^9 - 2^7 + 2^4 + 2^1
  // every term takes the word biased by 2^17, and one constant collects the bias and the
  // ones of the negated terms
  localparam logic [63:0] DIGIT_SUM = (64'd1 << 17) + (64'd1 << 15) + (64'd1 << 13) + (64'd1 << 11)
                                    + (64'd1 << 9) + (64'd1 << 7) + (64'd1 << 4) + (64'd1 << 1);
  localparam logic [63:0] NEGATIVE_SUM = (64'd1 << 15) + (64'd1 << 9) + (64'd1 << 7);
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(NEGATIVE_SUM - (DIGIT_SUM << (WORD_BITS - 1)));

  logic [WORD_BITS-1:0] biased;
  logic [WORD_BITS-1:0] inverted;
  logic [WIDTH-1:0] term [9];
  logic [WIDTH-1:0] sum_1 [3];
  logic [WIDTH-1:0] carry_1 [3];
  logic [WIDTH-1:0] sum_2 [2];
  logic [WIDTH-1:0] carry_2 [2];
  logic [WIDTH-1:0] sum_3;
  logic [WIDTH-1:0] carry_3;
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0] sum_4;
  logic [WIDTH-1:0] carry_4;
  // verilator lint_on UNUSEDSIGNAL

  assign biased = {~value[WORD_BITS-1], value[WORD_BITS-2:0]};
  assign inverted = ~biased;

  // terms
  assign term[0] = WIDTH'(biased) << 17;
  assign term[1] = WIDTH'(inverted) << 15;
  assign term[2] = WIDTH'(biased) << 13;
  assign term[3] = WIDTH'(biased) << 11;
  assign term[4] = WIDTH'(inverted) << 9;
  assign term[5] = WIDTH'(inverted) << 7;
  assign term[6] = WIDTH'(biased) << 4;
  assign term[7] = WIDTH'(biased) << 1;
  assign term[8] = OFFSET;

  // carry-save tree
  rls_tile_carry_save #(.WIDTH(WIDTH)) u_level_1a (.a(term[0]), .b(term[1]), .c(term[2]), .sum(sum_1[0]), .carry(carry_1[0]));
  rls_tile_carry_save #(.WIDTH(WIDTH)) u_level_1b (.a(term[3]), .b(term[4]), .c(term[5]), .sum(sum_1[1]), .carry(carry_1[1]));
  rls_tile_carry_save #(.WIDTH(WIDTH)) u_level_1c (.a(term[6]), .b(term[7]), .c(term[8]), .sum(sum_1[2]), .carry(carry_1[2]));
  rls_tile_carry_save #(.WIDTH(WIDTH)) u_level_2a (.a(sum_1[0]), .b(carry_1[0]), .c(sum_1[1]), .sum(sum_2[0]), .carry(carry_2[0]));
  rls_tile_carry_save #(.WIDTH(WIDTH)) u_level_2b (.a(carry_1[1]), .b(sum_1[2]), .c(carry_1[2]), .sum(sum_2[1]), .carry(carry_2[1]));
  rls_tile_carry_save #(.WIDTH(WIDTH)) u_level_3 (.a(sum_2[0]), .b(carry_2[0]), .c(sum_2[1]), .sum(sum_3), .carry(carry_3));
  rls_tile_carry_save #(.WIDTH(WIDTH)) u_level_4 (.a(sum_3), .b(carry_3), .c(carry_2[1]), .sum(sum_4), .carry(carry_4));

  // The carry-propagate adder follows in the next stage. The carry row is 0 below bit 7, so the sum
  // bits there never carry into the kept bits and are left out.
  assign sum = sum_4[WIDTH-1:KEPT_LSB];
  assign carry = carry_4[WIDTH-1:KEPT_LSB];

endmodule
