module rls_top
  import rls_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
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
  output logic        wt_valid,
  output logic [35:0] wt_data,
  output logic [4:0]  wt_index,
  output logic        wt_last,
  output logic [35:0] wt_delay,
  input  logic        wt_ready,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  // protection types carry no meaning for this register map
  input  logic [2:0]  s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // clocks and resets
  logic core_rst_n;
  logic axi_clock;
  logic axi_reset_n;

  rls_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .sync_rst_n(core_rst_n)
  );

  rls_clock_mux u_axi_clock_mux (
    .clk_0  (axi_clk),
    .clk_1  (clk),
    .select (test_mode),
    .clk_out(axi_clock)
  );

  rls_reset_sync u_axi_reset_sync (
    .clk       (axi_clock),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .sync_rst_n(axi_reset_n)
  );

  // AXI4-Lite slave and register file
  logic register_file_rst_n;
  logic core_alive;
  logic request;
  logic request_write;
  logic [9:0] request_address;
  logic [17:0] request_data;
  logic [2:0] request_strobe;
  logic acknowledge;
  logic [31:0] acknowledge_data;

  rls_axi_slave u_axi_slave (
    .clk                (axi_clock),
    .rst_n              (axi_reset_n),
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
    .core_rst_n         (core_rst_n),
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

  logic cfg_adapt;
  logic cfg_search;
  logic cfg_flush_request;
  logic [3:0] cfg_lambda_k;
  logic [5:0] cfg_ref_scale;
  logic [17:0] cfg_init_diag;
  logic [8:0] cfg_hysteresis;
  logic [9:0] cfg_dwell_len;
  logic [3:0] cfg_delay_write;
  logic [8:0] cfg_delay_data;
  logic st_rebuilding;
  logic st_flushing;
  logic st_flush_pending;
  logic [3:0] st_lag_range;
  logic st_last_accepted;
  logic [35:0] st_best_lag;
  logic [35:0] st_delays;
  logic st_move_started;
  logic st_move_accepted;
  logic st_update_sent;
  logic wt_buffer_empty;
  logic buffer_empty_status;

  // the weight buffer sits across the tile row from the register file
  always_ff @(posedge clk) begin
    buffer_empty_status <= wt_buffer_empty;
  end

  // metal revision, on tie cells beside the register file's read mux
  logic [7:0] revision;

  rls_revision u_revision (
    .revision(revision)
  );

  rls_register_file u_register_file (
    .clk              (clk),
    .rst_n            (register_file_rst_n),
    .core_rst_n       (core_rst_n),
    .core_alive       (core_alive),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .cfg_adapt        (cfg_adapt),
    .cfg_search       (cfg_search),
    .cfg_flush_request(cfg_flush_request),
    .cfg_lambda_k     (cfg_lambda_k),
    .cfg_ref_scale    (cfg_ref_scale),
    .cfg_init_diag    (cfg_init_diag),
    .cfg_hysteresis   (cfg_hysteresis),
    .cfg_dwell_len    (cfg_dwell_len),
    .cfg_delay_write  (cfg_delay_write),
    .cfg_delay_data   (cfg_delay_data),
    .st_rebuilding    (st_rebuilding),
    .st_flushing      (st_flushing),
    .st_flush_pending (st_flush_pending),
    .st_lag_range     (st_lag_range),
    .st_last_accepted (st_last_accepted),
    .st_best_lag      (st_best_lag),
    .st_delays        (st_delays),
    .st_move_started  (st_move_started),
    .st_move_accepted (st_move_accepted),
    .st_update_sent   (st_update_sent),
    .wt_buffer_empty  (buffer_empty_status),
    .revision         (revision)
  );

  // west zone
  logic chain_valid [TILES + 1];
  logic [OP_BITS-1:0] chain_op [TILES + 1];
  logic [TAG_BITS-1:0] chain_tag [TILES + 1];
  logic [ELEMENT_BITS-1:0] chain_data [TILES + 1];
  logic [7:0] scan_chain [TILES + 1];
  logic return_valid [TILES + 1];
  logic return_kind [TILES + 1];
  logic [8:0] return_tag [TILES + 1];
  logic [36:0] return_data [TILES + 1];
  logic ws_start;
  logic [15:0] ws_duplicates;
  logic [35:0] ws_delays;

  rls_west u_west (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .sym_valid        (sym_valid),
    .sym0_i           (sym0_i),
    .sym0_q           (sym0_q),
    .sym1_i           (sym1_i),
    .sym1_q           (sym1_q),
    .ref_pilot        (ref_pilot),
    .ref0_i           (ref0_i),
    .ref0_q           (ref0_q),
    .ref1_i           (ref1_i),
    .ref1_q           (ref1_q),
    .cfg_adapt        (cfg_adapt),
    .cfg_search       (cfg_search),
    .cfg_flush_request(cfg_flush_request),
    .cfg_lambda_k     (cfg_lambda_k),
    .cfg_ref_scale    (cfg_ref_scale),
    .cfg_init_diag    (cfg_init_diag),
    .cfg_hysteresis   (cfg_hysteresis),
    .cfg_dwell_len    (cfg_dwell_len),
    .cfg_delay_write  (cfg_delay_write),
    .cfg_delay_data   (cfg_delay_data),
    .ret_valid        (return_valid[0]),
    .ret_kind         (return_kind[0]),
    .ret_tag          (return_tag[0]),
    .ret_data         (return_data[0]),
    .wt_buffer_empty  (wt_buffer_empty),
    .chain_valid      (chain_valid[0]),
    .chain_op         (chain_op[0]),
    .chain_tag        (chain_tag[0]),
    .chain_data       (chain_data[0]),
    .st_rebuilding    (st_rebuilding),
    .st_flushing      (st_flushing),
    .st_flush_pending (st_flush_pending),
    .st_lag_range     (st_lag_range),
    .st_last_accepted (st_last_accepted),
    .st_best_lag      (st_best_lag),
    .st_delays        (st_delays),
    .st_move_started  (st_move_started),
    .st_move_accepted (st_move_accepted),
    .st_update_sent   (st_update_sent),
    .ws_start         (ws_start),
    .ws_duplicates    (ws_duplicates),
    .ws_delays        (ws_delays)
  );

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[TILES];

  // tile row
  rls_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_tile_index (3'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .chain_in_valid (chain_valid[0]),
    .chain_in_op    (chain_op[0]),
    .chain_in_tag   (chain_tag[0]),
    .chain_in_data  (chain_data[0]),
    .chain_out_valid(chain_valid[1]),
    .chain_out_op   (chain_op[1]),
    .chain_out_tag  (chain_tag[1]),
    .chain_out_data (chain_data[1])
  );

  rls_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_tile_index (3'd1),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .chain_in_valid (chain_valid[1]),
    .chain_in_op    (chain_op[1]),
    .chain_in_tag   (chain_tag[1]),
    .chain_in_data  (chain_data[1]),
    .chain_out_valid(chain_valid[2]),
    .chain_out_op   (chain_op[2]),
    .chain_out_tag  (chain_tag[2]),
    .chain_out_data (chain_data[2])
  );

  rls_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_tile_index (3'd2),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .chain_in_valid (chain_valid[2]),
    .chain_in_op    (chain_op[2]),
    .chain_in_tag   (chain_tag[2]),
    .chain_in_data  (chain_data[2]),
    .chain_out_valid(chain_valid[3]),
    .chain_out_op   (chain_op[3]),
    .chain_out_tag  (chain_tag[3]),
    .chain_out_data (chain_data[3])
  );

  rls_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_tile_index (3'd3),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .chain_in_valid (chain_valid[3]),
    .chain_in_op    (chain_op[3]),
    .chain_in_tag   (chain_tag[3]),
    .chain_in_data  (chain_data[3]),
    .chain_out_valid(chain_valid[4]),
    .chain_out_op   (chain_op[4]),
    .chain_out_tag  (chain_tag[4]),
    .chain_out_data (chain_data[4])
  );

  rls_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_tile_index (3'd4),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5]),
    .chain_in_valid (chain_valid[4]),
    .chain_in_op    (chain_op[4]),
    .chain_in_tag   (chain_tag[4]),
    .chain_in_data  (chain_data[4]),
    .chain_out_valid(chain_valid[5]),
    .chain_out_op   (chain_op[5]),
    .chain_out_tag  (chain_tag[5]),
    .chain_out_data (chain_data[5])
  );

  rls_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_tile_index (3'd5),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .chain_in_valid (chain_valid[5]),
    .chain_in_op    (chain_op[5]),
    .chain_in_tag   (chain_tag[5]),
    .chain_in_data  (chain_data[5]),
    .chain_out_valid(chain_valid[6]),
    .chain_out_op   (chain_op[6]),
    .chain_out_tag  (chain_tag[6]),
    .chain_out_data (chain_data[6])
  );

  rls_tile u_tile_6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_tile_index (3'd6),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7]),
    .chain_in_valid (chain_valid[6]),
    .chain_in_op    (chain_op[6]),
    .chain_in_tag   (chain_tag[6]),
    .chain_in_data  (chain_data[6]),
    .chain_out_valid(chain_valid[7]),
    .chain_out_op   (chain_op[7]),
    .chain_out_tag  (chain_tag[7]),
    .chain_out_data (chain_data[7])
  );

  rls_tile u_tile_7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_tile_index (3'd7),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .chain_in_valid (chain_valid[7]),
    .chain_in_op    (chain_op[7]),
    .chain_in_tag   (chain_tag[7]),
    .chain_in_data  (chain_data[7]),
    .chain_out_valid(chain_valid[8]),
    .chain_out_op   (chain_op[8]),
    .chain_out_tag  (chain_tag[8]),
    .chain_out_data (chain_data[8])
  );

  // return bus, east to west; stage k sits at the west edge of u_tile_k
  rls_return_stage u_return_stage_0 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (return_valid[1]),
    .in_kind  (return_kind[1]),
    .in_tag   (return_tag[1]),
    .in_data  (return_data[1]),
    .out_valid(return_valid[0]),
    .out_kind (return_kind[0]),
    .out_tag  (return_tag[0]),
    .out_data (return_data[0])
  );

  rls_return_stage u_return_stage_1 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (return_valid[2]),
    .in_kind  (return_kind[2]),
    .in_tag   (return_tag[2]),
    .in_data  (return_data[2]),
    .out_valid(return_valid[1]),
    .out_kind (return_kind[1]),
    .out_tag  (return_tag[1]),
    .out_data (return_data[1])
  );

  rls_return_stage u_return_stage_2 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (return_valid[3]),
    .in_kind  (return_kind[3]),
    .in_tag   (return_tag[3]),
    .in_data  (return_data[3]),
    .out_valid(return_valid[2]),
    .out_kind (return_kind[2]),
    .out_tag  (return_tag[2]),
    .out_data (return_data[2])
  );

  rls_return_stage u_return_stage_3 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (return_valid[4]),
    .in_kind  (return_kind[4]),
    .in_tag   (return_tag[4]),
    .in_data  (return_data[4]),
    .out_valid(return_valid[3]),
    .out_kind (return_kind[3]),
    .out_tag  (return_tag[3]),
    .out_data (return_data[3])
  );

  rls_return_stage u_return_stage_4 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (return_valid[5]),
    .in_kind  (return_kind[5]),
    .in_tag   (return_tag[5]),
    .in_data  (return_data[5]),
    .out_valid(return_valid[4]),
    .out_kind (return_kind[4]),
    .out_tag  (return_tag[4]),
    .out_data (return_data[4])
  );

  rls_return_stage u_return_stage_5 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (return_valid[6]),
    .in_kind  (return_kind[6]),
    .in_tag   (return_tag[6]),
    .in_data  (return_data[6]),
    .out_valid(return_valid[5]),
    .out_kind (return_kind[5]),
    .out_tag  (return_tag[5]),
    .out_data (return_data[5])
  );

  rls_return_stage u_return_stage_6 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (return_valid[7]),
    .in_kind  (return_kind[7]),
    .in_tag   (return_tag[7]),
    .in_data  (return_data[7]),
    .out_valid(return_valid[6]),
    .out_kind (return_kind[6]),
    .out_tag  (return_tag[6]),
    .out_data (return_data[6])
  );

  rls_return_stage u_return_stage_7 (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (return_valid[8]),
    .in_kind  (return_kind[8]),
    .in_tag   (return_tag[8]),
    .in_data  (return_data[8]),
    .out_valid(return_valid[7]),
    .out_kind (return_kind[7]),
    .out_tag  (return_tag[7]),
    .out_data (return_data[7])
  );

  // east zone
  rls_east u_east (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .chain_valid    (chain_valid[TILES]),
    .chain_op       (chain_op[TILES]),
    .chain_tag      (chain_tag[TILES]),
    .chain_data     (chain_data[TILES]),
    .ws_start       (ws_start),
    .ws_duplicates  (ws_duplicates),
    .ws_delays      (ws_delays),
    .wt_ready       (wt_ready),
    .wt_valid       (wt_valid),
    .wt_data        (wt_data),
    .wt_index       (wt_index),
    .wt_last        (wt_last),
    .wt_delay       (wt_delay),
    .wt_buffer_empty(wt_buffer_empty),
    .ret_valid      (return_valid[TILES]),
    .ret_kind       (return_kind[TILES]),
    .ret_tag        (return_tag[TILES]),
    .ret_data       (return_data[TILES])
  );

  // spare cells for changes in the metal layers alone: 24 clusters, which the floorplan puts on a grid
  // of 4 by 4 over the west zone and 2 by 4 over the east zone
  rls_spare_cluster u_spare_0 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_1 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_2 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_3 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_4 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_5 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_6 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_7 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_8 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_9 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_10 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_11 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_12 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_13 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_14 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_15 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_16 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_17 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_18 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_19 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_20 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_21 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_22 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster u_spare_23 (.clk(clk), .scan_en(scan_en));

  // and one small cluster in each of the seven channel windows between the tiles
  rls_spare_cluster_small u_spare_window_0 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster_small u_spare_window_1 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster_small u_spare_window_2 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster_small u_spare_window_3 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster_small u_spare_window_4 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster_small u_spare_window_5 (.clk(clk), .scan_en(scan_en));
  rls_spare_cluster_small u_spare_window_6 (.clk(clk), .scan_en(scan_en));

endmodule
