module rls_tile_drain (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  input  logic [4:0] last_offset,
  output logic       reading,
  output logic       first,
  output logic       emit_entry,
  output logic       emit_token,
  output logic       row,
  output logic [4:0] offset
);

  logic busy;
  logic gap;
  logic token;

  // the first entry leaves in the cycle after the token is captured, the rest every second cycle
  // every later entry is read in the gap before it leaves, so that no read mux path ends at chain_out
  assign first = start & ~busy;
  assign reading = busy & gap & ~token;
  assign emit_entry = first | (busy & ~gap & ~token);
  assign emit_token = busy & ~gap & token;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      gap <= 1'b0;
      token <= 1'b0;
      row <= 1'b0;
      offset <= '0;
    end else if (emit_entry) begin
      busy <= 1'b1;
      gap <= 1'b1;
      if (offset != last_offset) begin
        offset <= offset + 5'd1;
      end else if (!row) begin
        row <= 1'b1;
        offset <= 5'd1;
      end else begin
        token <= 1'b1;
        row <= 1'b0;
        offset <= '0;
      end
    end else if (emit_token) begin
      busy <= 1'b0;
      token <= 1'b0;
    end else begin
      gap <= 1'b0;
    end
  end

endmodule
