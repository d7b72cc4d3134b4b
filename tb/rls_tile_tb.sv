`timescale 1ns / 1ps

module rls_tile_tb;
  import rls_pkg::*;

  localparam int RECORDS = 16384;
  localparam int FIRST_CHECKED_EDGE = 4;
  localparam int REPORTED_ERRORS = 20;

  localparam logic [3:0] KIND_HEADER = 4'h1;
  localparam logic [3:0] KIND_DRIVE = 4'h2;
  localparam logic [3:0] KIND_EXPECT = 4'h3;
  localparam logic [3:0] KIND_RESET = 4'h4;
  localparam logic [3:0] KIND_OPTIONAL = 4'h5;
  localparam logic [3:0] KIND_END = 4'hf;

  logic clk;
  logic rst_n;
  logic [2:0] cfg_tile_index;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic chain_in_valid;
  logic [OP_BITS-1:0] chain_in_op;
  logic [TAG_BITS-1:0] chain_in_tag;
  logic [ELEMENT_BITS-1:0] chain_in_data;
  logic chain_out_valid;
  logic [OP_BITS-1:0] chain_out_op;
  logic [TAG_BITS-1:0] chain_out_tag;
  logic [ELEMENT_BITS-1:0] chain_out_data;

  rls_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_tile_index(cfg_tile_index),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .chain_in_valid(chain_in_valid),
    .chain_in_op(chain_in_op),
    .chain_in_tag(chain_in_tag),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_op(chain_out_op),
    .chain_out_tag(chain_out_tag),
    .chain_out_data(chain_out_data)
  );

  logic [79:0] records [0:RECORDS-1];
  real period_ns;
  string test;
  int errors;
  int checked;
  int driven;
  int edge_number;
  int reset_until;
  int end_edge;
  int tile_index;
  bit done;

  // latency and link checks at the pins
  int vector_starts [$];
  int latency_low;
  int latency_high;
  int last_output;

  function automatic logic [3:0] kind_of(logic [79:0] record);
    return record[79:76];
  endfunction

  function automatic int edge_of(logic [79:0] record);
    return int'(record[75:52]);
  endfunction

  function automatic string item_text(logic [OP_BITS-1:0] op, logic [TAG_BITS-1:0] tag,
                                      logic [ELEMENT_BITS-1:0] data);
    return $sformatf("op %0d tag %0d/%0d data (%0d, %0d)", op, tag[8:5], tag[4:0],
                     $signed(data[35:18]), $signed(data[17:0]));
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= REPORTED_ERRORS) begin
      $display("edge %0d: %s", edge_number, message);
    end
  endtask

  task automatic finish_run();
    if (latency_high >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_high);
      if (latency_low != latency_high) begin
        fail($sformatf("latency varies from %0d to %0d", latency_low, latency_high));
      end
    end
    $display("%s: %0d items driven, %0d checked, %0d errors", test, driven, checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    done = 1'b1;
    $finish;
  endtask

  task automatic check_output(logic [79:0] record);
    logic [OP_BITS-1:0] op;
    logic [TAG_BITS-1:0] tag;
    logic [ELEMENT_BITS-1:0] data;
    op = record[50:48];
    tag = record[44:36];
    data = record[35:0];
    if (kind_of(record) == KIND_OPTIONAL && chain_out_valid !== 1'b1) begin
      return;
    end
    checked++;
    if (chain_out_valid !== 1'b1) begin
      fail($sformatf("missing %s", item_text(op, tag, data)));
    end else if (chain_out_op !== op || chain_out_tag !== tag || chain_out_data !== data) begin
      fail($sformatf("expected %s, got %s", item_text(op, tag, data),
                     item_text(chain_out_op, chain_out_tag, chain_out_data)));
    end
  endtask

  task automatic watch_link();
    if (chain_out_valid !== 1'b1) begin
      return;
    end
    if (last_output >= 0 && edge_number - last_output < 2) begin
      fail("items on chain_out less than two cycles apart");
    end
    if (last_output >= 0 && (edge_number - last_output) % 2 != 0) begin
      fail("item on chain_out changed parity");
    end
    last_output = edge_number;
    if (edge_number >= reset_until && (chain_out_op == OP_UPDATE || chain_out_op == OP_FLUSH)
        && int'(chain_out_tag[4:0]) == 2 * tile_index + 2) begin
      if (vector_starts.size() == 0) begin
        fail("vector out with none in");
      end else begin
        int latency;
        latency = edge_number - vector_starts.pop_front();
        if (latency_high < 0 || latency > latency_high) begin
          latency_high = latency;
        end
        if (latency_low < 0 || latency < latency_low) begin
          latency_low = latency;
        end
      end
    end
  endtask

  task automatic drive(logic [79:0] record);
    chain_in_valid = 1'b1;
    chain_in_op = record[50:48];
    chain_in_tag = record[44:36];
    chain_in_data = record[35:0];
    if (edge_number >= reset_until) begin
      driven++;
      if ((chain_in_op == OP_UPDATE || chain_in_op == OP_FLUSH)
          && int'(chain_in_tag[4:0]) == 2 * tile_index) begin
        vector_starts.push_back(edge_number);
      end
    end
  endtask

  // clock
  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // watchdog
  initial begin
    #1;
    wait (end_edge > 0);
    #((end_edge + 2000) * period_ns);
    $display("edge %0d: watchdog expired", edge_number);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int index;
    logic [79:0] record;
    bit expected;
    errors = 0;
    checked = 0;
    driven = 0;
    end_edge = 0;
    done = 1'b0;
    latency_low = -1;
    latency_high = -1;
    last_output = -1;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    chain_in_valid = 1'b0;
    chain_in_op = '0;
    chain_in_tag = '0;
    chain_in_data = '0;
    cfg_tile_index = 3'd0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end

    for (index = 0; index < RECORDS; index++) begin
      records[index] = '0;
    end
    $readmemh({"tests/cases/tile/", test, ".hex"}, records);
    record = records[0];
    if (kind_of(record) != KIND_HEADER) begin
      $display("%s: no vectors read", test);
      $display("BENCH FAIL");
      $finish;
    end
    if (edge_of(record) != MICRO_ROTATIONS) begin
      $display("%s: vectors are for M = %0d, the package has %0d", test, edge_of(record), MICRO_ROTATIONS);
      $display("BENCH FAIL");
      $finish;
    end
    tile_index = int'(record[50:48]);
    cfg_tile_index = 3'(tile_index);
    for (index = 1; index < RECORDS && kind_of(records[index]) != KIND_END; index++) begin
    end
    if (index == RECORDS) begin
      $display("%s: vectors have no end record", test);
      $display("BENCH FAIL");
      $finish;
    end
    end_edge = edge_of(records[index]);
    reset_until = 0;

    // one pass per edge: drive for the coming edge and check what it captures
    index = 1;
    for (edge_number = 0; !done; edge_number++) begin
      chain_in_valid = 1'b0;
      chain_in_op = 3'($urandom);
      chain_in_tag = 9'($urandom);
      chain_in_data = {4'($urandom), 32'($urandom)};
      expected = 1'b0;
      while (!done && index < RECORDS && edge_of(records[index]) <= edge_number) begin
        record = records[index];
        if (edge_of(record) < edge_number) begin
          fail($sformatf("record %0d out of order", index));
        end
        case (kind_of(record))
          KIND_RESET: begin
            reset_until = edge_number + int'(record[35:0]);
            vector_starts.delete();
            last_output = -1;
          end
          KIND_DRIVE: drive(record);
          KIND_EXPECT, KIND_OPTIONAL: begin
            expected = 1'b1;
            check_output(record);
          end
          KIND_END: finish_run();
          default: fail($sformatf("record %0d has kind %0d", index, kind_of(record)));
        endcase
        index++;
      end
      if (done) begin
        break;
      end
      rst_n = (edge_number < reset_until) ? 1'b0 : 1'b1;
      if (edge_number >= FIRST_CHECKED_EDGE) begin
        if (!expected && chain_out_valid !== 1'b0) begin
          fail($sformatf("unexpected %s", item_text(chain_out_op, chain_out_tag, chain_out_data)));
        end
        watch_link();
      end
      @(posedge clk);
      @(negedge clk);
    end
  end

endmodule
