module rls_weight_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        set_start,
  input  logic        write_valid,
  input  logic        write_column,
  input  logic [35:0] write_data,
  input  logic        wt_ready,
  output logic        wt_valid,
  output logic [35:0] wt_data,
  output logic [4:0]  wt_index,
  output logic        wt_last,
  output logic        buffer_empty
);

  localparam int DEPTH = 16;

  // set state
  logic reserved;
  logic [4:0] written;
  logic accept_start;
  logic transfer;
  logic write_0;
  logic write_1;

  assign accept_start = set_start && !reserved;
  assign transfer = wt_valid && wt_ready;
  assign write_0 = write_valid && reserved && !written[4] && !write_column;
  assign write_1 = write_valid && reserved && !written[4] && write_column;
  assign buffer_empty = !reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      written <= '0;
      wt_valid <= 1'b0;
      wt_index <= '0;
      wt_last <= 1'b0;
    end else begin
      if (accept_start) begin
        reserved <= 1'b1;
        written <= '0;
        wt_index <= '0;
        wt_last <= 1'b0;
      end
      if (write_1) begin
        written <= written + 5'd1;
        wt_valid <= written == 5'd15;
      end
      if (transfer) begin
        wt_index <= wt_index + 5'd1;
        wt_last <= wt_index == 5'd30;
        if (wt_last) begin
          wt_valid <= 1'b0;
          reserved <= 1'b0;
        end
      end
    end
  end

  // two shift chains, column 0 (index 0..15) ahead of column 1 (index 16..31)
  // The kit's flops have only an inverted output, so even positions hold the complement and each
  // position loads the inverted output of the next one without an inverter.
  logic gated_clk_0;
  logic gated_clk_1;
  logic [35:0] chain_0 [DEPTH];
  logic [35:0] chain_1 [DEPTH];

  rls_clock_gate u_clock_gate_0 (
    .clk        (clk),
    .enable     (write_0 || transfer),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_0)
  );

  rls_clock_gate u_clock_gate_1 (
    .clk        (clk),
    .enable     (write_1 || transfer),
    .test_enable(scan_en),
    .gated_clk  (gated_clk_1)
  );

  always_ff @(posedge gated_clk_0) begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      chain_0[k] <= ~chain_0[k + 1];
    end
    chain_0[DEPTH - 1] <= transfer ? ~chain_1[0] : write_data;
  end

  // column 1 takes in write data during reads too, since that slot is refilled before it is read
  always_ff @(posedge gated_clk_1) begin
    for (int k = 0; k < DEPTH - 1; k++) begin
      chain_1[k] <= ~chain_1[k + 1];
    end
    chain_1[DEPTH - 1] <= write_data;
  end

  assign wt_data = ~chain_0[0];

endmodule
