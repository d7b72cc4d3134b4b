module rls_west
  import rls_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    scan_en,
  input  logic                    sym_valid,
  input  logic [11:0]             sym0_i,
  input  logic [11:0]             sym0_q,
  input  logic [11:0]             sym1_i,
  input  logic [11:0]             sym1_q,
  input  logic                    ref_pilot,
  input  logic [3:0]              ref0_i,
  input  logic [3:0]              ref0_q,
  input  logic [3:0]              ref1_i,
  input  logic [3:0]              ref1_q,
  input  logic                    cfg_adapt,
  input  logic                    cfg_search,
  input  logic                    cfg_flush_request,
  input  logic [3:0]              cfg_lambda_k,
  input  logic [5:0]              cfg_ref_scale,
  input  logic [17:0]             cfg_init_diag,
  input  logic [8:0]              cfg_hysteresis,
  input  logic [9:0]              cfg_dwell_len,
  input  logic [3:0]              cfg_delay_write,
  input  logic [8:0]              cfg_delay_data,
  input  logic                    ret_valid,
  input  logic                    ret_kind,
  input  logic [8:0]              ret_tag,
  input  logic [36:0]             ret_data,
  input  logic                    wt_buffer_empty,
  output logic                    chain_valid,
  output logic [OP_BITS-1:0]      chain_op,
  output logic [TAG_BITS-1:0]     chain_tag,
  output logic [ELEMENT_BITS-1:0] chain_data,
  output logic                    st_rebuilding,
  output logic                    st_flushing,
  output logic                    st_flush_pending,
  output logic [3:0]              st_lag_range,
  output logic                    st_last_accepted,
  output logic [35:0]             st_best_lag,
  output logic [35:0]             st_delays,
  output logic                    st_move_started,
  output logic                    st_move_accepted,
  output logic                    st_update_sent,
  output logic                    ws_start,
  output logic [15:0]             ws_duplicates,
  output logic [35:0]             ws_delays
);

  // weight buffer state
  // wt_buffer_empty crosses the tile row, so it is registered on arrival. A weight set reserves the
  // buffer two edges after ws_start and this register sees it one edge later, so the view is held at
  // not empty from ws_start until the reservation shows, and no set can start on a stale empty.
  logic buffer_empty_input;
  logic reservation_pending;
  logic buffer_empty;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      buffer_empty_input <= 1'b0;
      reservation_pending <= 1'b0;
    end else begin
      buffer_empty_input <= wt_buffer_empty;
      if (ws_start) begin
        reservation_pending <= 1'b1;
      end else if (!buffer_empty_input) begin
        reservation_pending <= 1'b0;
      end
    end
  end

  assign buffer_empty = buffer_empty_input && !reservation_pending && !ws_start;

  // input registers
  logic        edge_valid;
  logic [31:0] history_word0;
  logic [31:0] history_word1;
  logic [23:0] search_symbol0;
  logic [23:0] search_symbol1;
  logic [3:0]  search_signs;
  logic        search_pilot;

  rls_input_stage u_input_stage (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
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
    .edge_valid    (edge_valid),
    .history_word0 (history_word0),
    .history_word1 (history_word1),
    .search_symbol0(search_symbol0),
    .search_symbol1(search_symbol1),
    .search_signs  (search_signs),
    .search_pilot  (search_pilot)
  );

  // history
  logic [8:0]  maximum_delay;
  logic        sweep_end;
  logic        freeze_start;
  logic        stream_request;
  logic        stream_antenna;
  logic [7:0]  stream_pair;
  logic [47:0] stream_word;
  logic        read_request;
  logic        read_antenna;
  logic [8:0]  read_position;
  logic        read_accept;
  logic [29:0] read_data;
  logic [8:0]  edge_position;
  logic        edge_count_full;
  logic        frozen;
  logic        commit_slot;
  logic        commit_count_ok;
  logic [8:0]  commit_position;
  logic [8:0]  last_position;

  rls_history u_history (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .edge_valid     (edge_valid),
    .history_word0  (history_word0),
    .history_word1  (history_word1),
    .maximum_delay  (maximum_delay),
    .sweep_end      (sweep_end),
    .freeze_start   (freeze_start),
    .stream_request (stream_request),
    .stream_antenna (stream_antenna),
    .stream_pair    (stream_pair),
    .stream_word    (stream_word),
    .read_request   (read_request),
    .read_antenna   (read_antenna),
    .read_position  (read_position),
    .read_accept    (read_accept),
    .read_data      (read_data),
    .edge_position  (edge_position),
    .edge_count_full(edge_count_full),
    .frozen         (frozen),
    .commit_slot    (commit_slot),
    .commit_count_ok(commit_count_ok),
    .commit_position(commit_position),
    .last_position  (last_position)
  );

  // search and correlators
  logic              line_shift;
  logic              line_jump;
  logic [1:0]        line_source;
  logic              line_antenna;
  logic              spare_live;
  logic              spare_antenna;
  logic              reference_stream;
  logic              accumulate;
  logic              clear;
  logic              capture;
  logic [20:0]       threshold;
  logic [15:0][20:0] metric;
  logic [15:0]       exceeds;
  logic              sweep_end_commit;
  logic [3:0]        move_mask;
  logic [35:0]       move_lags;

  rls_search u_search (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .cfg_search      (cfg_search),
    .cfg_dwell_len   (cfg_dwell_len),
    .cfg_hysteresis  (cfg_hysteresis),
    .delays          (st_delays),
    .edge_valid      (edge_valid),
    .edge_position   (edge_position),
    .edge_count_full (edge_count_full),
    .frozen          (frozen),
    .freeze_start    (freeze_start),
    .sweep_end       (sweep_end),
    .stream_request  (stream_request),
    .stream_antenna  (stream_antenna),
    .stream_pair     (stream_pair),
    .line_shift      (line_shift),
    .line_jump       (line_jump),
    .line_source     (line_source),
    .line_antenna    (line_antenna),
    .spare_live      (spare_live),
    .spare_antenna   (spare_antenna),
    .reference_stream(reference_stream),
    .accumulate      (accumulate),
    .clear           (clear),
    .capture         (capture),
    .threshold       (threshold),
    .metric          (metric),
    .exceeds         (exceeds),
    .sweep_end_commit(sweep_end_commit),
    .move_mask       (move_mask),
    .move_lags       (move_lags),
    .best_lags       (st_best_lag),
    .lag_range       (st_lag_range)
  );

  rls_correlator_bank u_correlator_bank (
    .clk             (clk),
    .scan_en         (scan_en),
    .line_shift      (line_shift),
    .line_jump       (line_jump),
    .line_source     (line_source),
    .line_antenna    (line_antenna),
    .spare_live      (spare_live),
    .spare_antenna   (spare_antenna),
    .reference_stream(reference_stream),
    .live_symbol0    (search_symbol0),
    .live_symbol1    (search_symbol1),
    .live_signs      (search_signs),
    .live_pilot      (search_pilot),
    .stream_word     (stream_word),
    .accumulate      (accumulate),
    .clear           (clear),
    .capture         (capture),
    .threshold       (threshold),
    .metric          (metric),
    .exceeds         (exceeds)
  );

  // regressor builder
  logic                    vector_start;
  logic                    vector_flush;
  logic [8:0]              vector_position;
  logic [3:0]              vector_column;
  logic [7:0]              vector_duplicates;
  logic [35:0]             vector_delays;
  logic [7:0]              duplicates;
  logic                    regressor_ready;
  logic                    regressor_idle;
  logic                    element_valid;
  logic [OP_BITS-1:0]      element_op;
  logic [TAG_BITS-1:0]     element_tag;
  logic [ELEMENT_BITS-1:0] element_data;

  rls_regressor u_regressor (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .start            (vector_start),
    .flush            (vector_flush),
    .position         (vector_position),
    .flush_column     (vector_column),
    .vector_duplicates(vector_duplicates),
    .delays           (vector_delays),
    .cfg_lambda_k     (cfg_lambda_k),
    .cfg_ref_scale    (cfg_ref_scale),
    .duplicates       (duplicates),
    .ready            (regressor_ready),
    .idle             (regressor_idle),
    .read_request     (read_request),
    .read_antenna     (read_antenna),
    .read_position    (read_position),
    .read_accept      (read_accept),
    .read_data        (read_data),
    .element_valid    (element_valid),
    .element_op       (element_op),
    .element_tag      (element_tag),
    .element_data     (element_data)
  );

  // checkpoint
  logic        replay_mode;
  logic        sum_start;
  logic        drain_start;
  logic        replay_start;
  logic        load_request;
  logic        sum_done;
  logic        entries_done;
  logic        load_last;
  logic        load_valid;
  logic [8:0]  load_tag;
  logic [35:0] load_data;
  logic        rebuild_better;

  rls_checkpoint u_checkpoint (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .ret_valid     (ret_valid),
    .ret_kind      (ret_kind),
    .ret_tag       (ret_tag),
    .ret_data      (ret_data),
    .replay_mode   (replay_mode),
    .sum_start     (sum_start),
    .drain_start   (drain_start),
    .replay_start  (replay_start),
    .load_request  (load_request),
    .sum_done      (sum_done),
    .entries_done  (entries_done),
    .load_last     (load_last),
    .load_valid    (load_valid),
    .load_tag      (load_tag),
    .load_data     (load_data),
    .rebuild_better(rebuild_better)
  );

  // sequencer
  rls_sequencer u_sequencer (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .cfg_adapt        (cfg_adapt),
    .cfg_flush_request(cfg_flush_request),
    .cfg_init_diag    (cfg_init_diag),
    .cfg_delay_write  (cfg_delay_write),
    .cfg_delay_data   (cfg_delay_data),
    .wt_buffer_empty  (buffer_empty),
    .ret_valid        (ret_valid),
    .ret_kind         (ret_kind),
    .commit_slot      (commit_slot),
    .commit_count_ok  (commit_count_ok),
    .commit_position  (commit_position),
    .last_position    (last_position),
    .frozen           (frozen),
    .freeze_start     (freeze_start),
    .maximum_delay    (maximum_delay),
    .sweep_end        (sweep_end_commit),
    .move_mask        (move_mask),
    .move_lags        (move_lags),
    .regressor_ready  (regressor_ready),
    .regressor_idle   (regressor_idle),
    .duplicates       (duplicates),
    .vector_start     (vector_start),
    .vector_flush     (vector_flush),
    .vector_position  (vector_position),
    .vector_column    (vector_column),
    .vector_duplicates(vector_duplicates),
    .vector_delays    (vector_delays),
    .element_valid    (element_valid),
    .element_op       (element_op),
    .element_tag      (element_tag),
    .element_data     (element_data),
    .replay_mode      (replay_mode),
    .sum_start        (sum_start),
    .drain_start      (drain_start),
    .replay_start     (replay_start),
    .load_request     (load_request),
    .sum_done         (sum_done),
    .entries_done     (entries_done),
    .load_last        (load_last),
    .load_valid       (load_valid),
    .load_tag         (load_tag),
    .load_data        (load_data),
    .rebuild_better   (rebuild_better),
    .chain_valid      (chain_valid),
    .chain_op         (chain_op),
    .chain_tag        (chain_tag),
    .chain_data       (chain_data),
    .delays           (st_delays),
    .st_rebuilding    (st_rebuilding),
    .st_flushing      (st_flushing),
    .st_flush_pending (st_flush_pending),
    .st_last_accepted (st_last_accepted),
    .st_move_started  (st_move_started),
    .st_move_accepted (st_move_accepted),
    .st_update_sent   (st_update_sent),
    .ws_start         (ws_start),
    .ws_duplicates    (ws_duplicates),
    .ws_delays        (ws_delays)
  );

endmodule
