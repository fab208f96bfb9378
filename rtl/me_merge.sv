// Pass merge with the step's best, the next center and the result word.
// The first pass of a two-pass step parks its winner and that winner's next center per
// slot, and the second pass picks between the parked and its own. The winner of step 4 is
// taken relative to the block position kept by the sequencer and leaves as the result.
module me_merge (
  input  logic            clk,
  input  logic            rst,

  input  logic            end_valid,
  input  logic            end_slot,
  input  logic [1:0]      end_step,
  input  logic            end_pass,
  input  logic            end_step_end,
  input  logic [13:0]     tree_sad,
  input  logic [4:0]      tree_rank,

  input  logic [1:0][7:0] center_x,
  input  logic [1:0][7:0] center_y,
  input  logic [1:0][8:0] final_x,
  input  logic [1:0][8:0] final_y,
  input  logic [1:0][3:0] final_block,
  input  logic [1:0][7:0] final_tag,
  input  logic [1:0][1:0] final_id,

  output logic            step_done,
  output logic            step_slot,
  output logic [7:0]      step_center_x,
  output logic [7:0]      step_center_y,

  output logic            result_valid,
  output logic            result_slot,
  output logic [1:0]      result_id,
  output logic [47:0]     result_data
);

  // offset (kx, ky) of a rank, inverse of the rank grid
  function automatic logic [5:0] rank_offset(input logic [4:0] rank);
    case (rank)
      5'd0:    return {3'sd0, 3'sd0};
      5'd1:    return {3'sd0, -3'sd1};
      5'd2:    return {-3'sd1, 3'sd0};
      5'd3:    return {3'sd1, 3'sd0};
      5'd4:    return {3'sd0, 3'sd1};
      5'd5:    return {-3'sd1, -3'sd1};
      5'd6:    return {3'sd1, -3'sd1};
      5'd7:    return {-3'sd1, 3'sd1};
      5'd8:    return {3'sd1, 3'sd1};
      5'd9:    return {3'sd0, -3'sd2};
      5'd10:   return {-3'sd2, 3'sd0};
      5'd11:   return {3'sd2, 3'sd0};
      5'd12:   return {3'sd0, 3'sd2};
      5'd13:   return {-3'sd1, -3'sd2};
      5'd14:   return {3'sd1, -3'sd2};
      5'd15:   return {-3'sd2, -3'sd1};
      5'd16:   return {3'sd2, -3'sd1};
      5'd17:   return {-3'sd2, 3'sd1};
      5'd18:   return {3'sd2, 3'sd1};
      5'd19:   return {-3'sd1, 3'sd2};
      5'd20:   return {3'sd1, 3'sd2};
      5'd21:   return {-3'sd2, -3'sd2};
      5'd22:   return {3'sd2, -3'sd2};
      5'd23:   return {-3'sd2, 3'sd2};
      default: return {3'sd2, 3'sd2};
    endcase
  endfunction

  // offset in quarter pixels
  function automatic logic [8:0] scale(input logic [2:0] offset, input logic [1:0] step);
    logic [8:0] wide;

    wide = {{6{offset[2]}}, offset};
    case (step)
      2'd0:    return wide << 4;
      2'd1:    return wide << 2;
      2'd2:    return wide << 1;
      default: return wide;
    endcase
  endfunction

  // parked winner of the first pass
  logic [1:0][13:0] parked_sad;
  logic [1:0][4:0]  parked_rank;
  logic [1:0][7:0]  parked_x;
  logic [1:0][7:0]  parked_y;

  // tree winner position
  logic [5:0] offset;
  logic [8:0] base_x;
  logic [8:0] base_y;
  logic [8:0] position_x;
  logic [8:0] position_y;
  logic [7:0] tree_x;
  logic [7:0] tree_y;
  logic       tree_wins;

  assign offset = rank_offset(tree_rank);
  assign base_x = (end_step == 2'd3) ? final_x[end_slot] : {1'b0, center_x[end_slot]};
  assign base_y = (end_step == 2'd3) ? final_y[end_slot] : {1'b0, center_y[end_slot]};
  assign position_x = base_x + scale(offset[5:3], end_step);
  assign position_y = base_y + scale(offset[2:0], end_step);
  assign tree_x = position_x[7:0];
  assign tree_y = position_y[7:0];

  assign tree_wins = !end_pass || ({tree_sad, tree_rank} < {parked_sad[end_slot], parked_rank[end_slot]});

  // step winner to the sequencer
  assign step_done = end_valid && end_step_end && (end_step != 2'd3);
  assign step_slot = end_slot;
  assign step_center_x = tree_wins ? tree_x : parked_x[end_slot];
  assign step_center_y = tree_wins ? tree_y : parked_y[end_slot];

  always_ff @(posedge clk) begin
    if (end_valid && !end_step_end) begin
      parked_sad[end_slot] <= tree_sad;
      parked_rank[end_slot] <= tree_rank;
      parked_x[end_slot] <= tree_x;
      parked_y[end_slot] <= tree_y;
    end
  end

  // result word
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= end_valid && end_step_end && (end_step == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= end_slot;
    result_id <= final_id[end_slot];
    result_data <= {4'd0, final_block[end_slot], final_tag[end_slot], tree_sad, position_y, position_x};
  end

endmodule
