`timescale 1ns / 1ps

module rls_top_tb;

  import rls_pkg::*;

  localparam int SYMBOL_CAPACITY = 65536;
  localparam int COMMAND_CAPACITY = 4096;
  localparam int WEIGHT_CAPACITY = 2048;
  localparam logic [31:0] MAGIC = 32'h524C5354;
  localparam logic [31:0] ID_VALUE = 32'h524C5301;
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam int AXI_TIMEOUT = 4000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_REF_SCALE = 12'h010;
  localparam logic [11:0] ADDR_HYSTERESIS = 12'h018;
  localparam logic [11:0] ADDR_UPDATES = 12'h044;
  localparam logic [11:0] ADDR_WT_SETS = 12'h048;

  localparam logic [31:0] STATUS_WT_PENDING = 32'h0000_0004;
  localparam logic [31:0] STATUS_WT_DONE = 32'h0000_0020;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SYMBOLS = 8'h01;
  localparam logic [7:0] OP_GAPPY = 8'h02;
  localparam logic [7:0] OP_RANDOM = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h05;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [7:0] OP_WAIT_SETS = 8'h08;
  localparam logic [7:0] OP_READY = 8'h09;
  localparam logic [7:0] OP_ASYNC = 8'h0B;
  localparam logic [7:0] OP_SYNC = 8'h0C;
  localparam logic [7:0] OP_MEASURE_BEGIN = 8'h0D;
  localparam logic [7:0] OP_MEASURE_END = 8'h0E;
  localparam logic [7:0] OP_WAIT_SYMBOL = 8'h0F;
  localparam logic [7:0] OP_AXI_RESET = 8'h11;
  localparam logic [7:0] OP_RESET_MATRIX = 8'h12;
  localparam logic [7:0] OP_RESET_IN_WRITE = 8'h13;
  localparam logic [7:0] OP_LATENCY = 8'h14;
  localparam logic [7:0] OP_STALL_CHECK = 8'h15;
  localparam logic [7:0] OP_RANDOM_ASYNC = 8'h16;
  localparam logic [7:0] OP_WRITE_STROBE = 8'h17;
  localparam logic [7:0] OP_LAG_RACE = 8'h18;
  localparam logic [7:0] OP_SET_EDGE = 8'h19;
  localparam logic [7:0] OP_RESET_IN_SET = 8'h1A;
  localparam logic [7:0] OP_CORE_PHASE = 8'h1B;

  localparam int RACE_CALIBRATE = 0;
  localparam int RACE_ATTEMPT = 1;
  localparam int RACE_REPORT = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_AXI = 2;

  localparam int READY_HOLD = 3;

  localparam int EDGE_STATUS = 0;
  localparam int EDGE_SETS = 1;
  localparam int EDGE_CLEAR = 2;

  localparam int RESET_HELD = 0;
  localparam int RESET_LAST_EDGE_1 = 1;
  localparam int RESET_LAST_EDGE_2 = 2;
  localparam int RESET_IN_FLUSH = 3;
  localparam int RESET_FILLING = 4;

  // clocks
  logic clk;
  logic axi_clk;
  real period_ns;

  // dut ports
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic sym_valid;
  logic [11:0] sym0_i;
  logic [11:0] sym0_q;
  logic [11:0] sym1_i;
  logic [11:0] sym1_q;
  logic ref_pilot;
  logic [3:0] ref0_i;
  logic [3:0] ref0_q;
  logic [3:0] ref1_i;
  logic [3:0] ref1_q;
  logic wt_valid;
  logic [35:0] wt_data;
  logic [4:0] wt_index;
  logic wt_last;
  logic [35:0] wt_delay;
  logic wt_ready;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  rls_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sym_valid(sym_valid),
    .sym0_i(sym0_i),
    .sym0_q(sym0_q),
    .sym1_i(sym1_i),
    .sym1_q(sym1_q),
    .ref_pilot(ref_pilot),
    .ref0_i(ref0_i),
    .ref0_q(ref0_q),
    .ref1_i(ref1_i),
    .ref1_q(ref1_q),
    .wt_valid(wt_valid),
    .wt_data(wt_data),
    .wt_index(wt_index),
    .wt_last(wt_last),
    .wt_delay(wt_delay),
    .wt_ready(wt_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // bench state
  string test_name;
  int unsigned random_state;
  int errors;
  longint cycle;
  bit checking;

  logic [95:0] command_memory [COMMAND_CAPACITY];
  logic [67:0] symbol_memory [SYMBOL_CAPACITY];
  logic [83:0] weight_memory [WEIGHT_CAPACITY];
  int command_count;
  int symbol_count;
  int weight_count;
  int symbol_pointer;
  bit burst_active;

  int weight_pointer;
  int sets_received;
  int ready_mode;
  int ready_low_percent;
  logic [4:0] hold_index;
  bit release_armed;
  longint release_cycle;
  longint held_taken_cycle;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // clk and axi_clk from one process, so that every second rising edge of clk is a rising edge of axi_clk
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    #(WATCHDOG_CYCLES * period_ns);
    $display("ERROR: watchdog after %0d cycles in test %s", WATCHDOG_CYCLES, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // bench inputs change on falling edges of clk, half a cycle ahead of the edge that takes them
  task automatic tick();
    @(negedge clk);
  endtask

  // AXI inputs change on the falling edge of clk ahead of each rising edge of axi_clk
  task automatic axi_tick();
    @(negedge clk);
    while (axi_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // symbol driver
  task automatic drive_idle_symbol();
    int unsigned noise;
    noise = next_random();
    sym_valid = 1'b0;
    sym0_i = noise[11:0];
    sym0_q = noise[23:12];
    sym1_i = noise[31:20];
    sym1_q = noise[19:8];
    ref_pilot = noise[3];
    ref0_i = noise[7:4];
    ref0_q = noise[11:8];
    ref1_i = noise[15:12];
    ref1_q = noise[19:16];
  endtask

  task automatic drive_symbol(input logic [67:0] word);
    sym_valid = 1'b1;
    ref_pilot = word[64];
    ref0_i = word[63:60];
    ref0_q = word[59:56];
    ref1_i = word[55:52];
    ref1_q = word[51:48];
    sym0_i = word[47:36];
    sym0_q = word[35:24];
    sym1_i = word[23:12];
    sym1_q = word[11:0];
  endtask

  longint mark_edge;
  bit mark_pending;

  task automatic send_symbols(input int count, input int gap_percent, input bit random_content);
    logic [67:0] word;
    for (int n = 0; n < count; n++) begin
      while (gap_percent > 0 && chance(gap_percent)) begin
        tick();
        drive_idle_symbol();
      end
      if (random_content) begin
        word = {4'b0, 32'(next_random()), 32'(next_random())};
        word[65] = 1'b0;
      end else begin
        if (symbol_pointer >= symbol_count) begin
          fail("symbol file exhausted");
          return;
        end
        word = symbol_memory[symbol_pointer];
        symbol_pointer++;
      end
      tick();
      drive_symbol(word);
      if (word[65]) begin
        mark_edge = cycle + 1;
        mark_pending = 1'b1;
      end
    end
    tick();
    drive_idle_symbol();
  endtask

  // symbol bursts that run beside the command list
  bit burst_request;
  int burst_count;
  bit burst_random;

  initial begin
    burst_request = 1'b0;
    forever begin
      wait (burst_request);
      burst_request = 1'b0;
      send_symbols(burst_count, 0, burst_random);
      burst_active = 1'b0;
    end
  end

  task automatic idle_cycles(input longint count);
    for (longint n = 0; n < count; n++) begin
      tick();
      drive_idle_symbol();
    end
  endtask

  // weight receiver
  bit offer_held;
  logic [35:0] held_data;
  logic [4:0] held_index;
  logic held_last;
  bit in_set;
  logic [35:0] set_delay;
  longint latency_first;
  int latency_count;
  bit latency_enabled;
  logic [83:0] expected_weight;

  always @(negedge clk) begin
    case (ready_mode)
      0: wt_ready = 1'b1;
      1: wt_ready = !chance(ready_low_percent);
      READY_HOLD: begin
        if (wt_valid === 1'b1 && wt_index === hold_index) begin
          wt_ready = release_armed && cycle >= release_cycle;
        end else begin
          wt_ready = !chance(ready_low_percent);
        end
      end
      default: wt_ready = 1'b0;
    endcase

    // the edge at which the held weight is taken, noted here because the checks below are off in a core reset
    if (ready_mode == READY_HOLD && wt_valid === 1'b1 && wt_ready && wt_index === hold_index) begin
      held_taken_cycle = cycle;
      release_armed = 1'b0;
    end
    if (checking && rst_n) begin
      if ($isunknown(wt_valid)) begin
        fail("wt_valid is unknown");
      end else if (wt_valid) begin
        if ($isunknown({wt_data, wt_index, wt_last, wt_delay})) begin
          fail("weight link carries unknown bits");
        end
        if (offer_held && (wt_data !== held_data || wt_index !== held_index || wt_last !== held_last)) begin
          fail($sformatf("offered weight changed before its transfer (index %0d to %0d)", held_index, wt_index));
        end
        if (!in_set) begin
          in_set = 1'b1;
          set_delay = wt_delay;
          // the ports show only the sum of the eight tile latencies and the top's own stages, so equal figures
          // for every set show a fixed schedule but not that each tile has the same latency
          if (mark_pending) begin
            mark_pending = 1'b0;
            if (latency_enabled) begin
              $display("weight set %0d: first wt_valid %0d cycles after its first flush slot, %0d beyond %0d x %0d",
                       sets_received, cycle - mark_edge, cycle - mark_edge - TILES * TILE_LATENCY, TILES,
                       TILE_LATENCY);
              if (cycle - mark_edge < TILES * TILE_LATENCY) begin
                fail("weight set arrived sooner than the chain latency allows");
              end
              if (latency_count == 0) begin
                latency_first = cycle - mark_edge;
              end else if (cycle - mark_edge != latency_first) begin
                fail($sformatf("weight-set latency %0d differs from %0d", cycle - mark_edge, latency_first));
              end
              latency_count++;
            end
          end
        end else if (wt_delay !== set_delay) begin
          fail("wt_delay changed inside a set");
        end
        if (wt_ready) begin
          offer_held = 1'b0;
          if (weight_pointer >= weight_count) begin
            fail($sformatf("unexpected weight, index %0d", wt_index));
          end else begin
            expected_weight = weight_memory[weight_pointer];
            if ({wt_delay, 3'b0, wt_last, 3'b0, wt_index, wt_data} !== expected_weight) begin
              fail($sformatf("weight %0d of set %0d: got delay %h last %0d index %0d data %h, expected %h",
                             weight_pointer % 32, weight_pointer / 32, wt_delay, wt_last, wt_index, wt_data,
                             expected_weight));
            end
            weight_pointer++;
          end
          if (wt_last) begin
            in_set = 1'b0;
            sets_received++;
          end
        end else begin
          offer_held = 1'b1;
          held_data = wt_data;
          held_index = wt_index;
          held_last = wt_last;
        end
      end else if (offer_held) begin
        fail("wt_valid withdrawn before its transfer");
        offer_held = 1'b0;
      end
    end else begin
      offer_held = 1'b0;
    end
  end

  // an offer held across a core reset is lost with the buffer, and so are the weights of its set
  always @(negedge rst_n) begin
    if (checking && in_set) begin
      weight_pointer = (weight_pointer / 32 + 1) * 32;
      sets_received++;
    end
    offer_held = 1'b0;
    in_set = 1'b0;
  end

  // AXI4-Lite monitor, which samples just after the master drives, so a handshake seen here happens at the next
  // rising edge of axi_clk
  int aw_handshakes;
  int w_handshakes;
  int b_handshakes;
  int ar_handshakes;
  int r_handshakes;
  bit b_waiting;
  bit r_waiting;
  logic [1:0] b_held_resp;
  logic [1:0] r_held_resp;
  logic [31:0] r_held_data;
  bit write_core_reset;
  bit read_core_reset;

  always @(negedge clk) begin
    if (axi_clk === 1'b0) begin
      #(period_ns * 0.1);
      if (!axi_rst_n) begin
        aw_handshakes = 0;
        w_handshakes = 0;
        b_handshakes = 0;
        ar_handshakes = 0;
        r_handshakes = 0;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end else if (checking) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
          fail("AXI handshake output is unknown");
        end
        if (b_waiting && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held_resp)) begin
          fail("BVALID or BRESP changed before the B handshake");
        end
        if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data)) begin
          fail("RVALID, RRESP or RDATA changed before the R handshake");
        end
        b_waiting = 1'b0;
        if (s_axi_bvalid && (b_handshakes >= aw_handshakes || b_handshakes >= w_handshakes)) begin
          fail("BVALID without an outstanding write");
        end
        if (s_axi_rvalid && r_handshakes >= ar_handshakes) begin
          fail("RVALID without an outstanding read");
        end
        if (s_axi_bvalid) begin
          if (s_axi_bready) begin
            if (s_axi_bresp == RESP_SLVERR && !write_core_reset) begin
              fail("SLVERR on a write that no core reset met");
            end else if (s_axi_bresp != RESP_OKAY && s_axi_bresp != RESP_SLVERR) begin
              fail($sformatf("BRESP %b", s_axi_bresp));
            end
            if (s_axi_bresp == RESP_SLVERR) begin
              error_responses++;
            end
            b_handshakes++;
          end else begin
            b_waiting = 1'b1;
            b_held_resp = s_axi_bresp;
          end
        end
        r_waiting = 1'b0;
        if (s_axi_rvalid) begin
          if (s_axi_rready) begin
            if (s_axi_rresp == RESP_SLVERR && !read_core_reset) begin
              fail("SLVERR on a read that no core reset met");
            end else if (s_axi_rresp != RESP_OKAY && s_axi_rresp != RESP_SLVERR) begin
              fail($sformatf("RRESP %b", s_axi_rresp));
            end
            if (s_axi_rresp == RESP_SLVERR) begin
              error_responses++;
              if (s_axi_rdata !== 32'h0) begin
                fail($sformatf("RDATA %h with SLVERR", s_axi_rdata));
              end
            end
            r_handshakes++;
          end else begin
            r_waiting = 1'b1;
            r_held_resp = s_axi_rresp;
            r_held_data = s_axi_rdata;
          end
        end
        if (s_axi_awvalid && s_axi_awready) begin
          if (aw_handshakes == b_handshakes && w_handshakes == b_handshakes) begin
            write_core_reset = !rst_n;
          end
          aw_handshakes++;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          if (w_handshakes == b_handshakes && aw_handshakes == b_handshakes) begin
            write_core_reset = !rst_n;
          end else begin
            write_core_reset = write_core_reset || !rst_n;
          end
          if (!rst_n) begin
            core_reset_requests++;
          end
          w_handshakes++;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          read_core_reset = !rst_n;
          if (!rst_n) begin
            core_reset_requests++;
          end
          ar_handshakes++;
        end
      end
    end
  end

  // a core reset that meets an outstanding request permits its SLVERR
  always @(posedge clk or negedge clk) begin
    if (!rst_n) begin
      if (aw_handshakes != b_handshakes || w_handshakes != b_handshakes) begin
        write_core_reset = 1'b1;
      end
      if (ar_handshakes != r_handshakes) begin
        read_core_reset = 1'b1;
      end
    end
  end

  // reset lengths in clk cycles, and the axi_clk edges at which a READY may still be high after rst_n falls,
  // since the slave learns of a core reset through a synchronizer
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CORE_RESET_READY_EDGES = 3;

  bit reset_check;
  int core_reset_edges;
  int core_reset_requests;
  int error_responses;

  function automatic logic [4:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  endfunction

  // every READY and VALID low throughout an AXI reset
  always @(posedge clk or negedge clk) begin
    if (reset_check && !axi_rst_n && axi_outputs() !== 5'b0) begin
      fail($sformatf("AXI output high in the AXI reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  end

  // axi_clk just after the last rise of rst_n: low when the first clk edge that takes the release is an axi_clk
  // edge (phase 0), high when that edge falls between two (phase 1)
  logic core_release_axi_clk;

  always @(posedge rst_n) begin
    core_release_axi_clk = axi_clk;
  end

  // READYs closed from the edge after the last permitted one until rst_n rises
  always @(negedge rst_n) begin
    core_reset_edges = 0;
  end

  always @(posedge axi_clk) begin
    if (!rst_n) begin
      core_reset_edges++;
    end
  end

  always @(negedge clk) begin
    if (axi_clk === 1'b0) begin
      #(period_ns * 0.1);
      if (reset_check && axi_rst_n && !rst_n && core_reset_edges >= CORE_RESET_READY_EDGES &&
          {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000) begin
        fail($sformatf("READY high at axi_clk edge %0d of a core reset (awready %b wready %b arready %b)",
                       core_reset_edges + 1, s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
  end

  // AXI4-Lite master
  always @(negedge axi_rst_n) begin
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
  end

  // lead > 0 presents W that many axi_clk cycles ahead of AW, and lead < 0 presents AW ahead of W
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int lead, output logic [1:0] response, output bit completed,
                           output longint accepted);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit address_shown;
    bit data_shown;
    bit response_now;
    bit ready_next;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    address_now = 1'b0;
    data_now = 1'b0;
    address_shown = 1'b0;
    data_shown = 1'b0;
    response_now = 1'b0;
    completed = 1'b0;
    response = 2'bxx;
    accepted = -1;
    waited = 0;
    axi_tick();
    while (!axi_rst_n) begin
      axi_tick();
    end
    forever begin
      if (!axi_rst_n) begin
        return;
      end
      if (address_now != data_now && !address_done && !data_done) begin
        fail($sformatf("write of %h: AW and W handshakes at different axi_clk edges", address));
      end
      address_done = address_done || address_now;
      data_done = data_done || data_now;
      if (response_now) begin
        completed = 1'b1;
        s_axi_bready <= 1'b0;
        return;
      end

      // the slave takes AW and W together, so no READY rises after an edge at which one of them waited alone
      if ((!address_shown || !data_shown) && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1)) begin
        fail($sformatf("write of %h: READY high after an edge with %0s valid alone", address,
                       address_shown ? "AW" : data_shown ? "W" : "neither"));
      end
      ready_next = address_done && data_done && !chance(25);
      address_shown = waited >= lead;
      data_shown = waited >= -lead;
      s_axi_awvalid <= !address_done && address_shown;
      s_axi_awaddr <= address;
      s_axi_awprot <= 3'b000;
      s_axi_wvalid <= !data_done && data_shown;
      s_axi_wdata <= data;
      s_axi_wstrb <= strobe;
      s_axi_bready <= ready_next;
      address_now = !address_done && address_shown && s_axi_awready === 1'b1;
      data_now = !data_done && data_shown && s_axi_wready === 1'b1;

      // READY and VALID seen here hold until the next axi_clk edge, so the handshake is certain
      if ((address_done || address_now) && (data_done || data_now) && accepted < 0) begin
        accepted = cycle;
      end
      response_now = ready_next && s_axi_bvalid === 1'b1;
      if (response_now) begin
        response = s_axi_bresp;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write of %h got no response", address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        return;
      end
      axi_tick();
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, output longint accepted);
    bit address_done;
    bit address_now;
    bit response_now;
    bit ready_next;
    int waited;
    address_done = 1'b0;
    address_now = 1'b0;
    response_now = 1'b0;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    accepted = -1;
    waited = 0;
    axi_tick();
    while (!axi_rst_n) begin
      axi_tick();
    end
    forever begin
      if (!axi_rst_n) begin
        return;
      end
      if (address_now) begin
        address_done = 1'b1;
      end
      if (response_now) begin
        completed = 1'b1;
        s_axi_rready <= 1'b0;
        return;
      end
      ready_next = address_done && !chance(25);
      s_axi_arvalid <= !address_done;
      s_axi_araddr <= address;
      s_axi_arprot <= 3'b000;
      s_axi_rready <= ready_next;
      address_now = !address_done && s_axi_arready === 1'b1;
      if (address_now) begin
        accepted = cycle;
      end
      response_now = ready_next && s_axi_rvalid === 1'b1;
      if (response_now) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h got no response", address));
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        return;
      end
      axi_tick();
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;
    longint accepted;
    axi_write(address, data, 4'hF, 0, response, completed, accepted);
    if (!completed || response !== RESP_OKAY) begin
      fail($sformatf("write of %h to %h: response %b", data, address, response));
    end
  endtask

  task automatic register_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                       input int lead);
    logic [1:0] response;
    bit completed;
    longint accepted;
    axi_write(address, data, strobe, lead, response, completed, accepted);
    if (!completed || response !== RESP_OKAY) begin
      fail($sformatf("write of %h to %h with strobes %b: response %b", data, address, strobe, response));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    longint accepted;
    axi_read(address, data, response, completed, accepted);
    if (!completed || response !== RESP_OKAY) begin
      fail($sformatf("read of %h: response %b", address, response));
    end
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic check_balanced(input string where);
    if (aw_handshakes != w_handshakes || b_handshakes != aw_handshakes || r_handshakes != ar_handshakes) begin
      fail($sformatf("%s: AW %0d W %0d B %0d AR %0d R %0d handshakes", where, aw_handshakes, w_handshakes,
                     b_handshakes, ar_handshakes, r_handshakes));
    end
  endtask

  // resets, asserted and released between clock edges as an asynchronous source would
  task automatic assert_resets(input int which);
    logic [4:0] previous_outputs;
    @(posedge clk);
    #(period_ns * 0.3);
    previous_outputs = axi_outputs();
    if ((which & RESET_CORE) != 0) begin
      rst_n = 1'b0;
    end
    if ((which & RESET_AXI) != 0) begin
      axi_rst_n = 1'b0;
    end

    // no axi_clk edge falls in this window, so any change of an AXI output in it is asynchronous
    #(period_ns * 0.05);
    if ((which & RESET_AXI) != 0) begin
      if (axi_outputs() !== 5'b0) begin
        fail($sformatf("AXI outputs %b not low at once when axi_rst_n falls", axi_outputs()));
      end
    end else if (axi_rst_n && axi_outputs() !== previous_outputs) begin
      fail($sformatf("AXI outputs changed from %b to %b when rst_n fell, with no axi_clk edge", previous_outputs,
                     axi_outputs()));
    end
  endtask

  // each reset is released after its own minimum length
  task automatic release_resets(input int which, output realtime released);
    repeat (AXI_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    if ((which & RESET_AXI) != 0) begin
      axi_rst_n = 1'b1;
    end
    if ((which & RESET_CORE) != 0) begin
      repeat (CORE_RESET_CYCLES - AXI_RESET_CYCLES) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
    end
    released = $realtime;
  endtask

  // a reset of minimum length offset clk cycles after a request is presented (or ahead of it, when offset is
  // negative), then a request in the first cycle after it
  task automatic reset_in_transfer(input int which, input bit write_first, input int offset,
                                   input logic [11:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                   input logic [31:0] reset_value, input bit check_value);
    logic [1:0] first_response;
    logic [1:0] second_response;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] readback;
    bit first_done;
    bit second_done;
    bit core;
    longint first_accepted;
    longint second_accepted;
    longint released_cycle;
    realtime released;
    first_done = 1'b0;
    second_done = 1'b0;
    first_accepted = -1;
    core = (which & RESET_CORE) != 0;
    fork
      begin
        if (offset < 0) begin
          axi_tick();
          @(posedge axi_clk);
          repeat (-offset) @(posedge clk);
        end
        if (write_first) begin
          axi_write(address, data, 4'hF, 0, first_response, first_done, first_accepted);
        end else begin
          axi_read(address, first_data, first_response, first_done, first_accepted);
        end
      end
      begin
        axi_tick();
        @(posedge axi_clk);
        if (offset > 0) begin
          repeat (offset) @(posedge clk);
        end
        assert_resets(which);
        release_resets(which, released);
        released_cycle = cycle;
        if (write_first) begin
          axi_read(ADDR_ID, second_data, second_response, second_done, second_accepted);
          if (!second_done || second_response !== RESP_OKAY || second_data !== ID_VALUE) begin
            fail($sformatf("first-cycle read after reset %0d: done %0d response %b data %h", which, second_done,
                           second_response, second_data));
          end
        end else begin
          axi_write(address, data, 4'hF, 0, second_response, second_done, second_accepted);
          if (!second_done || second_response !== RESP_OKAY) begin
            fail($sformatf("first-cycle write after reset %0d: done %0d response %b", which, second_done,
                           second_response));
          end
        end
      end
    join

    // the interrupted request
    if (core && (which & RESET_AXI) == 0 && !first_done) begin
      fail($sformatf("request in transfer at offset %0d lost its response in a core reset", offset));
    end
    if (first_done && first_accepted >= released_cycle && first_response !== RESP_OKAY) begin
      fail($sformatf("request accepted after reset %0d answered %b", which, first_response));
    end
    if (first_done && !write_first && first_response === RESP_OKAY) begin
      if (first_accepted < released_cycle && first_data !== old_value) begin
        fail($sformatf("read across reset %0d returned %h, expected the value %h from before it", which,
                       first_data, old_value));
      end

      // the write in the first cycle after the reset may meet this read
      if (first_accepted >= released_cycle && first_data !== old_value && first_data !== data) begin
        fail($sformatf("read after reset %0d returned %h", which, first_data));
      end
    end
    repeat (4) axi_tick();
    check_balanced($sformatf("reset %0d offset %0d", which, offset));
    if (!check_value) begin
      return;
    end

    // the register after the reset
    register_read(address, readback);
    if (!write_first) begin
      if (readback !== data) begin
        fail($sformatf("write in the first cycle after reset %0d reads back %h", which, readback));
      end
    end else if (first_done && first_accepted >= released_cycle) begin
      if (readback !== data) begin
        fail($sformatf("write accepted after reset %0d reads back %h", which, readback));
      end
    end else if (core) begin
      if (readback !== reset_value) begin
        fail($sformatf("write accepted before the end of core reset reads back %h, expected the reset value %h",
                       readback, reset_value));
      end
    end else if (first_done) begin
      if (readback !== data) begin
        fail($sformatf("write answered across an AXI reset reads back %h", readback));
      end
    end else if (first_accepted >= 0) begin
      if (readback !== old_value && readback !== data) begin
        fail($sformatf("register after a write lost in an AXI reset reads %h", readback));
      end
    end else if (readback !== old_value) begin
      fail($sformatf("register after a write refused in an AXI reset reads %h", readback));
    end
  endtask

  task automatic reset_matrix();
    logic [31:0] value;
    logic [31:0] hysteresis;
    int which;
    hysteresis = 32'd9;
    value = 32'd32;
    for (int group = 0; group < 3; group++) begin
      which = (group == 0) ? RESET_AXI : (group == 1) ? RESET_CORE : (RESET_CORE | RESET_AXI);
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = -6; offset < 12; offset++) begin
          logic [31:0] data;
          data = 32'((next_random() % 60) + 1);
          while (data == value || data == 32'd32) begin
            data = data % 60 + 1;
          end
          reset_in_transfer(which, kind == 0, offset, ADDR_REF_SCALE, data, value, 32'd32, 1'b1);
          register_write(ADDR_REF_SCALE, data);
          value = data;
          if ((which & RESET_CORE) != 0) begin
            hysteresis = 32'd2;
          end
          register_check(ADDR_HYSTERESIS, hysteresis, 32'hFFFFFFFF);
          register_check(ADDR_REF_SCALE, value, 32'hFFFFFFFF);
        end
      end
      $display("resets %s in every cycle of a transfer: %0d requests taken after rst_n fell, %0d SLVERR, %0d errors",
               (which == RESET_AXI) ? "axi_rst_n" : (which == RESET_CORE) ? "rst_n" : "both",
               core_reset_requests, error_responses, errors);
    end
    if (burst_active) begin
      fail("reset matrix with symbols running");
    end

    // leave every register at its reset value
    begin
      realtime released;
      assert_resets(RESET_CORE | RESET_AXI);
      release_resets(RESET_CORE | RESET_AXI, released);
      repeat (8) axi_tick();
    end
  endtask

  // commands
  task automatic wait_sets(input int count);
    longint waited;
    waited = 0;
    while (sets_received < count) begin
      idle_cycles(1);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("waited for weight set %0d, %0d received", count, sets_received));
        return;
      end
    end
  endtask

  longint measure_cycle;
  logic [31:0] measure_updates;

  task automatic measure(input bit finish);
    logic [1:0] response;
    logic [31:0] data;
    bit completed;
    longint accepted;
    longint cycles;
    longint updates;
    axi_read(ADDR_UPDATES, data, response, completed, accepted);
    if (!completed || response !== RESP_OKAY) begin
      fail("UPDATES read for the measurement failed");
      return;
    end
    if (!finish) begin
      measure_cycle = accepted;
      measure_updates = data;
      return;
    end
    cycles = accepted - measure_cycle;
    updates = longint'(32'(data - measure_updates));
    if (updates <= 0) begin
      fail("no live update in the measured window");
      return;
    end
    $display("measured %0d live updates in %0d cycles", updates, cycles);
    $display("FIGURE update_cycles %0d", (cycles + updates / 2) / updates);
  endtask

  task automatic stall_check(input int hold);
    int waited;
    waited = 0;
    while (!(wt_valid === 1'b1)) begin
      idle_cycles(1);
      waited++;
      if (waited > 20000) begin
        fail("no weight offered for the stall check");
        return;
      end
    end
    for (int n = 0; n < hold; n++) begin
      idle_cycles(1);
      if (wt_valid !== 1'b1) begin
        fail("weight offer dropped while wt_ready is low");
        return;
      end
    end
  endtask

  // LAG_RANGE flags against their clearing write. An offset is the clk cycle at which a sweep's last symbol is
  // driven less the one at which a request's handshake is seen, so a later request has a smaller offset. Reads
  // and writes pass the same handshake to the register file, so a write at the offset of the last read that
  // still misses the new flag is served in the cycle in which the flag is set.
  int race_seen_offset;
  int race_missed_offset;
  bit race_seen_known;
  bit race_missed_known;
  longint race_read_delay;
  longint race_write_delay;
  bit race_read_timed;
  bit race_write_timed;
  int race_probes;
  int race_attempts;
  int race_hits;

  function automatic logic [31:0] flag_bits(input logic [3:0] entries);
    return {20'b0, entries, 4'b0, |entries, 3'b0};
  endfunction

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      tick();
    end
  endtask

  // the first negedge at or after target with axi_clk low, from which a request task presents two cycles later
  function automatic longint aligned_cycle(input longint target);
    longint base;
    base = (axi_clk === 1'b0) ? cycle : cycle + 1;
    return target + ((target - base) & 1);
  endfunction

  // idle symbols up to the given negedge, the sweep's last symbol there, then the symbols after it
  task automatic last_symbol_at(input longint drive, input int after_count);
    logic [67:0] word;
    while (cycle < drive) begin
      tick();
      if (cycle < drive) begin
        drive_idle_symbol();
      end
    end
    if (symbol_pointer >= symbol_count) begin
      fail("symbol file exhausted");
      return;
    end
    word = symbol_memory[symbol_pointer];
    symbol_pointer++;
    drive_symbol(word);
    send_symbols(after_count, 0, 1'b0);
  endtask

  task automatic race_note(input int offset, input bit seen);
    if (seen) begin
      if (race_missed_known && offset >= race_missed_offset) begin
        fail($sformatf("read at offset %0d returned the new LAG_RANGE flag, which one at %0d missed", offset,
                       race_missed_offset));
      end
      if (!race_seen_known || offset > race_seen_offset) begin
        race_seen_offset = offset;
      end
      race_seen_known = 1'b1;
    end else begin
      if (race_seen_known && offset <= race_seen_offset) begin
        fail($sformatf("read at offset %0d missed the new LAG_RANGE flag, which one at %0d returned", offset,
                       race_seen_offset));
      end
      if (!race_missed_known || offset < race_missed_offset) begin
        race_missed_offset = offset;
      end
      race_missed_known = 1'b1;
    end
  endtask

  task automatic race_read_seen(input logic [31:0] data, input logic [3:0] raised, output bit seen);
    if ((data[11:8] & raised) != 4'b0 && (data[11:8] & raised) != raised) begin
      fail($sformatf("STATUS %h holds only some of the flags %b of one sweep", data, raised));
    end
    if (data[3] !== |data[11:8]) begin
      fail($sformatf("STATUS %h: bit 3 is not the OR of bits 11:8", data));
    end
    seen = (data[11:8] & raised) == raised;
  endtask

  task automatic race_timed_read(input longint start, output logic [31:0] data, output longint accepted);
    logic [1:0] response;
    bit completed;
    wait_cycle(start);
    axi_read(ADDR_STATUS, data, response, completed, accepted);
    if (!completed || response !== RESP_OKAY) begin
      fail($sformatf("STATUS read for the LAG_RANGE race: response %b", response));
    end
  endtask

  task automatic race_timed_clear(input longint start, output longint accepted);
    logic [1:0] response;
    bit completed;
    wait_cycle(start);
    axi_write(ADDR_STATUS, 32'h0000_0008, 4'hF, 0, response, completed, accepted);
    if (!completed || response !== RESP_OKAY) begin
      fail($sformatf("STATUS clear for the LAG_RANGE race: response %b", response));
    end
  endtask

  task automatic lag_race(input int role, input int leading, input int trailing, input logic [3:0] raised,
                          input logic [3:0] held);
    logic [31:0] data;
    longint accepted;
    longint start;
    longint drive;
    int target;
    int offset;
    int nearest;
    bit seen;
    string place;
    if (role == RACE_REPORT) begin
      $display("LAG_RANGE race: reads returned the new flag up to offset %0d and missed it from %0d; the clearing write met the flag's cycle in %0d of %0d attempts",
               race_seen_offset, race_missed_offset, race_hits, race_attempts);
      if (race_hits == 0) begin
        fail("the clearing write of STATUS never met the cycle in which a sweep set a LAG_RANGE flag");
      end
      return;
    end

    // the sweep up to its last symbol, with the flags cleared on the way (calibration) or checked (attempt)
    fork
      send_symbols(leading - 1, 0, 1'b0);
      begin
        wait_cycle(cycle + leading / 4);
        if (role == RACE_CALIBRATE) begin
          start = aligned_cycle(cycle + 2);
          race_timed_clear(start, accepted);
          race_write_delay = accepted - start;
          race_write_timed = 1'b1;
          register_check(ADDR_STATUS, flag_bits(4'b0), flag_bits(4'hF));
        end else begin
          register_check(ADDR_STATUS, flag_bits(held), flag_bits(4'hF));
        end
      end
    join

    if (role == RACE_CALIBRATE && !(race_read_timed && race_seen_known && race_missed_known)) begin
      // no estimate yet: reads back to back from before the last symbol until well after it
      start = aligned_cycle(cycle + 2);
      drive = start + 40;
      fork
        last_symbol_at(drive, trailing);
        begin
          race_timed_read(start, data, accepted);
          race_read_delay = accepted - start;
          race_read_timed = 1'b1;
          race_read_seen(data, raised, seen);
          race_note(int'(drive - accepted), seen);
          while (cycle < drive + 300) begin
            race_timed_read(cycle, data, accepted);
            race_read_seen(data, raised, seen);
            race_note(int'(drive - accepted), seen);
          end
        end
      join
      if (!race_seen_known || !race_missed_known) begin
        fail($sformatf("no read before and after the LAG_RANGE flag rose (seen %0d, missed %0d)", race_seen_known,
                       race_missed_known));
      end
    end else if (role == RACE_CALIBRATE) begin
      // one read per sweep halves the interval, then reads on either side of the boundary confirm it
      if (race_missed_offset - race_seen_offset > 1) begin
        target = race_seen_offset + (race_missed_offset - race_seen_offset) / 2;
      end else if (race_probes % 2 == 0) begin
        target = race_missed_offset;
      end else begin
        target = race_seen_offset;
      end
      race_probes++;
      start = aligned_cycle(cycle + 2 + ((target + race_read_delay < 0) ? -(target + race_read_delay) : 0));
      drive = start + race_read_delay + target;
      fork
        last_symbol_at(drive, trailing);
        race_timed_read(start, data, accepted);
      join
      offset = int'(drive - accepted);
      if (offset != target) begin
        fail($sformatf("probe read at offset %0d instead of %0d", offset, target));
      end
      race_read_seen(data, raised, seen);
      race_note(offset, seen);
    end else begin
      // attempts once the boundary is found: one cycle early, one cycle late, then in the flag's own cycle
      if (!(race_seen_known && race_missed_known && race_missed_offset == race_seen_offset + 1 && race_write_timed &&
            race_read_timed)) begin
        fail($sformatf("LAG_RANGE race attempt without a known flag cycle (seen %0d at %0d, missed %0d at %0d)",
                       race_seen_known, race_seen_offset, race_missed_known, race_missed_offset));
        last_symbol_at(cycle + 1, trailing);
        return;
      end
      nearest = race_missed_offset;
      target = (race_attempts == 0) ? nearest + 1 : (race_attempts == 1) ? nearest - 1 : nearest;
      race_attempts++;
      start = aligned_cycle(cycle + 2 + ((target + race_write_delay < 0) ? -(target + race_write_delay) : 0));
      drive = start + race_write_delay + target;
      fork
        last_symbol_at(drive, trailing);
        race_timed_clear(start, accepted);
      join
      offset = int'(drive - accepted);
      register_read(ADDR_STATUS, data);
      if (offset != target) begin
        fail($sformatf("clearing write at offset %0d instead of %0d", offset, target));
      end else if (offset >= nearest && (data & flag_bits(4'hF)) !== flag_bits(raised)) begin
        fail($sformatf("clearing write at offset %0d (flag cycle %0d): STATUS %h, expected flags %b kept and %b cleared",
                       offset, nearest, data, raised, held & ~raised));
      end else if (offset < nearest && (data & flag_bits(4'hF)) !== flag_bits(4'b0)) begin
        fail($sformatf("clearing write at offset %0d, after the flag cycle %0d: STATUS %h, expected no flag", offset,
                       nearest, data));
      end
      if (offset == nearest) begin
        race_hits++;
      end
      if (offset == nearest) begin
        place = "in";
      end else if (offset > nearest) begin
        place = "one cycle ahead of";
      end else begin
        place = "one cycle after";
      end
      $display("LAG_RANGE race: clearing write at offset %0d, %0s the flag's cycle: STATUS %h", offset, place, data);
      return;
    end

    // the sweep raised exactly its flags
    register_check(ADDR_STATUS, flag_bits(raised), flag_bits(4'hF));
  endtask

  // WT_DONE and WT_SETS against the end of a set. The receiver holds the last weight and takes it at the edge
  // after the negedge with cycle = transfer, and an access is aimed so that its handshake lies offset clk cycles
  // after that edge (ahead of it when negative). Both edges are counted as the AXI master counts its accepted
  // cycle. The same access, made just before while the weight is held, gives the delay from the start of a
  // request to its handshake.
  function automatic string edge_name(input int role);
    return (role == EDGE_STATUS) ? "STATUS read" : (role == EDGE_SETS) ? "WT_SETS read" : "WT_DONE clear";
  endfunction

  function automatic logic [31:0] edge_expected(input int role, input bit after, input logic [15:0] sets_before,
                                                input bit done_before);
    if (role == EDGE_SETS) begin
      return after ? 32'(sets_before + 16'd1) : 32'(sets_before);
    end
    return after ? STATUS_WT_DONE : (STATUS_WT_PENDING | (done_before ? STATUS_WT_DONE : 32'h0));
  endfunction

  task automatic wait_held(input logic [4:0] index, output bit found);
    int waited;
    waited = 0;
    found = 1'b0;
    if (ready_mode != READY_HOLD || hold_index !== index) begin
      fail($sformatf("wait for held weight %0d while wt_ready does not hold it", index));
      return;
    end
    while (!(offer_held && held_index == index)) begin
      idle_cycles(1);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("no weight %0d held, %0d sets received", index, sets_received));
        return;
      end
    end
    found = 1'b1;
  endtask

  task automatic edge_access(input int role, input longint start, input logic [31:0] value,
                             output logic [31:0] data, output longint accepted);
    logic [1:0] response;
    bit completed;
    wait_cycle(start);
    data = '0;
    if (role == EDGE_CLEAR) begin
      axi_write(ADDR_STATUS, value, 4'hF, 0, response, completed, accepted);
    end else begin
      axi_read((role == EDGE_SETS) ? ADDR_WT_SETS : ADDR_STATUS, data, response, completed, accepted);
    end
    if (!completed || response !== RESP_OKAY) begin
      fail($sformatf("%0s at the end of a set: response %b", edge_name(role), response));
    end
  endtask

  task automatic set_edge(input int role, input int offset, input int hold, input logic [15:0] sets_before,
                          input bit done_before);
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] expected;
    longint accepted;
    longint start;
    longint delay;
    longint handshake;
    longint transfer;
    int received;
    int waited;
    bit found;
    received = sets_received;
    mask = (role == EDGE_SETS) ? 32'hFFFF_FFFF : (STATUS_WT_PENDING | STATUS_WT_DONE);
    wait_held(5'd31, found);
    if (!found) begin
      return;
    end
    idle_cycles(hold);

    // the held last weight changes nothing yet (a clear writes 0 here, which clears nothing)
    start = aligned_cycle(cycle + 2);
    edge_access(role, start, 32'h0, data, accepted);
    delay = accepted - start;
    expected = edge_expected(role, 1'b0, sets_before, done_before);
    if (role != EDGE_CLEAR && (data & mask) !== expected) begin
      fail($sformatf("%0s with the last weight held: %h, expected %h (mask %h)", edge_name(role), data, expected,
                     mask));
    end

    // the aimed access
    start = aligned_cycle(cycle + 8);
    handshake = start + delay;
    transfer = handshake - offset;
    release_cycle = transfer;
    release_armed = 1'b1;
    edge_access(role, start, STATUS_WT_DONE, data, accepted);
    waited = 0;
    while (sets_received == received) begin
      idle_cycles(1);
      waited++;
      if (waited > 1000) begin
        fail("the held last weight was not taken");
        release_armed = 1'b0;
        return;
      end
    end
    if (accepted != handshake || held_taken_cycle != transfer) begin
      fail($sformatf("%0s %0d cycles after the last transfer instead of %0d", edge_name(role),
                     accepted - held_taken_cycle, offset));
      return;
    end
    if (role == EDGE_CLEAR) begin
      register_read(ADDR_STATUS, data);
      mask = STATUS_WT_DONE;
      expected = (offset <= 0) ? STATUS_WT_DONE : 32'h0;
    end else begin
      expected = edge_expected(role, offset >= 0, sets_before, done_before);
    end
    if (role == EDGE_STATUS && offset >= 0 && data[2] === 1'b0 && data[5] === 1'b0) begin
      fail($sformatf("STATUS read %0d cycles after the last transfer: %h, %0s", offset, data,
                     "WT_PENDING = 0 and WT_DONE = 0 after a completed set"));
    end else if ((data & mask) !== expected) begin
      fail($sformatf("%0s %0d cycles after the last transfer: %0s %h, expected %h (mask %h)", edge_name(role), offset,
                     (role == EDGE_CLEAR) ? "STATUS then reads" : "read", data, expected, mask));
    end
    $display("set end: %0s %0d cycles after the last transfer, %0s %h", edge_name(role), offset,
             (role == EDGE_CLEAR) ? "then STATUS" : "read", data);
  endtask

  // A core reset while a set is in the buffer: held at weight hold_index, or with the last weight taken at clk
  // edge 1 or 2 of the reset, edge 2 being the east zone's reset edge. rst_n falls just after clk edge fall,
  // which is an axi_clk edge, so axi_clk edge j of the reset is clk edge fall + 2j. One read of STATUS or WT_SETS
  // is aimed at axi_clk edge window and must be answered before the register file takes its reset, and STATUS
  // and WT_SETS are read in the first cycle after the reset.
  task automatic reset_in_set(input int kind, input int role, input int window, input logic [15:0] sets_expected,
                              input bit done_expected);
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] status_after;
    logic [31:0] sets_after;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [11:0] address;
    logic [11:0] first_address;
    logic [11:0] second_address;
    logic [1:0] response;
    logic [1:0] first_response;
    logic [1:0] second_response;
    bit completed;
    bit first_done;
    bit second_done;
    bit found;
    bit before_offer;
    bit filling;
    longint accepted;
    longint first_accepted;
    longint second_accepted;
    longint start;
    longint delay;
    longint fall;
    longint handshake;
    realtime released;
    address = (role == EDGE_SETS) ? ADDR_WT_SETS : ADDR_STATUS;
    first_address = (role == EDGE_SETS) ? ADDR_STATUS : ADDR_WT_SETS;
    second_address = address;
    mask = (role == EDGE_SETS) ? 32'hFFFF_FFFF : STATUS_WT_DONE;
    expected = (role == EDGE_SETS) ? 32'(sets_expected) : (done_expected ? STATUS_WT_DONE : 32'h0);

    // a reset in the flush of a set, or while its weights fill the buffer, comes before any weight is offered
    filling = kind == RESET_FILLING;
    before_offer = kind == RESET_IN_FLUSH || filling;
    if (before_offer) begin
      // from here on as a held set, of which no weight is taken
      kind = RESET_HELD;
      found = wt_valid === 1'b0 && !in_set;
      if (!found) begin
        fail("weight offered before a core reset aimed ahead of the first weight");
      end else begin
        $display("core reset %0s, with no weight offered",
                 filling ? "while the buffer is filled" : "in the flush of a set");
      end
    end else begin
      wait_held(hold_index, found);
    end
    if (!found) begin
      return;
    end

    start = aligned_cycle(cycle + 2);
    wait_cycle(start);
    axi_read(address, data, response, completed, accepted);
    delay = accepted - start;
    fall = aligned_cycle(cycle + 24) + 1;
    handshake = fall + 2 * window - 1;
    start = handshake - delay;
    if (!completed || start != aligned_cycle(start)) begin
      fail($sformatf("no read can be aimed at axi_clk edge %0d of a core reset (delay %0d)", window, delay));
      return;
    end
    if (kind != RESET_HELD) begin
      release_cycle = fall + kind - 1;
      release_armed = 1'b1;
    end
    fork
      begin
        wait_cycle(fall - 1);
        assert_resets(RESET_CORE);
        release_resets(RESET_CORE, released);
        axi_read(first_address, first_data, first_response, first_done, first_accepted);
        axi_read(second_address, second_data, second_response, second_done, second_accepted);
      end
      begin
        wait_cycle(start);
        axi_read(address, data, response, completed, accepted);
      end
    join
    release_armed = 1'b0;

    // the weights of a set lost while they filled the buffer stand in the file
    if (filling) begin
      weight_pointer = (weight_pointer / 32 + 1) * 32;
      sets_received++;
    end

    if (kind != RESET_HELD && held_taken_cycle != fall + kind - 1) begin
      fail($sformatf("last weight not taken at clk edge %0d of the core reset", kind));
    end
    if (!completed || response !== RESP_OKAY || accepted != handshake) begin
      fail($sformatf("read of %h in a core reset: response %b at axi_clk edge %0d, expected OKAY at edge %0d",
                     address, response, (accepted - fall + 1) / 2, window));
    end else if ((data & mask) !== expected) begin
      fail($sformatf("read of %h at axi_clk edge %0d of a core reset: %h, expected %h (mask %h)", address, window,
                     data, expected, mask));
    end
    status_after = (first_address == ADDR_STATUS) ? first_data : second_data;
    sets_after = (first_address == ADDR_STATUS) ? second_data : first_data;
    if (!first_done || first_response !== RESP_OKAY || !second_done || second_response !== RESP_OKAY ||
        (status_after & (STATUS_WT_PENDING | STATUS_WT_DONE)) !== 32'h0 || sets_after !== 32'h0) begin
      fail($sformatf("reads of %h and %h in the first cycle after a core reset: %b %h, %b %h", first_address,
                     second_address, first_response, first_data, second_response, second_data));
    end
    $display("core reset in a set (%0s): read of %h at axi_clk edge %0d %h, after the reset %h and %h",
             (kind == RESET_HELD) ? "held" : (kind == RESET_LAST_EDGE_1) ? "last weight at edge 1" :
             "last weight at edge 2", address, window, data, first_data, second_data);
    repeat (4) axi_tick();
    check_balanced("core reset in a set");
  endtask

  task automatic run_commands();
    logic [95:0] command;
    logic [7:0] op;
    logic [23:0] x;
    logic [31:0] y;
    logic [31:0] z;
    for (int index = 1; index <= command_count + 1; index++) begin
      command = command_memory[index];
      op = command[95:88];
      x = command[87:64];
      y = command[63:32];
      z = command[31:0];
      case (op)
        OP_END: return;
        OP_SYMBOLS: send_symbols(int'(y), 0, 1'b0);
        OP_GAPPY: send_symbols(int'(y), int'(x), 1'b0);
        OP_RANDOM: send_symbols(int'(y), 0, 1'b1);
        OP_IDLE: idle_cycles(longint'(y));
        OP_WRITE: register_write(x[11:0], y);
        OP_READ: register_check(x[11:0], y, z);
        OP_WAIT_SETS: wait_sets(int'(y));
        OP_READY: begin
          ready_mode = int'(x[7:0]);
          hold_index = x[12:8];
          ready_low_percent = 100 - int'(y);
        end
        OP_ASYNC, OP_RANDOM_ASYNC: begin
          burst_count = int'(y);
          burst_random = (op == OP_RANDOM_ASYNC);
          burst_active = 1'b1;
          burst_request = 1'b1;
        end
        OP_SYNC: begin
          while (burst_active) begin
            tick();
          end
        end
        OP_WAIT_SYMBOL: begin
          while (symbol_pointer < int'(y)) begin
            tick();
          end
        end
        OP_MEASURE_BEGIN: measure(1'b0);
        OP_MEASURE_END: measure(1'b1);
        OP_AXI_RESET: begin
          realtime released;
          assert_resets(RESET_AXI);
          release_resets(RESET_AXI, released);
          register_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
        end
        OP_RESET_IN_WRITE: begin
          int which;
          which = int'(x[23:20]);
          reset_in_transfer(which, 1'b1, int'(z), x[11:0], y, y, y, 1'b0);
          if ((which & RESET_CORE) != 0) begin
            while (burst_active) begin
              tick();
            end
            idle_cycles(32);
          end
        end
        OP_RESET_MATRIX: reset_matrix();
        OP_LATENCY: latency_enabled = x[0];
        OP_STALL_CHECK: stall_check(int'(y));
        OP_WRITE_STROBE: register_write_strobe(x[11:0], y, x[15:12], int'($signed(x[23:16])));
        OP_LAG_RACE: lag_race(int'(x[7:0]), int'(z) + 1, int'(y) - int'(z) - 1, x[11:8], x[15:12]);
        OP_SET_EDGE: set_edge(int'(x[7:0]), int'($signed(x[15:8])), int'(z[31:16]), y[15:0], z[0]);
        OP_RESET_IN_SET: reset_in_set(int'(x[3:0]), int'(x[7:4]), int'(x[11:8]), y[15:0], z[0]);
        OP_CORE_PHASE: begin
          $display("core domain at phase %0d against axi_clk", core_release_axi_clk);
          if (core_release_axi_clk !== x[0]) begin
            fail($sformatf("core domain at phase %b against axi_clk, expected %0d", core_release_axi_clk, x[0]));
          end
        end
        default: fail($sformatf("unknown command %h at %0d", op, index));
      endcase
    end
    fail("command list has no end");
  endtask

  // The cases lie in the tree that holds the bench, so that a patched copy of the sources reads its own cases.
  function automatic string case_folder();
    string bench;
    string tail;
    bench = `__FILE__;
    tail = "tb/rls_top_tb.sv";
    if (bench.len() < tail.len() || bench.substr(bench.len() - tail.len(), bench.len() - 1) != tail) begin
      return "";
    end
    return {bench.substr(0, bench.len() - tail.len() - 1), "tests/cases/top/"};
  endfunction

  // main sequence
  initial begin
    logic [95:0] header;
    string path;
    string folder;
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    reset_check = 1'b0;
    core_reset_edges = 0;
    core_reset_requests = 0;
    error_responses = 0;
    burst_active = 1'b0;
    mark_pending = 1'b0;
    latency_enabled = 1'b0;
    latency_count = 0;
    race_seen_offset = 0;
    race_missed_offset = 0;
    race_seen_known = 1'b0;
    race_missed_known = 1'b0;
    race_read_delay = 0;
    race_write_delay = 0;
    race_read_timed = 1'b0;
    race_write_timed = 1'b0;
    race_probes = 0;
    race_attempts = 0;
    race_hits = 0;
    weight_pointer = 0;
    sets_received = 0;
    ready_mode = 0;
    ready_low_percent = 0;
    hold_index = 5'd31;
    release_armed = 1'b0;
    release_cycle = 0;
    held_taken_cycle = -1;
    symbol_pointer = 0;
    offer_held = 1'b0;
    in_set = 1'b0;
    held_data = '0;
    held_index = '0;
    held_last = 1'b0;
    set_delay = '0;
    latency_first = 0;
    measure_cycle = 0;
    measure_updates = 0;
    aw_handshakes = 0;
    w_handshakes = 0;
    b_handshakes = 0;
    ar_handshakes = 0;
    r_handshakes = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    b_held_resp = '0;
    r_held_resp = '0;
    r_held_data = '0;
    write_core_reset = 1'b0;
    read_core_reset = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    random_state = 32'h1234_5678;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
      end
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    for (int n = 0; n < COMMAND_CAPACITY; n++) begin
      command_memory[n] = '0;
    end
    folder = case_folder();
    if (folder == "") begin
      $display("ERROR: the bench %s does not lie in tb/ of a source tree", `__FILE__);
      $display("BENCH FAIL");
      $finish;
    end
    path = {folder, test_name, "_commands.hex"};
    $readmemh(path, command_memory);
    header = command_memory[0];
    command_count = int'(header[63:48]);
    weight_count = int'(header[47:32]);
    symbol_count = int'(header[31:0]);
    if (header[95:64] !== MAGIC || command_count + 2 > COMMAND_CAPACITY || symbol_count >= SYMBOL_CAPACITY ||
        weight_count >= WEIGHT_CAPACITY) begin
      $display("ERROR: %s is missing or malformed", path);
      $display("BENCH FAIL");
      $finish;
    end
    path = {folder, test_name, "_symbols.hex"};
    $readmemh(path, symbol_memory);
    if (symbol_memory[symbol_count] !== '1) begin
      $display("ERROR: %s does not end after %0d symbols", path, symbol_count);
      $display("BENCH FAIL");
      $finish;
    end
    path = {folder, test_name, "_weights.hex"};
    $readmemh(path, weight_memory);
    if (weight_memory[weight_count] !== '1) begin
      $display("ERROR: %s does not end after %0d weights", path, weight_count);
      $display("BENCH FAIL");
      $finish;
    end
    for (int n = 0; n < weight_count; n++) begin
      if (weight_memory[n][43:36] !== 8'(n % 32)) begin
        $display("ERROR: %s line %0d is not weight %0d", path, n + 1, n % 32);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $display("test %s: %0d commands, %0d symbols, %0d expected weight sets, clk %0.3f ns", test_name,
             command_count, symbol_count, weight_count / 32, period_ns);

    // random inputs ahead of the first reset, then both resets at their minimum lengths
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    wt_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = 12'h0;
    s_axi_awprot = 3'b000;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = 12'h0;
    s_axi_arprot = 3'b000;
    drive_idle_symbol();
    repeat (2) @(posedge clk);
    reset_check = 1'b1;
    repeat (AXI_RESET_CYCLES - 2) @(posedge clk);
    #(period_ns * 0.3);
    axi_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES - AXI_RESET_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    idle_cycles(28);

    run_commands();

    while (burst_active) begin
      tick();
    end
    idle_cycles(64);
    check_balanced("end of test");
    if (weight_pointer != weight_count) begin
      fail($sformatf("%0d of %0d expected weights received", weight_pointer, weight_count));
    end
    if (symbol_pointer != symbol_count) begin
      fail($sformatf("%0d of %0d symbols sent", symbol_pointer, symbol_count));
    end
    $display("test %s: %0d weight sets, %0d symbols, %0d cycles, %0d errors", test_name, sets_received,
             symbol_pointer, cycle, errors);
    $display("requests taken after rst_n fell: %0d, SLVERR responses: %0d", core_reset_requests, error_responses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
