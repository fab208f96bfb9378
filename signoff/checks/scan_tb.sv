// Scan shift through the eight chains of the stitched netlist
`timescale 1ns / 10ps

module scan_tb;

  // chain lengths and polarities from the netlist trace
  `include "chains.svh"

  function automatic int length(input int c);
    return int'(LENGTHS[16 * c +: 16]);
  endfunction

  localparam real PERIOD = 10.0;
  localparam int PATTERN = 80;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          fill_ready;
  wire          instr_ready;
  wire          result_valid;
  wire  [47:0]  result_data;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;

  osoyoos_me dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .fill_valid   (1'b0),
    .fill_ready   (fill_ready),
    .fill_ref     (1'b0),
    .fill_data    (256'd0),
    .instr_valid  (1'b0),
    .instr_ready  (instr_ready),
    .instr_data   (48'd0),
    .result_valid (result_valid),
    .result_ready (1'b0),
    .result_data  (result_data),
    .csr_req      (1'b0),
    .csr_we       (1'b0),
    .csr_addr     (8'd0),
    .csr_wdata    (32'd0),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks run in phase, since no chain crosses between them.
  always #(PERIOD / 2) begin
    clk = !clk;
    cfg_clk = !cfg_clk;
  end

  // Stream of chain c: a walking one at bit c, an alternating run, then an LFSR run
  // seeded by the chain, so that swapped or shifted chains cannot match.
  function automatic logic stream(input int c, input int t);
    logic [7:0] lfsr;

    if (t >= PATTERN) return 1'b0;
    if (t < 16) return t == c;
    if (t < 48) return t[0];
    lfsr = 8'hA5 ^ 8'(c * 37);
    for (int k = 48; k < t; k++) lfsr = {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    return lfsr[0];
  endfunction

  int longest;
  int errors = 0;
  int checked [8];

  initial begin
    longest = 0;
    for (int c = 0; c < 8; c++) begin
      checked[c] = 0;
      if (length(c) > longest) longest = length(c);
    end

    // The bit for edge k goes in half a cycle before it, and the chain's output after
    // edge k is read half a cycle after it, just before the next bit goes in.
    for (int c = 0; c < 8; c++) scan_in[c] = stream(c, 0);
    for (int k = 1; k <= longest + PATTERN; k++) begin
      @(negedge clk);
      for (int c = 0; c < 8; c++) begin
        if (k >= length(c) && k < length(c) + PATTERN) begin
          logic expected;

          expected = stream(c, k - length(c)) ^ INVERT[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b", c, k,
                       scan_out[c], expected);
          end
        end
        scan_in[c] = stream(c, k);
      end
    end

    for (int c = 0; c < 8; c++)
      $display("chain %0d: length %0d, %0s, %0d bits checked", c, length(c),
               INVERT[c] ? "inverting" : "non-inverting", checked[c]);
    $display("scan_tb done: %0d mismatches", errors);
    $finish;
  end

endmodule
