module rls_search (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              cfg_search,
  input  logic [9:0]        cfg_dwell_len,
  input  logic [8:0]        cfg_hysteresis,
  input  logic [35:0]       delays,
  input  logic              edge_valid,
  input  logic [8:0]        edge_position,
  input  logic              edge_count_full,
  input  logic              frozen,
  input  logic              freeze_start,
  output logic              sweep_end,
  output logic              stream_request,
  output logic              stream_antenna,
  output logic [7:0]        stream_pair,
  output logic              line_shift,
  output logic              line_jump,
  output logic [1:0]        line_source,
  output logic              line_antenna,
  output logic              spare_live,
  output logic              spare_antenna,
  output logic              reference_stream,
  output logic              accumulate,
  output logic              clear,
  output logic              capture,
  output logic [20:0]       threshold,
  input  logic [15:0][20:0] metric,
  input  logic [15:0]       exceeds,
  output logic              sweep_end_commit,
  output logic [3:0]        move_mask,
  output logic [35:0]       move_lags,
  output logic [35:0]       best_lags,
  output logic [3:0]        lag_range
);

  localparam logic [1:0] SOURCE_LIVE = 2'd0;
  localparam logic [1:0] SOURCE_READ = 2'd1;
  localparam logic [1:0] SOURCE_HOLD = 2'd2;
  localparam logic [1:0] SOURCE_TAIL = 2'd3;
  localparam logic [8:0] LAG_LIMIT = 9'd445;
  localparam logic [6:0] LAST_DWELL = 7'd127;

  // dwell schedule
  logic       running;
  logic [6:0] dwell;
  logic [9:0] dwell_symbol;
  logic [9:0] sweep_length;
  logic       start;
  logic       active;
  logic [6:0] symbol_dwell;
  logic [9:0] symbol_index;
  logic [9:0] length;
  logic       first;
  logic       last;
  logic [4:0] block;
  logic [1:0] entry;
  logic [5:0] next_dwell;

  assign start = !running && cfg_search && edge_count_full && !frozen;
  assign active = edge_valid && (start || (running && cfg_search && !frozen));
  assign symbol_dwell = running ? dwell : 7'd0;
  assign symbol_index = running ? dwell_symbol : 10'd0;
  assign length = running ? sweep_length : cfg_dwell_len;
  assign first = symbol_index == 10'd0;
  assign last = symbol_index == length - 10'd1;
  assign block = symbol_dwell[4:0];
  assign entry = symbol_dwell[6:5];
  assign next_dwell = active ? symbol_dwell[5:0] + 6'd1 : 6'd0;
  assign sweep_end = active && last && symbol_dwell == LAST_DWELL;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      dwell <= '0;
      dwell_symbol <= '0;
    end else if (freeze_start) begin
      running <= 1'b0;
    end else if (edge_valid) begin
      if (!active) begin
        running <= 1'b0;
      end else if (last) begin
        running <= symbol_dwell != LAST_DWELL;
        dwell <= symbol_dwell + 7'd1;
        dwell_symbol <= '0;
      end else begin
        running <= 1'b1;
        dwell <= symbol_dwell;
        dwell_symbol <= symbol_index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid && start) begin
      sweep_length <= cfg_dwell_len;
    end
  end

  // stream reads and line sources
  // block b reads position n - 16b at even positions and holds the odd half,
  // and a block that starts at an odd position takes its first value from
  // the last tap of the previous block's line, which already holds it
  logic [1:0] source;

  assign stream_request = active && block != 5'd0 && !edge_position[0];
  assign stream_antenna = entry[0];
  assign stream_pair = edge_position[8:1] - {block, 3'd0};

  always_comb begin
    if (!active || block == 5'd0) begin
      source = SOURCE_LIVE;
    end else if (!edge_position[0]) begin
      source = SOURCE_READ;
    end else if (first) begin
      source = SOURCE_TAIL;
    end else begin
      source = SOURCE_HOLD;
    end
  end

  // symbol flags to the bank
  logic       active_1;
  logic       active_2;
  logic       first_1;
  logic       last_1;
  logic       last_2;
  logic [6:0] dwell_1;
  logic [6:0] dwell_2;
  logic [6:0] dwell_3;
  logic       sweep_end_1;
  logic       sweep_end_2;
  logic       sweep_end_3;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      line_shift <= 1'b0;
      active_1 <= 1'b0;
      active_2 <= 1'b0;
      capture <= 1'b0;
      sweep_end_1 <= 1'b0;
      sweep_end_2 <= 1'b0;
      sweep_end_3 <= 1'b0;
      sweep_end_commit <= 1'b0;
    end else begin
      line_shift <= edge_valid;
      active_1 <= active;
      active_2 <= active_1;
      capture <= active_2 && last_2;
      sweep_end_1 <= sweep_end;
      sweep_end_2 <= sweep_end_1;
      sweep_end_3 <= sweep_end_2;
      sweep_end_commit <= sweep_end_3;
    end
  end

  always_ff @(posedge clk) begin
    line_jump <= active && first;
    line_source <= source;
    line_antenna <= entry[0];
    spare_live <= next_dwell[4:0] == 5'd0;
    spare_antenna <= next_dwell[5];
    reference_stream <= entry[1];
    first_1 <= first;
    last_1 <= last;
    dwell_1 <= symbol_dwell;
    last_2 <= last_1;
    dwell_2 <= dwell_1;
    dwell_3 <= dwell_2;
  end

  assign accumulate = active_2;

  always_ff @(posedge clk) begin
    clear <= first_1;
  end

  // readout of a finished dwell
  // two lags a cycle in ascending order, a later lag winning only with a
  // larger metric, so that ties go to the smaller lag
  logic        readout_busy;
  logic [2:0]  readout_step;
  logic [6:0]  readout_dwell;
  logic [20:0] best_metric;
  logic [8:0]  best_lag;
  logic [20:0] base_metric;
  logic [8:0]  base_lag;
  logic [20:0] metric_low;
  logic [20:0] metric_high;
  logic [20:0] middle_metric;
  logic [8:0]  middle_lag;
  logic [20:0] next_metric;
  logic [8:0]  next_lag;
  logic [8:0]  pending_lag [3];
  logic        readout_last;

  assign metric_low = metric[{readout_step, 1'b0}];
  assign metric_high = metric[{readout_step, 1'b1}];
  assign base_metric = (readout_step == 3'd0 && readout_dwell[4:0] == 5'd0) ? 21'd0 : best_metric;
  assign base_lag = (readout_step == 3'd0 && readout_dwell[4:0] == 5'd0) ? 9'd0 : best_lag;
  assign middle_metric = metric_low > base_metric ? metric_low : base_metric;
  assign middle_lag = metric_low > base_metric ? {readout_dwell[4:0], readout_step, 1'b0} : base_lag;
  assign next_metric = metric_high > middle_metric ? metric_high : middle_metric;
  assign next_lag = metric_high > middle_metric ? {readout_dwell[4:0], readout_step, 1'b1} : middle_lag;
  assign readout_last = readout_busy && readout_step == 3'd7;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      readout_busy <= 1'b0;
      readout_step <= '0;
    end else if (capture) begin
      readout_busy <= 1'b1;
      readout_step <= '0;
    end else if (readout_busy) begin
      readout_busy <= !readout_last;
      readout_step <= readout_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      readout_dwell <= dwell_3;
    end
    if (readout_busy) begin
      best_metric <= next_metric;
      best_lag <= next_lag;
    end
  end

  always_ff @(posedge clk) begin
    if (readout_last && readout_dwell[4:0] == 5'd31 && readout_dwell[6:5] != 2'd3) begin
      pending_lag[readout_dwell[6:5]] <= next_lag;
    end
  end

  // sweep results
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      best_lags <= '0;
      lag_range <= '0;
    end else if (readout_last && readout_dwell == LAST_DWELL) begin
      best_lags <= {next_lag, pending_lag[2], pending_lag[1], pending_lag[0]};
      lag_range <= {next_lag > LAG_LIMIT, pending_lag[2] > LAG_LIMIT, pending_lag[1] > LAG_LIMIT, pending_lag[0] > LAG_LIMIT};
    end else begin
      lag_range <= '0;
    end
  end

  // move decisions
  // all lags of entry 3's block 31 are above 445, so on the sweep's last
  // symbol its move depends only on whether one of them beats the best of
  // blocks 0 to 30
  logic [3:0] entry_moves;

  function automatic logic moves(input logic [8:0] lag, input logic [8:0] delay, input logic [8:0] hysteresis);
    logic [8:0] distance;
    distance = lag > delay ? lag - delay : delay - lag;
    return lag <= LAG_LIMIT && distance > hysteresis;
  endfunction

  always_ff @(posedge clk) begin
    entry_moves[0] <= moves(pending_lag[0], delays[8:0], cfg_hysteresis);
    entry_moves[1] <= moves(pending_lag[1], delays[17:9], cfg_hysteresis);
    entry_moves[2] <= moves(pending_lag[2], delays[26:18], cfg_hysteresis);
    entry_moves[3] <= moves(best_lag, delays[35:27], cfg_hysteresis);
  end

  assign move_mask = {entry_moves[3] && !(|exceeds), entry_moves[2:0]};
  assign move_lags = {best_lag, pending_lag[2], pending_lag[1], pending_lag[0]};
  assign threshold = best_metric;

endmodule
