`timescale 1ns/1ps

module xprop_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 4000;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [31:0] CONTROL_ADAPT = 32'h1;
  localparam logic [31:0] CONTROL_SEARCH = 32'h2;
  localparam logic [31:0] CONTROL_FLUSH = 32'h4;

  // In a routed netlist each scan output shows the last register of its chain, which has no reset, so
  // +scan_free leaves the scan outputs out there.
  bit scan_free;

  // ID[7:0] is the metal revision, 0x01 unless +revision=NN (hexadecimal) names another
  logic [7:0] revision;

  initial begin
    scan_free = $test$plusargs("scan_free");
    if (!$value$plusargs("revision=%h", revision)) begin
      revision = 8'h01;
    end
  end

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic        sym_valid;
  logic [11:0] sym0_i;
  logic [11:0] sym0_q;
  logic [11:0] sym1_i;
  logic [11:0] sym1_q;
  logic        ref_pilot;
  logic [3:0]  ref0_i;
  logic [3:0]  ref0_q;
  logic [3:0]  ref1_i;
  logic [3:0]  ref1_q;

  logic        wt_valid;
  logic [35:0] wt_data;
  logic [4:0]  wt_index;
  logic        wt_last;
  logic [35:0] wt_delay;
  logic        wt_ready;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic [7:0]  scan_out;

  rls_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .sym_valid     (sym_valid),
    .sym0_i        (sym0_i),
    .sym0_q        (sym0_q),
    .sym1_i        (sym1_i),
    .sym1_q        (sym1_q),
    .ref_pilot     (ref_pilot),
    .ref0_i        (ref0_i),
    .ref0_q        (ref0_q),
    .ref1_i        (ref1_i),
    .ref1_q        (ref1_q),
    .wt_valid      (wt_valid),
    .wt_data       (wt_data),
    .wt_index      (wt_index),
    .wt_last       (wt_last),
    .wt_delay      (wt_delay),
    .wt_ready      (wt_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // control outputs of the ports and of every tile's chain link
  logic [7:0] tile_valid;
  logic [23:0] tile_op;
  logic [71:0] tile_tag;

  assign tile_valid = {dut.u_tile_7.chain_out_valid, dut.u_tile_6.chain_out_valid, dut.u_tile_5.chain_out_valid,
                       dut.u_tile_4.chain_out_valid, dut.u_tile_3.chain_out_valid, dut.u_tile_2.chain_out_valid,
                       dut.u_tile_1.chain_out_valid, dut.u_tile_0.chain_out_valid};
  assign tile_op = {dut.u_tile_7.chain_out_op, dut.u_tile_6.chain_out_op, dut.u_tile_5.chain_out_op,
                    dut.u_tile_4.chain_out_op, dut.u_tile_3.chain_out_op, dut.u_tile_2.chain_out_op,
                    dut.u_tile_1.chain_out_op, dut.u_tile_0.chain_out_op};
  assign tile_tag = {dut.u_tile_7.chain_out_tag, dut.u_tile_6.chain_out_tag, dut.u_tile_5.chain_out_tag,
                     dut.u_tile_4.chain_out_tag, dut.u_tile_3.chain_out_tag, dut.u_tile_2.chain_out_tag,
                     dut.u_tile_1.chain_out_tag, dut.u_tile_0.chain_out_tag};

  // every second rising edge of clk is a rising edge of axi_clk, both from one process
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  int cycle;
  bit checking;
  int passed;
  int failed;
  int tile_valid_seen;
  int wt_valid_seen;
  int wt_last_seen;
  int reads_done;

  initial begin
    cycle = 0;
    checking = 1'b0;
    passed = 0;
    failed = 0;
    tile_valid_seen = 0;
    wt_valid_seen = 0;
    wt_last_seen = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    string bits;
    mask = (128'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      failed++;
      if (failed <= 20) begin
        bits = "";
        for (int i = width - 1; i >= 0; i--) begin
          bits = {bits, $sformatf("%b", value[i])};
        end
        $display("cycle %0d: %s unknown (%s)", cycle, name, bits);
      end
    end else begin
      passed++;
    end
  endtask

  // values settle a little after each rising edge and hold until the next one
  always @(posedge clk) begin
    if (checking) begin
      #0.1;
      check("wt_valid", 128'(wt_valid), 1);
      check("wt_last", 128'(wt_last), 1);
      check("wt_index", 128'(wt_index), 5);
      check("s_axi_awready", 128'(s_axi_awready), 1);
      check("s_axi_wready", 128'(s_axi_wready), 1);
      check("s_axi_bvalid", 128'(s_axi_bvalid), 1);
      check("s_axi_bresp", 128'(s_axi_bresp), 2);
      check("s_axi_arready", 128'(s_axi_arready), 1);
      check("s_axi_rvalid", 128'(s_axi_rvalid), 1);
      check("s_axi_rresp", 128'(s_axi_rresp), 2);
      if (!scan_free) begin
        check("scan_out", 128'(scan_out), 8);
      end
      check("chain_out_valid", 128'(tile_valid), 8);
      check("chain_out_op", 128'(tile_op), 24);
      check("chain_out_tag", 128'(tile_tag), 72);
      if (tile_valid[7] === 1'b1) begin
        tile_valid_seen++;
      end
      if (wt_valid === 1'b1) begin
        wt_valid_seen++;
      end
      if (wt_valid === 1'b1 && wt_last === 1'b1 && wt_ready === 1'b1) begin
        wt_last_seen++;
      end
    end
  end

  // symbols and references change on falling edges of clk
  always @(negedge clk) begin
    sym_valid <= ($urandom % 8) != 0;
    sym0_i <= 12'($urandom);
    sym0_q <= 12'($urandom);
    sym1_i <= 12'($urandom);
    sym1_q <= 12'($urandom);
    ref_pilot <= ($urandom % 4) == 0;
    ref0_i <= 4'($urandom);
    ref0_q <= 4'($urandom);
    ref1_i <= 4'($urandom);
    ref1_q <= 4'($urandom);
    wt_ready <= ($urandom % 4) != 0;
  end

  // AXI inputs change on the falling edge of clk ahead of each rising edge of axi_clk
  task automatic axi_step();
    @(negedge clk);
    while (axi_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      address_done |= s_axi_awready === 1'b1;
      data_done |= s_axi_wready === 1'b1;
      axi_step();
      if (address_done) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_bready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (s_axi_bvalid !== 1'b1);
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    do begin
      @(posedge axi_clk);
    end while (s_axi_arready !== 1'b1);
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do begin
      @(posedge axi_clk);
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    axi_step();
    s_axi_rready = 1'b0;
    reads_done++;
  endtask

  initial begin
    logic [31:0] data;

    reads_done = 0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    // both resets from time 0 at their minimum lengths, released on falling edges of clk
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // The reset synchronizers start unknown and pass the reset at the second clk edge, so the tiles'
    // assertions, which their rst_n pin turns off, are held off until it has arrived.
    $assertoff(0, dut);
    fork
      begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        $asserton(0, dut);
      end
    join_none

    fork
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    @(posedge clk);
    checking = 1'b1;

    // register traffic: the identity, then adaptation with search, then a weight set
    axi_read(ADDRESS_ID, data);
    if (data !== {24'h524c53, revision}) begin
      failed++;
      $display("ID read as %h", data);
    end
    axi_write(ADDRESS_CONTROL, CONTROL_ADAPT | CONTROL_SEARCH);
    repeat (1000) @(posedge clk);
    axi_write(ADDRESS_CONTROL, CONTROL_ADAPT | CONTROL_SEARCH | CONTROL_FLUSH);
    axi_read(ADDRESS_STATUS, data);
    while (cycle < CHECK_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);

    $display("traffic: %0d AXI reads, %0d cycles with u_tile_7's chain_out_valid high, %0d with wt_valid high, %0d weight sets",
             reads_done, tile_valid_seen, wt_valid_seen, wt_last_seen);
    if (tile_valid_seen == 0 || reads_done == 0) begin
      failed++;
      $display("no chain traffic or no AXI read, so the outputs were not exercised");
    end
    $display("four-state: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
