// Checker for the weight-set status of the register file (release 1.2). A reference of WT_SETS and
// WT_DONE is kept from the register file's ports alone: a set is counted when the buffer's empty flag
// rises while the copy of the core reset, delayed as the flag is, is high, and a clear is a served
// write of 1 to STATUS bit 5 with byte 0's strobe high, which a set in the same cycle outweighs. Every
// served read of WT_SETS must return the reference count with this cycle's set, modulo 2^16 and with
// bits 31:16 at 0, and every served read of STATUS the reference flag in bit 5.
//
// SELFTEST lets a clear outweigh a set in the reference; the proof must then fail.
module weight_status #(
  parameter bit SELFTEST = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [17:0] request_data,
  input  logic [2:0]  request_strobe,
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
  input  logic        wt_buffer_empty
);

  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_WT_SETS = 10'h012;

  logic acknowledge;
  logic [31:0] acknowledge_data;

  rls_register_file dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .core_alive       (),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .request_strobe   (request_strobe),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .cfg_adapt        (),
    .cfg_search       (),
    .cfg_flush_request(),
    .cfg_lambda_k     (),
    .cfg_ref_scale    (),
    .cfg_init_diag    (),
    .cfg_hysteresis   (),
    .cfg_dwell_len    (),
    .cfg_delay_write  (),
    .cfg_delay_data   (),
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
    .wt_buffer_empty  (wt_buffer_empty),
    .revision         (8'h01)
  );

  // The reset is held for the first four edges, from any start state, and is free after them. Checking
  // starts once it has acted and the reset copy has filled.
  logic [2:0] edges = '0;
  logic checking;

  always_ff @(posedge clk) begin
    if (edges != 3'd5) begin
      edges <= edges + 3'd1;
    end
  end

  always_comb begin
    if (edges < 3'd4) begin
      held_reset: assume (!rst_n && !core_rst_n);
    end
  end

  assign checking = edges == 3'd5;

  // requests as the register file holds them, one cycle after the request lines
  logic held_request;
  logic held_write;
  logic [9:0] held_address;
  logic [17:0] held_data;
  logic [2:0] held_strobe;
  logic serve;

  always_ff @(posedge clk) begin
    held_request <= rst_n && request;
    held_write <= request_write;
    held_address <= request_address;
    held_data <= request_data;
    held_strobe <= request_strobe;
  end

  assign serve = held_request && !acknowledge;

  // reference fields
  logic [2:0] running;
  logic empty_before;
  logic counted;
  logic clear;
  logic [15:0] sets;
  logic done;

  always_ff @(posedge clk) begin
    running <= {running[1:0], core_rst_n};
    empty_before <= !rst_n || wt_buffer_empty;
  end

  assign counted = wt_buffer_empty && !empty_before && running[2];
  assign clear = serve && held_write && held_address == ADDRESS_STATUS && held_strobe[0] && held_data[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sets <= '0;
      done <= 1'b0;
    end else begin
      sets <= sets + 16'(counted);
      if (SELFTEST) begin
        done <= !clear && (done || counted);
      end else begin
        done <= counted || (done && !clear);
      end
    end
  end

  // what the last served request must have read
  logic served;
  logic [9:0] served_address;
  logic [15:0] expected_sets;
  logic expected_done;

  always_ff @(posedge clk) begin
    served <= serve;
    served_address <= held_address;
    expected_sets <= sets + 16'(counted);
    expected_done <= done || counted;
  end

  always_comb begin
    if (checking && served && served_address == ADDRESS_WT_SETS) begin
      sets_read: assert (acknowledge_data == {16'd0, expected_sets});
    end
    if (checking && served && served_address == ADDRESS_STATUS) begin
      done_read: assert (acknowledge_data[5] == expected_done);
    end
  end

endmodule
