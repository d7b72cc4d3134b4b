module rls_tile_storage
  import rls_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    read_row,
  input  logic [4:0]              read_offset,
  output logic [ELEMENT_BITS-1:0] read_entry,
  output logic [WORD_BITS-1:0]    diagonal_a,
  input  logic                    write_valid,
  input  logic                    write_row,
  input  logic [4:0]              write_offset,
  input  logic [ELEMENT_BITS-1:0] write_entry,
  input  logic                    load_valid,
  input  logic                    load_row,
  input  logic [4:0]              load_offset,
  input  logic                    init_valid,
  input  logic [ELEMENT_BITS-1:0] chain_data
);

  // offset = column - 2t: row A slot p sits at offset p, row B slot p at offset p + 1
  logic [ROW_A_SLOTS-1:0] read_hot;
  logic [ROW_A_SLOTS-1:0] write_hot;
  logic [ROW_A_SLOTS-1:0] load_hot;
  logic [ROW_A_SLOTS-1:0] select_a;
  logic [ROW_B_SLOTS-1:0] select_b;
  logic [ROW_A_SLOTS-1:0] enable_a;
  logic [ROW_B_SLOTS-1:0] enable_b;
  logic [ROW_A_SLOTS-1:0] clock_a;
  logic [ROW_B_SLOTS-1:0] clock_b;

  logic [WORD_BITS-1:0] bus_diagonal;
  logic [ELEMENT_BITS-1:0] bus_entry;
  logic [ELEMENT_BITS-1:0] masked_a [ROW_A_SLOTS];
  logic [ELEMENT_BITS-1:0] masked_b [ROW_B_SLOTS];

  assign read_hot = ROW_A_SLOTS'(1) << read_offset;
  assign write_hot = ROW_A_SLOTS'(1) << write_offset;
  assign load_hot = ROW_A_SLOTS'(1) << load_offset;

  // write enables
  assign enable_a = {ROW_A_SLOTS{init_valid}}
                  | ({ROW_A_SLOTS{write_valid & ~write_row}} & write_hot)
                  | ({ROW_A_SLOTS{load_valid & ~load_row}} & load_hot);
  assign enable_b = {ROW_B_SLOTS{init_valid}}
                  | ({ROW_B_SLOTS{write_valid & write_row}} & write_hot[ROW_A_SLOTS-1:1])
                  | ({ROW_B_SLOTS{load_valid & load_row}} & load_hot[ROW_A_SLOTS-1:1]);

  // write data: the engine's result, or a load or initialize item from chain_in
  // The bus is held at zero between writes, so that its wide fanout to every slot stays quiet while no
  // slot takes it.
  always_comb begin
    if (write_valid) begin
      bus_diagonal = write_entry[ELEMENT_BITS-1:WORD_BITS];
      bus_entry = write_entry;
    end else if (init_valid) begin
      bus_diagonal = chain_data[ELEMENT_BITS-1:WORD_BITS];
      bus_entry = '0;
    end else if (load_valid) begin
      bus_diagonal = chain_data[ELEMENT_BITS-1:WORD_BITS];
      bus_entry = chain_data;
    end else begin
      bus_diagonal = '0;
      bus_entry = '0;
    end
  end

  // row A, the diagonal without an imaginary part
  for (genvar slot = 0; slot < ROW_A_SLOTS; slot++) begin : g_row_a
    rls_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable_a[slot]),
      .test_enable(scan_en),
      .gated_clk  (clock_a[slot])
    );

    if (slot == 0) begin : g_diagonal
      logic [WORD_BITS-1:0] value;

      always_ff @(posedge clock_a[slot]) begin
        value <= bus_diagonal;
      end

      assign masked_a[slot] = {{WORD_BITS{select_a[slot]}} & value, WORD_BITS'(0)};
    end else begin : g_entry
      logic [ELEMENT_BITS-1:0] value;

      always_ff @(posedge clock_a[slot]) begin
        value <= bus_entry;
      end

      assign masked_a[slot] = {ELEMENT_BITS{select_a[slot]}} & value;
    end
  end

  // row B
  for (genvar slot = 0; slot < ROW_B_SLOTS; slot++) begin : g_row_b
    rls_clock_gate u_gate (
      .clk        (clk),
      .enable     (enable_b[slot]),
      .test_enable(scan_en),
      .gated_clk  (clock_b[slot])
    );

    if (slot == 0) begin : g_diagonal
      logic [WORD_BITS-1:0] value;

      always_ff @(posedge clock_b[slot]) begin
        value <= bus_diagonal;
      end

      assign masked_b[slot] = {{WORD_BITS{select_b[slot]}} & value, WORD_BITS'(0)};
    end else begin : g_entry
      logic [ELEMENT_BITS-1:0] value;

      always_ff @(posedge clock_b[slot]) begin
        value <= bus_entry;
      end

      assign masked_b[slot] = {ELEMENT_BITS{select_b[slot]}} & value;
    end
  end

  assign diagonal_a = g_row_a[0].g_diagonal.value;

  // read mux
  assign select_a = {ROW_A_SLOTS{~read_row}} & read_hot;
  assign select_b = {ROW_B_SLOTS{read_row}} & read_hot[ROW_A_SLOTS-1:1];

  always_comb begin
    read_entry = '0;
    for (int slot = 0; slot < ROW_A_SLOTS; slot++) begin
      read_entry = read_entry | masked_a[slot];
    end
    for (int slot = 0; slot < ROW_B_SLOTS; slot++) begin
      read_entry = read_entry | masked_b[slot];
    end
  end

endmodule
