module rls_history
  import rls_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        edge_valid,
  input  logic [31:0] history_word0,
  input  logic [31:0] history_word1,
  input  logic [8:0]  maximum_delay,
  input  logic        sweep_end,
  input  logic        freeze_start,
  input  logic        stream_request,
  input  logic        stream_antenna,
  input  logic [7:0]  stream_pair,
  output logic [47:0] stream_word,
  input  logic        read_request,
  input  logic        read_antenna,
  input  logic [8:0]  read_position,
  output logic        read_accept,
  output logic [29:0] read_data,
  output logic [8:0]  edge_position,
  output logic        edge_count_full,
  output logic        frozen,
  output logic        commit_slot,
  output logic        commit_count_ok,
  output logic [8:0]  commit_position,
  output logic [8:0]  last_position
);

  localparam int COUNT_FULL = 511;
  localparam int FREEZE_SYMBOLS = 8192;

  // count, slot phase and freeze
  logic [8:0]  count;
  logic [5:0]  slot_phase;
  logic [12:0] freeze_count;
  logic        edge_write;
  logic        edge_slot;
  logic        edge_count_ok;
  logic        freeze_end;
  logic [8:0]  write_position;
  logic        commit_valid;

  assign edge_write = edge_valid && !frozen;
  assign edge_slot = slot_phase == 6'(UPDATE_INTERVAL - 1);
  assign edge_count_ok = {1'b0, count} >= {1'b0, maximum_delay} + 10'd3;
  assign edge_count_full = count == 9'(COUNT_FULL);
  assign freeze_end = frozen && edge_valid && freeze_count == 13'(FREEZE_SYMBOLS - 1);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      count <= '0;
      slot_phase <= '0;
    end else if (frozen) begin
      count <= '0;
      slot_phase <= '0;
    end else if (edge_valid) begin
      if (!edge_count_full) begin
        count <= count + 9'd1;
      end
      if (edge_slot) begin
        slot_phase <= '0;
      end else begin
        slot_phase <= slot_phase + 6'd1;
      end
    end
  end

  // symbols since the last sweep end
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      freeze_count <= '0;
    end else if (edge_valid) begin
      if (sweep_end) begin
        freeze_count <= '0;
      end else begin
        freeze_count <= freeze_count + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frozen <= 1'b0;
    end else if (freeze_start) begin
      frozen <= 1'b1;
    end else if (freeze_end) begin
      frozen <= 1'b0;
    end
  end

  // reload the edge position while frozen, because the symbols that passed
  // the edge before the freeze decision took positions that were never written
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      edge_position <= '0;
    end else if (frozen) begin
      edge_position <= write_position;
    end else if (edge_valid) begin
      edge_position <= edge_position + 9'd1;
    end
  end

  // write pipeline
  // the two stages ahead of the packing register give the search time to
  // decide a freeze on the sweep's last symbol, and a freeze decision
  // cancels every symbol still in them
  logic [3:1]  pipe_write;
  logic [3:1]  pipe_slot;
  logic [3:1]  pipe_count_ok;
  logic [31:0] delayed_word0 [2];
  logic [31:0] delayed_word1 [2];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pipe_write <= '0;
      pipe_slot <= '0;
      pipe_count_ok <= '0;
    end else begin
      pipe_write <= {pipe_write[2:1], edge_write} & {3{!freeze_start}};
      pipe_slot <= {pipe_slot[2:1], edge_slot};
      pipe_count_ok <= {pipe_count_ok[2:1], edge_count_ok};
    end
  end

  always_ff @(posedge clk) begin
    delayed_word0[0] <= history_word0;
    delayed_word1[0] <= history_word1;
    delayed_word0[1] <= delayed_word0[0];
    delayed_word1[1] <= delayed_word1[0];
  end

  // packing register
  logic        packing_clk;
  logic [31:0] packed_word0;
  logic [31:0] packed_word1;
  logic        packed_slot;
  logic        packed_count_ok;

  rls_clock_gate u_packing_gate (
    .clk        (clk),
    .enable     (pipe_write[3]),
    .test_enable(scan_en),
    .gated_clk  (packing_clk)
  );

  always_ff @(posedge packing_clk) begin
    packed_word0 <= delayed_word0[1];
    packed_word1 <= delayed_word1[1];
    packed_slot <= pipe_slot[3];
    packed_count_ok <= pipe_count_ok[3];
    commit_position <= write_position;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_valid <= 1'b0;
      write_position <= '0;
    end else begin
      commit_valid <= pipe_write[3] && !freeze_start;
      if (pipe_write[3] && !freeze_start) begin
        write_position <= write_position + 9'd1;
      end
    end
  end

  assign commit_slot = commit_valid && packed_slot;
  assign commit_count_ok = packed_count_ok;
  assign last_position = write_position - 9'd1;

  // history RAMs
  // RAM r holds antenna r / 2 at positions with position[4] = r % 2, and a
  // word holds two symbol times with the even one in bits 31:0
  logic [6:0]  write_address;
  logic [63:0] write_mask;
  logic [3:0]  ram_write_enable;
  logic [63:0] ram_write_data [4];
  logic [3:0]  ram_read_enable;
  logic [6:0]  ram_read_address [4];
  logic [63:0] ram_read_data [4];

  assign write_address = {commit_position[8:5], commit_position[3:1]};
  assign write_mask = commit_position[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign ram_write_enable[0] = commit_valid && !commit_position[4];
  assign ram_write_enable[1] = commit_valid && commit_position[4];
  assign ram_write_enable[2] = commit_valid && !commit_position[4];
  assign ram_write_enable[3] = commit_valid && commit_position[4];
  assign ram_write_data[0] = {packed_word0, packed_word0};
  assign ram_write_data[1] = {packed_word0, packed_word0};
  assign ram_write_data[2] = {packed_word1, packed_word1};
  assign ram_write_data[3] = {packed_word1, packed_word1};

  // read arbitration
  // stream reads come only at even positions and never hold one RAM in two
  // cycles running, so a refused builder read always gets the next cycle
  logic [1:0] stream_ram;
  logic [1:0] builder_ram;
  logic [6:0] stream_address;
  logic [6:0] builder_address;
  logic       conflict;

  assign stream_ram = {stream_antenna, stream_pair[3]};
  assign builder_ram = {read_antenna, read_position[4]};
  assign stream_address = {stream_pair[7:4], stream_pair[2:0]};
  assign builder_address = {read_position[8:5], read_position[3:1]};
  assign conflict = stream_request && read_request && stream_ram == builder_ram;
  assign read_accept = read_request && !conflict;

  // read of a word in the cycle of a write to it
  // At small delays the builder can ask for the even half of the word whose odd half is written in
  // the same cycle. The register file leaves that read undefined, so the RAM is not read and the half
  // comes from a copy of the last even symbol written, which is the one asked for.
  logic builder_collision;
  logic builder_read;

  assign builder_collision = commit_valid && read_position[4] == commit_position[4] && builder_address == write_address;
  assign builder_read = read_accept && !builder_collision;

  collision_reads_even_half : assert property (@(posedge clk) disable iff (!core_rst_n)
    read_accept && builder_collision |-> commit_position[0] && read_position == commit_position - 9'd1);

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      ram_read_enable[r] = (stream_request && stream_ram == 2'(r)) || (builder_read && builder_ram == 2'(r));
      ram_read_address[r] = (stream_request && stream_ram == 2'(r)) ? stream_address : builder_address;
    end
  end

  rls_history_ram u_history_ram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (ram_write_enable[0]),
    .write_address(write_address),
    .write_data   (ram_write_data[0]),
    .write_mask   (write_mask),
    .read_enable  (ram_read_enable[0]),
    .read_address (ram_read_address[0]),
    .read_data    (ram_read_data[0])
  );

  rls_history_ram u_history_ram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (ram_write_enable[1]),
    .write_address(write_address),
    .write_data   (ram_write_data[1]),
    .write_mask   (write_mask),
    .read_enable  (ram_read_enable[1]),
    .read_address (ram_read_address[1]),
    .read_data    (ram_read_data[1])
  );

  rls_history_ram u_history_ram_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (ram_write_enable[2]),
    .write_address(write_address),
    .write_data   (ram_write_data[2]),
    .write_mask   (write_mask),
    .read_enable  (ram_read_enable[2]),
    .read_address (ram_read_address[2]),
    .read_data    (ram_read_data[2])
  );

  rls_history_ram u_history_ram_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (ram_write_enable[3]),
    .write_address(write_address),
    .write_data   (ram_write_data[3]),
    .write_mask   (write_mask),
    .read_enable  (ram_read_enable[3]),
    .read_address (ram_read_address[3]),
    .read_data    (ram_read_data[3])
  );

  // read data
  // the stream word is registered by the correlator bank's delay line, and
  // the builder's half word is held here without the symbol LSBs, which the
  // regressor scale drops
  logic [1:0] stream_ram_sampled;
  logic       read_sampled;
  logic [1:0] read_ram_sampled;
  logic       read_half_sampled;
  logic       bypass_sampled;
  logic       read_clk;

  always_ff @(posedge clk) begin
    stream_ram_sampled <= stream_ram;
    read_ram_sampled <= builder_ram;
    read_half_sampled <= read_position[0];
    bypass_sampled <= builder_collision;
  end

  // copy of the last even symbol written
  // it changes at the earliest one edge after the cycle that reads it
  logic        even_clk;
  logic [29:0] even_symbol0;
  logic [29:0] even_symbol1;

  rls_clock_gate u_even_gate (
    .clk        (clk),
    .enable     (commit_valid && !commit_position[0]),
    .test_enable(scan_en),
    .gated_clk  (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_symbol0 <= {packed_word0[31:21], packed_word0[19:9], packed_word0[7:0]};
    even_symbol1 <= {packed_word1[31:21], packed_word1[19:9], packed_word1[7:0]};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_sampled <= 1'b0;
    end else begin
      read_sampled <= read_accept;
    end
  end

  assign stream_word = {ram_read_data[stream_ram_sampled][63:40], ram_read_data[stream_ram_sampled][31:8]};

  rls_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_sampled),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (bypass_sampled) begin
      read_data <= read_ram_sampled[1] ? even_symbol1 : even_symbol0;
    end else if (read_half_sampled) begin
      read_data <= {ram_read_data[read_ram_sampled][63:53], ram_read_data[read_ram_sampled][51:41], ram_read_data[read_ram_sampled][39:32]};
    end else begin
      read_data <= {ram_read_data[read_ram_sampled][31:21], ram_read_data[read_ram_sampled][19:9], ram_read_data[read_ram_sampled][7:0]};
    end
  end

endmodule
