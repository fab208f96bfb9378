// Search engine of Osoyoos-ME, in which two search slots share one row pipeline.
// The sequencer reads one window row per cycle for one slot, and the row travels with its
// tag through alignment, interpolation, the SAD lanes and the argmin tree. The merge at the
// end of a step returns the next center to the slot, twelve cycles after the step's last
// read, and the merge of step 4 writes the result.
module me_search #(
  parameter int CAND_ROWS = 3
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          issue_valid,
  output logic          issue_ready,
  input  logic [3:0]    issue_block,
  input  logic [5:0]    issue_pred_x,
  input  logic [5:0]    issue_pred_y,
  input  logic          issue_last,
  input  logic [7:0]    issue_tag,
  input  logic          issue_buffer,
  input  logic [1:0]    issue_entry,
  input  logic [1:0]    issue_id,

  input  logic [1535:0] ref_data,
  output logic          ref_release,
  output logic [1:0]    ref_release_entry,

  output logic          rd_valid,
  output logic          rd_buffer,
  output logic [5:0]    rd_row,
  input  logic [255:0]  rd_left,
  input  logic [255:0]  rd_right,

  output logic          release_valid,
  output logic          release_buffer,

  output logic          result_valid,
  output logic [1:0]    result_id,
  output logic [47:0]   result_data,

  output logic          busy,
  output logic          gap_valid,
  output logic [7:0]    gap_cycles
);

  localparam int LANES = 5 * CAND_ROWS;

  // row tag at the read register
  logic       row_valid;
  logic       row_slot;
  logic [1:0] row_step;
  logic       row_pass;
  logic [4:0] row_index;
  logic       row_pass_end;
  logic       row_step_end;
  logic       row_search_end;
  logic [1:0] row_entry;
  logic [5:0] row_left;
  logic [2:0] row_phase_x;
  logic [2:0] row_phase_y;

  // slot context for the merge
  logic [1:0][7:0] center_x;
  logic [1:0][7:0] center_y;
  logic [1:0][8:0] final_x;
  logic [1:0][8:0] final_y;
  logic [1:0][3:0] final_block;
  logic [1:0][7:0] final_tag;
  logic [1:0][1:0] final_id;
  logic [1:0][4:0] step_valid_x;
  logic [1:0][4:0] step_valid_y;
  logic [1:0][4:0] final_valid_x;
  logic [1:0][4:0] final_valid_y;

  // merge to sequencer
  logic       step_done;
  logic       step_slot;
  logic [7:0] step_center_x;
  logic [7:0] step_center_y;
  logic       result_slot;

  me_sequencer #(
    .CAND_ROWS (CAND_ROWS)
  ) u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_block    (issue_block),
    .issue_pred_x   (issue_pred_x),
    .issue_pred_y   (issue_pred_y),
    .issue_last     (issue_last),
    .issue_tag      (issue_tag),
    .issue_buffer   (issue_buffer),
    .issue_entry    (issue_entry),
    .issue_id       (issue_id),
    .step_done      (step_done),
    .step_slot      (step_slot),
    .step_center_x  (step_center_x),
    .step_center_y  (step_center_y),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .rd_valid       (rd_valid),
    .rd_buffer      (rd_buffer),
    .rd_row         (rd_row),
    .row_valid      (row_valid),
    .row_slot       (row_slot),
    .row_step       (row_step),
    .row_pass       (row_pass),
    .row_index      (row_index),
    .row_pass_end   (row_pass_end),
    .row_step_end   (row_step_end),
    .row_search_end (row_search_end),
    .row_entry      (row_entry),
    .row_left       (row_left),
    .row_phase_x    (row_phase_x),
    .row_phase_y    (row_phase_y),
    .center_x       (center_x),
    .center_y       (center_y),
    .final_x        (final_x),
    .final_y        (final_y),
    .final_block    (final_block),
    .final_tag      (final_tag),
    .final_id       (final_id),
    .step_valid_x   (step_valid_x),
    .step_valid_y   (step_valid_y),
    .final_valid_x  (final_valid_x),
    .final_valid_y  (final_valid_y),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .busy           (busy),
    .gap_valid      (gap_valid),
    .gap_cycles     (gap_cycles)
  );

  // stage 1 tag, SRAM access and alignment
  logic       stage1_valid;
  logic       stage1_slot;
  logic [1:0] stage1_step;
  logic       stage1_pass;
  logic [4:0] stage1_index;
  logic       stage1_pass_end;
  logic       stage1_step_end;
  logic       stage1_search_end;
  logic [1:0] stage1_entry;
  logic [5:0] stage1_left;
  logic [2:0] stage1_phase_x;
  logic [2:0] stage1_phase_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot <= row_slot;
    stage1_step <= row_step;
    stage1_pass <= row_pass;
    stage1_index <= row_index;
    stage1_pass_end <= row_pass_end;
    stage1_step_end <= row_step_end;
    stage1_search_end <= row_search_end;
    stage1_entry <= row_entry;
    stage1_left <= row_left;
    stage1_phase_x <= row_phase_x;
    stage1_phase_y <= row_phase_y;
  end

  logic [191:0] span;

  me_aligner u_aligner (
    .clk       (clk),
    .rd_left   (rd_left),
    .rd_right  (rd_right),
    .left_edge (stage1_left),
    .span      (span)
  );

  // stage 2 tag, horizontal phases
  logic       stage2_valid;
  logic       stage2_slot;
  logic [1:0] stage2_step;
  logic       stage2_pass;
  logic [4:0] stage2_index;
  logic       stage2_pass_end;
  logic       stage2_step_end;
  logic       stage2_search_end;
  logic [1:0] stage2_entry;
  logic [2:0] stage2_phase_x;
  logic [2:0] stage2_phase_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_slot <= stage1_slot;
    stage2_step <= stage1_step;
    stage2_pass <= stage1_pass;
    stage2_index <= stage1_index;
    stage2_pass_end <= stage1_pass_end;
    stage2_step_end <= stage1_step_end;
    stage2_search_end <= stage1_search_end;
    stage2_entry <= stage1_entry;
    stage2_phase_x <= stage1_phase_x;
    stage2_phase_y <= stage1_phase_y;
  end

  // stage 3 tag, vertical phase and reference rows
  logic       stage3_valid;
  logic       stage3_slot;
  logic [1:0] stage3_step;
  logic       stage3_pass;
  logic [4:0] stage3_index;
  logic       stage3_pass_end;
  logic       stage3_step_end;
  logic       stage3_search_end;
  logic [1:0] stage3_entry;
  logic [2:0] stage3_phase_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_slot <= stage2_slot;
    stage3_step <= stage2_step;
    stage3_pass <= stage2_pass;
    stage3_index <= stage2_index;
    stage3_pass_end <= stage2_pass_end;
    stage3_step_end <= stage2_step_end;
    stage3_search_end <= stage2_search_end;
    stage3_entry <= stage2_entry;
    stage3_phase_y <= stage2_phase_y;
  end

  logic [2:0][4:0][63:0] pixels;

  me_interp u_interp (
    .clk        (clk),
    .span       (span),
    .span_step  (stage2_step),
    .span_phase (stage2_phase_x),
    .row_valid  (stage3_valid),
    .row_slot   (stage3_slot),
    .row_step   (stage3_step),
    .row_phase  (stage3_phase_y),
    .pixels     (pixels)
  );

  logic [CAND_ROWS-1:0][63:0] ref_rows;
  logic [CAND_ROWS-1:0]       ref_valid;

  me_ref_rows #(
    .CAND_ROWS (CAND_ROWS)
  ) u_ref_rows (
    .clk       (clk),
    .ref_data  (ref_data),
    .row_entry (stage3_entry),
    .row_step  (stage3_step),
    .row_index (stage3_index),
    .row_phase (stage3_phase_y),
    .ref_rows  (ref_rows),
    .ref_valid (ref_valid)
  );

  // stage 4 tag, absolute differences
  logic       stage4_valid;
  logic       stage4_slot;
  logic [1:0] stage4_step;
  logic       stage4_pass;
  logic       stage4_first;
  logic       stage4_pass_end;
  logic       stage4_step_end;
  logic       stage4_search_end;
  logic [1:0] stage4_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage4_slot <= stage3_slot;
    stage4_step <= stage3_step;
    stage4_pass <= stage3_pass;
    stage4_first <= stage3_index == 5'd0;
    stage4_pass_end <= stage3_pass_end;
    stage4_step_end <= stage3_step_end;
    stage4_search_end <= stage3_search_end;
    stage4_entry <= stage3_entry;
  end

  // stage 5 tag, row sums
  logic                 stage5_valid;
  logic                 stage5_slot;
  logic [1:0]           stage5_step;
  logic                 stage5_pass;
  logic                 stage5_first;
  logic                 stage5_pass_end;
  logic                 stage5_step_end;
  logic [CAND_ROWS-1:0] stage5_ref_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage5_slot <= stage4_slot;
    stage5_step <= stage4_step;
    stage5_pass <= stage4_pass;
    stage5_first <= stage4_first;
    stage5_pass_end <= stage4_pass_end;
    stage5_step_end <= stage4_step_end;
    stage5_ref_valid <= ref_valid;
  end

  // valid offsets of the row's step
  logic [4:0] stage6_valid_x;
  logic [4:0] stage6_valid_y;

  always_ff @(posedge clk) begin
    case (stage5_step)
      2'd0: begin
        stage6_valid_x <= '1;
        stage6_valid_y <= '1;
      end
      2'd3: begin
        stage6_valid_x <= final_valid_x[stage5_slot];
        stage6_valid_y <= final_valid_y[stage5_slot];
      end
      default: begin
        stage6_valid_x <= step_valid_x[stage5_slot];
        stage6_valid_y <= step_valid_y[stage5_slot];
      end
    endcase
  end

  // reference entry release
  always_ff @(posedge clk) begin
    if (rst) begin
      ref_release <= 1'b0;
    end else begin
      ref_release <= stage4_valid && stage4_search_end;
    end
  end

  always_ff @(posedge clk) begin
    ref_release_entry <= stage4_entry;
  end

  // stage 6 tag, accumulation
  logic       stage6_valid;
  logic       stage6_slot;
  logic [1:0] stage6_step;
  logic       stage6_pass;
  logic       stage6_first;
  logic       stage6_pass_end;
  logic       stage6_step_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage6_slot <= stage5_slot;
    stage6_step <= stage5_step;
    stage6_pass <= stage5_pass;
    stage6_first <= stage5_first;
    stage6_pass_end <= stage5_pass_end;
    stage6_step_end <= stage5_step_end;
  end

  // lanes excluded by the window edge
  logic [LANES-1:0] stage7_excluded;

  for (genvar l = 0; l < LANES; l++) begin : g_exclude
    localparam int ROW = l / 5;
    localparam int COLUMN = l % 5;
    localparam int PASS0_ROW = (ROW < 5) ? ROW : 4;
    localparam int PASS1_ROW = (ROW + CAND_ROWS < 5) ? ROW + CAND_ROWS : 4;
    localparam int FRACTION_ROW = (ROW < 3) ? ROW + 1 : 4;

    logic row_ok;

    always_comb begin
      if (stage6_step[1]) begin
        row_ok = stage6_valid_y[FRACTION_ROW];
      end else if (stage6_pass) begin
        row_ok = stage6_valid_y[PASS1_ROW];
      end else begin
        row_ok = stage6_valid_y[PASS0_ROW];
      end
    end

    always_ff @(posedge clk) begin
      stage7_excluded[l] <= !(row_ok && stage6_valid_x[COLUMN]);
    end
  end

  // accumulator clocks
  logic [1:0] acc_clk;

  for (genvar s = 0; s < 2; s++) begin : g_acc_gate
    me_clock_gate u_acc_gate (
      .clk       (clk),
      .enable    (stage6_valid && stage6_slot == 1'(s)),
      .scan_en   (scan_en),
      .gated_clk (acc_clk[s])
    );
  end

  // stage 7 tag, first argmin stage
  logic       stage7_end;
  logic       stage7_slot;
  logic [1:0] stage7_step;
  logic       stage7_pass;
  logic       stage7_step_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage7_end <= 1'b0;
    end else begin
      stage7_end <= stage6_valid && stage6_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    stage7_slot <= stage6_slot;
    stage7_step <= stage6_step;
    stage7_pass <= stage6_pass;
    stage7_step_end <= stage6_step_end;
  end

  // SAD lanes, candidate rows outermost
  logic [LANES-1:0][13:0] lane_sad;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int ROW = l / 5;
    localparam int GROUP = (ROW < 3) ? ROW : 0;

    me_lane u_lane (
      .clk        (clk),
      .acc_clk    (acc_clk),
      .pixels     (pixels[GROUP][l % 5]),
      .ref_pixels (ref_rows[ROW]),
      .row_valid  (stage5_ref_valid[ROW]),
      .first      (stage6_first),
      .acc_slot   (stage6_slot),
      .slot       (stage7_slot),
      .sad        (lane_sad[l])
    );
  end

  logic [13:0] tree_sad;
  logic [4:0]  tree_rank;

  me_argmin #(
    .CAND_ROWS (CAND_ROWS)
  ) u_argmin (
    .clk       (clk),
    .lane_sad  (lane_sad),
    .excluded  (stage7_excluded),
    .fraction  (stage7_step[1]),
    .pass      (stage7_pass),
    .best_sad  (tree_sad),
    .best_rank (tree_rank)
  );

  // stages 8 to 10 tag
  logic       stage8_end;
  logic       stage8_slot;
  logic [1:0] stage8_step;
  logic       stage8_pass;
  logic       stage8_step_end;
  logic       stage9_end;
  logic       stage9_slot;
  logic [1:0] stage9_step;
  logic       stage9_pass;
  logic       stage9_step_end;
  logic       stage10_end;
  logic       stage10_slot;
  logic [1:0] stage10_step;
  logic       stage10_pass;
  logic       stage10_step_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage8_end <= 1'b0;
      stage9_end <= 1'b0;
      stage10_end <= 1'b0;
    end else begin
      stage8_end <= stage7_end;
      stage9_end <= stage8_end;
      stage10_end <= stage9_end;
    end
  end

  always_ff @(posedge clk) begin
    stage8_slot <= stage7_slot;
    stage8_step <= stage7_step;
    stage8_pass <= stage7_pass;
    stage8_step_end <= stage7_step_end;
    stage9_slot <= stage8_slot;
    stage9_step <= stage8_step;
    stage9_pass <= stage8_pass;
    stage9_step_end <= stage8_step_end;
    stage10_slot <= stage9_slot;
    stage10_step <= stage9_step;
    stage10_pass <= stage9_pass;
    stage10_step_end <= stage9_step_end;
  end

  // stage 10, merge
  me_merge u_merge (
    .clk           (clk),
    .rst           (rst),
    .end_valid     (stage10_end),
    .end_slot      (stage10_slot),
    .end_step      (stage10_step),
    .end_pass      (stage10_pass),
    .end_step_end  (stage10_step_end),
    .tree_sad      (tree_sad),
    .tree_rank     (tree_rank),
    .center_x      (center_x),
    .center_y      (center_y),
    .final_x       (final_x),
    .final_y       (final_y),
    .final_block   (final_block),
    .final_tag     (final_tag),
    .final_id      (final_id),
    .step_done     (step_done),
    .step_slot     (step_slot),
    .step_center_x (step_center_x),
    .step_center_y (step_center_y),
    .result_valid  (result_valid),
    .result_slot   (result_slot),
    .result_id     (result_id),
    .result_data   (result_data)
  );

endmodule
