// Checker for the read pointers of the tile's two rings: the scaled-entry ring of the entry scaling
// (M - 4 rows) and the tail ring of the engine (2M - 1 rows). Each pointer has more codes than its ring
// has rows, so a read with a pointer past the last row reads past the end of the array. The checker
// proves that the reset sets each pointer to row 0 and that a pointer on a row moves only to a row, so
// that no read past the end takes place after the first clock edge with reset_n low.
//
// MARGIN shrinks the range that the proof allows; the self-test sets it to 1, where the proof must fail.
module ring_slots
  import rls_pkg::*;
#(
  parameter int MARGIN = 0
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [3:0]              row_base,
  input  logic                    issue_a,
  input  logic                    issue_a_flush,
  input  logic [TAG_BITS-1:0]     issue_a_tag,
  input  logic [ELEMENT_BITS-1:0] issue_a_element,
  input  logic [4:0]              issue_a_offset,
  input  logic [ELEMENT_BITS-1:0] stored_entry
);

  localparam int SCALE_ROWS = MICRO_ROTATIONS - 4;
  localparam int TAIL_ROWS = 2 * MICRO_ROTATIONS - 1;

  logic                    issue_b;
  logic                    result_valid;
  logic                    result_row;
  logic                    result_boundary;
  logic                    result_flush;
  logic                    result_hold;
  logic [TAG_BITS-1:0]     result_tag;
  logic [4:0]              result_offset;
  logic [ELEMENT_BITS-1:0] result_entry;
  logic [ELEMENT_BITS-1:0] result_element;

  rls_tile_engine dut (.*);

  logic past_valid = 1'b0;
  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    // the checker's sizes are the design's own
    scale_rows : assert (dut.u_scale.DEPTH == SCALE_ROWS);
    tail_rows : assert (dut.TAIL_DEPTH == TAIL_ROWS);
    if (past_valid) begin
      if (!$past(reset_n)) begin
        scale_reset : assert (dut.u_scale.slot == 0);
        tail_reset : assert (dut.tail_slot == 0);
      end
      if ($past(dut.u_scale.slot) < SCALE_ROWS - MARGIN) begin
        scale_stays : assert (dut.u_scale.slot < SCALE_ROWS - MARGIN);
      end
      if ($past(dut.tail_slot) < TAIL_ROWS - MARGIN) begin
        tail_stays : assert (dut.tail_slot < TAIL_ROWS - MARGIN);
      end
    end
  end

endmodule
