module rls_input_stage (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        sym_valid,
  input  logic [11:0] sym0_i,
  input  logic [11:0] sym0_q,
  input  logic [11:0] sym1_i,
  input  logic [11:0] sym1_q,
  input  logic        ref_pilot,
  input  logic [3:0]  ref0_i,
  input  logic [3:0]  ref0_q,
  input  logic [3:0]  ref1_i,
  input  logic [3:0]  ref1_q,
  output logic        edge_valid,
  output logic [31:0] history_word0,
  output logic [31:0] history_word1,
  output logic [23:0] search_symbol0,
  output logic [23:0] search_symbol1,
  output logic [3:0]  search_signs,
  output logic        search_pilot
);

  // west-edge registers
  logic [23:0] edge_symbol0;
  logic [23:0] edge_symbol1;
  logic [7:0]  edge_reference0;
  logic [7:0]  edge_reference1;
  logic        edge_pilot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    edge_symbol0 <= {sym0_i, sym0_q};
    edge_symbol1 <= {sym1_i, sym1_q};
    edge_reference0 <= {ref0_i, ref0_q};
    edge_reference1 <= {ref1_i, ref1_q};
    edge_pilot <= ref_pilot;
  end

  // copy for the history write packing
  always_ff @(posedge clk) begin
    history_word0 <= {edge_symbol0, edge_reference0};
    history_word1 <= {edge_symbol1, edge_reference1};
  end

  // copy for the correlator bank, with the reference signs only
  always_ff @(posedge clk) begin
    search_symbol0 <= edge_symbol0;
    search_symbol1 <= edge_symbol1;
    search_signs <= {edge_reference1[7], edge_reference1[3], edge_reference0[7], edge_reference0[3]};
    search_pilot <= edge_pilot;
  end

endmodule
