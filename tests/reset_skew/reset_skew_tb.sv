`timescale 1ns/1ps

module reset_skew_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime AXI_PERIOD = 2.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int SETUP_CYCLES = 16;
  localparam int RECOVERY_CYCLES = 40;
  localparam realtime READ_WINDOW = 12.0;
  localparam realtime EDGE_TOLERANCE = 0.01;
  localparam int REPORTS_PER_CHECK = 3;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_HYSTERESIS = 12'h018;
  localparam logic [11:0] ADDRESS_WT_SETS = 12'h048;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam int STATUS_MOVE_REJECTED = 6;

  // The core reset's fall is swept over one axi_clk period, so that either clk edge of the period
  // comes first after it, and each sink's wire delay over most of a clk period. Falls and delays are
  // odd and even multiples of 100 ps, so that no delayed edge lands on a clock edge.
  localparam int FALL_STEPS = 10;
  localparam realtime FALL_FIRST = 0.1;
  localparam realtime FALL_STEP = 0.2;
  localparam int SKEW_STEPS = 5;
  localparam realtime SKEW_STEP = 0.2;
  localparam int READY_EDGES = 6;
  localparam int READ_LEADS = 6;

  // the AXI reset's fall, from one axi_clk period before the first edge with the VALIDs high to four
  // after it
  localparam int AXI_FALL_STEPS = 40;
  localparam realtime AXI_FALL_FIRST = -1.875;
  localparam realtime AXI_FALL_STEP = 0.25;

  localparam int RUN_MOVE = 0;
  localparam int RUN_SET = 1;

  // clocks
  logic clk;
  logic axi_clk;

  // every second rising edge of clk is a rising edge of axi_clk, both from one process
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // reset synchronizers
  logic rst_n;
  logic axi_rst_n;
  logic core_rst_n;
  logic axi_reset_n;

  rls_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .sync_rst_n(core_rst_n)
  );

  rls_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (1'b0),
    .sync_rst_n(axi_reset_n)
  );

  // wire delays of the core reset, one for each sink
  // Each edge keeps the delay that was set when it left the synchronizer, as on a wire. The slave
  // sits beside the register file and takes the register file's copy.
  realtime register_file_skew = 0.0;
  realtime sequencer_skew = 0.0;
  realtime east_skew = 0.0;
  logic register_file_core_rst_n;
  logic sequencer_core_rst_n;
  logic east_core_rst_n;

  always @(core_rst_n) begin
    register_file_core_rst_n <= #(register_file_skew) core_rst_n;
    sequencer_core_rst_n <= #(sequencer_skew) core_rst_n;
    east_core_rst_n <= #(east_skew) core_rst_n;
  end

  // AXI master
  logic        master_awvalid;
  logic        master_wvalid;
  logic        master_arvalid;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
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

  // the master shares axi_rst_n and drops its VALIDs as soon as it is asserted
  assign s_axi_awvalid = master_awvalid && axi_rst_n;
  assign s_axi_wvalid = master_wvalid && axi_rst_n;
  assign s_axi_arvalid = master_arvalid && axi_rst_n;

  // slave and register file, connected as in rls_top
  logic        register_file_rst_n;
  logic        core_alive;
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [17:0] request_data;
  logic [2:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic [8:0]  cfg_hysteresis;

  reset_skew_slave u_axi_side (
    .clk                (axi_clk),
    .rst_n              (axi_reset_n),
    .port_rst_n         (axi_rst_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .core_rst_n         (register_file_core_rst_n),
    .core_alive         (core_alive),
    .register_file_rst_n(register_file_rst_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .acknowledge_data   (acknowledge_data)
  );

  logic rebuilding;
  logic last_accepted;
  logic buffer_empty_status;
  logic rebuilding_before_d;
  logic rebuilding_before_qn;
  logic move_rejected_d;
  logic move_rejected_qn;

  rls_register_file u_register_file (
    .clk                 (clk),
    .rst_n               (register_file_rst_n),
    .core_rst_n          (register_file_core_rst_n),
    .core_alive          (core_alive),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe      (request_strobe),
    .acknowledge         (acknowledge),
    .acknowledge_data    (acknowledge_data),
    .cfg_adapt           (),
    .cfg_search          (),
    .cfg_flush_request   (),
    .cfg_lambda_k        (),
    .cfg_ref_scale       (),
    .cfg_init_diag       (),
    .cfg_hysteresis      (cfg_hysteresis),
    .cfg_dwell_len       (),
    .cfg_delay_write     (),
    .cfg_delay_data      (),
    .st_rebuilding       (rebuilding),
    .st_flushing         (1'b0),
    .st_flush_pending    (1'b0),
    .st_lag_range        (4'd0),
    .st_last_accepted    (last_accepted),
    .st_best_lag         (36'd0),
    .st_delays           (36'd0),
    .st_move_started     (1'b0),
    .st_move_accepted    (1'b0),
    .st_update_sent      (1'b0),
    .wt_buffer_empty     (buffer_empty_status),
    .revision            (8'h03),
    .rebuilding_before_d (rebuilding_before_d),
    .rebuilding_before_qn(rebuilding_before_qn),
    .move_rejected_d     (move_rejected_d),
    .move_rejected_qn    (move_rejected_qn)
  );

  rls_spare_cluster_flop_0 u_spare_3 (
    .clk      (clk),
    .scan_en  (1'b0),
    .flop_0_d (move_rejected_d),
    .flop_0_qn(move_rejected_qn)
  );

  rls_spare_cluster_flop_0 u_spare_7 (
    .clk      (clk),
    .scan_en  (1'b0),
    .flop_0_d (rebuilding_before_d),
    .flop_0_qn(rebuilding_before_qn)
  );

  // sequencer model: REBUILDING and LAST_ACCEPTED, reset as rls_sequencer resets them
  logic move_start;
  logic move_last_accepted;

  always_ff @(posedge clk) begin
    if (!sequencer_core_rst_n) begin
      rebuilding <= 1'b0;
      last_accepted <= 1'b0;
    end else if (move_start) begin
      rebuilding <= 1'b1;
      last_accepted <= move_last_accepted;
    end
  end

  // east zone model: its reset register and the weight buffer's last weight and empty flag, as in
  // rls_east and rls_weight_buffer, and the top's register of the flag
  logic east_reset_n;
  logic set_load;
  logic reserved;
  logic wt_valid;
  logic wt_last;
  logic wt_ready;
  logic buffer_empty;

  always_ff @(posedge clk) begin
    east_reset_n <= east_core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!east_reset_n) begin
      reserved <= 1'b0;
      wt_valid <= 1'b0;
      wt_last <= 1'b0;
    end else if (set_load) begin
      reserved <= 1'b1;
      wt_valid <= 1'b1;
      wt_last <= 1'b1;
    end else if (wt_valid && wt_ready && wt_last) begin
      reserved <= 1'b0;
      wt_valid <= 1'b0;
      wt_last <= 1'b0;
    end
  end

  assign buffer_empty = !reserved;

  always_ff @(posedge clk) begin
    buffer_empty_status <= buffer_empty;
  end

  // check counts
  int passed;
  int failed;
  int passed_of[string];
  int failed_of[string];
  string check_names[$];

  function automatic void check(string name, bit ok, string message);
    if (!passed_of.exists(name)) begin
      passed_of[name] = 0;
      failed_of[name] = 0;
      check_names.push_back(name);
    end
    if (ok) begin
      passed++;
      passed_of[name]++;
    end else begin
      failed++;
      failed_of[name]++;
      if (failed_of[name] <= REPORTS_PER_CHECK) begin
        $display("ERROR %s: %s", name, message);
      end
    end
  endfunction

  // state of one run, cleared at its start
  typedef struct {
    logic [31:0] data;
    logic [1:0]  response;
    realtime     handshake;
  } read_t;

  read_t reads[$];
  bit run_active;
  bit move_rejected_seen;
  bit register_file_reset_seen;
  logic [15:0] wt_sets_before_reset;
  logic wt_done_before_reset;
  bit sequencer_reset_taken;
  realtime sequencer_reset_edge;
  bit east_reset_taken;
  realtime east_reset_edge;
  bit transfer_seen;
  realtime transfer_edge;
  bit address_handshake_seen;
  bit data_handshake_seen;
  bit valid_in_reset;
  bit fall_in_accept;
  int hysteresis_changes;
  logic [8:0] hysteresis_last;

  function automatic void clear_run();
    reads.delete();
    move_rejected_seen = 1'b0;
    register_file_reset_seen = 1'b0;
    wt_sets_before_reset = 'x;
    wt_done_before_reset = 1'bx;
    sequencer_reset_taken = 1'b0;
    east_reset_taken = 1'b0;
    transfer_seen = 1'b0;
    address_handshake_seen = 1'b0;
    data_handshake_seen = 1'b0;
    valid_in_reset = 1'b0;
    fall_in_accept = 1'b0;
    hysteresis_changes = 0;
    hysteresis_last = cfg_hysteresis;
  endfunction

  // rising edges of clk, at which the models' registers still hold their values from before the edge
  always @(posedge clk) begin
    if (run_active) begin
      if (wt_valid === 1'b1 && wt_ready === 1'b1 && wt_last === 1'b1 && !transfer_seen) begin
        transfer_seen = 1'b1;
        transfer_edge = $realtime;
      end
      if (sequencer_core_rst_n === 1'b0 && !sequencer_reset_taken) begin
        sequencer_reset_taken = 1'b1;
        sequencer_reset_edge = $realtime;
      end
      if (east_reset_n === 1'b0 && !east_reset_taken) begin
        east_reset_taken = 1'b1;
        east_reset_edge = $realtime;
      end
    end
  end

  // falling edges of clk, at which every register has settled, the spare flops included
  // The register file's counts are kept up to the falling edge before the rising edge at which it
  // takes its own reset.
  always @(negedge clk) begin
    if (run_active) begin
      if (move_rejected_qn !== 1'b0) begin
        move_rejected_seen = 1'b1;
      end
      if (!register_file_reset_seen) begin
        wt_sets_before_reset = u_register_file.wt_sets;
        wt_done_before_reset = u_register_file.wt_done;
        register_file_reset_seen = register_file_rst_n === 1'b0;
      end
      if (cfg_hysteresis !== hysteresis_last) begin
        hysteresis_changes++;
        hysteresis_last = cfg_hysteresis;
      end
    end
  end

  // handshakes as the master sees them at the pins
  realtime axi_edge_time;
  bit axi_reset_checking;

  always @(posedge axi_clk) begin
    axi_edge_time = $realtime;
    if (run_active) begin
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
        address_handshake_seen = 1'b1;
      end
      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
        data_handshake_seen = 1'b1;
      end
      if (axi_rst_n === 1'b0 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        valid_in_reset = 1'b1;
      end
    end
  end

  // The slave's own registers cannot be skewed against each other here, so its reset input is held
  // to the rule that makes skew harmless: it changes only at an axi_clk edge.
  always @(axi_reset_n) begin
    if (axi_reset_checking) begin
      check("AXI reset at an edge", $realtime - axi_edge_time <= EDGE_TOLERANCE,
            $sformatf("axi_reset_n %s at %.3f ns, %.3f ns after an axi_clk edge", axi_reset_n ? "rose" : "fell",
                      $realtime, $realtime - axi_edge_time));
    end
  end

  // AXI inputs change on the falling edge of clk ahead of each rising edge of axi_clk
  task automatic axi_step();
    @(negedge clk);
    while (axi_clk !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  // back-to-back reads of one register, the last one started before stop_time
  task automatic read_stream(logic [11:0] address, realtime stop_time);
    read_t read;
    while ($realtime < stop_time) begin
      axi_step();
      master_arvalid = 1'b1;
      s_axi_araddr = address;
      do begin
        @(posedge axi_clk);
      end while (s_axi_arready !== 1'b1);
      read.handshake = $realtime;
      axi_step();
      master_arvalid = 1'b0;
      s_axi_rready = 1'b1;
      do begin
        @(posedge axi_clk);
      end while (s_axi_rvalid !== 1'b1);
      read.data = s_axi_rdata;
      read.response = s_axi_rresp;
      reads.push_back(read);
      axi_step();
      s_axi_rready = 1'b0;
    end
  endtask

  // one write of HYSTERESIS, given up when axi_rst_n is asserted
  task automatic write_until_reset(logic [8:0] value);
    bit address_done;
    bit data_done;
    bit response_done;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    axi_step();
    master_awvalid = 1'b1;
    s_axi_awaddr = ADDRESS_HYSTERESIS;
    master_wvalid = 1'b1;
    s_axi_wdata = 32'(value);
    while (axi_rst_n && !response_done) begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        break;
      end
      address_done |= s_axi_awvalid && s_axi_awready;
      data_done |= s_axi_wvalid && s_axi_wready;
      response_done = s_axi_bvalid && s_axi_bready;
      axi_step();
      if (address_done) begin
        master_awvalid = 1'b0;
      end
      if (data_done) begin
        master_wvalid = 1'b0;
      end
      s_axi_bready = address_done && data_done && !response_done;
    end
    master_awvalid = 1'b0;
    master_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  // clk edge t counted from the fall of rst_n, whose first rising edge after the fall is edge 1
  function automatic int edge_number(realtime t, realtime first_edge);
    return int'((t - first_edge) / CLK_PERIOD) + 1;
  endfunction

  // sweep coverage
  int move_runs;
  int status_reads_after_reset;
  int set_runs;
  int sets_counted;
  int sets_lost;
  int axi_runs;
  int writes_seen;
  int falls_in_accept;

  // A core reset in mid-move (RUN_MOVE, detail the LAST_ACCEPTED value) or with a set's last weight
  // offered (RUN_SET, detail the clk edge after the fall at which wt_ready is high, 0 the one before
  // it), with the read stream started lead axi_clk cycles into the run.
  task automatic core_run(int kind, realtime fall_offset, realtime skew, realtime other_skew, int detail, int lead);
    realtime start;
    realtime fall_time;
    realtime first_edge;
    realtime ready_edge;
    string where;
    int expected;

    register_file_skew = skew;
    sequencer_skew = kind == RUN_MOVE ? other_skew : skew;
    east_skew = kind == RUN_SET ? other_skew : skew;

    @(posedge axi_clk);
    start = $realtime;
    fall_time = start + SETUP_CYCLES * CLK_PERIOD + fall_offset;
    first_edge = start + SETUP_CYCLES * CLK_PERIOD + CLK_PERIOD * (1 + int'($floor(fall_offset / CLK_PERIOD)));
    if (register_file_rst_n !== 1'b1 || core_alive !== 1'b1) begin
      check("recovery", 1'b0, $sformatf("register file still in reset at %.1f ns", $realtime));
    end
    clear_run();
    run_active = 1'b1;

    // state before the reset
    @(negedge clk);
    if (kind == RUN_MOVE) begin
      move_start = 1'b1;
      move_last_accepted = detail[0];
    end else begin
      set_load = 1'b1;
    end
    @(negedge clk);
    move_start = 1'b0;
    set_load = 1'b0;

    fork
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
      begin
        if (kind == RUN_SET) begin
          ready_edge = first_edge + (detail - 1) * CLK_PERIOD;
          #(ready_edge - CLK_PERIOD / 2 - $realtime);
          wt_ready = 1'b1;
          #(CLK_PERIOD);
          wt_ready = 1'b0;
        end
      end
      begin
        repeat (lead) begin
          @(posedge axi_clk);
        end
        read_stream(kind == RUN_MOVE ? ADDRESS_STATUS : ADDRESS_WT_SETS, fall_time + READ_WINDOW);
      end
    join
    repeat (RECOVERY_CYCLES) begin
      @(posedge clk);
    end
    run_active = 1'b0;

    if (kind == RUN_MOVE) begin
      move_runs++;
      where = $sformatf("fall %.1f ns after an axi_clk edge, delays %.1f ns to the register file", fall_offset, skew);
      where = $sformatf("%s and %.1f ns to the sequencer, LAST_ACCEPTED %0d", where, other_skew, detail);
      check("MOVE_REJECTED set", !move_rejected_seen, $sformatf("the core reset set MOVE_REJECTED, %s", where));
      foreach (reads[i]) begin
        if (reads[i].response == RESP_OKAY) begin
          check("STATUS read", reads[i].data[STATUS_MOVE_REJECTED] === 1'b0,
                $sformatf("STATUS read as 0x%08h, %s", reads[i].data, where));
          if (sequencer_reset_taken && reads[i].handshake > sequencer_reset_edge) begin
            status_reads_after_reset++;
          end
        end
      end
    end else begin
      set_runs++;
      expected = transfer_seen && east_reset_taken && transfer_edge < east_reset_edge;
      if (expected == 1) begin
        sets_counted++;
      end else begin
        sets_lost++;
      end
      where = transfer_seen ? $sformatf("wt_last transferred at clk edge %0d", edge_number(transfer_edge, first_edge))
                            : "wt_last not transferred";
      where = $sformatf("%s, east zone reset at clk edge %0d, fall %.1f ns after an axi_clk edge", where,
                        edge_number(east_reset_edge, first_edge), fall_offset);
      where = $sformatf("%s, delays %.1f ns to the register file and %.1f ns to the east zone", where, skew, other_skew);
      check("WT_SETS count", wt_sets_before_reset === 16'(expected),
            $sformatf("WT_SETS %0d before the register file's reset, %0d expected, %s", wt_sets_before_reset,
                      expected, where));
      check("WT_DONE flag", wt_done_before_reset === expected[0],
            $sformatf("WT_DONE %0d before the register file's reset, %0d expected, %s", wt_done_before_reset,
                      expected, where));
      foreach (reads[i]) begin
        if (reads[i].response == RESP_OKAY) begin
          check("WT_SETS read", !$isunknown(reads[i].data) && reads[i].data <= 32'(expected),
                $sformatf("WT_SETS read as %0d, %0d expected at most, %s", reads[i].data, expected, where));
        end
      end
    end
  endtask

  // an AXI reset alone, falling fall_offset after the first axi_clk edge at which a write's VALIDs
  // are high
  task automatic axi_run(realtime fall_offset, logic [8:0] value);
    realtime fall_time;
    string where;
    bit write_seen;

    @(posedge axi_clk);
    fall_time = $realtime + AXI_PERIOD + fall_offset;
    clear_run();
    run_active = 1'b1;
    fork
      begin
        #(fall_time - $realtime);
        fall_in_accept = s_axi_awready === 1'b1;
        axi_rst_n = 1'b0;
        #(AXI_RESET_CYCLES * AXI_PERIOD);
        axi_rst_n = 1'b1;
      end
      write_until_reset(value);
    join
    repeat (RECOVERY_CYCLES) begin
      @(posedge clk);
    end
    run_active = 1'b0;

    axi_runs++;
    write_seen = address_handshake_seen && data_handshake_seen;
    if (write_seen) begin
      writes_seen++;
    end
    if (fall_in_accept) begin
      falls_in_accept++;
    end
    where = $sformatf("axi_rst_n fell %.3f ns from the first axi_clk edge with the VALIDs high%s", fall_offset,
                      fall_in_accept ? ", with the READYs high" : "");
    check("write without handshake", write_seen || hysteresis_changes == 0,
          $sformatf("HYSTERESIS written to %0d with no handshake at the pins, %s", cfg_hysteresis, where));
    if (write_seen) begin
      check("write carried out", hysteresis_changes == 1 && cfg_hysteresis === value,
            $sformatf("HYSTERESIS reads %0d after a handshake of %0d, %s", cfg_hysteresis, value, where));
    end
    check("VALID in reset", !valid_in_reset, $sformatf("BVALID or RVALID high during the AXI reset, %s", where));
  endtask

  int run;

  initial begin
    passed = 0;
    failed = 0;
    run_active = 1'b0;
    axi_reset_checking = 1'b0;
    axi_edge_time = 0.0;
    move_runs = 0;
    status_reads_after_reset = 0;
    set_runs = 0;
    sets_counted = 0;
    sets_lost = 0;
    axi_runs = 0;
    writes_seen = 0;
    falls_in_accept = 0;
    master_awvalid = 1'b0;
    master_wvalid = 1'b0;
    master_arvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    move_start = 1'b0;
    move_last_accepted = 1'b0;
    set_load = 1'b0;
    wt_ready = 1'b0;

    // both resets from time 0
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (RECOVERY_CYCLES) begin
      @(posedge clk);
    end
    axi_reset_checking = 1'b1;

    // core reset in mid-move
    run = 0;
    for (int fall = 0; fall < FALL_STEPS; fall++) begin
      for (int register_file = 0; register_file < SKEW_STEPS; register_file++) begin
        for (int sequencer = 0; sequencer < SKEW_STEPS; sequencer++) begin
          for (int accepted = 0; accepted < 2; accepted++) begin
            core_run(RUN_MOVE, FALL_FIRST + fall * FALL_STEP, register_file * SKEW_STEP, sequencer * SKEW_STEP,
                     accepted, run % READ_LEADS);
            run++;
          end
        end
      end
    end

    // core reset with a set's last weight offered
    for (int fall = 0; fall < FALL_STEPS; fall++) begin
      for (int register_file = 0; register_file < SKEW_STEPS; register_file++) begin
        for (int east = 0; east < SKEW_STEPS; east++) begin
          for (int ready = 0; ready < READY_EDGES; ready++) begin
            core_run(RUN_SET, FALL_FIRST + fall * FALL_STEP, register_file * SKEW_STEP, east * SKEW_STEP,
                     ready, run % READ_LEADS);
            run++;
          end
        end
      end
    end

    // AXI reset alone during a write
    for (int fall = 0; fall < AXI_FALL_STEPS; fall++) begin
      axi_run(AXI_FALL_FIRST + fall * AXI_FALL_STEP, 9'(100 + fall));
    end

    $display("traffic: %0d move runs with %0d OKAY STATUS reads after the sequencer's reset, %0d set runs with %0d %s",
             move_runs, status_reads_after_reset, set_runs, sets_counted,
             $sformatf("sets counted and %0d lost, %0d AXI runs with %0d writes seen and %0d falls with the READYs high",
                       sets_lost, axi_runs, writes_seen, falls_in_accept));
    if (status_reads_after_reset == 0 || sets_counted == 0 || sets_lost == 0 || writes_seen == 0
        || falls_in_accept == 0) begin
      failed++;
      $display("ERROR sweep: a case was never reached, so its checks ran empty");
    end
    foreach (check_names[i]) begin
      $display("%s: %0d passed, %0d failed", check_names[i], passed_of[check_names[i]], failed_of[check_names[i]]);
      if (failed_of[check_names[i]] > 0) begin
        $display("ERROR %s: %0d of %0d failed", check_names[i], failed_of[check_names[i]],
                 passed_of[check_names[i]] + failed_of[check_names[i]]);
      end
    end
    if (passed == 0) begin
      failed++;
      $display("ERROR no check ran");
    end
    $display("reset skew: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("reset skew checks failed");
    end
    $finish;
  end

endmodule
