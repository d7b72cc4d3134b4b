// The slave is connected by name, so that the release 1.4 slave, which has no port_rst_n, builds in
// the same harness.
module reset_skew_slave (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        port_rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        core_rst_n,
  input  logic        core_alive,
  output logic        register_file_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [17:0] request_data,
  output logic [2:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  rls_axi_slave u_axi_slave (.*);

endmodule
