module rls_weight_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        m_valid,
  input  logic [35:0] m,
  input  logic [36:0] scaled_product_0,
  input  logic [36:0] scaled_product_1,
  input  logic [36:0] scaled_product_2,
  input  logic [36:0] scaled_product_3,
  input  logic        ws_start,
  input  logic [15:0] ws_duplicates,
  input  logic [35:0] ws_delays,
  input  logic        wt_ready,
  output logic        wt_valid,
  output logic [35:0] wt_data,
  output logic [4:0]  wt_index,
  output logic        wt_last,
  output logic [35:0] wt_delay,
  output logic        wt_buffer_empty
);

  // reciprocal of m
  logic divider_done;
  logic [31:0] reciprocal;

  rls_divider u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (m_valid),
    .divisor (m),
    .done    (divider_done),
    .quotient(reciprocal)
  );

  // -p * q / 2^27, saturated
  logic weight_valid;
  logic weight_column;
  logic [35:0] weight;

  rls_weight_scaler u_scaler (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (divider_done),
    .reciprocal   (reciprocal),
    .product_0    (scaled_product_0),
    .product_1    (scaled_product_1),
    .product_2    (scaled_product_2),
    .product_3    (scaled_product_3),
    .weight_valid (weight_valid),
    .weight_column(weight_column),
    .weight       (weight)
  );

  // duplicate columns give zero weights
  // The set's duplicate mask and delays are used as they arrive, without a copy, because rls_west
  // holds them until the next set starts, and that waits for wt_last of this one.
  logic [3:0] flush_index;
  logic [35:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_index <= '0;
    end else if (ws_start && wt_buffer_empty) begin
      flush_index <= '0;
    end else if (weight_valid && weight_column) begin
      flush_index <= flush_index + 4'd1;
    end
  end

  assign write_data = ws_duplicates[flush_index] ? '0 : weight;

  rls_weight_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_start   (ws_start),
    .write_valid (weight_valid),
    .write_column(weight_column),
    .write_data  (write_data),
    .wt_ready    (wt_ready),
    .wt_valid    (wt_valid),
    .wt_data     (wt_data),
    .wt_index    (wt_index),
    .wt_last     (wt_last),
    .buffer_empty(wt_buffer_empty)
  );

  assign wt_delay = ws_delays;

endmodule
