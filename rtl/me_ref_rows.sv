// Reference row select for each candidate row, one stage ahead of the differences.
module me_ref_rows #(
  parameter int CAND_ROWS = 3
) (
  input  logic                       clk,
  input  logic [1535:0]              ref_data,
  input  logic [1:0]                 row_entry,
  input  logic [1:0]                 row_step,
  input  logic [4:0]                 row_index,
  input  logic [2:0]                 row_phase,
  output logic [CAND_ROWS-1:0][63:0] ref_rows,
  output logic [CAND_ROWS-1:0]       ref_valid
);

  // entry select
  logic [2:0][511:0] entries;
  logic [2:0]        entry_select;
  logic [7:0][63:0]  block;

  assign entries = ref_data;
  assign entry_select[0] = row_entry == 2'd0;
  assign entry_select[1] = row_entry == 2'd1;
  assign entry_select[2] = row_entry == 2'd2;
  assign block = ({512{entry_select[0]}} & entries[0])
               | ({512{entry_select[1]}} & entries[1])
               | ({512{entry_select[2]}} & entries[2]);

  logic [2:0] stride;

  assign stride = row_step[0] ? 3'd1 : 3'd2;

  for (genvar i = 0; i < CAND_ROWS; i++) begin : g_row
    logic [4:0]  offset;
    logic [5:0]  reference_row;
    logic [7:0]  row_select;
    logic [63:0] picked;

    // In fractional steps a candidate row meets the pair of window rows that ends at the
    // row just read, so its reference row lags by one more.
    if (i < 3) begin : g_fraction
      logic [2:0] position;

      assign position = row_phase + 3'(i) * stride - stride;

      always_comb begin
        if (row_step[1]) begin
          offset = 5'(position >> 2) + 5'd1;
        end else if (row_step[0]) begin
          offset = 5'(i);
        end else begin
          offset = 5'(4 * i);
        end
      end
    end else begin : g_whole
      assign offset = row_step[0] ? 5'(i) : 5'(4 * i);
    end

    assign reference_row = {1'b0, row_index} - {1'b0, offset};

    // row select
    for (genvar r = 0; r < 8; r++) begin : g_select
      assign row_select[r] = reference_row[2:0] == 3'(r);
    end

    always_comb begin
      picked = '0;
      for (int r = 0; r < 8; r++) begin
        picked |= {64{row_select[r]}} & block[r];
      end
    end

    always_ff @(posedge clk) begin
      ref_rows[i] <= picked;
      ref_valid[i] <= reference_row[5:3] == 3'd0;
    end
  end

endmodule
