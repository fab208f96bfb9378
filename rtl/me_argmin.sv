// Argmin tree over the lane SADs of one pass, ordered by (SAD, rank).
// The rank of each lane comes from the offset it holds in this step and pass. Lanes that
// hold no candidate, or one outside the window, are forced to the largest SAD. The first
// stage comes after the accumulator select in the lanes, so it folds pairs only, and the
// next two fold up to four.
module me_argmin #(
  parameter int CAND_ROWS = 3
) (
  input  logic                          clk,
  input  logic [5*CAND_ROWS-1:0][13:0]  lane_sad,
  input  logic [5*CAND_ROWS-1:0]        excluded,
  input  logic                          fraction,
  input  logic                          pass,
  output logic [13:0]                   best_sad,
  output logic [4:0]                    best_rank
);

  localparam int LANES = 5 * CAND_ROWS;
  localparam int FIRST = (LANES + 1) / 2;
  localparam int SECOND = (FIRST + 3) / 4;

  // rank of offset (ky, kx)
  function automatic logic [4:0] grid_rank(input int ky, input int kx);
    case (5 * (ky + 2) + kx + 2)
      0:  return 5'd21;
      1:  return 5'd13;
      2:  return 5'd9;
      3:  return 5'd14;
      4:  return 5'd22;
      5:  return 5'd15;
      6:  return 5'd5;
      7:  return 5'd1;
      8:  return 5'd6;
      9:  return 5'd16;
      10: return 5'd10;
      11: return 5'd2;
      12: return 5'd0;
      13: return 5'd3;
      14: return 5'd11;
      15: return 5'd17;
      16: return 5'd7;
      17: return 5'd4;
      18: return 5'd8;
      19: return 5'd18;
      20: return 5'd23;
      21: return 5'd19;
      22: return 5'd12;
      23: return 5'd20;
      default: return 5'd24;
    endcase
  endfunction

  // lane key by mode
  function automatic logic [5:0] lane_key(input int l, input int mode);
    int ky;
    int kx;

    kx = l % 5 - 2;
    if (mode == 2) begin
      ky = l / 5 - 1;
      if (ky > 1 || kx < -1 || kx > 1) begin
        return 6'h3f;
      end
    end else begin
      ky = l / 5 + mode * CAND_ROWS - 2;
      if (ky > 2) begin
        return 6'h3f;
      end
    end
    return {1'b0, grid_rank(ky, kx)};
  endfunction

  function automatic logic [18:0] lesser(input logic [18:0] a, input logic [18:0] b);
    return (b < a) ? b : a;
  endfunction

  // stage 7: lane keys, two to one
  logic [2*FIRST-1:0][18:0] lane_key_value;
  logic [FIRST-1:0][18:0]   first_key;

  for (genvar l = 0; l < 2 * FIRST; l++) begin : g_lane
    if (l < LANES) begin : g_used
      localparam logic [5:0] KEY_PASS0 = lane_key(l, 0);
      localparam logic [5:0] KEY_PASS1 = lane_key(l, 1);
      localparam logic [5:0] KEY_FRACTION = lane_key(l, 2);

      logic [5:0] key;

      assign key = fraction ? KEY_FRACTION : (pass ? KEY_PASS1 : KEY_PASS0);
      assign lane_key_value[l] = {lane_sad[l] | {14{key[5] | excluded[l]}}, key[4:0]};
    end else begin : g_pad
      assign lane_key_value[l] = '1;
    end
  end

  for (genvar g = 0; g < FIRST; g++) begin : g_first
    always_ff @(posedge clk) begin
      first_key[g] <= lesser(lane_key_value[2 * g], lane_key_value[2 * g + 1]);
    end
  end

  // stage 8: four to one
  logic [4*SECOND-1:0][18:0] first_padded;
  logic [SECOND-1:0][18:0]   second_key;

  for (genvar l = 0; l < 4 * SECOND; l++) begin : g_first_pad
    if (l < FIRST) begin : g_used
      assign first_padded[l] = first_key[l];
    end else begin : g_pad
      assign first_padded[l] = '1;
    end
  end

  for (genvar g = 0; g < SECOND; g++) begin : g_second
    always_ff @(posedge clk) begin
      second_key[g] <= lesser(lesser(first_padded[4 * g], first_padded[4 * g + 1]),
                              lesser(first_padded[4 * g + 2], first_padded[4 * g + 3]));
    end
  end

  // stage 9: up to four to one
  logic [3:0][18:0] second_padded;

  for (genvar l = 0; l < 4; l++) begin : g_second_pad
    if (l < SECOND) begin : g_used
      assign second_padded[l] = second_key[l];
    end else begin : g_pad
      assign second_padded[l] = '1;
    end
  end

  always_ff @(posedge clk) begin
    {best_sad, best_rank} <= lesser(lesser(second_padded[0], second_padded[1]),
                                    lesser(second_padded[2], second_padded[3]));
  end

endmodule
