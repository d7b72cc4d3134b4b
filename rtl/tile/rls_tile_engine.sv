module rls_tile_engine
  import rls_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic [3:0]              row_base,
  input  logic                    issue_a,
  input  logic                    issue_a_flush,
  input  logic [TAG_BITS-1:0]     issue_a_tag,
  input  logic [ELEMENT_BITS-1:0] issue_a_element,
  input  logic [4:0]              issue_a_offset,
  input  logic [ELEMENT_BITS-1:0] stored_entry,
  output logic                    issue_b,
  output logic                    result_valid,
  output logic                    result_row,
  output logic                    result_boundary,
  output logic                    result_flush,
  output logic                    result_hold,
  output logic [TAG_BITS-1:0]     result_tag,
  output logic [4:0]              result_offset,
  output logic [ELEMENT_BITS-1:0] result_entry,
  output logic [ELEMENT_BITS-1:0] result_element
);

  localparam int M = MICRO_ROTATIONS;
  localparam int LAST = 2 * M;
  localparam int CONTROL_BITS = TAG_BITS + 4;

  logic issue_valid;
  logic issue_row;
  logic issue_boundary;
  logic issue_flush;
  logic [TAG_BITS-1:0] issue_tag;
  logic [ELEMENT_BITS-1:0] issue_element;
  logic [3:0] code_a;
  logic [3:0] code_b;
  logic [3:0] issue_code;
  logic issue_forget;

  logic [LAST:1] stage_valid;
  logic [LAST+1:1] stage_enable;
  logic [LAST+1:1] stage_clock;
  logic [WORD_BITS-1:0] phase_x [1:M];
  logic [WORD_BITS-1:0] phase_y [1:M];
  logic [WORD_BITS-1:0] angle_a_re [M+1:LAST];
  logic [WORD_BITS-1:0] angle_b_re [M+1:LAST];
  logic [WORD_BITS-1:0] angle_a_im [M+1:LAST];
  logic [WORD_BITS-1:0] angle_b_im [M+1:LAST];
  logic [ELEMENT_BITS-1:0] scaled_entry;

  // row A issues from chain_in, row B from the correction register
  assign issue_b = result_valid & ~result_row & ~result_boundary;
  assign issue_valid = issue_a | issue_b;
  assign issue_row = issue_b;
  assign issue_boundary = issue_b ? (result_offset == 5'd1) : (issue_a_offset == 5'd0);
  assign issue_flush = issue_b ? result_flush : issue_a_flush;
  assign issue_tag = issue_b ? result_tag : issue_a_tag;
  assign issue_element = issue_b ? result_element : issue_a_element;

  // forgetting code of the row, latched from its boundary element
  assign issue_code = issue_boundary ? issue_tag[TAG_BITS-1:5] : (issue_row ? code_b : code_a);
  assign issue_forget = ~issue_flush & (issue_code != 4'd0);

  always_ff @(posedge stage_clock[1]) begin
    if (issue_boundary && !issue_row) begin
      code_a <= issue_tag[TAG_BITS-1:5];
    end
    if (issue_boundary && issue_row) begin
      code_b <= issue_tag[TAG_BITS-1:5];
    end
  end

  // stage valids and clock gates
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], issue_valid};
    end
  end

  assign stage_enable = {stage_valid, issue_valid};

  for (genvar stage = 1; stage <= LAST + 1; stage++) begin : g_gate
    rls_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[stage]),
      .test_enable(scan_en),
      .gated_clk  (stage_clock[stage])
    );
  end

  // stage control
  // entering_row and entering_boundary describe the element that a stage register takes at its next edge
  logic [LAST:1] entering_row;
  logic [LAST:1] entering_boundary;

  for (genvar stage = 1; stage <= LAST; stage++) begin : g_control
    logic [1:0] control;

    if (stage == 1) begin : g_first
      assign entering_row[stage] = issue_row;
      assign entering_boundary[stage] = issue_boundary;

      always_ff @(posedge stage_clock[stage]) begin
        control <= {issue_row, issue_boundary};
      end
    end else begin : g_next
      assign entering_row[stage] = g_control[stage-1].control[1];
      assign entering_boundary[stage] = g_control[stage-1].control[0];

      always_ff @(posedge stage_clock[stage]) begin
        control <= g_control[stage-1].control;
      end
    end
  end

  // element tag, flush and forget flags
  // These are read only at the last stage, so they wait in a ring of TAIL_DEPTH rows that is written at
  // issue and read as the element enters the last stage, rather than in every stage. The pointer
  // advances on every edge, as the pipeline does.
  localparam int TAIL_DEPTH = LAST - 1;
  localparam int TAIL_SLOT_BITS = $clog2(TAIL_DEPTH);
  localparam int TAIL_BITS = CONTROL_BITS - 2;

  logic [TAIL_SLOT_BITS-1:0] tail_slot;
  logic [TAIL_DEPTH-1:0] tail_clock;
  logic [TAIL_BITS-1:0] tail_ring [TAIL_DEPTH];
  logic [TAIL_BITS-1:0] tail;

  always_ff @(posedge clk) begin
    if (!reset_n || tail_slot == TAIL_SLOT_BITS'(TAIL_DEPTH - 1)) begin
      tail_slot <= '0;
    end else begin
      tail_slot <= tail_slot + 1'b1;
    end
  end

  for (genvar row = 0; row < TAIL_DEPTH; row++) begin : g_tail
    rls_clock_gate u_gate (
      .clk        (clk),
      .enable     (issue_valid && tail_slot == TAIL_SLOT_BITS'(row)),
      .test_enable(scan_en),
      .gated_clk  (tail_clock[row])
    );

    logic [TAIL_BITS-1:0] value;

    always_ff @(posedge tail_clock[row]) begin
      value <= {~issue_forget, issue_flush, issue_tag};
    end

    assign tail_ring[row] = value;
  end

  always_ff @(posedge stage_clock[LAST]) begin
    tail <= tail_ring[tail_slot];
  end

  // phase section
  rls_tile_fold_stage u_phase_0 (
    .clk     (stage_clock[1]),
    .row     (issue_row),
    .boundary(issue_boundary),
    .x       (issue_element[ELEMENT_BITS-1:WORD_BITS]),
    .y       (issue_element[WORD_BITS-1:0]),
    .x_out   (phase_x[1]),
    .y_out   (phase_y[1])
  );

  for (genvar stage = 2; stage <= M; stage++) begin : g_phase
    rls_tile_phase_stage #(
      .SHIFT(stage - 1)
    ) u_stage (
      .clk              (stage_clock[stage]),
      .input_clk        (stage_clock[stage-1]),
      .entering_row     (entering_row[stage-1]),
      .entering_boundary(entering_boundary[stage-1]),
      .row              (g_control[stage-1].control[1]),
      .boundary         (g_control[stage-1].control[0]),
      .x                (phase_x[stage-1]),
      .y                (phase_y[stage-1]),
      .x_out            (phase_x[stage]),
      .y_out            (phase_y[stage])
    );
  end

  // stored entry, scaled while the phase section runs
  rls_tile_entry_scale u_scale (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .stage_enable(stage_enable[M:1]),
    .stage_clock (stage_clock[M:1]),
    .entry       (stored_entry),
    .forget      (issue_forget),
    .code        (issue_code),
    .scaled      (scaled_entry)
  );

  // angle section
  rls_tile_angle_stage #(
    .SHIFT(0)
  ) u_angle_0 (
    .clk              (stage_clock[M+1]),
    .input_clk        (stage_clock[M]),
    .entering_row     (entering_row[M]),
    .entering_boundary(entering_boundary[M]),
    .row              (g_control[M].control[1]),
    .boundary         (g_control[M].control[0]),
    .a_re             (scaled_entry[ELEMENT_BITS-1:WORD_BITS]),
    .b_re             (phase_x[M]),
    .a_im             (scaled_entry[WORD_BITS-1:0]),
    .b_im             (phase_y[M]),
    .a_re_out         (angle_a_re[M+1]),
    .b_re_out         (angle_b_re[M+1]),
    .a_im_out         (angle_a_im[M+1]),
    .b_im_out         (angle_b_im[M+1])
  );

  for (genvar stage = M + 2; stage <= LAST; stage++) begin : g_angle
    rls_tile_angle_stage #(
      .SHIFT(stage - M - 1)
    ) u_stage (
      .clk              (stage_clock[stage]),
      .input_clk        (stage_clock[stage-1]),
      .entering_row     (entering_row[stage-1]),
      .entering_boundary(entering_boundary[stage-1]),
      .row              (g_control[stage-1].control[1]),
      .boundary         (g_control[stage-1].control[0]),
      .a_re             (angle_a_re[stage-1]),
      .b_re             (angle_b_re[stage-1]),
      .a_im             (angle_a_im[stage-1]),
      .b_im             (angle_b_im[stage-1]),
      .a_re_out         (angle_a_re[stage]),
      .b_re_out         (angle_b_re[stage]),
      .a_im_out         (angle_a_im[stage]),
      .b_im_out         (angle_b_im[stage])
    );
  end

  // gain correction into the row B issue register
  logic [WORD_BITS-1:0] corrected_a_re;
  logic [WORD_BITS-1:0] corrected_a_im;
  logic [WORD_BITS-1:0] corrected_b_re;
  logic [WORD_BITS-1:0] corrected_b_im;
  logic [4:0] last_offset;

  rls_tile_gain_correction u_correct_a_re (.value(angle_a_re[LAST]), .corrected(corrected_a_re));
  rls_tile_gain_correction u_correct_a_im (.value(angle_a_im[LAST]), .corrected(corrected_a_im));
  rls_tile_gain_correction u_correct_b_re (.value(angle_b_re[LAST]), .corrected(corrected_b_re));
  rls_tile_gain_correction u_correct_b_im (.value(angle_b_im[LAST]), .corrected(corrected_b_im));

  rls_tile_column_offset u_offset (
    .column  (tail[4:0]),
    .row_base(row_base),
    .offset  (last_offset)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[LAST];
    end
  end

  always_ff @(posedge stage_clock[LAST+1]) begin
    {result_row, result_boundary} <= g_control[LAST].control;
    {result_hold, result_flush, result_tag} <= tail;
    result_offset <= last_offset;
    result_entry <= {corrected_a_re, corrected_a_im};
    result_element <= {corrected_b_re, corrected_b_im};
  end

endmodule
