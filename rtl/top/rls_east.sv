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
  input  logic [15:0]             ws_duplicates,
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

  // chain capture
  logic in_valid;
  logic [OP_BITS-1:0] in_op;
  logic [TAG_BITS-1:0] in_tag;
  logic [ELEMENT_BITS-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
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

  logic [4:0] in_column;
  logic in_alpha;
  logic in_entry;
  logic in_flush;

  assign in_column = in_tag[4:0];
  assign in_alpha = in_valid && in_op == OP_UPDATE && (in_column == 5'd16 || in_column == 5'd17);
  assign in_entry = in_valid && in_op == OP_ENTRY;
  assign in_flush = in_valid && in_op == OP_FLUSH;

  // energy of one update, |alpha_0|^2 + |alpha_1|^2
  logic signed [17:0] in_re;
  logic signed [17:0] in_im;
  logic square_valid;
  logic square_second;
  logic [TAG_BITS-1:0] square_tag;
  logic [34:0] square_re;
  logic [34:0] square_im;

  assign in_re = in_data[35:18];
  assign in_im = in_data[17:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= in_alpha;
    end
  end

  always_ff @(posedge clk) begin
    if (in_alpha) begin
      square_second <= in_column == 5'd17;
      square_tag <= in_tag;
      square_re <= 35'(in_re * in_re);
      square_im <= 35'(in_im * in_im);
    end
  end

  logic element_valid;
  logic element_second;
  logic [TAG_BITS-1:0] element_tag;
  logic [35:0] element_energy;
  logic [35:0] first_energy;
  logic energy_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_valid <= 1'b0;
    end else begin
      element_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      element_second <= square_second;
      element_tag <= square_tag;
      element_energy <= 36'(square_re) + 36'(square_im);
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid && !element_second) begin
      first_energy <= element_energy;
    end
  end

  assign energy_valid = element_valid && element_second;

  // entries and energies never meet, because a drain starts only on an empty chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= energy_valid || in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_valid) begin
      ret_kind <= RETURN_ENERGY;
      ret_tag <= element_tag;
      ret_data <= 37'(first_energy) + 37'(element_energy);
    end else if (in_entry) begin
      ret_kind <= RETURN_ENTRY;
      ret_tag <= in_tag;
      ret_data <= {1'b0, in_data};
    end
  end

  // flush outputs to the weight unit
  rls_weight_unit u_weight_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush_valid    (in_flush),
    .flush_column   (in_column),
    .flush_data     (in_data),
    .ws_start       (ws_start),
    .ws_duplicates  (ws_duplicates),
    .ws_delays      (ws_delays),
    .wt_ready       (wt_ready),
    .wt_valid       (wt_valid),
    .wt_data        (wt_data),
    .wt_index       (wt_index),
    .wt_last        (wt_last),
    .wt_delay       (wt_delay),
    .wt_buffer_empty(wt_buffer_empty)
  );

endmodule
