module rls_return_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_kind,
  input  logic [8:0]  in_tag,
  input  logic [36:0] in_data,
  output logic        out_valid,
  output logic        out_kind,
  output logic [8:0]  out_tag,
  output logic [36:0] out_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // the east end holds its payload between items, so these flops toggle only with new items
  always_ff @(posedge clk) begin
    out_kind <= in_kind;
    out_tag <= in_tag;
    out_data <= in_data;
  end

endmodule
