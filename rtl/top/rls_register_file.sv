module rls_register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic        core_alive,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [17:0] request_data,
  input  logic [2:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data,
  output logic        cfg_adapt,
  output logic        cfg_search,
  output logic        cfg_flush_request,
  output logic [3:0]  cfg_lambda_k,
  output logic [5:0]  cfg_ref_scale,
  output logic [17:0] cfg_init_diag,
  output logic [8:0]  cfg_hysteresis,
  output logic [9:0]  cfg_dwell_len,
  output logic [3:0]  cfg_delay_write,
  output logic [8:0]  cfg_delay_data,
  input  logic        st_rebuilding,
  input  logic        st_flushing,
  input  logic        st_flush_pending,
  input  logic [3:0]  st_lag_range,
  input  logic        st_last_accepted,
  input  logic [35:0] st_best_lag,
  input  logic [35:0] st_delays,
  input  logic        st_move_started,
  input  logic        st_move_accepted,
  input  logic        st_update_sent,
  input  logic        wt_buffer_empty,
  input  logic [7:0]  revision
);

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_LAMBDA_K = 10'h003;
  localparam logic [9:0] ADDRESS_REF_SCALE = 10'h004;
  localparam logic [9:0] ADDRESS_INIT_DIAG = 10'h005;
  localparam logic [9:0] ADDRESS_HYSTERESIS = 10'h006;
  localparam logic [9:0] ADDRESS_DWELL_LEN = 10'h007;
  localparam logic [9:0] ADDRESS_DELAY_0 = 10'h008;
  localparam logic [9:0] ADDRESS_DELAY_3 = 10'h00B;
  localparam logic [9:0] ADDRESS_BEST_LAG_0 = 10'h00C;
  localparam logic [9:0] ADDRESS_BEST_LAG_3 = 10'h00F;
  localparam logic [9:0] ADDRESS_MOVES = 10'h010;
  localparam logic [9:0] ADDRESS_UPDATES = 10'h011;
  localparam logic [9:0] ADDRESS_WT_SETS = 10'h012;

  // ID[31:8] are fixed; ID[7:0] is the metal revision, which the revision field's tie cells give
  localparam logic [23:0] ID_VALUE = 24'h524C53;
  localparam logic [8:0] DELAY_LIMIT = 9'd445;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // request from the AXI domain, a timed single-cycle path
  logic held_request;
  logic held_write;
  logic [9:0] held_address;
  logic [17:0] held_data;
  logic [2:0] held_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_request <= 1'b0;
    end else begin
      held_request <= request;
    end
  end

  always_ff @(posedge clk) begin
    held_write <= request_write;
    held_address <= request_address;
    held_data <= request_data;
    held_strobe <= request_strobe;
  end

  // The AXI side puts this domain into reset and withdraws an unanswered request, with its SLVERR,
  // one axi_clk cycle later. The reset lasts longer than that, so no request is served after its
  // SLVERR.
  logic serve;
  logic write_enable;

  assign serve = held_request && !acknowledge;
  assign write_enable = serve && held_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= held_request;
    end
  end

  // write data merged with the old value under the byte strobes
  logic [17:0] strobe_mask;
  logic [31:0] read_value;
  logic [17:0] merged;

  assign strobe_mask = {{2{held_strobe[2]}}, {8{held_strobe[1]}}, {8{held_strobe[0]}}};
  assign merged = (read_value[17:0] & ~strobe_mask) | (held_data & strobe_mask);

  logic write_control;
  logic write_status;
  logic write_lambda_k;
  logic write_ref_scale;
  logic write_init_diag;
  logic write_hysteresis;
  logic write_dwell_len;
  logic write_delay;
  logic [1:0] delay_entry;

  assign write_control = write_enable && held_address == ADDRESS_CONTROL;
  assign write_status = write_enable && held_address == ADDRESS_STATUS;
  assign write_lambda_k = write_enable && held_address == ADDRESS_LAMBDA_K;
  assign write_ref_scale = write_enable && held_address == ADDRESS_REF_SCALE;
  assign write_init_diag = write_enable && held_address == ADDRESS_INIT_DIAG;
  assign write_hysteresis = write_enable && held_address == ADDRESS_HYSTERESIS;
  assign write_dwell_len = write_enable && held_address == ADDRESS_DWELL_LEN;
  assign write_delay = write_enable && held_address >= ADDRESS_DELAY_0 && held_address <= ADDRESS_DELAY_3;
  assign delay_entry = held_address[1:0];

  // clamped fields
  logic [3:0] lambda_k_value;
  logic [9:0] dwell_len_value;
  logic [8:0] delay_value;

  always_comb begin
    if (merged[3:0] < 4'd4) begin
      lambda_k_value = 4'd4;
    end else if (merged[3:0] > 4'd10) begin
      lambda_k_value = 4'd10;
    end else begin
      lambda_k_value = merged[3:0];
    end
  end

  assign dwell_len_value = merged[9:0] < 10'd16 ? 10'd16 : merged[9:0];
  assign delay_value = merged[8:0] > DELAY_LIMIT ? DELAY_LIMIT : merged[8:0];

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_adapt <= 1'b0;
      cfg_search <= 1'b0;
      cfg_flush_request <= 1'b0;
      cfg_lambda_k <= 4'd8;
      cfg_ref_scale <= 6'd32;
      cfg_init_diag <= 18'd256;
      cfg_hysteresis <= 9'd2;
      cfg_dwell_len <= 10'd512;
      cfg_delay_write <= '0;
    end else begin
      cfg_flush_request <= write_control && held_strobe[0] && held_data[2] && merged[0];
      cfg_delay_write <= '0;
      if (write_control) begin
        cfg_adapt <= merged[0];
        cfg_search <= merged[1];
      end
      if (write_lambda_k) begin
        cfg_lambda_k <= lambda_k_value;
      end
      if (write_ref_scale) begin
        cfg_ref_scale <= merged[5:0];
      end
      if (write_init_diag) begin
        cfg_init_diag <= merged[17:0];
      end
      if (write_hysteresis) begin
        cfg_hysteresis <= merged[8:0];
      end
      if (write_dwell_len) begin
        cfg_dwell_len <= dwell_len_value;
      end
      if (write_delay && !cfg_adapt) begin
        cfg_delay_write[delay_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_delay) begin
      cfg_delay_data <= delay_value;
    end
  end

  // sticky lag range flags, where a flag raised in the cycle of its clear is kept
  logic [3:0] lag_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_range <= '0;
    end else if (write_status && held_strobe[0] && held_data[3]) begin
      lag_range <= st_lag_range;
    end else begin
      lag_range <= lag_range | st_lag_range;
    end
  end

  // event counters
  logic [15:0] moves_started;
  logic [15:0] moves_accepted;
  logic [31:0] updates_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moves_started <= '0;
      moves_accepted <= '0;
      updates_sent <= '0;
    end else begin
      if (st_move_started) begin
        moves_started <= moves_started + 16'd1;
      end
      if (st_move_accepted) begin
        moves_accepted <= moves_accepted + 16'd1;
      end
      if (st_update_sent) begin
        updates_sent <= updates_sent + 32'd1;
      end
    end
  end

  // weight-set completion
  // The buffer's empty flag also rises when a core reset clears the buffer, several cycles before this
  // register file takes its own reset. A rise counts only if the east zone was out of reset when the
  // flag's value was made: east_reset_n[0] follows the east zone's reset register, and east_reset_n[2]
  // is aligned to the flag.
  logic [2:0] east_reset_n;
  logic empty_before;
  logic set_done;
  logic clear_done;
  logic wt_done;
  logic wt_done_seen;
  logic [15:0] wt_sets;
  logic [15:0] wt_sets_next;

  always_ff @(posedge clk) begin
    east_reset_n <= {east_reset_n[1:0], core_rst_n};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty_before <= 1'b1;
    end else begin
      empty_before <= wt_buffer_empty;
    end
  end

  assign set_done = wt_buffer_empty && !empty_before && east_reset_n[2];
  assign clear_done = write_status && held_strobe[0] && held_data[5];
  assign wt_done_seen = wt_done || set_done;
  assign wt_sets_next = wt_sets + {15'd0, set_done};

  // a set and a clear in one cycle leave the flag set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_done <= 1'b0;
      wt_sets <= '0;
    end else begin
      wt_done <= set_done || (wt_done && !clear_done);
      wt_sets <= wt_sets_next;
    end
  end

  // read mux
  // WT_DONE and WT_SETS are read with the rise of this cycle, so that no read shows the buffer empty
  // before it shows the set done.
  logic [8:0] delay_read;
  logic [8:0] best_lag_read;

  assign delay_read = st_delays[9 * held_address[1:0] +: 9];
  assign best_lag_read = st_best_lag[9 * held_address[1:0] +: 9];

  always_comb begin
    read_value = '0;
    case (held_address)
      ADDRESS_ID: begin
        read_value = {ID_VALUE, revision};
      end
      ADDRESS_CONTROL: begin
        read_value[0] = cfg_adapt;
        read_value[1] = cfg_search;
        read_value[2] = st_flush_pending;
      end
      ADDRESS_STATUS: begin
        read_value[0] = st_rebuilding;
        read_value[1] = st_flushing;
        read_value[2] = !wt_buffer_empty;
        read_value[3] = |lag_range;
        read_value[4] = st_last_accepted;
        read_value[5] = wt_done_seen;
        read_value[11:8] = lag_range;
      end
      ADDRESS_LAMBDA_K: begin
        read_value[3:0] = cfg_lambda_k;
      end
      ADDRESS_REF_SCALE: begin
        read_value[5:0] = cfg_ref_scale;
      end
      ADDRESS_INIT_DIAG: begin
        read_value[17:0] = cfg_init_diag;
      end
      ADDRESS_HYSTERESIS: begin
        read_value[8:0] = cfg_hysteresis;
      end
      ADDRESS_DWELL_LEN: begin
        read_value[9:0] = cfg_dwell_len;
      end
      ADDRESS_MOVES: begin
        read_value = {moves_accepted, moves_started};
      end
      ADDRESS_UPDATES: begin
        read_value = updates_sent;
      end
      ADDRESS_WT_SETS: begin
        read_value[15:0] = wt_sets_next;
      end
      default: begin
        if (held_address >= ADDRESS_DELAY_0 && held_address <= ADDRESS_DELAY_3) begin
          read_value[8:0] = delay_read;
        end
        if (held_address >= ADDRESS_BEST_LAG_0 && held_address <= ADDRESS_BEST_LAG_3) begin
          read_value[8:0] = best_lag_read;
        end
      end
    endcase
  end

  // response words, held until the next request is served
  always_ff @(posedge clk) begin
    if (serve) begin
      acknowledge_data <= read_value;
    end
  end

endmodule
