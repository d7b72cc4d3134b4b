module rls_checkpoint (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ret_valid,
  input  logic        ret_kind,
  input  logic [8:0]  ret_tag,
  input  logic [36:0] ret_data,
  input  logic        replay_mode,
  input  logic        sum_start,
  input  logic        drain_start,
  input  logic        replay_start,
  input  logic        load_request,
  output logic        sum_done,
  output logic        entries_done,
  output logic        load_last,
  output logic        load_valid,
  output logic [8:0]  load_tag,
  output logic [35:0] load_data,
  output logic        rebuild_better
);

  // words 0 to 167 hold the drained entries, words 224 to 255 the last 32 live energies
  localparam logic [7:0] ENTRIES = 8'd168;
  localparam logic [2:0] WINDOW_BASE = 3'b111;
  localparam logic [6:0] WINDOW = 7'd32;
  localparam int BALANCE_BITS = 43;

  logic energy_live;
  logic energy_replay;
  logic entry_in;

  assign energy_live = ret_valid && !ret_kind && !replay_mode;
  assign energy_replay = ret_valid && !ret_kind && replay_mode;
  assign entry_in = ret_valid && ret_kind;

  // counters
  logic [4:0] window_pointer;
  logic [7:0] entry_count;
  logic [7:0] load_index;
  logic       summing;
  logic [4:0] sum_index;
  logic [6:0] replay_count;

  assign entries_done = entry_count == ENTRIES;
  assign load_last = load_index == ENTRIES - 8'd1;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      window_pointer <= '0;
      entry_count <= '0;
      load_index <= '0;
      summing <= 1'b0;
      sum_index <= '0;
      replay_count <= '0;
    end else begin
      if (energy_live) begin
        window_pointer <= window_pointer + 5'd1;
      end
      if (drain_start) begin
        entry_count <= '0;
        load_index <= '0;
      end else begin
        if (entry_in) begin
          entry_count <= entry_count + 8'd1;
        end
        if (load_request) begin
          load_index <= load_index + 8'd1;
        end
      end
      if (sum_start) begin
        summing <= 1'b1;
        sum_index <= '0;
      end else if (summing) begin
        summing <= sum_index != 5'd31;
        sum_index <= sum_index + 5'd1;
      end
      if (replay_start) begin
        replay_count <= '0;
      end else if (energy_replay) begin
        replay_count <= replay_count + 7'd1;
      end
    end
  end

  // SRAM request register
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  // words use bits 44:0 only
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] ram_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        request_sum;
  logic        request_sum_last;
  logic        request_load;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ram_enable <= 1'b0;
      request_sum <= 1'b0;
      request_sum_last <= 1'b0;
      request_load <= 1'b0;
    end else begin
      ram_enable <= energy_live || entry_in || summing || load_request;
      request_sum <= summing;
      request_sum_last <= summing && sum_index == 5'd31;
      request_load <= load_request;
    end
  end

  always_ff @(posedge clk) begin
    ram_write <= energy_live || entry_in;
    if (energy_live) begin
      ram_address <= {WINDOW_BASE, window_pointer};
      ram_write_data <= {27'd0, ret_data};
    end else if (entry_in) begin
      ram_address <= entry_count;
      ram_write_data <= {19'd0, ret_tag, ret_data[35:0]};
    end else if (summing) begin
      ram_address <= {WINDOW_BASE, sum_index};
    end else begin
      ram_address <= load_index;
    end
  end

  rls_checkpoint_ram u_checkpoint_ram (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (ram_enable),
    .write_enable(ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
  );

  // read data
  logic        sampled_sum;
  logic        sampled_sum_last;
  logic        sampled_load;
  logic        captured_sum;
  logic        captured_sum_last;
  logic        capture_clk;
  logic [44:0] captured;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sampled_sum <= 1'b0;
      sampled_sum_last <= 1'b0;
      sampled_load <= 1'b0;
      captured_sum <= 1'b0;
      captured_sum_last <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      sampled_sum <= request_sum;
      sampled_sum_last <= request_sum_last;
      sampled_load <= request_load;
      captured_sum <= sampled_sum;
      captured_sum_last <= sampled_sum_last;
      load_valid <= sampled_load;
    end
  end

  rls_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (sampled_sum || sampled_load),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured <= ram_read_data[44:0];
  end

  assign load_tag = captured[44:36];
  assign load_data = captured[35:0];

  // energy balance
  // the live window is subtracted first and the last 32 replay energies are
  // added to it, so the rebuild is better when the balance ends negative
  logic                  balance_clk;
  logic [BALANCE_BITS-1:0] balance;

  rls_clock_gate u_balance_gate (
    .clk        (clk),
    .enable     (sum_start || captured_sum || (energy_replay && replay_count >= WINDOW)),
    .test_enable(scan_en),
    .gated_clk  (balance_clk)
  );

  always_ff @(posedge balance_clk) begin
    if (sum_start) begin
      balance <= '0;
    end else if (captured_sum) begin
      balance <= balance - BALANCE_BITS'(captured[36:0]);
    end else begin
      balance <= balance + BALANCE_BITS'(ret_data);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sum_done <= 1'b0;
    end else if (sum_start) begin
      sum_done <= 1'b0;
    end else if (captured_sum_last) begin
      sum_done <= 1'b1;
    end
  end

  assign rebuild_better = balance[BALANCE_BITS-1];

endmodule
