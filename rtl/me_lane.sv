// SAD lane with eight absolute differences, a row sum and one accumulator per slot.
module me_lane (
  input  logic        clk,
  input  logic [1:0]  acc_clk,
  input  logic [63:0] pixels,
  input  logic [63:0] ref_pixels,
  input  logic        row_valid,
  input  logic        first,
  input  logic        acc_slot,
  input  logic        slot,
  output logic [13:0] sad
);

  // Absolute differences are kept as the inverted negative difference plus its sign, and
  // the signs enter the row sum as carries, which saves one adder per pixel.
  logic [7:0][7:0] magnitude;
  logic [7:0]      negative;

  for (genvar k = 0; k < 8; k++) begin : g_pixel
    logic [8:0] difference;

    assign difference = {1'b0, pixels[8 * k +: 8]} - {1'b0, ref_pixels[8 * k +: 8]};

    always_ff @(posedge clk) begin
      magnitude[k] <= difference[7:0] ^ {8{difference[8]}};
      negative[k] <= difference[8];
    end
  end

  // row sum
  logic [3:0][8:0] pair;
  logic [1:0][9:0] quad;
  logic [10:0]     row_total;
  logic [10:0]     row_sum;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair[k] = {1'b0, magnitude[2 * k]} + {1'b0, magnitude[2 * k + 1]} + {8'd0, negative[2 * k]};
  end

  assign quad[0] = {1'b0, pair[0]} + {1'b0, pair[1]} + {9'd0, negative[1]};
  assign quad[1] = {1'b0, pair[2]} + {1'b0, pair[3]} + {9'd0, negative[3]};
  assign row_total = {1'b0, quad[0]} + {1'b0, quad[1]} + {10'd0, negative[5]} + {10'd0, negative[7]};

  always_ff @(posedge clk) begin
    row_sum <= row_valid ? row_total : 11'd0;
  end

  // accumulators
  logic [13:0] total0;
  logic [13:0] total1;
  logic [13:0] updated;

  assign updated = (first ? 14'd0 : (acc_slot ? total1 : total0)) + {3'b000, row_sum};

  always_ff @(posedge acc_clk[0]) begin
    total0 <= updated;
  end

  always_ff @(posedge acc_clk[1]) begin
    total1 <= updated;
  end

  assign sad = slot ? total1 : total0;

endmodule
