module rls_checkpoint_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clock;

  // the clock runs only on an access, since each edge costs the SRAM its clock energy
  rls_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (ram_clock)
  );

  fakeram_256x64 u_ram (
    .clk    (ram_clock),
    .ce_in  (enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
