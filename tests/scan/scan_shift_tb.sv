`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;
  int passed;
  int failed;
  int unknown;
  int errors [CHAINS];

  // stimulus of each chain, one bit a clock
  bit stream [CHAINS][$];

`ifdef SCAN_LEVEL_TOP
  rls_top dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (scan_en),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sym_valid     (1'b0),
    .sym0_i        (12'd0),
    .sym0_q        (12'd0),
    .sym1_i        (12'd0),
    .sym1_q        (12'd0),
    .ref_pilot     (1'b0),
    .ref0_i        (4'd0),
    .ref0_q        (4'd0),
    .ref1_i        (4'd0),
    .ref1_q        (4'd0),
    .wt_valid      (),
    .wt_data       (),
    .wt_index      (),
    .wt_last       (),
    .wt_delay      (),
    .wt_ready      (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );
`else
  rls_tile dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .cfg_tile_index  (3'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .chain_in_valid  (1'b0),
    .chain_in_op     (3'd0),
    .chain_in_tag    (9'd0),
    .chain_in_data   (36'd0),
    .chain_out_valid (),
    .chain_out_op    (),
    .chain_out_tag   (),
    .chain_out_data  ()
  );
`endif

  // chain file: "chain INDEX LENGTH PARITY ..." a line
  task automatic read_chains(string file);
    int channel;
    string line;
    string word;
    int index;
    int chain_length;
    int parity;
    int found;
    channel = $fopen(file, "r");
    if (channel == 0) begin
      $fatal(1, "cannot open chain file %s", file);
    end
    found = 0;
    while ($fgets(line, channel) > 0) begin
      if ($sscanf(line, "%s %d %d %d", word, index, chain_length, parity) == 4 && word == "chain") begin
        if (index < 0 || index >= CHAINS || chain_length < 1) begin
          $fatal(1, "bad line in %s: %s", file, line);
        end
        length[index] = chain_length;
        inverting[index] = parity[0];
        found++;
      end
    end
    $fclose(channel);
    if (found != CHAINS) begin
      $fatal(1, "%s gives %0d chains, %0d expected", file, found, CHAINS);
    end
  endtask

  initial begin
    string chain_file;
    int seed;
    int clocks;
    bit expected;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chain_file);
    longest = 0;
    foreach (length[i]) begin
      if (length[i] > longest) begin
        longest = length[i];
      end
    end

    // patterns: a marching pair, then alternating bits, then random bits
    clocks = 2 * longest + 8;
    for (int i = 0; i < CHAINS; i++) begin
      for (int t = 0; t < clocks; t++) begin
        if (t < 8) begin
          stream[i].push_back(t == 2 + i % 4 || t == 3 + i % 4);
        end else if (t < 40) begin
          stream[i].push_back(t[0] ^ i[0]);
        end else begin
          stream[i].push_back($urandom(seed * 131 + t * 8 + i) & 1);
        end
      end
    end

    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    passed = 0;
    failed = 0;
    unknown = 0;
    foreach (errors[i]) begin
      errors[i] = 0;
    end

    // shift: outputs are sampled and inputs changed with clk low, half a period ahead of each rising edge
    for (int t = 0; t < clocks; t++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (t >= length[i]) begin
          expected = stream[i][t - length[i]] ^ inverting[i];
          if (scan_out[i] === expected) begin
            passed++;
          end else begin
            failed++;
            if (scan_out[i] !== 1'b0 && scan_out[i] !== 1'b1) begin
              unknown++;
            end
            if (errors[i] < 5) begin
              $display("chain %0d: clock %0d, bit %0d in: scan_out %b, expected %b",
                       i, t, t - length[i], scan_out[i], expected);
            end
            errors[i]++;
          end
        end
        scan_in[i] = stream[i][t];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", i, length[i],
               inverting[i] ? "inverting" : "not inverting", clocks - length[i], errors[i]);
    end
    $display("scan shift: %0d passed, %0d failed (%0d unknown)", passed, failed, unknown);
    if (failed > 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
