module rls_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [35:0] divisor,
  output logic        done,
  output logic [31:0] quotient
);

  // q = floor(2^46 / m), and m of 2^14 or less (zero included) saturates q to 2^32 - 1
  localparam logic [35:0] SATURATION_LIMIT = 36'd16384;

  logic busy;
  logic saturate;
  logic [4:0] bit_count;
  logic [35:0] divisor_hold;
  logic [35:0] remainder;

  // restoring step, one quotient bit a cycle
  logic [36:0] shifted;
  logic [36:0] difference;
  logic quotient_bit;

  assign shifted = {remainder, 1'b0};
  assign difference = shifted - {1'b0, divisor_hold};
  assign quotient_bit = !difference[36];

  // every division takes the same 32 cycles, so results leave in the order the flushes came
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      bit_count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        bit_count <= 5'd31;
      end else if (busy) begin
        bit_count <= bit_count - 5'd1;
        if (bit_count == 5'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // the partial quotient above bit 31 is 0 once m > 2^14, which leaves 2^14 as the remainder
  always_ff @(posedge clk) begin
    if (start) begin
      saturate <= divisor <= SATURATION_LIMIT;
      divisor_hold <= divisor;
      remainder <= SATURATION_LIMIT;
      quotient <= '1;
    end else if (busy && !saturate) begin
      remainder <= quotient_bit ? difference[35:0] : shifted[35:0];
      quotient <= {quotient[30:0], quotient_bit};
    end
  end

endmodule
