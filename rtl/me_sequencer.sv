// Search sequencer of the motion-search engine.
// Two slots each walk one search through its four steps and their passes and share one
// read register, so one window row is read per cycle. A slot whose next row opens a step
// gets the read port first, otherwise the older search does. Between steps a slot waits
// until the merge hands back its next center, which the slot turns into the next row
// address in the following cycle.
module me_sequencer #(
  parameter int CAND_ROWS = 3
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            issue_valid,
  output logic            issue_ready,
  input  logic [3:0]      issue_block,
  input  logic [5:0]      issue_pred_x,
  input  logic [5:0]      issue_pred_y,
  input  logic            issue_last,
  input  logic [7:0]      issue_tag,
  input  logic            issue_buffer,
  input  logic [1:0]      issue_entry,
  input  logic [1:0]      issue_id,

  input  logic            step_done,
  input  logic            step_slot,
  input  logic [7:0]      step_center_x,
  input  logic [7:0]      step_center_y,
  input  logic            result_valid,
  input  logic            result_slot,

  output logic            rd_valid,
  output logic            rd_buffer,
  output logic [5:0]      rd_row,

  output logic            row_valid,
  output logic            row_slot,
  output logic [1:0]      row_step,
  output logic            row_pass,
  output logic [4:0]      row_index,
  output logic            row_pass_end,
  output logic            row_step_end,
  output logic            row_search_end,
  output logic [1:0]      row_entry,
  output logic [5:0]      row_left,
  output logic [2:0]      row_phase_x,
  output logic [2:0]      row_phase_y,

  output logic [1:0][7:0] center_x,
  output logic [1:0][7:0] center_y,
  output logic [1:0][8:0] final_x,
  output logic [1:0][8:0] final_y,
  output logic [1:0][3:0] final_block,
  output logic [1:0][7:0] final_tag,
  output logic [1:0][1:0] final_id,
  output logic [1:0][4:0] step_valid_x,
  output logic [1:0][4:0] step_valid_y,
  output logic [1:0][4:0] final_valid_x,
  output logic [1:0][4:0] final_valid_y,

  output logic            release_valid,
  output logic            release_buffer,
  output logic            busy,
  output logic            gap_valid,
  output logic [7:0]      gap_cycles
);

  localparam logic TWO_PASSES = CAND_ROWS < 5;

  // last row index of each pass
  localparam logic [4:0] STEP1_PASS0_LAST = 5'(4 * CAND_ROWS + 3);
  localparam logic [4:0] STEP1_PASS1_LAST = 5'(23 - 4 * CAND_ROWS);
  localparam logic [4:0] STEP2_PASS0_LAST = 5'(CAND_ROWS + 6);
  localparam logic [4:0] STEP2_PASS1_LAST = 5'(11 - CAND_ROWS);
  localparam logic [4:0] FRACTION_LAST    = 5'd9;

  // slot state
  logic [1:0]      slot_busy;
  logic [1:0]      slot_waiting;
  logic [1:0]      slot_first;
  logic [1:0]      slot_tail;
  logic [1:0][1:0] slot_step;
  logic [1:0]      slot_pass;
  logic [1:0][4:0] slot_index;
  logic [1:0][5:0] slot_row;
  logic [1:0]      slot_buffer;
  logic [1:0][1:0] slot_entry;
  logic [1:0]      slot_last;
  logic [1:0][3:0] slot_block;
  logic [1:0][7:0] slot_tag;
  logic [1:0][1:0] slot_id;
  logic [1:0][7:0] gap_count;
  logic            older;

  // per-slot row decode
  logic [1:0][5:0] left;
  logic [1:0][5:0] top;
  logic [1:0][5:0] address;
  logic [1:0][2:0] phase_x;
  logic [1:0][2:0] phase_y;
  logic [1:0]      pass_end;
  logic [1:0]      step_end;
  logic [1:0]      search_end;
  logic [1:0]      opens_step;

  // arbitration
  logic [1:0] request;
  logic [1:0] urgent;
  logic       grant_one;
  logic       grant_any;
  logic [1:0] grant;
  logic [1:0] take;

  // Valid offsets of a step's grid on one axis. A candidate is valid when its position
  // lies in 0 to 224 quarter pixels, since only the first center is clamped.
  function automatic logic [4:0] offset_valid(input logic [7:0] center, input logic [1:0] step);
    logic [4:0]        valid;
    logic signed [9:0] position;

    for (int k = -2; k <= 2; k++) begin
      case (step)
        2'd0:    position = $signed({2'b00, center}) + 10'(16 * k);
        2'd1:    position = $signed({2'b00, center}) + 10'(4 * k);
        2'd2:    position = $signed({2'b00, center}) + 10'(2 * k);
        default: position = $signed({2'b00, center}) + 10'(k);
      endcase
      valid[k + 2] = position >= 10'sd0 && position <= 10'sd224;
    end
    return valid;
  endfunction

  // first center of a new search
  logic signed [7:0] origin_x;
  logic signed [7:0] origin_y;
  logic signed [7:0] pred_x;
  logic signed [7:0] pred_y;
  logic signed [7:0] start_x;
  logic signed [7:0] start_y;
  logic [5:0]        start_px;
  logic [5:0]        start_py;

  assign origin_x = 8'd16 + {3'b000, issue_block[1:0], 3'b000};
  assign origin_y = 8'd16 + {3'b000, issue_block[3:2], 3'b000};
  assign pred_x = {{2{issue_pred_x[5]}}, issue_pred_x};
  assign pred_y = {{2{issue_pred_y[5]}}, issue_pred_y};
  assign start_x = origin_x + pred_x;
  assign start_y = origin_y + pred_y;

  always_comb begin
    if (start_x < 8'sd8) begin
      start_px = 6'd8;
    end else if (start_x > 8'sd48) begin
      start_px = 6'd48;
    end else begin
      start_px = start_x[5:0];
    end

    if (start_y < 8'sd8) begin
      start_py = 6'd8;
    end else if (start_y > 8'sd48) begin
      start_py = 6'd48;
    end else begin
      start_py = start_y[5:0];
    end
  end

  // A slot takes a new search at the edge that loads its last read, so the new search
  // can read in the next cycle.
  logic [1:0] free;

  assign free = ~slot_busy | (grant & search_end);
  assign issue_ready = |free;
  assign take[0] = issue_valid & free[0];
  assign take[1] = issue_valid & ~free[0] & free[1];

  // arbiter
  assign request = slot_busy & ~slot_waiting;
  assign urgent = request & slot_first;
  assign grant_one = request[1] & (~request[0] | (urgent[1] & ~urgent[0]) | ((urgent[1] == urgent[0]) & older));
  assign grant_any = |request;
  assign grant[1] = grant_one;
  assign grant[0] = request[0] & ~grant_one;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [5:0] pixel_x;
    logic [5:0] pixel_y;
    logic [5:0] lowest_x;
    logic [5:0] lowest_y;
    logic [4:0] last_index;
    logic       last_pass;
    logic [5:0] origin_x_final;
    logic [5:0] origin_y_final;

    assign pixel_x = center_x[s][7:2];
    assign pixel_y = center_y[s][7:2];

    // step 4 span origin
    assign lowest_x = 6'((center_x[s] - 8'd1) >> 2);
    assign lowest_y = 6'((center_y[s] - 8'd1) >> 2);

    // span edge and first row
    always_comb begin
      case (slot_step[s])
        2'd0: begin
          left[s] = pixel_x - 6'd8;
          top[s] = pixel_y - 6'd8;
        end
        2'd1: begin
          left[s] = pixel_x - 6'd2;
          top[s] = pixel_y - 6'd2;
        end
        2'd2: begin
          left[s] = pixel_x - 6'd1;
          top[s] = pixel_y - 6'd1;
        end
        default: begin
          left[s] = lowest_x;
          top[s] = lowest_y;
        end
      endcase
    end

    // center phase within the span
    assign phase_x[s] = {center_x[s][2] ^ left[s][0], center_x[s][1:0]};
    assign phase_y[s] = {center_y[s][2] ^ top[s][0], center_y[s][1:0]};

    assign address[s] = slot_first[s] ? top[s] : slot_row[s];

    // pass and step ends
    always_comb begin
      case ({slot_step[s], slot_pass[s]})
        3'b000:  last_index = STEP1_PASS0_LAST;
        3'b001:  last_index = STEP1_PASS1_LAST;
        3'b010:  last_index = STEP2_PASS0_LAST;
        3'b011:  last_index = STEP2_PASS1_LAST;
        default: last_index = FRACTION_LAST;
      endcase
    end

    assign last_pass = ~TWO_PASSES | slot_step[s][1] | slot_pass[s];
    assign pass_end[s] = slot_index[s] == last_index;
    assign step_end[s] = pass_end[s] & last_pass;
    assign search_end[s] = (slot_step[s] == 2'd3) & (slot_index[s] == FRACTION_LAST);
    assign opens_step[s] = slot_first[s] & (slot_step[s] != 2'd0);

    // control state
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_busy[s] <= 1'b0;
        slot_waiting[s] <= 1'b0;
        slot_first[s] <= 1'b0;
        slot_step[s] <= 2'd0;
        slot_pass[s] <= 1'b0;
        slot_index[s] <= 5'd0;
      end else if (take[s]) begin
        slot_busy[s] <= 1'b1;
        slot_waiting[s] <= 1'b0;
        slot_first[s] <= 1'b1;
        slot_step[s] <= 2'd0;
        slot_pass[s] <= 1'b0;
        slot_index[s] <= 5'd0;
      end else if (grant[s]) begin
        slot_first[s] <= 1'b0;
        slot_index[s] <= pass_end[s] ? 5'd0 : slot_index[s] + 5'd1;
        if (pass_end[s]) begin
          slot_pass[s] <= 1'b1;
        end
        if (step_end[s]) begin
          slot_waiting[s] <= 1'b1;
        end
        if (search_end[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end else if (step_done && step_slot == 1'(s)) begin
        slot_waiting[s] <= 1'b0;
        slot_first[s] <= 1'b1;
        slot_step[s] <= slot_step[s] + 2'd1;
        slot_pass[s] <= 1'b0;
      end
    end

    // search in flight
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_tail[s] <= 1'b0;
      end else if (grant[s] && search_end[s]) begin
        slot_tail[s] <= 1'b1;
      end else if (result_valid && result_slot == 1'(s)) begin
        slot_tail[s] <= 1'b0;
      end
    end

    // search parameters and centers
    always_ff @(posedge clk) begin
      if (take[s]) begin
        center_x[s] <= {start_px, 2'b00};
        center_y[s] <= {start_py, 2'b00};
        slot_buffer[s] <= issue_buffer;
        slot_entry[s] <= issue_entry;
        slot_last[s] <= issue_last;
        slot_block[s] <= issue_block;
        slot_tag[s] <= issue_tag;
        slot_id[s] <= issue_id;
      end else if (step_done && step_slot == 1'(s)) begin
        center_x[s] <= step_center_x;
        center_y[s] <= step_center_y;
      end
    end

    // Step 4 keeps its masks apart, because a new search can take the slot and its center
    // while the last rows of step 4 are still in the pipeline.
    always_ff @(posedge clk) begin
      if (slot_step[s] == 2'd3) begin
        final_valid_x[s] <= offset_valid(center_x[s], 2'd3);
        final_valid_y[s] <= offset_valid(center_y[s], 2'd3);
      end else begin
        step_valid_x[s] <= offset_valid(center_x[s], slot_step[s]);
        step_valid_y[s] <= offset_valid(center_y[s], slot_step[s]);
      end
    end

    // Pass 2 of step 1 starts three rows before the end of pass 1, and of step 2 six rows
    // before, because the candidate rows of the two passes overlap in the window.
    always_ff @(posedge clk) begin
      if (grant[s]) begin
        if (!pass_end[s]) begin
          slot_row[s] <= address[s] + 6'd1;
        end else if (slot_step[s][0]) begin
          slot_row[s] <= address[s] - 6'd6;
        end else begin
          slot_row[s] <= address[s] - 6'd3;
        end
      end
    end

    // context for the result
    assign origin_x_final = 6'd16 + {1'b0, slot_block[s][1:0], 3'b000};
    assign origin_y_final = 6'd16 + {1'b0, slot_block[s][3:2], 3'b000};

    always_ff @(posedge clk) begin
      if (grant[s] && search_end[s]) begin
        final_x[s] <= {1'b0, center_x[s]} - {1'b0, origin_x_final, 2'b00};
        final_y[s] <= {1'b0, center_y[s]} - {1'b0, origin_y_final, 2'b00};
        final_block[s] <= slot_block[s];
        final_tag[s] <= slot_tag[s];
        final_id[s] <= slot_id[s];
      end
    end

    // step turnaround count
    always_ff @(posedge clk) begin
      if (grant[s] && step_end[s]) begin
        gap_count[s] <= 8'd1;
      end else if (slot_waiting[s] || opens_step[s]) begin
        gap_count[s] <= (gap_count[s] == 8'hff) ? 8'hff : gap_count[s] + 8'd1;
      end
    end
  end

  // older search
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= 1'b0;
    end else if (take[0]) begin
      older <= slot_busy[1];
    end else if (take[1]) begin
      older <= ~slot_busy[0];
    end
  end

  // read register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    rd_row <= grant_one ? address[1] : address[0];
    rd_buffer <= grant_one ? slot_buffer[1] : slot_buffer[0];
  end

  // row tag
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    row_slot <= grant_one;
    row_step <= slot_step[grant_one];
    row_pass <= slot_pass[grant_one];
    row_index <= slot_index[grant_one];
    row_pass_end <= pass_end[grant_one];
    row_step_end <= step_end[grant_one];
    row_search_end <= search_end[grant_one];
    row_entry <= slot_entry[grant_one];
    row_left <= left[grant_one];
    row_phase_x <= phase_x[grant_one];
    row_phase_y <= phase_y[grant_one];
  end

  // turnaround report
  always_ff @(posedge clk) begin
    if (rst) begin
      gap_valid <= 1'b0;
    end else begin
      gap_valid <= |(grant & opens_step);
    end
  end

  always_ff @(posedge clk) begin
    gap_cycles <= gap_count[grant_one];
  end

  // buffer release
  logic [1:0] release_pending;
  logic [1:0] release_free;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [1:0] reading;

    assign reading[0] = slot_busy[0] & (slot_buffer[0] == b);
    assign reading[1] = slot_busy[1] & (slot_buffer[1] == b);
    assign release_free[b] = release_pending[b] & ~(|reading);

    always_ff @(posedge clk) begin
      if (rst) begin
        release_pending[b] <= 1'b0;
      end else if (|(grant & search_end & slot_last & {slot_buffer[1] == b, slot_buffer[0] == b})) begin
        release_pending[b] <= 1'b1;
      end else if (release_free[b] && (b == 0 || !release_free[0])) begin
        release_pending[b] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= |release_free;
    end
  end

  always_ff @(posedge clk) begin
    release_buffer <= ~release_free[0];
  end

  assign busy = |(slot_busy | slot_tail);

endmodule
