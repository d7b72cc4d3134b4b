module rls_weight_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush_valid,
  input  logic [4:0]  flush_column,
  input  logic [35:0] flush_data,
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

  // flush outputs of one column
  logic signed [17:0] alpha_0_re;
  logic signed [17:0] alpha_0_im;
  logic signed [17:0] alpha_1_re;
  logic signed [17:0] alpha_1_im;
  logic signed [17:0] g_re;
  logic signed [17:0] g_im;
  logic g_arrived;

  always_ff @(posedge clk) begin
    if (flush_valid && flush_column == 5'd16) begin
      alpha_0_re <= flush_data[35:18];
      alpha_0_im <= flush_data[17:0];
    end
    if (flush_valid && flush_column == 5'd17) begin
      alpha_1_re <= flush_data[35:18];
      alpha_1_im <= flush_data[17:0];
    end
    if (flush_valid && flush_column == 5'd18) begin
      g_re <= flush_data[35:18];
      g_im <= flush_data[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_arrived <= 1'b0;
    end else begin
      g_arrived <= flush_valid && flush_column == 5'd18;
    end
  end

  // products in the order m, -p_re and -p_im of alpha_0, then of alpha_1
  logic mac_busy;
  logic [3:0] mac_step;
  logic signed [17:0] operand_x;
  logic signed [17:0] operand_y;
  logic operand_valid;
  logic [3:0] operand_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_busy <= 1'b0;
      mac_step <= '0;
      operand_valid <= 1'b0;
      operand_step <= '0;
    end else begin
      operand_valid <= mac_busy;
      operand_step <= mac_step;
      if (g_arrived) begin
        mac_busy <= 1'b1;
        mac_step <= '0;
      end else if (mac_busy) begin
        mac_step <= mac_step + 4'd1;
        mac_busy <= mac_step != 4'd9;
      end
    end
  end

  always_ff @(posedge clk) begin
    case (mac_step)
      4'd0: begin
        operand_x <= g_re;
        operand_y <= g_re;
      end
      4'd1: begin
        operand_x <= g_im;
        operand_y <= g_im;
      end
      4'd2: begin
        operand_x <= alpha_0_re;
        operand_y <= g_re;
      end
      4'd3: begin
        operand_x <= alpha_0_im;
        operand_y <= g_im;
      end
      4'd4: begin
        operand_x <= alpha_0_im;
        operand_y <= g_re;
      end
      4'd5: begin
        operand_x <= alpha_0_re;
        operand_y <= g_im;
      end
      4'd6: begin
        operand_x <= alpha_1_re;
        operand_y <= g_re;
      end
      4'd7: begin
        operand_x <= alpha_1_im;
        operand_y <= g_im;
      end
      4'd8: begin
        operand_x <= alpha_1_im;
        operand_y <= g_re;
      end
      default: begin
        operand_x <= alpha_1_re;
        operand_y <= g_im;
      end
    endcase
  end

  logic signed [35:0] product;
  logic product_valid;
  logic [3:0] product_step;

  always_ff @(posedge clk) begin
    product <= operand_x * operand_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_step <= '0;
    end else begin
      product_valid <= operand_valid;
      product_step <= operand_step;
    end
  end

  // the first term of a pair is negated except for m, and the second is subtracted only for -p_re
  logic signed [36:0] first_term;
  logic signed [36:0] pair_sum;
  logic subtract_second;

  assign subtract_second = product_step == 4'd3 || product_step == 4'd7;
  assign pair_sum = subtract_second ? first_term - 37'(product) : first_term + 37'(product);

  always_ff @(posedge clk) begin
    if (product_valid && !product_step[0]) begin
      first_term <= product_step == 4'd0 ? 37'(product) : -37'(product);
    end
  end

  logic [35:0] m;
  logic [36:0] scaled_product [4];
  logic divider_start;

  always_ff @(posedge clk) begin
    if (product_valid && product_step == 4'd1) begin
      m <= pair_sum[35:0];
    end
    if (product_valid && product_step == 4'd3) begin
      scaled_product[0] <= pair_sum;
    end
    if (product_valid && product_step == 4'd5) begin
      scaled_product[1] <= pair_sum;
    end
    if (product_valid && product_step == 4'd7) begin
      scaled_product[2] <= pair_sum;
    end
    if (product_valid && product_step == 4'd9) begin
      scaled_product[3] <= pair_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divider_start <= 1'b0;
    end else begin
      divider_start <= product_valid && product_step == 4'd1;
    end
  end

  // reciprocal of m
  logic divider_done;
  logic [31:0] reciprocal;

  rls_divider u_divider (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (divider_start),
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
    .product_0    (scaled_product[0]),
    .product_1    (scaled_product[1]),
    .product_2    (scaled_product[2]),
    .product_3    (scaled_product[3]),
    .weight_valid (weight_valid),
    .weight_column(weight_column),
    .weight       (weight)
  );

  // duplicate columns give zero weights
  logic [15:0] duplicates;
  logic [3:0] flush_index;
  logic [35:0] write_data;

  always_ff @(posedge clk) begin
    if (ws_start && wt_buffer_empty) begin
      duplicates <= ws_duplicates;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_index <= '0;
    end else if (ws_start && wt_buffer_empty) begin
      flush_index <= '0;
    end else if (weight_valid && weight_column) begin
      flush_index <= flush_index + 4'd1;
    end
  end

  assign write_data = duplicates[flush_index] ? '0 : weight;

  rls_weight_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_start   (ws_start),
    .set_delays  (ws_delays),
    .write_valid (weight_valid),
    .write_column(weight_column),
    .write_data  (write_data),
    .wt_ready    (wt_ready),
    .wt_valid    (wt_valid),
    .wt_data     (wt_data),
    .wt_index    (wt_index),
    .wt_last     (wt_last),
    .wt_delay    (wt_delay),
    .buffer_empty(wt_buffer_empty)
  );

endmodule
