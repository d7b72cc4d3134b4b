module rls_regressor
  import rls_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    start,
  input  logic                    flush,
  input  logic [8:0]              position,
  input  logic [3:0]              flush_column,
  input  logic [7:0]              vector_duplicates,
  input  logic [35:0]             delays,
  input  logic [3:0]              cfg_lambda_k,
  input  logic [5:0]              cfg_ref_scale,
  output logic [7:0]              duplicates,
  output logic                    ready,
  output logic                    idle,
  output logic                    read_request,
  output logic                    read_antenna,
  output logic [8:0]              read_position,
  input  logic                    read_accept,
  input  logic [29:0]             read_data,
  output logic                    element_valid,
  output logic [OP_BITS-1:0]      element_op,
  output logic [TAG_BITS-1:0]     element_tag,
  output logic [ELEMENT_BITS-1:0] element_data
);

  localparam logic [4:0] LAST_COLUMN = 5'(COLUMN_G);
  localparam logic [4:0] END_COLUMN = 5'(COLUMN_G + 1);

  // duplicate taps, bit 4(e - 2) + m
  logic [8:0] delay [4];
  logic [7:0] duplicate_now;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      delay[e] = delays[9 * e +: 9];
    end
    for (int e = 2; e < 4; e++) begin
      for (int m = 0; m < 4; m++) begin
        duplicate_now[4 * (e - 2) + m] = delay[e - 2] <= delay[e] + 9'(m) && delay[e] + 9'(m) <= delay[e - 2] + 9'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    duplicates <= duplicate_now;
  end

  // element schedule
  // element c is read in cycle 2c after the start, or in cycle 2c + 1 when
  // the first read is refused, and leaves in cycle 2c + 3
  logic       busy;
  logic       tick;
  logic [4:0] column;
  logic       read_done;

  assign ready = !busy || (column == END_COLUMN && tick);
  assign idle = !busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      tick <= 1'b0;
      column <= '0;
      read_done <= 1'b0;
    end else if (start && ready) begin
      busy <= 1'b1;
      tick <= 1'b0;
      column <= '0;
      read_done <= 1'b0;
    end else if (busy) begin
      tick <= !tick;
      if (tick) begin
        column <= column + 5'd1;
        read_done <= 1'b0;
        busy <= column != END_COLUMN;
      end else if (read_accept) begin
        read_done <= 1'b1;
      end
    end
  end

  // vector settings
  logic       vector_flush;
  logic [8:0] vector_position;
  logic [3:0] vector_column;
  logic [7:0] vector_mask;
  logic [3:0] vector_k;

  always_ff @(posedge clk) begin
    if (start && ready) begin
      vector_flush <= flush;
      vector_position <= position;
      vector_column <= flush_column;
      vector_mask <= vector_duplicates;
    end
  end

  // reads
  logic [1:0] read_entry;
  logic [1:0] read_tap;
  logic       read_duplicate;

  assign read_entry = column[3:2];
  assign read_tap = column[1:0];
  assign read_duplicate = !column[4] && column[3] && vector_mask[column[2:0]];
  assign read_request = busy && !read_done && !vector_flush && !read_duplicate && column < LAST_COLUMN;
  assign read_antenna = column[4] ? column[0] : read_entry[0];
  assign read_position = column[4] ? vector_position : vector_position - delay[read_entry] - 9'(read_tap);

  // element formatting
  logic [4:0]       element_column;
  logic             element_duplicate;
  logic [3:0]       element_k;
  logic [WORD_BITS-1:0] element_real;
  logic [WORD_BITS-1:0] element_imag;
  logic signed [4:0] level_real;
  logic signed [4:0] level_imag;
  logic signed [11:0] desired_real;
  logic signed [11:0] desired_imag;

  assign element_column = column - 5'd1;
  assign element_valid = busy && tick && column != 5'd0;
  assign element_duplicate = element_column[4:3] == 2'b01 && vector_mask[element_column[2:0]];
  assign element_k = element_column == 5'd0 ? cfg_lambda_k : vector_k;
  assign element_op = vector_flush ? OP_FLUSH : OP_UPDATE;
  assign element_tag = {element_duplicate ? 4'd0 : element_k, element_column};

  // level 2 * code + 1 times the scale
  // the scale is registered here so that the product starts at a local flop
  logic [5:0] ref_scale;

  always_ff @(posedge clk) begin
    ref_scale <= cfg_ref_scale;
  end

  assign level_real = {read_data[7:4], 1'b1};
  assign level_imag = {read_data[3:0], 1'b1};
  assign desired_real = level_real * signed'({1'b0, ref_scale});
  assign desired_imag = level_imag * signed'({1'b0, ref_scale});

  always_comb begin
    element_real = '0;
    element_imag = '0;
    if (element_column == LAST_COLUMN) begin
      element_real = WORD_BITS'(G_START);
    end else if (vector_flush) begin
      if (!element_column[4] && !element_duplicate && element_column[3:0] == vector_column) begin
        element_real = WORD_BITS'(FLUSH_UNIT);
      end
    end else if (element_column[4]) begin
      element_real = WORD_BITS'(desired_real);
      element_imag = WORD_BITS'(desired_imag);
    end else if (!element_duplicate) begin
      element_real = WORD_BITS'(signed'(read_data[29:19]));
      element_imag = WORD_BITS'(signed'(read_data[18:8]));
    end
  end

  assign element_data = {element_real, element_imag};

  // forgetting code of the vector
  always_ff @(posedge clk) begin
    if (element_valid && element_column == 5'd0) begin
      vector_k <= cfg_lambda_k;
    end
  end

endmodule
