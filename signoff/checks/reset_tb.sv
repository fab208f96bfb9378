// Four-state reset check of the top level
`timescale 1ns / 1ps

module reset_tb;

  // Periods are scaled up and kept apart so that the two clocks drift past each other.
  localparam real CLK_PERIOD = 10.0;
  localparam real CFG_PERIOD = 37.0;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;

  logic         fill_valid = 1'b0;
  logic         fill_ref = 1'b0;
  logic [255:0] fill_data = '0;
  logic         instr_valid = 1'b0;
  logic [47:0]  instr_data = '0;
  logic         result_ready = 1'b1;
  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          fill_ready;
  wire          instr_ready;
  wire          result_valid;
  wire  [47:0]  result_data;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  wire  [7:0]   scan_out;

  osoyoos_me dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_ref     (fill_ref),
    .fill_data    (fill_data),
    .instr_valid  (instr_valid),
    .instr_ready  (instr_ready),
    .instr_data   (instr_data),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

  // edge counts
  int clk_cycle = 0;
  int cfg_cycle = 0;
  int samples = 0;
  int unknowns = 0;

  always @(posedge clk) clk_cycle++;
  always @(posedge cfg_clk) cfg_cycle++;

  // Both reset pins are low from time 0, so the handshake outputs are cleared at the
  // third edge of their clock, from the synchronizer's second stage. They stay checked
  // from then on, through every later reset.
  localparam int ARMED = 3;

  task automatic report(input string name, input string value, input string domain,
                        input int cycle);
    unknowns++;
    $display("X: %s = %s at %s cycle %0d (%0.1f ns)", name, value, domain, cycle, $realtime);
  endtask

  // clk outputs, sampled mid-cycle
  always @(negedge clk) begin
    if (clk_cycle >= ARMED) begin
      samples++;
      if ($isunknown(fill_ready))
        report("fill_ready", $sformatf("%b", fill_ready), "clk", clk_cycle);
      if ($isunknown(instr_ready))
        report("instr_ready", $sformatf("%b", instr_ready), "clk", clk_cycle);
      if ($isunknown(result_valid))
        report("result_valid", $sformatf("%b", result_valid), "clk", clk_cycle);
      if ($isunknown(scan_out))
        report("scan_out", $sformatf("%b", scan_out), "clk", clk_cycle);
    end
  end

  // cfg_clk outputs
  always @(negedge cfg_clk) begin
    if (cfg_cycle >= ARMED) begin
      samples++;
      if ($isunknown(csr_ack))
        report("csr_ack", $sformatf("%b", csr_ack), "cfg_clk", cfg_cycle);
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD / 4);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles) @(posedge cfg_clk);
    #(CFG_PERIOD / 4);
  endtask

  // A simulator that starts its flops at 0 would pass without checking anything.
  initial begin
    #1;
    $display("power-up: fill_ready = %b, csr_ack = %b", fill_ready, csr_ack);
  end

  // Reset pins change between clock edges
  initial begin
    $display("phase: power-up, both resets");
    wait_cfg(5);
    rst_n = 1'b1;
    wait_cfg(1);
    cfg_rst_n = 1'b1;
    wait_clk(60);

    $display("phase: core reset alone at clk cycle %0d", clk_cycle);
    rst_n = 1'b0;
    wait_clk(8);
    rst_n = 1'b1;
    wait_clk(60);

    $display("phase: register-port reset alone at cfg_clk cycle %0d", cfg_cycle);
    cfg_rst_n = 1'b0;
    wait_cfg(5);
    cfg_rst_n = 1'b1;
    wait_clk(60);

    $display("reset_tb done: %0d samples, %0d unknown, %0d clk cycles, %0d cfg_clk cycles",
             samples, unknowns, clk_cycle, cfg_cycle);
    $finish;
  end

endmodule
