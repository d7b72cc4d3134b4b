module rls_east
  import rls_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    chain_valid,
  input  logic [OP_BITS-1:0]      chain_op,
  input  logic [TAG_BITS-1:0]     chain_tag,
  input  logic [ELEMENT_BITS-1:0] chain_data,
  input  logic                    ws_start,
  // verilator lint_off UNUSEDSIGNAL
  // only entries 2 and 3 can hold duplicate columns, so bits 7:0 are always 0
  input  logic [15:0]             ws_duplicates,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [35:0]             ws_delays,
  input  logic                    wt_ready,
  output logic                    wt_valid,
  output logic [35:0]             wt_data,
  output logic [4:0]              wt_index,
  output logic                    wt_last,
  output logic [35:0]             wt_delay,
  output logic                    wt_buffer_empty,
  output logic                    ret_valid,
  output logic                    ret_kind,
  output logic [8:0]              ret_tag,
  output logic [36:0]             ret_data
);

  localparam logic RETURN_ENERGY = 1'b0;
  localparam logic RETURN_ENTRY = 1'b1;

  // row crossing registers
  // The core reset and the weight-set signals cross the tile row from the west zone, so they are
  // registered on arrival, as the tiles register their pins.
  logic reset_n;
  logic set_start;
  logic [7:0] set_duplicates;
  logic [35:0] set_delays;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    set_duplicates <= ws_duplicates[15:8];
    set_delays <= ws_delays;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_start <= 1'b0;
    end else begin
      set_start <= ws_start;
    end
  end

  // chain capture
  logic in_valid;
  logic [OP_BITS-1:0] in_op;
  logic [TAG_BITS-1:0] in_tag;
  logic [ELEMENT_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_op <= chain_op;
    in_tag <= chain_tag;
    in_data <= chain_data;
  end

  logic in_vector;
  logic in_entry;

  assign in_vector = in_valid && (in_op == OP_UPDATE || in_op == OP_FLUSH);
  assign in_entry = in_valid && in_op == OP_ENTRY;

  // update energies and flush products
  logic energy_valid;
  logic [TAG_BITS-1:0] energy_tag;
  logic [36:0] energy;
  logic m_valid;
  logic [35:0] m;
  logic [36:0] scaled_product [4];

  rls_east_products u_products (
    .clk             (clk),
    .rst_n           (reset_n),
    .element_valid   (in_vector),
    .element_flush   (in_op == OP_FLUSH),
    .element_tag     (in_tag),
    .element_data    (in_data),
    .energy_valid    (energy_valid),
    .energy_tag      (energy_tag),
    .energy          (energy),
    .m_valid         (m_valid),
    .m               (m),
    .scaled_product_0(scaled_product[0]),
    .scaled_product_1(scaled_product[1]),
    .scaled_product_2(scaled_product[2]),
    .scaled_product_3(scaled_product[3])
  );

  // entries and energies never meet, because a drain starts only on an empty chain
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= energy_valid || in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      ret_kind <= RETURN_ENERGY;
      ret_tag <= energy_tag;
      ret_data <= energy;
    end else if (in_entry) begin
      ret_kind <= RETURN_ENTRY;
      ret_tag <= in_tag;
      ret_data <= {1'b0, in_data};
    end
  end

  // weights
  rls_weight_unit u_weight_unit (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .m_valid         (m_valid),
    .m               (m),
    .scaled_product_0(scaled_product[0]),
    .scaled_product_1(scaled_product[1]),
    .scaled_product_2(scaled_product[2]),
    .scaled_product_3(scaled_product[3]),
    .ws_start        (set_start),
    .ws_duplicates   ({set_duplicates, 8'd0}),
    .ws_delays       (set_delays),
    .wt_ready        (wt_ready),
    .wt_valid        (wt_valid),
    .wt_data         (wt_data),
    .wt_index        (wt_index),
    .wt_last         (wt_last),
    .wt_delay        (wt_delay),
    .wt_buffer_empty (wt_buffer_empty)
  );

endmodule
