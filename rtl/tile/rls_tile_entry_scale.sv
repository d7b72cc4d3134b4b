module rls_tile_entry_scale
  import rls_pkg::*;
(
  input  logic [MICRO_ROTATIONS:1] stage_clock,
  input  logic [ELEMENT_BITS-1:0]  entry,
  input  logic                     forget,
  input  logic [3:0]               code,
  output logic [ELEMENT_BITS-1:0]  scaled
);

  localparam int M = MICRO_ROTATIONS;
  localparam int PRODUCT_BITS = 34;
  localparam int KEPT_LSB = 7;
  localparam int ROW_BITS = PRODUCT_BITS - KEPT_LSB;

  logic [ELEMENT_BITS-1:0] read_entry;
  logic [ELEMENT_BITS-1:0] forgotten;
  logic [ELEMENT_BITS-1:0] forgotten_entry;
  logic [ELEMENT_BITS-1:0] product;

  // stage 1: the entry as read
  always_ff @(posedge stage_clock[1]) begin
    read_entry <= entry;
  end

  // stage 2: sqrt(lambda) as 1 - 2^-(k+1) - 2^-(2k+3), each term truncated
  // the code is decoded in stage 1, one copy for each part, so that no code bit fans out to both shifters
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [15:1] code_hot;
    logic [WORD_BITS-1:0] word;
    logic [WORD_BITS-1:0] first_term;
    logic [WORD_BITS-1:0] second_term;

    always_ff @(posedge stage_clock[1]) begin
      for (int k = 1; k <= 15; k++) begin
        code_hot[k] <= forget && code == 4'(k);
      end
    end

    assign word = read_entry[part*WORD_BITS +: WORD_BITS];

    always_comb begin
      first_term = '0;
      second_term = '0;
      for (int k = 1; k <= 15; k++) begin
        first_term = first_term | ({WORD_BITS{code_hot[k]}} & WORD_BITS'($signed(word) >>> (k + 1)));
        second_term = second_term | ({WORD_BITS{code_hot[k]}} & WORD_BITS'($signed(word) >>> (2 * k + 3)));
      end
    end

    assign forgotten[part*WORD_BITS +: WORD_BITS] = word - first_term - second_term;

    logic [ROW_BITS-1:0] sum;
    logic [ROW_BITS-1:0] carry;
    logic [ROW_BITS-1:0] sum_row;
    logic [ROW_BITS-1:0] carry_row;

    rls_tile_gain_product #(
      .WIDTH   (PRODUCT_BITS),
      .KEPT_LSB(KEPT_LSB)
    ) u_gain (
      .value(forgotten_entry[part*WORD_BITS +: WORD_BITS]),
      .sum  (sum),
      .carry(carry)
    );

    always_ff @(posedge stage_clock[3]) begin
      sum_row <= sum;
      carry_row <= carry;
    end

    assign product[part*WORD_BITS +: WORD_BITS] = WORD_BITS'((sum_row + carry_row) >> (SCALE_SHIFT - KEPT_LSB));
  end

  always_ff @(posedge stage_clock[2]) begin
    forgotten_entry <= forgotten;
  end

  // stage 3 holds the product by K in carry-save form, stage 4 the product, and the stages up to M
  // align it with the phase section
  for (genvar stage = 4; stage <= M; stage++) begin : g_delay
    logic [ELEMENT_BITS-1:0] value;

    if (stage == 4) begin : g_product
      always_ff @(posedge stage_clock[stage]) begin
        value <= product;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        value <= g_delay[stage-1].value;
      end
    end
  end

  assign scaled = g_delay[M].value;

endmodule
