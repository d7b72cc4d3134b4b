module rls_east_products
  import rls_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    element_valid,
  input  logic                    element_flush,
  input  logic [TAG_BITS-1:0]     element_tag,
  input  logic [ELEMENT_BITS-1:0] element_data,
  output logic                    energy_valid,
  output logic [TAG_BITS-1:0]     energy_tag,
  output logic [36:0]             energy,
  output logic                    m_valid,
  output logic [35:0]             m,
  output logic [36:0]             scaled_product_0,
  output logic [36:0]             scaled_product_1,
  output logic [36:0]             scaled_product_2,
  output logic [36:0]             scaled_product_3
);

  // outputs of the last row: alpha_0, alpha_1 and g
  logic [4:0] column;
  logic signed [17:0] alpha_0_re;
  logic signed [17:0] alpha_0_im;
  logic signed [17:0] alpha_1_re;
  logic signed [17:0] alpha_1_im;
  logic signed [17:0] g_re;
  logic signed [17:0] g_im;

  assign column = element_tag[4:0];

  always_ff @(posedge clk) begin
    if (element_valid && column == 5'd16) begin
      alpha_0_re <= element_data[35:18];
      alpha_0_im <= element_data[17:0];
    end
    if (element_valid && column == 5'd17) begin
      alpha_1_re <= element_data[35:18];
      alpha_1_im <= element_data[17:0];
      energy_tag <= element_tag;
    end
    if (element_valid && column == 5'd18) begin
      g_re <= element_data[35:18];
      g_im <= element_data[17:0];
    end
  end

  // One multiplier serves both kinds of vector, since they reach the east end at least
  // 2M + 8 cycles apart. An update takes four squares once alpha_1 is in, a flush takes
  // m and -alpha conj(g) for both desired columns once g is in.
  logic start_energy;
  logic start_flush;
  logic busy;
  logic flush_program;
  logic [3:0] step;
  logic [3:0] last_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_energy <= 1'b0;
      start_flush <= 1'b0;
    end else begin
      start_energy <= element_valid && !element_flush && column == 5'd17;
      start_flush <= element_valid && element_flush && column == 5'd18;
    end
  end

  assign last_step = flush_program ? 4'd9 : 4'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      flush_program <= 1'b0;
      step <= '0;
    end else if (start_energy || start_flush) begin
      busy <= 1'b1;
      flush_program <= start_flush;
      step <= '0;
    end else if (busy) begin
      step <= step + 4'd1;
      busy <= step != last_step;
    end
  end

  // operand program
  logic signed [17:0] operand_x;
  logic signed [17:0] operand_y;
  logic operand_valid;
  logic operand_first;
  logic operand_negate;
  logic operand_last;
  logic [3:0] operand_step;
  logic [1:0] energy_pick;

  assign energy_pick = step[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    operand_step <= step;
    if (!flush_program) begin
      operand_first <= step == 4'd0;
      operand_last <= step == 4'd3;
      operand_negate <= 1'b0;
      case (energy_pick)
        2'd0: begin
          operand_x <= alpha_0_re;
          operand_y <= alpha_0_re;
        end
        2'd1: begin
          operand_x <= alpha_0_im;
          operand_y <= alpha_0_im;
        end
        2'd2: begin
          operand_x <= alpha_1_re;
          operand_y <= alpha_1_re;
        end
        default: begin
          operand_x <= alpha_1_im;
          operand_y <= alpha_1_im;
        end
      endcase
    end else begin
      // pairs in the order m, -p_re and -p_im of alpha_0, then of alpha_1
      operand_first <= !step[0];
      operand_last <= step[0];
      operand_negate <= step != 4'd0 && step != 4'd1 && step != 4'd5 && step != 4'd9;
      case (step)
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
  end

  // partial products on three six-bit pieces of y, then their sum, then the accumulation
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_middle;
  logic signed [23:0] partial_high;
  logic partial_valid;
  logic partial_first;
  logic partial_negate;
  logic partial_last;
  logic partial_flush;
  logic [3:0] partial_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_low <= operand_x * $signed({1'b0, operand_y[5:0]});
    partial_middle <= operand_x * $signed({1'b0, operand_y[11:6]});
    partial_high <= operand_x * $signed(operand_y[17:12]);
    partial_first <= operand_first;
    partial_negate <= operand_negate;
    partial_last <= operand_last;
    partial_flush <= flush_program;
    partial_step <= operand_step;
  end

  logic signed [37:0] product;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_flush;
  logic [3:0] product_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  // the negation is taken here, so the accumulator adds only
  logic signed [37:0] partial_sum;

  assign partial_sum = (38'(partial_high) <<< 12) + (38'(partial_middle) <<< 6) + 38'(partial_low);

  always_ff @(posedge clk) begin
    product <= partial_negate ? -partial_sum : partial_sum;
    product_first <= partial_first;
    product_last <= partial_last;
    product_flush <= partial_flush;
    product_step <= partial_step;
  end

  logic signed [37:0] accumulator;
  logic signed [37:0] sum;

  assign sum = (product_first ? 38'sd0 : accumulator) + product;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= sum;
    end
  end

  // results
  logic result_energy;
  logic result_m;

  assign result_energy = product_valid && product_last && !product_flush;
  assign result_m = product_valid && product_last && product_flush && product_step == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      energy_valid <= result_energy;
      m_valid <= result_m;
    end
  end

  always_ff @(posedge clk) begin
    if (result_energy) begin
      energy <= sum[36:0];
    end
    if (result_m) begin
      m <= sum[35:0];
    end
    if (product_valid && product_flush && product_step == 4'd3) begin
      scaled_product_0 <= sum[36:0];
    end
    if (product_valid && product_flush && product_step == 4'd5) begin
      scaled_product_1 <= sum[36:0];
    end
    if (product_valid && product_flush && product_step == 4'd7) begin
      scaled_product_2 <= sum[36:0];
    end
    if (product_valid && product_flush && product_step == 4'd9) begin
      scaled_product_3 <= sum[36:0];
    end
  end

endmodule
