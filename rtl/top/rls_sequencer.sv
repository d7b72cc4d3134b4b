module rls_sequencer
  import rls_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_adapt,
  input  logic                    cfg_flush_request,
  input  logic [17:0]             cfg_init_diag,
  input  logic [3:0]              cfg_delay_write,
  input  logic [8:0]              cfg_delay_data,
  input  logic                    wt_buffer_empty,
  input  logic                    ret_valid,
  input  logic                    ret_kind,
  input  logic                    commit_slot,
  input  logic                    commit_count_ok,
  input  logic [8:0]              commit_position,
  input  logic [8:0]              last_position,
  input  logic                    frozen,
  output logic                    freeze_start,
  output logic [8:0]              maximum_delay,
  input  logic                    sweep_end,
  input  logic [3:0]              move_mask,
  input  logic [35:0]             move_lags,
  input  logic                    regressor_ready,
  input  logic                    regressor_idle,
  input  logic [7:0]              duplicates,
  output logic                    vector_start,
  output logic                    vector_flush,
  output logic [8:0]              vector_position,
  output logic [3:0]              vector_column,
  output logic [7:0]              vector_duplicates,
  output logic [35:0]             vector_delays,
  input  logic                    element_valid,
  input  logic [OP_BITS-1:0]      element_op,
  input  logic [TAG_BITS-1:0]     element_tag,
  input  logic [ELEMENT_BITS-1:0] element_data,
  output logic                    replay_mode,
  output logic                    sum_start,
  output logic                    drain_start,
  output logic                    replay_start,
  output logic                    load_request,
  input  logic                    sum_done,
  input  logic                    entries_done,
  input  logic                    load_last,
  input  logic                    load_valid,
  input  logic [8:0]              load_tag,
  input  logic [35:0]             load_data,
  input  logic                    rebuild_better,
  output logic                    chain_valid,
  output logic [OP_BITS-1:0]      chain_op,
  output logic [TAG_BITS-1:0]     chain_tag,
  output logic [ELEMENT_BITS-1:0] chain_data,
  output logic [35:0]             delays,
  output logic                    st_rebuilding,
  output logic                    st_flushing,
  output logic                    st_flush_pending,
  output logic                    st_last_accepted,
  output logic                    st_move_started,
  output logic                    st_move_accepted,
  output logic                    st_update_sent,
  output logic                    ws_start,
  output logic [15:0]             ws_duplicates,
  output logic [35:0]             ws_delays
);

  // an element takes TILE_LATENCY - 4 cycles through each tile, so the chain
  // holds no element TILES * TILE_LATENCY cycles after the last one left
  localparam int EMPTY_CYCLES = TILES * TILE_LATENCY;
  localparam logic [5:0] LIVE_WINDOW = 6'd32;
  localparam logic [6:0] REPLAYS = 7'd64;
  localparam logic [3:0] LAST_FLUSH = 4'd15;

  typedef enum logic [3:0] {
    STATE_RUN,
    STATE_EMPTY,
    STATE_SUM,
    STATE_DRAIN,
    STATE_REBUILD,
    STATE_REPLAY,
    STATE_SETTLE,
    STATE_RESTORE,
    STATE_LOAD,
    STATE_HOLD
  } state_t;

  state_t state;

  // chain parity
  // every item enters the chain register at the end of a phase-0 cycle
  logic phase;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // chain occupancy
  logic [9:0] empty_count;
  logic       chain_empty;
  logic [5:0] outstanding;
  logic       update_started;
  logic       energy_returned;

  assign chain_empty = empty_count == 10'(EMPTY_CYCLES);
  assign energy_returned = ret_valid && !ret_kind;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      empty_count <= 10'(EMPTY_CYCLES);
      outstanding <= '0;
    end else begin
      if (element_valid) begin
        empty_count <= '0;
      end else if (!chain_empty) begin
        empty_count <= empty_count + 10'd1;
      end
      if (update_started && !energy_returned) begin
        outstanding <= outstanding + 6'd1;
      end else if (!update_started && energy_returned) begin
        outstanding <= outstanding - 6'd1;
      end
    end
  end

  // delays
  logic [8:0]  delay [4];
  logic [35:0] candidate;
  logic [3:0]  move_entries;
  logic        replaying;
  logic        accept;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      delay[e] = delays[9 * e +: 9];
    end
  end

  // an accepted rebuild sets the moving entries, and a write while the
  // rebuild runs keeps the other entries
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      delays <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (accept && move_entries[e]) begin
          delays[9 * e +: 9] <= candidate[9 * e +: 9];
        end else if (cfg_delay_write[e]) begin
          delays[9 * e +: 9] <= cfg_delay_data;
        end
      end
    end
  end

  logic [8:0] larger_low;
  logic [8:0] larger_high;

  assign larger_low = delay[0] > delay[1] ? delay[0] : delay[1];
  assign larger_high = delay[2] > delay[3] ? delay[2] : delay[3];

  always_ff @(posedge clk) begin
    maximum_delay <= larger_low > larger_high ? larger_low : larger_high;
  end

  assign vector_delays = replaying ? candidate : delays;

  // slot decisions
  logic       adapt_previous;
  logic       adapt_rise;
  logic       init_pending;
  logic       init_needed;
  logic       flush_pending;
  logic       set_active;
  logic [3:0] set_column;
  logic [5:0] live_count;
  logic       slot;
  logic       set_begin;
  logic       set_next;
  logic       live_update;

  assign adapt_rise = cfg_adapt && !adapt_previous;
  assign init_needed = init_pending || adapt_rise;
  assign slot = state == STATE_RUN && commit_slot;
  assign set_next = slot && set_active;
  assign set_begin = slot && !set_active && flush_pending && wt_buffer_empty && !init_needed;
  assign live_update = slot && !set_active && !set_begin && cfg_adapt && commit_count_ok && !init_needed;

  // window move decision
  assign freeze_start = sweep_end && state == STATE_RUN && cfg_adapt && live_count == LIVE_WINDOW
                     && !set_active && !set_begin && |move_mask;

  // vector spacing
  // replays are queued back to back, so the gap that the tiles need is kept here
  localparam int SPACING_BITS = 6;
  logic [SPACING_BITS-1:0] since_start;
  logic       spaced;

  assign spaced = since_start == SPACING_BITS'(UPDATE_INTERVAL);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      since_start <= SPACING_BITS'(UPDATE_INTERVAL);
    end else if (vector_start) begin
      since_start <= SPACING_BITS'(1);
    end else if (!spaced) begin
      since_start <= since_start + SPACING_BITS'(1);
    end
  end

  // pending vector
  logic       pending_valid;
  logic       pending_flush;
  logic [8:0] pending_position;
  logic [3:0] pending_column;
  logic [6:0] replay_index;
  logic       replay_next;

  assign replay_next = state == STATE_REPLAY && !pending_valid && replay_index != REPLAYS;
  assign vector_start = pending_valid && regressor_ready && !phase && spaced;
  assign vector_flush = pending_flush;
  assign vector_position = pending_position;
  assign vector_column = pending_column;
  assign vector_duplicates = pending_flush ? ws_duplicates[15:8] : duplicates;
  assign update_started = vector_start && !pending_flush;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
    end else if (set_next || set_begin || live_update || replay_next) begin
      pending_valid <= 1'b1;
    end else if (vector_start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (set_next || set_begin) begin
      pending_flush <= 1'b1;
      pending_column <= set_next ? set_column : 4'd0;
    end else if (live_update) begin
      pending_flush <= 1'b0;
      pending_position <= commit_position;
    end else if (replay_next) begin
      pending_flush <= 1'b0;
      pending_position <= last_position - 9'd63 + 9'(replay_index);
    end
  end

  // chain items of the sequencer
  logic       send_adapt_init;
  logic       send_init;
  logic       send_drain;
  logic       settled;

  assign send_adapt_init = state == STATE_RUN && init_pending && chain_empty && regressor_idle
                        && !pending_valid && !set_active && !phase;

  // register and weight-set state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      adapt_previous <= 1'b0;
      init_pending <= 1'b0;
      flush_pending <= 1'b0;
      set_active <= 1'b0;
      set_column <= '0;
      live_count <= '0;
      ws_start <= 1'b0;
      ws_duplicates <= '0;
      ws_delays <= '0;
      st_update_sent <= 1'b0;
    end else begin
      adapt_previous <= cfg_adapt;
      ws_start <= set_begin;
      st_update_sent <= live_update;
      if (adapt_rise) begin
        init_pending <= 1'b1;
      end else if (send_adapt_init) begin
        init_pending <= 1'b0;
      end
      if (cfg_flush_request) begin
        flush_pending <= 1'b1;
      end else if (set_begin) begin
        flush_pending <= 1'b0;
      end
      if (set_begin) begin
        set_active <= 1'b1;
        set_column <= 4'd1;
        ws_duplicates <= {duplicates, 8'd0};
        ws_delays <= delays;
      end else if (set_next) begin
        set_active <= set_column != LAST_FLUSH;
        set_column <= set_column + 4'd1;
      end
      if (send_adapt_init || freeze_start) begin
        live_count <= '0;
      end else if (live_update && live_count != LIVE_WINDOW) begin
        live_count <= live_count + 6'd1;
      end
    end
  end

  // window move
  assign send_init = send_adapt_init || ((state == STATE_REBUILD || state == STATE_RESTORE) && !phase);
  assign send_drain = state == STATE_SUM && sum_done && !phase;
  assign sum_start = state == STATE_EMPTY && chain_empty && regressor_idle && !pending_valid && outstanding == 6'd0;
  assign drain_start = send_drain;
  assign replay_start = state == STATE_REBUILD && !phase;
  assign load_request = state == STATE_LOAD && phase;
  assign replay_mode = state == STATE_REPLAY || state == STATE_SETTLE;
  assign settled = state == STATE_SETTLE && outstanding == 6'd0 && regressor_idle && !pending_valid && chain_empty;
  assign accept = settled && rebuild_better;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= STATE_RUN;
      replaying <= 1'b0;
      replay_index <= '0;
      st_rebuilding <= 1'b0;
      st_last_accepted <= 1'b0;
      st_move_started <= 1'b0;
      st_move_accepted <= 1'b0;
    end else begin
      st_move_started <= freeze_start;
      st_move_accepted <= accept;
      case (state)
        STATE_RUN: begin
          if (freeze_start) begin
            state <= STATE_EMPTY;
            st_rebuilding <= 1'b1;
          end
        end
        STATE_EMPTY: begin
          if (sum_start) begin
            state <= STATE_SUM;
          end
        end
        STATE_SUM: begin
          if (send_drain) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (entries_done) begin
            state <= STATE_REBUILD;
          end
        end
        STATE_REBUILD: begin
          if (!phase) begin
            state <= STATE_REPLAY;
            replaying <= 1'b1;
            replay_index <= '0;
          end
        end
        STATE_REPLAY: begin
          if (replay_next) begin
            replay_index <= replay_index + 7'd1;
          end
          if (replay_index == REPLAYS) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          if (settled) begin
            replaying <= 1'b0;
            st_last_accepted <= rebuild_better;
            state <= rebuild_better ? STATE_HOLD : STATE_RESTORE;
          end
        end
        STATE_RESTORE: begin
          if (!phase) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (load_request && load_last) begin
            state <= STATE_HOLD;
          end
        end
        default: begin
          if (!frozen) begin
            state <= STATE_RUN;
            st_rebuilding <= 1'b0;
          end
        end
      endcase
    end
  end

  // delays of the replay, taken with the decision
  always_ff @(posedge clk) begin
    if (freeze_start) begin
      move_entries <= move_mask;
      for (int e = 0; e < 4; e++) begin
        candidate[9 * e +: 9] <= move_mask[e] ? move_lags[9 * e +: 9] : delay[e];
      end
    end
  end

  // chain register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chain_valid <= 1'b0;
      chain_op <= '0;
      chain_tag <= '0;
    end else begin
      chain_valid <= element_valid || send_init || send_drain || load_valid;
      if (element_valid) begin
        chain_op <= element_op;
        chain_tag <= element_tag;
      end else if (send_init) begin
        chain_op <= OP_INIT;
        chain_tag <= '0;
      end else if (send_drain) begin
        chain_op <= OP_DRAIN;
        chain_tag <= '0;
      end else if (load_valid) begin
        chain_op <= OP_LOAD;
        chain_tag <= load_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      chain_data <= element_data;
    end else if (send_init) begin
      chain_data <= {cfg_init_diag, 18'd0};
    end else if (send_drain) begin
      chain_data <= '0;
    end else if (load_valid) begin
      chain_data <= load_data;
    end
  end

  assign st_flushing = set_active;
  assign st_flush_pending = flush_pending;

endmodule
