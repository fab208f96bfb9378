// Quarter-pel interpolator between the row aligner and the SAD lanes.
// The first stage forms three horizontal phases of eight samples from the aligned span,
// and the second blends each with the same phase of the slot's previous row for the
// vertical phase of each candidate row, then rounds. Integer steps run the same two
// stages with zero phases, so the lanes see the aligned pixels with the same latency.
module me_interp (
  input  logic                 clk,

  input  logic [191:0]         span,
  input  logic [1:0]           span_step,
  input  logic [2:0]           span_phase,

  input  logic                 row_valid,
  input  logic                 row_slot,
  input  logic [1:0]           row_step,
  input  logic [2:0]           row_phase,

  output logic [2:0][4:0][63:0] pixels
);

  // horizontal stage
  logic [23:0][7:0]       span_pixel;
  logic                   span_fraction;
  logic [2:0]             span_stride;
  logic [2:0][2:0]        column_position;
  logic [2:0][7:0][9:0]   horizontal;

  assign span_pixel = span;
  assign span_fraction = span_step[1];
  assign span_stride = span_step[0] ? 3'd1 : 3'd2;
  assign column_position[0] = span_phase - span_stride;
  assign column_position[1] = span_phase;
  assign column_position[2] = span_phase + span_stride;

  for (genvar p = 0; p < 3; p++) begin : g_phase
    logic [1:0] fraction;
    logic       shift;

    // Phase 0 never starts past the first pixel, so only phases 1 and 2 shift.
    assign fraction = span_fraction ? column_position[p][1:0] : 2'd0;
    assign shift = (p != 0) && column_position[p][2];

    for (genvar i = 0; i < 8; i++) begin : g_sample
      logic [7:0] near;
      logic [7:0] far;
      logic [7:0] outer;
      logic [7:0] inner;

      always_comb begin
        if (!span_fraction) begin
          near = span_pixel[8 * p + i];
        end else if (shift) begin
          near = span_pixel[i + 1];
        end else begin
          near = span_pixel[i];
        end
      end

      assign far = shift ? span_pixel[i + 2] : span_pixel[i + 1];
      assign outer = fraction[1] ? far : near;
      assign inner = fraction[0] ? far : near;

      // (4 - f) near + f far as 2 outer + near + inner
      always_ff @(posedge clk) begin
        horizontal[p][i] <= {1'b0, outer, 1'b0} + {2'b00, near} + {2'b00, inner};
      end
    end
  end

  // previous row of each slot
  logic [1:0][2:0][7:0][9:0] previous;
  logic [2:0][7:0][9:0]      above;

  always_ff @(posedge clk) begin
    if (row_valid && !row_slot) begin
      previous[0] <= horizontal;
    end
    if (row_valid && row_slot) begin
      previous[1] <= horizontal;
    end
  end

  assign above = row_slot ? previous[1] : previous[0];

  // integer pixels of each lane column
  logic [23:0][7:0] whole;
  logic [4:0][63:0] column;

  for (genvar k = 0; k < 24; k++) begin : g_whole
    assign whole[k] = horizontal[k / 8][k % 8][9:2];
  end

  for (genvar j = 0; j < 5; j++) begin : g_column
    for (genvar i = 0; i < 8; i++) begin : g_pixel
      assign column[j][8 * i +: 8] = row_step[0] ? whole[j + i] : whole[4 * j + i];
    end
  end

  // vertical stage
  logic            row_fraction;
  logic [2:0]      row_stride;
  logic [2:0][2:0] row_position;
  logic [2:0][3:0] row_select;

  assign row_fraction = row_step[1];
  assign row_stride = row_step[0] ? 3'd1 : 3'd2;
  assign row_position[0] = row_phase - row_stride;
  assign row_position[1] = row_phase;
  assign row_position[2] = row_phase + row_stride;

  for (genvar g = 0; g < 3; g++) begin : g_select
    for (genvar f = 0; f < 4; f++) begin : g_phase
      assign row_select[g][f] = row_fraction && row_position[g][1:0] == 2'(f);
    end
  end

  logic [63:0]           edge_left;
  logic [63:0]           edge_right;
  logic [2:0][2:0][63:0] middle;

  always_ff @(posedge clk) begin
    edge_left <= column[0];
    edge_right <= column[4];
  end

  // Each column forms all four vertical phases once, and the candidate rows pick theirs.
  // The middle row only ever takes phases 0 and 2, the outer rows 1 to 3.
  for (genvar p = 0; p < 3; p++) begin : g_blend
    logic [3:0][63:0] blended;

    for (genvar i = 0; i < 8; i++) begin : g_sample
      logic [9:0]  upper;
      logic [9:0]  lower;
      logic [10:0] sum;
      logic [9:0]  phase0;
      logic [11:0] phase1;
      logic [10:0] phase2;
      logic [11:0] phase3;

      assign upper = above[p][i];
      assign lower = horizontal[p][i];
      assign sum = {1'b0, upper} + {1'b0, lower};

      // rounded (4 - f) upper + f lower
      assign phase0 = upper + 10'd2;
      assign phase1 = {1'b0, upper, 1'b0} + {1'b0, sum} + 12'd8;
      assign phase2 = sum + 11'd4;
      assign phase3 = {1'b0, lower, 1'b0} + {1'b0, sum} + 12'd8;

      assign blended[0][8 * i +: 8] = 8'(phase0 >> 2);
      assign blended[1][8 * i +: 8] = 8'(phase1 >> 4);
      assign blended[2][8 * i +: 8] = 8'(phase2 >> 3);
      assign blended[3][8 * i +: 8] = 8'(phase3 >> 4);
    end

    for (genvar g = 0; g < 3; g++) begin : g_row
      logic [63:0] value;

      always_comb begin
        value = {64{!row_fraction}} & column[p + 1];
        for (int f = 0; f < 4; f++) begin
          if ((g == 1) ? (f % 2 == 0) : (f != 0)) begin
            value |= {64{row_select[g][f]}} & blended[f];
          end
        end
      end

      always_ff @(posedge clk) begin
        middle[g][p] <= value;
      end
    end
  end

  // lane pixels
  for (genvar g = 0; g < 3; g++) begin : g_pixels
    assign pixels[g][0] = edge_left;
    assign pixels[g][1] = middle[g][0];
    assign pixels[g][2] = middle[g][1];
    assign pixels[g][3] = middle[g][2];
    assign pixels[g][4] = edge_right;
  end

endmodule
