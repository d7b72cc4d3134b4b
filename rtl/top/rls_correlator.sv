module rls_correlator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        accumulate,
  input  logic        clear,
  input  logic [1:0]  sum_select,
  input  logic [1:0]  difference_select,
  input  logic        negate_sum,
  input  logic        negate_difference,
  input  logic [23:0] symbol,
  input  logic        capture,
  input  logic [20:0] threshold,
  output logic [20:0] metric,
  output logic        exceeds
);

  // The correlator keeps half the sum and half the difference of the real
  // and imaginary parts of sum(x * conj(p)). Each term is then a signed
  // symbol part, and |re| + |im| = 2 * max(|sum|, |difference|). A dwell of
  // 1023 terms of at most 2048 each stays below 2^21.
  localparam int SUM_BITS = 22;

  // terms, where a select of 0 (no pilot) gives a zero term
  // bit 1 of a select takes the real part and bit 0 the imaginary part
  logic signed [11:0] operand_sum;
  logic signed [11:0] operand_difference;
  logic signed [SUM_BITS-1:0] term_sum;
  logic signed [SUM_BITS-1:0] term_difference;

  assign operand_sum = ({12{sum_select[1]}} & symbol[23:12]) | ({12{sum_select[0]}} & symbol[11:0]);
  assign operand_difference = ({12{difference_select[1]}} & symbol[23:12]) | ({12{difference_select[0]}} & symbol[11:0]);
  assign term_sum = negate_sum ? -SUM_BITS'(operand_sum) : SUM_BITS'(operand_sum);
  assign term_difference = negate_difference ? -SUM_BITS'(operand_difference) : SUM_BITS'(operand_difference);

  // accumulators
  logic                       accumulate_clk;
  logic signed [SUM_BITS-1:0] sum;
  logic signed [SUM_BITS-1:0] difference;
  logic signed [SUM_BITS-1:0] base_sum;
  logic signed [SUM_BITS-1:0] base_difference;

  rls_clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (accumulate),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  assign base_sum = clear ? '0 : sum;
  assign base_difference = clear ? '0 : difference;

  always_ff @(posedge accumulate_clk) begin
    sum <= base_sum + term_sum;
    difference <= base_difference + term_difference;
  end

  // metric at the end of the dwell
  logic                capture_clk;
  logic [SUM_BITS-1:0] magnitude_sum;
  logic [SUM_BITS-1:0] magnitude_difference;
  logic [20:0]         magnitude;

  assign magnitude_sum = sum[SUM_BITS-1] ? SUM_BITS'(-sum) : SUM_BITS'(sum);
  assign magnitude_difference = difference[SUM_BITS-1] ? SUM_BITS'(-difference) : SUM_BITS'(difference);
  assign magnitude = magnitude_sum > magnitude_difference ? magnitude_sum[20:0] : magnitude_difference[20:0];

  rls_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    metric <= magnitude;
    exceeds <= magnitude > threshold;
  end

endmodule
