module rls_history_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clock;
  logic read_clock;

  // port clocks run only on an access, since each edge costs the register file its clock energy
  rls_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clock)
  );

  rls_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  fakeregfile_128x64 u_ram (
    .wclk     (write_clock),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask),
    .rclk     (read_clock),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data)
  );

endmodule
