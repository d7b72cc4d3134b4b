module rls_tile_column_offset
  import rls_pkg::*;
(
  input  logic [4:0] column,
  input  logic [3:0] row_base,
  output logic [4:0] offset
);

  // offset from row A's diagonal, and no slot for column g
  assign offset = (column == 5'(COLUMN_G)) ? 5'h1F : column - {1'b0, row_base};

endmodule
