module rls_correlator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        accumulate,
  input  logic        clear,
  input  logic        pilot,
  input  logic        sign_real,
  input  logic        sign_imag,
  input  logic [23:0] symbol,
  input  logic        capture,
  input  logic [22:0] threshold,
  output logic [22:0] metric,
  output logic        exceeds
);

  // a dwell of 1023 terms of at most 4096 each stays below 2^22
  localparam int SUM_BITS = 23;

  // product with the conjugate sign pattern
  logic signed [13:0] symbol_real;
  logic signed [13:0] symbol_imag;
  logic signed [13:0] term_real;
  logic signed [13:0] term_imag;

  assign symbol_real = 14'(signed'(symbol[23:12]));
  assign symbol_imag = 14'(signed'(symbol[11:0]));
  assign term_real = (sign_real ? -symbol_real : symbol_real) + (sign_imag ? -symbol_imag : symbol_imag);
  assign term_imag = (sign_real ? -symbol_imag : symbol_imag) + (sign_imag ? symbol_real : -symbol_real);

  // accumulator
  logic                       accumulate_clk;
  logic signed [SUM_BITS-1:0] sum_real;
  logic signed [SUM_BITS-1:0] sum_imag;
  logic signed [SUM_BITS-1:0] base_real;
  logic signed [SUM_BITS-1:0] base_imag;
  logic signed [SUM_BITS-1:0] addend_real;
  logic signed [SUM_BITS-1:0] addend_imag;

  rls_clock_gate u_accumulate_gate (
    .clk        (clk),
    .enable     (accumulate),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  assign base_real = clear ? '0 : sum_real;
  assign base_imag = clear ? '0 : sum_imag;
  assign addend_real = pilot ? SUM_BITS'(term_real) : '0;
  assign addend_imag = pilot ? SUM_BITS'(term_imag) : '0;

  always_ff @(posedge accumulate_clk) begin
    sum_real <= base_real + addend_real;
    sum_imag <= base_imag + addend_imag;
  end

  // metric at the end of the dwell
  logic                capture_clk;
  logic [SUM_BITS-1:0] magnitude_real;
  logic [SUM_BITS-1:0] magnitude_imag;
  logic [SUM_BITS-1:0] magnitude;

  assign magnitude_real = sum_real[SUM_BITS-1] ? SUM_BITS'(-sum_real) : SUM_BITS'(sum_real);
  assign magnitude_imag = sum_imag[SUM_BITS-1] ? SUM_BITS'(-sum_imag) : SUM_BITS'(sum_imag);
  assign magnitude = magnitude_real + magnitude_imag;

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
