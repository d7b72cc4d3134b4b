module rls_tile_entry_scale
  import rls_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic [MICRO_ROTATIONS:1] stage_enable,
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

  // stage 3 holds the product by K in carry-save form, and stage M the product of the element that
  // enters the angle section
  // The product waits in a ring of DEPTH rows rather than a shift line, so that each valid cycle clocks
  // one row instead of every stage. The ring's pointer advances on every edge, as the pipeline does, so
  // the row that a product enters at stage 4 is read exactly when that element reaches stage M, in the
  // same edge that writes the row again.
  localparam int DEPTH = M - 4;
  localparam int SLOT_BITS = $clog2(DEPTH);

  logic [SLOT_BITS-1:0] slot;
  logic [DEPTH-1:0] row_clock;
  logic [ELEMENT_BITS-1:0] ring [DEPTH];
  logic [ELEMENT_BITS-1:0] aligned;

  always_ff @(posedge clk) begin
    if (!reset_n || slot == SLOT_BITS'(DEPTH - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  for (genvar row = 0; row < DEPTH; row++) begin : g_ring
    rls_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[4] && slot == SLOT_BITS'(row)),
      .test_enable(scan_en),
      .gated_clk  (row_clock[row])
    );

    logic [ELEMENT_BITS-1:0] value;

    always_ff @(posedge row_clock[row]) begin
      value <= product;
    end

    assign ring[row] = value;
  end

  always_ff @(posedge stage_clock[M]) begin
    aligned <= ring[slot];
  end

  assign scaled = aligned;

endmodule
