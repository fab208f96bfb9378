// Row aligner, taking the 24-pixel span of a window row at the step's left edge, modulo 64.
module me_aligner (
  input  logic         clk,
  input  logic [255:0] rd_left,
  input  logic [255:0] rd_right,
  input  logic [5:0]   left_edge,
  output logic [191:0] span
);

  logic [63:0][7:0] row;
  logic [54:0][7:0] by32;
  logic [38:0][7:0] by16;
  logic [30:0][7:0] by8;
  logic [26:0][7:0] by4;
  logic [24:0][7:0] by2;
  logic [23:0][7:0] by1;

  assign row = {rd_right, rd_left};

  // Each level keeps only the pixels the later levels can still reach. The row rotates,
  // so a span at the window's edge wraps round, and the wrapped pixels only ever meet
  // excluded candidates or zero weights.
  for (genvar k = 0; k < 55; k++) begin : g_by32
    assign by32[k] = left_edge[5] ? row[(k + 32) % 64] : row[k];
  end

  for (genvar k = 0; k < 39; k++) begin : g_by16
    assign by16[k] = left_edge[4] ? by32[k + 16] : by32[k];
  end

  for (genvar k = 0; k < 31; k++) begin : g_by8
    assign by8[k] = left_edge[3] ? by16[k + 8] : by16[k];
  end

  for (genvar k = 0; k < 27; k++) begin : g_by4
    assign by4[k] = left_edge[2] ? by8[k + 4] : by8[k];
  end

  for (genvar k = 0; k < 25; k++) begin : g_by2
    assign by2[k] = left_edge[1] ? by4[k + 2] : by4[k];
  end

  for (genvar k = 0; k < 24; k++) begin : g_by1
    assign by1[k] = left_edge[0] ? by2[k + 1] : by2[k];
  end

  always_ff @(posedge clk) begin
    span <= by1;
  end

endmodule
