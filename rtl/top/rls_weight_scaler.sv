module rls_weight_scaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] reciprocal,
  input  logic [36:0] product_0,
  input  logic [36:0] product_1,
  input  logic [36:0] product_2,
  input  logic [36:0] product_3,
  output logic        weight_valid,
  output logic        weight_column,
  output logic [35:0] weight
);

  localparam logic signed [42:0] WEIGHT_MAX = 43'sd131071;
  localparam logic signed [42:0] WEIGHT_MIN = -43'sd131072;

  // serial multiply, four bits of the reciprocal a cycle, least significant first
  // Each digit is taken as two radix-4 digits that select 0, 1, 2 or 3 times the operand, with
  // 3 times the operand prepared a product ahead, so a cycle adds three terms.
  logic busy;
  logic [2:0] digit_count;
  logic [1:0] operand_count;
  logic [31:0] digits;
  logic signed [36:0] operand [4];
  logic signed [38:0] operand_triple;
  logic signed [37:0] partial;
  logic low_bit;

  logic signed [38:0] next_triple;
  logic signed [38:0] low_term;
  logic signed [38:0] high_term;
  logic signed [41:0] step_sum;

  assign next_triple = start ? 39'($signed(product_0)) * 39'sd3 : 39'(operand[1]) * 39'sd3;

  always_comb begin
    case (digits[1:0])
      2'd0: low_term = '0;
      2'd1: low_term = 39'(operand[0]);
      2'd2: low_term = 39'(operand[0]) <<< 1;
      default: low_term = operand_triple;
    endcase
    case (digits[3:2])
      2'd0: high_term = '0;
      2'd1: high_term = 39'(operand[0]);
      2'd2: high_term = 39'(operand[0]) <<< 1;
      default: high_term = operand_triple;
    endcase
  end

  assign step_sum = 42'(partial) + 42'(low_term) + (42'(high_term) <<< 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      digit_count <= '0;
      operand_count <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        digit_count <= '0;
        operand_count <= '0;
      end else if (busy) begin
        digit_count <= digit_count + 3'd1;
        if (digit_count == 3'd7) begin
          operand_count <= operand_count + 2'd1;
          busy <= operand_count != 2'd3;
        end
      end
    end
  end

  // dropping the shifted-out bits gives the floor of -p q / 2^27
  always_ff @(posedge clk) begin
    if (start || (busy && digit_count == 3'd7)) begin
      operand_triple <= next_triple;
    end
    if (start) begin
      digits <= reciprocal;
      operand[0] <= product_0;
      operand[1] <= product_1;
      operand[2] <= product_2;
      operand[3] <= product_3;
      partial <= '0;
    end else if (busy) begin
      digits <= {digits[3:0], digits[31:4]};
      if (digit_count == 3'd6) begin
        low_bit <= step_sum[3];
      end
      if (digit_count == 3'd7) begin
        partial <= '0;
        operand[0] <= operand[1];
        operand[1] <= operand[2];
        operand[2] <= operand[3];
        operand[3] <= operand[0];
      end else begin
        partial <= 38'(step_sum >>> 4);
      end
    end
  end

  // final sum and saturation, one cycle behind the last digit
  logic final_valid;
  logic [1:0] final_index;
  logic signed [41:0] final_sum;
  logic final_low_bit;
  logic signed [42:0] scaled;
  logic [17:0] saturated;
  logic [17:0] real_part;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= busy && digit_count == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && digit_count == 3'd7) begin
      final_index <= operand_count;
      final_sum <= step_sum;
      final_low_bit <= low_bit;
    end
  end

  assign scaled = $signed({final_sum, final_low_bit});

  always_comb begin
    if (scaled > WEIGHT_MAX) begin
      saturated = WEIGHT_MAX[17:0];
    end else if (scaled < WEIGHT_MIN) begin
      saturated = WEIGHT_MIN[17:0];
    end else begin
      saturated = scaled[17:0];
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid && !final_index[0]) begin
      real_part <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= final_valid && final_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (final_valid && final_index[0]) begin
      weight_column <= final_index[1];
      weight <= {real_part, saturated};
    end
  end

endmodule
