module rls_tile
  import rls_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2:0]              cfg_tile_index,
  input  logic                    scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the layout flow stitches the scan chains from these pins
  input  logic [7:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]              scan_out,
  input  logic                    chain_in_valid,
  input  logic [OP_BITS-1:0]      chain_in_op,
  input  logic [TAG_BITS-1:0]     chain_in_tag,
  input  logic [ELEMENT_BITS-1:0] chain_in_data,
  output logic                    chain_out_valid,
  output logic [OP_BITS-1:0]      chain_out_op,
  output logic [TAG_BITS-1:0]     chain_out_tag,
  output logic [ELEMENT_BITS-1:0] chain_out_data
);

  assign scan_out = '0;

  // pin registers
  logic reset_n;
  logic [2:0] tile_index;
  logic in_valid;
  logic [OP_BITS-1:0] in_op;
  logic [TAG_BITS-1:0] in_tag;
  logic [ELEMENT_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    tile_index <= cfg_tile_index;
  end

  // An item's fields are taken only with a valid item, and held between items so that the logic behind
  // them stays still, since every use of them is qualified by in_valid.
  always_ff @(posedge clk) begin
    if (chain_in_valid) begin
      in_op <= chain_in_op;
      in_tag <= chain_in_tag;
      in_data <= chain_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chain_in_valid;
    end
  end

  // item decode
  logic [3:0] row_base;
  logic [4:0] in_offset;
  logic in_engine;
  logic in_flush;
  logic in_init;
  logic in_drain;
  logic in_load;
  logic in_forward;

  assign row_base = {tile_index, 1'b0};

  rls_tile_column_offset u_offset (
    .column  (in_tag[4:0]),
    .row_base(row_base),
    .offset  (in_offset)
  );

  assign in_flush = in_op == OP_FLUSH;
  assign in_engine = in_valid & (in_op == OP_UPDATE | in_flush);
  assign in_init = in_valid & (in_op == OP_INIT);
  assign in_drain = in_valid & (in_op == OP_DRAIN);
  assign in_load = in_valid & (in_op == OP_LOAD) & (in_tag[TAG_BITS-1:6] == tile_index);
  assign in_forward = in_valid & ~in_engine & ~in_drain & ~in_load;

  // rotation engine
  logic issue_b;
  logic result_valid;
  logic result_row;
  logic result_boundary;
  logic result_flush;
  logic result_hold;
  logic [TAG_BITS-1:0] result_tag;
  logic [4:0] result_offset;
  logic [ELEMENT_BITS-1:0] result_entry;
  logic [ELEMENT_BITS-1:0] result_element;
  logic [ELEMENT_BITS-1:0] read_entry;

  rls_tile_engine u_engine (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .row_base       (row_base),
    .issue_a        (in_engine),
    .issue_a_flush  (in_flush),
    .issue_a_tag    (in_tag),
    .issue_a_element(in_data),
    .issue_a_offset (in_offset),
    .stored_entry   (read_entry),
    .issue_b        (issue_b),
    .result_valid   (result_valid),
    .result_row     (result_row),
    .result_boundary(result_boundary),
    .result_flush   (result_flush),
    .result_hold    (result_hold),
    .result_tag     (result_tag),
    .result_offset  (result_offset),
    .result_entry   (result_entry),
    .result_element (result_element)
  );

  // One issue slot per cycle. The reset pin disables the check too, because the registered reset
  // still holds its start value at the first clock edge.
  no_double_issue : assert property (@(posedge clk) disable iff (!reset_n || !rst_n) !(in_engine && issue_b));

  // drain sequence
  logic drain_reading;
  logic drain_first;
  logic emit_entry;
  logic emit_token;
  logic drain_row;
  logic [4:0] drain_offset;

  rls_tile_drain u_drain (
    .clk        (clk),
    .reset_n    (reset_n),
    .start      (in_drain),
    .last_offset(5'(COLUMN_G - 1) - {1'b0, row_base}),
    .reading    (drain_reading),
    .first      (drain_first),
    .emit_entry (emit_entry),
    .emit_token (emit_token),
    .row        (drain_row),
    .offset     (drain_offset)
  );

  // stored entries
  logic read_row;
  logic [4:0] read_offset;

  logic [WORD_BITS-1:0] diagonal_a;

  assign read_row = drain_reading ? drain_row : issue_b;
  assign read_offset = drain_reading ? drain_offset : (issue_b ? result_offset : in_offset);

  rls_tile_storage u_storage (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_row    (read_row),
    .read_offset (read_offset),
    .read_entry  (read_entry),
    .diagonal_a  (diagonal_a),
    .write_valid (result_valid & ~result_hold),
    .write_row   (result_row),
    .write_offset(result_offset),
    .write_entry (result_entry),
    .load_valid  (in_load),
    .load_row    (in_tag[5]),
    .load_offset (in_offset),
    .init_valid  (in_init),
    .chain_data  (in_data)
  );

  // drained entries after row A's diagonal
  logic drain_clock;
  logic [ELEMENT_BITS-1:0] drain_entry;

  rls_clock_gate u_drain_gate (
    .clk        (clk),
    .enable     (drain_reading),
    .test_enable(scan_en),
    .gated_clk  (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_entry <= read_entry;
  end

  // chain_out
  logic out_engine;
  logic out_valid;
  logic [OP_BITS-1:0] out_op;
  logic [TAG_BITS-1:0] out_tag;
  logic [ELEMENT_BITS-1:0] out_data;
  logic out_clock;

  assign out_engine = result_valid & result_row & ~result_boundary;
  assign out_valid = out_engine | emit_entry | emit_token | in_forward;

  always_comb begin
    if (out_engine) begin
      out_op = result_flush ? OP_FLUSH : OP_UPDATE;
      out_tag = result_tag;
      out_data = result_element;
    end else if (emit_entry) begin
      out_op = OP_ENTRY;
      out_tag = {tile_index, drain_row, {1'b0, row_base} + drain_offset};
      out_data = drain_first ? {diagonal_a, WORD_BITS'(0)} : drain_entry;
    end else if (emit_token) begin
      out_op = OP_DRAIN;
      out_tag = '0;
      out_data = '0;
    end else begin
      out_op = in_op;
      out_tag = in_tag;
      out_data = in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chain_out_valid <= 1'b0;
      chain_out_op <= '0;
      chain_out_tag <= '0;
    end else begin
      chain_out_valid <= out_valid;
      chain_out_op <= out_valid ? out_op : '0;
      chain_out_tag <= out_valid ? out_tag : '0;
    end
  end

  rls_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_valid),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock) begin
    chain_out_data <= out_data;
  end

  // spare cells for changes in the metal layers alone: 16 clusters, which the floorplan puts on a 4 by 4
  // grid over the core
  rls_spare_cluster u_spare_0 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_1 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_2 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_3 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_4 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_5 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_6 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_7 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_8 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_9 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_10 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_11 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_12 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_13 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_14 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_15 (.clk(clk), .scan_en(scan_en));

endmodule
