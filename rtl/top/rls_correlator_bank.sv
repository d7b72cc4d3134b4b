module rls_correlator_bank (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              line_shift,
  input  logic              line_jump,
  input  logic [1:0]        line_source,
  input  logic              line_antenna,
  input  logic              spare_live,
  input  logic              spare_antenna,
  input  logic              reference_stream,
  input  logic [23:0]       live_symbol0,
  input  logic [23:0]       live_symbol1,
  input  logic [3:0]        live_signs,
  input  logic              live_pilot,
  input  logic [47:0]       stream_word,
  input  logic              accumulate,
  input  logic              clear,
  input  logic              capture,
  input  logic [20:0]       threshold,
  output logic [15:0][20:0] metric,
  output logic [15:0]       exceeds
);

  localparam int LAGS = 16;
  localparam int GROUPS = 4;

  // delay line and spare line
  // the spare line fills with the next dwell's stream while the current
  // dwell runs, and the first symbol of a dwell loads it into taps 1 to 15
  logic        line_clk;
  logic [23:0] tap [LAGS];
  logic [23:0] spare [LAGS-1];
  logic [23:0] hold;
  logic [23:0] live_symbol;
  logic [23:0] spare_input;
  logic [23:0] tap_input;

  rls_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (line_shift),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  assign live_symbol = line_antenna ? live_symbol1 : live_symbol0;
  assign spare_input = spare_live ? (spare_antenna ? live_symbol1 : live_symbol0) : tap[LAGS-1];

  always_comb begin
    case (line_source)
      2'd0: tap_input = live_symbol;
      2'd1: tap_input = stream_word[23:0];
      2'd2: tap_input = hold;
      default: tap_input = tap[LAGS-1];
    endcase
  end

  always_ff @(posedge line_clk) begin
    tap[0] <= tap_input;
    for (int k = 1; k < LAGS; k++) begin
      tap[k] <= line_jump ? spare[k-1] : tap[k-1];
    end
    spare[0] <= spare_input;
    for (int k = 1; k < LAGS - 1; k++) begin
      spare[k] <= spare[k-1];
    end
    hold <= stream_word[47:24];
  end

  // reference signs, one copy per four correlators
  // with p = (pr, pi), the sum takes pr * xi, or pr * xr when pr != pi, and
  // the difference takes pr * xr, or pi * xi when pr != pi
  logic                    sign_real;
  logic                    sign_imag;
  logic                    swap;
  logic [GROUPS-1:0][1:0]  sum_select;
  logic [GROUPS-1:0][1:0]  difference_select;
  logic [GROUPS-1:0]       negate_sum;
  logic [GROUPS-1:0]       negate_difference;

  assign sign_real = reference_stream ? live_signs[3] : live_signs[1];
  assign sign_imag = reference_stream ? live_signs[2] : live_signs[0];
  assign swap = sign_real ^ sign_imag;

  always_ff @(posedge line_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      sum_select[g] <= {live_pilot && swap, live_pilot && !swap};
      difference_select[g] <= {live_pilot && !swap, live_pilot && swap};
      negate_sum[g] <= live_pilot && sign_real;
      negate_difference[g] <= live_pilot && sign_imag;
    end
  end

  // correlator j serves lag 16b + j
  for (genvar j = 0; j < LAGS; j++) begin : g_lag
    rls_correlator u_correlator (
      .clk              (clk),
      .scan_en          (scan_en),
      .accumulate       (accumulate),
      .clear            (clear),
      .sum_select       (sum_select[j / 4]),
      .difference_select(difference_select[j / 4]),
      .negate_sum       (negate_sum[j / 4]),
      .negate_difference(negate_difference[j / 4]),
      .symbol           (tap[j]),
      .capture          (capture),
      .threshold        (threshold),
      .metric           (metric[j]),
      .exceeds          (exceeds[j])
    );
  end

endmodule
