// Self-checking top-level testbench of osoyoos_me
`timescale 1ns/1ps

module osoyoos_me_tb;

  // Register map
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CONTROL  = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h08;
  localparam logic [7:0] ADDR_BLOCKS   = 8'h10;
  localparam logic [7:0] ADDR_BUSY     = 8'h14;
  localparam logic [7:0] ADDR_BEATS    = 8'h18;
  localparam logic [7:0] ADDR_STALLS   = 8'h1C;
  localparam logic [7:0] ADDR_STEP_GAP = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h4F4D0001;

  localparam int FILL_DEPTH = 4096;
  localparam int INSTR_DEPTH = 512;
  localparam int STEP_GAP_MAX = 15;
  localparam int STEP_GAP_MIN = 12;
  localparam int ROWS_PER_BLOCK = 56;
  localparam int SNAPSHOT_WAIT = 32;
  localparam longint RUN_LIMIT = 400000;
  localparam longint STUCK_LIMIT = 30000;
  localparam int DRAIN_LIMIT = 5000;
  localparam real CFG_PERIOD_NS = 4.0;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  int max_cycles = 72;
  real period_ns = 0.8417;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk starts at a seed-dependent phase and then drifts, since 4.0 ns is no multiple of clk
  initial begin
    int unsigned phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.137 + 0.311 * (phase_seed % 6));
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // Design
  logic fill_valid = 1'b0;
  logic fill_ref = 1'b0;
  logic [255:0] fill_data = '0;
  logic fill_ready;
  logic instr_valid = 1'b0;
  logic [47:0] instr_data = '0;
  logic instr_ready;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [47:0] result_data;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  osoyoos_me dut (.*);

  // Failure and progress
  longint cycle = 0;
  longint cfg_cycle = 0;
  longint last_progress = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;

  function automatic void fail(string message);
    $display("BENCH FAIL (%s, clk cycle %0d, cfg_clk cycle %0d): %s", test_name, cycle, cfg_cycle, message);
    $finish;
  endfunction

  always @(posedge clk) begin
    if (cycle > RUN_LIMIT)
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
    if (cycle - last_progress > STUCK_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles (fill %0d/%0d, instr %0d/%0d, results %0d/%0d)",
                     STUCK_LIMIT, fill_next, fill_total, instr_next, instr_total, result_next, instr_total));
  end

  // Case data
  logic [267:0] fill_mem [FILL_DEPTH];
  logic [63:0] instr_mem [INSTR_DEPTH];
  logic [47:0] result_mem [INSTR_DEPTH];
  int fill_total = 0;
  int instr_total = 0;
  longint result_cycle [INSTR_DEPTH];

  function automatic int fill_owner(int index);
    return int'(fill_mem[index + 1][267:260]);
  endfunction

  function automatic int instr_owner(int index);
    return int'(instr_mem[index + 1][55:48]);
  endfunction

  // Entries of the fill stream and of the instruction stream up to the end of a window
  function automatic int fill_through(int window);
    int count = 0;
    for (int i = 0; i < fill_total; i++)
      if (fill_owner(i) <= window) count = i + 1;
    return count;
  endfunction

  function automatic int instr_through(int window);
    int count = 0;
    for (int i = 0; i < instr_total; i++)
      if (instr_owner(i) <= window) count = i + 1;
    return count;
  endfunction

  // Fill entry that carries the first half of a reference block
  function automatic int ref_beat(int block);
    int seen = 0;
    for (int i = 0; i < fill_total; i++)
      if (fill_mem[i + 1][256]) begin
        if (seen == 2 * block) return i;
        seen++;
      end
    return fill_total;
  endfunction

  // Traffic state, owned by the drivers below
  int fill_next = 0;
  int instr_next = 0;
  int result_next = 0;
  int results_checked = 0;
  bit fill_reoffer = 1'b0;
  bit instr_reoffer = 1'b0;

  // Traffic knobs, set by the test sequences
  int fill_limit = 255;
  int instr_limit = 255;
  int fill_stop = FILL_DEPTH;
  int instr_stop = INSTR_DEPTH;
  int fill_gap_pct = 0;
  int instr_gap_pct = 0;
  int stall_pct = 0;
  bit traffic_idle = 1'b0;
  bit result_hold = 1'b0;
  bit result_open = 1'b0;
  bit shuffle_knobs = 1'b0;

  // Tallies of the whole run, and their values when the counters were last cleared
  typedef struct {
    longint beats;
    longint results;
    longint stalls;
    longint at;
  } tally_t;

  longint beats_total = 0;
  longint results_total = 0;
  longint stalls_total = 0;
  tally_t clear_early = '{0, 0, 0, 0};
  tally_t clear_late = '{0, 0, 0, 0};

  function automatic tally_t tally_now();
    return '{beats_total, results_total, stalls_total, cycle};
  endfunction

  task automatic load_case(string name);
    string base = {"tests/cases/", name};
    foreach (fill_mem[i]) fill_mem[i] = '0;
    foreach (instr_mem[i]) instr_mem[i] = '0;
    foreach (result_mem[i]) result_mem[i] = '0;
    $readmemh({base, ".fill.hex"}, fill_mem);
    $readmemh({base, ".instr.hex"}, instr_mem);
    $readmemh({base, ".result.hex"}, result_mem);
    fill_total = int'(fill_mem[0][31:0]);
    instr_total = int'(instr_mem[0][31:0]);
    if (fill_total < 128 || fill_total >= FILL_DEPTH || instr_total < 1 || instr_total >= INSTR_DEPTH
        || int'(result_mem[0][31:0]) != instr_total)
      fail($sformatf("case %s could not be read (%0d beats, %0d instructions)", name, fill_total, instr_total));
    fill_next = 0;
    instr_next = 0;
    result_next = 0;
    fill_reoffer = 1'b1;
    instr_reoffer = 1'b1;
    $display("case %s: %0d fill beats, %0d instructions", name, fill_total, instr_total);
  endtask

  // Reset edge bookkeeping: edge 1 is the first rising edge after a pin change
  logic rst_sampled = 1'b0;
  logic cfg_rst_sampled = 1'b0;
  int core_edge = 0;
  int cfg_edge = 0;
  bit core_checks_on = 1'b0;
  bit cfg_checks_on = 1'b0;

  always @(posedge clk) begin
    core_edge <= core_edge_now();
    rst_sampled <= rst_n;
    if (!rst_n && core_edge_now() >= 4) core_checks_on <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_edge <= cfg_edge_now();
    cfg_rst_sampled <= cfg_rst_n;
    if (!cfg_rst_n && cfg_edge_now() >= 4) cfg_checks_on <= 1'b1;
  end

  // Both are meant for blocks that run at the rising edge and see the values before it.
  // A handshake register low from edge 3 is therefore first seen low at edge 4.
  function automatic int core_edge_now();
    return rst_n != rst_sampled ? 1 : core_edge + 1;
  endfunction

  function automatic int cfg_edge_now();
    return cfg_rst_n != cfg_rst_sampled ? 1 : cfg_edge + 1;
  endfunction

  function automatic bit core_closed();
    return (!rst_n && core_edge_now() >= 4) || (rst_n && core_edge_now() <= 3);
  endfunction

  function automatic bit cfg_closed();
    return (!cfg_rst_n && cfg_edge_now() >= 4) || (cfg_rst_n && cfg_edge_now() <= 4);
  endfunction

  task automatic set_rst_n(bit level);
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = level;
  endtask

  task automatic set_cfg_rst_n(bit level);
    @(negedge cfg_clk);
    #0.5;
    cfg_rst_n = level;
  endtask

  // Pin low over clk edges 1 to 3 only, starting a given number of clk cycles from now
  task automatic short_core_reset(int delay);
    clk_wait(delay + 1);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    clk_wait(3);
    #(period_ns / 8.0);
    rst_n = 1'b1;
  endtask

  // Fill driver. It is reset with the block, so it drops its beat when rst_n falls and
  // starts the stream again from its first beat.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_next = 0;
    end else begin
      if (fill_valid && fill_ready) begin
        fill_next++;
        beats_total++;
        last_progress = cycle;
      end
      if (fill_reoffer || !fill_valid || fill_ready) begin
        fill_reoffer = 1'b0;
        if (fill_next < fill_total && fill_next < fill_stop && fill_owner(fill_next) <= fill_limit
            && !traffic_idle && $urandom_range(99) >= fill_gap_pct) begin
          fill_valid <= 1'b1;
          fill_ref <= fill_mem[fill_next + 1][256];
          fill_data <= fill_mem[fill_next + 1][255:0];
        end else begin
          fill_valid <= 1'b0;
        end
      end
    end
  end

  // Instruction driver, reset with the block like the fill driver
  longint instr_cycle [INSTR_DEPTH];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instr_valid <= 1'b0;
      instr_next = 0;
    end else begin
      if (instr_valid && instr_ready) begin
        instr_cycle[instr_next] = cycle;
        instr_next++;
        last_progress = cycle;
      end
      if (instr_reoffer || !instr_valid || instr_ready) begin
        instr_reoffer = 1'b0;
        if (instr_next < instr_total && instr_next < instr_stop && instr_owner(instr_next) <= instr_limit
            && !traffic_idle && $urandom_range(99) >= instr_gap_pct) begin
          instr_valid <= 1'b1;
          instr_data <= instr_mem[instr_next + 1][47:0];
        end else begin
          instr_valid <= 1'b0;
        end
      end
    end
  end

  // Result receiver and checker
  function automatic string result_text(logic [47:0] value);
    return $sformatf("mv (%0d, %0d) sad %0d tag %0d block %0d reserved %h",
                     $signed(value[8:0]), $signed(value[17:9]), value[31:18], value[39:32], value[43:40],
                     value[47:44]);
  endfunction

  // Final position on the window's edge, 0 or 224 quarter pixels on either axis
  function automatic bit on_window_edge(logic [47:0] value);
    int x = 64 + 32 * int'(value[41:40]) + int'($signed(value[8:0]));
    int y = 64 + 32 * int'(value[43:42]) + int'($signed(value[17:9]));
    return x == 0 || x == 224 || y == 0 || y == 224;
  endfunction

  int edge_results = 0;

  always @(posedge clk) begin
    if (result_valid && result_ready) begin
      if (result_next >= instr_total)
        fail($sformatf("result with no instruction outstanding: %s", result_text(result_data)));
      else if (result_data != result_mem[result_next + 1])
        fail($sformatf("result %0d differs from the model: got %s, model %s", result_next,
                       result_text(result_data), result_text(result_mem[result_next + 1])));
      result_cycle[result_next] = cycle;
      edge_results += int'(on_window_edge(result_data));
      result_next++;
      results_checked++;
      results_total++;
      last_progress = cycle;
    end
    if (result_valid && !result_ready && core_checks_on && !core_closed())
      stalls_total++;
    result_ready <= core_checks_on
                    && (result_open || (!result_hold && !traffic_idle && $urandom_range(99) >= stall_pct));
  end

  // Port rules of the core domain
  bit fill_stalled = 1'b0;
  bit instr_stalled = 1'b0;
  bit result_stalled = 1'b0;
  logic [256:0] fill_held;
  logic [47:0] instr_held;
  logic [47:0] result_held;

  always @(posedge clk) begin
    if (core_checks_on) begin
      if (core_closed())
        assert (!fill_ready && !instr_ready && !result_valid)
          else fail($sformatf("handshake open at edge %0d after core reset %s: fill_ready %b instr_ready %b result_valid %b",
                              core_edge_now(), rst_n ? "release" : "assertion", fill_ready, instr_ready, result_valid));
      else begin
        assert (!result_stalled || (result_valid && result_data == result_held))
          else fail("result_valid dropped or result_data changed while stalled");
        assert (!rst_n || !fill_stalled || (fill_valid && {fill_ref, fill_data} == fill_held))
          else fail("bench changed a stalled fill beat");
        assert (!rst_n || !instr_stalled || (instr_valid && instr_data == instr_held))
          else fail("bench changed a stalled instruction");
        assert (!result_valid || result_data[47:44] == 4'd0)
          else fail($sformatf("reserved result bits set: %s", result_text(result_data)));
      end

      // edge 4 after release is the first that can take a transfer
      if (rst_n && core_edge_now() == 4)
        assert ((!fill_valid || fill_ready) && (!instr_valid || instr_ready || !enable_logged()))
          else fail("transfer offered before core reset release not taken at edge 4");
    end
    // the sources are reset with the block and offer nothing while the pin is low
    if (!rst_n)
      assert (!fill_valid && !instr_valid)
        else fail($sformatf("fill_valid %b instr_valid %b while rst_n is low", fill_valid, instr_valid));
    fill_stalled = fill_valid && !fill_ready;
    instr_stalled = instr_valid && !instr_ready;
    result_stalled = result_valid && !result_ready;
    fill_held = {fill_ref, fill_data};
    instr_held = instr_data;
    result_held = result_data;
  end

  // Register port rules
  bit last_ack = 1'b0;
  bit last_req = 1'b0;
  bit last_we = 1'b0;
  logic [7:0] last_addr = '0;
  logic [31:0] last_wdata = '0;
  realtime last_time = 0;

  int ack_edge = 0;

  always @(posedge cfg_clk) begin
    if (cfg_checks_on) begin
      assert (!csr_ack || !cfg_closed())
        else fail($sformatf("csr_ack at edge %0d after register-port reset %s", cfg_edge_now(),
                            cfg_rst_n ? "release" : "assertion"));
      assert (!csr_ack || !last_ack) else fail("csr_ack high for two cycles");
      assert (!csr_ack || (last_req && !last_ack)) else fail("csr_ack with no request sampled");
      assert (csr_ack || csr_rdata == 0) else fail($sformatf("csr_rdata %h outside an acknowledge", csr_rdata));
      assert (!csr_ack || !last_we || csr_rdata == 0) else fail($sformatf("csr_rdata %h for a write", csr_rdata));
    end
    if (csr_ack) begin
      ack_edge <= cfg_rst_n ? cfg_edge_now() : -cfg_edge_now();
      last_progress = cycle;
    end

    // the acknowledge shows that the previous edge performed the write
    if (csr_ack && last_we && last_addr[7:2] == ADDR_CONTROL[7:2])
      log_enable(last_time, last_wdata[0]);
    if (!cfg_rst_n && cfg_edge_now() == 4)
      log_enable($realtime, 1'b0);
    last_ack = csr_ack;
    last_req = csr_req;
    last_we = csr_we;
    last_addr = csr_addr;
    last_wdata = csr_wdata;
    last_time = $realtime;
  end

  // The enable at the instruction port. Every CONTROL write and register-port reset is logged
  // with the time of the cfg_clk edge that performed it, and instr_ready must be low from the
  // ENABLE_EDGE-th clk edge after a clear. A write is known only when its acknowledge is seen a
  // cfg_clk cycle later, so instr_ready is checked from a log of the clk edges, ENABLE_LAG late.
  localparam int ENABLE_EDGE = 4;
  localparam int ENABLE_LAG = 16;
  realtime enable_time [$];
  bit enable_value [$];
  bit ready_log [64];
  realtime clk_time [64];

  function automatic void log_enable(realtime at, bit value);
    int place = enable_time.size();
    while (place > 0 && enable_time[place - 1] > at) place--;
    enable_time.insert(place, at);
    enable_value.insert(place, value);
  endfunction

  function automatic bit enable_logged();
    return enable_value.size() > 0 && enable_value[enable_value.size() - 1];
  endfunction

  // clk edges after a time, up to and including the logged edge of cycle, counted up to ENABLE_EDGE
  function automatic int edges_since(realtime from, longint at);
    int count = 0;
    while (count < ENABLE_EDGE && at >= count && clk_time[(at - count) % 64] > from) count++;
    return count;
  endfunction

  function automatic bit port_closed(longint at);
    for (int i = enable_time.size() - 1; i >= 0; i--)
      if (enable_time[i] < clk_time[at % 64]) begin
        if (enable_value[i]) return 1'b0;
        if (edges_since(enable_time[i], at) >= ENABLE_EDGE) return 1'b1;
      end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    ready_log[cycle % 64] = instr_ready;
    clk_time[cycle % 64] = $realtime;
    if (cycle >= ENABLE_LAG && port_closed(cycle - ENABLE_LAG) && ready_log[(cycle - ENABLE_LAG) % 64])
      fail($sformatf("instr_ready high at clk cycle %0d, %0d clk edges or more after the enable was cleared",
                     cycle - ENABLE_LAG, ENABLE_EDGE));
  end

  // Register accesses, each started at a rising edge of cfg_clk
  time csr_done_at = 0;
  int csr_edges = 0;

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, input bit across_reset = 1'b0);
    if ($time != csr_done_at) @(posedge cfg_clk);
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= wdata;
    csr_edges = 0;
    do begin
      @(posedge cfg_clk);
      csr_edges++;
      if (csr_edges > 400) fail($sformatf("no csr_ack for address %h", address));
    end while (!csr_ack);
    rdata = csr_rdata;
    csr_req <= 1'b0;
    csr_we <= 1'b0;
    csr_addr <= '0;
    csr_wdata <= '0;
    csr_done_at = $time;
    if (!across_reset && csr_edges != 2)
      fail($sformatf("access to %h acknowledged %0d edges after the request, expected 2", address, csr_edges));
  endtask

  task automatic csr_write(logic [7:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    csr_access(1'b1, address, wdata, unused);
  endtask

  task automatic csr_read(logic [7:0] address, output logic [31:0] rdata);
    csr_access(1'b0, address, '0, rdata);
  endtask

  task automatic csr_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    csr_read(address, value);
    if (value != expected) fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  task automatic set_enable(bit enable);
    csr_write(ADDR_CONTROL, {31'd0, enable});
  endtask

  task automatic clear_counters(bit enable);
    csr_write(ADDR_CONTROL, {30'd0, 1'b1, enable});
    forget_tallies();
  endtask

  // Waits
  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic cfg_wait(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  task automatic wait_results(int count);
    while (result_next < count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    wait_results(instr_total);
    cfg_wait(SNAPSHOT_WAIT);
  endtask

  // Random traffic shape, renewed every few hundred cycles
  longint next_shuffle = 0;

  always @(posedge clk) begin
    if (shuffle_knobs && cycle >= next_shuffle) begin
      next_shuffle = cycle + $urandom_range(600, 150);
      traffic_idle <= $urandom_range(9) == 0;
      fill_gap_pct = $urandom_range(3) == 0 ? 0 : $urandom_range(70);
      instr_gap_pct = $urandom_range(3) == 0 ? 0 : $urandom_range(70);
      stall_pct = $urandom_range(3) == 0 ? 0 : $urandom_range(85);
    end
  end

  task automatic light_pressure();
    fill_gap_pct = 10;
    instr_gap_pct = 10;
    stall_pct = 25;
  endtask

  task automatic no_pressure();
    fill_gap_pct = 0;
    instr_gap_pct = 0;
    stall_pct = 0;
  endtask

  // Counters against the bench's own tallies, with the traffic stopped. A clear that met
  // traffic leaves each count between the tallies from the write and from 8 cfg_clk cycles later.
  task automatic check_counters(string when);
    logic [31:0] blocks, busy, beats, stalls, step_gap;
    bit live = clear_early != clear_late;
    longint results_high = results_total - clear_early.results;
    longint results_low = results_total - clear_late.results;
    longint beats_high = beats_total - clear_early.beats;
    longint beats_low = beats_total - clear_late.beats;
    longint stalls_high = stalls_total - clear_early.stalls;
    longint stalls_low = stalls_total - clear_late.stalls;
    longint span = cycle - clear_early.at;
    longint busy_floor = ROWS_PER_BLOCK * (live ? (results_low > 2 ? results_low - 2 : 0) : results_low);
    csr_read(ADDR_BLOCKS, blocks);
    csr_read(ADDR_BUSY, busy);
    csr_read(ADDR_BEATS, beats);
    csr_read(ADDR_STALLS, stalls);
    csr_read(ADDR_STEP_GAP, step_gap);
    $display("counters %s: BLOCKS %0d BUSY %0d BEATS %0d STALLS %0d STEP_GAP %0d (bench: %0d..%0d results, %0d..%0d beats, %0d..%0d stalls, %0d cycles)",
             when, blocks, busy, beats, stalls, step_gap, results_low, results_high, beats_low, beats_high,
             stalls_low, stalls_high, span);
    if (blocks > results_high || blocks < (live ? results_low - 8 : results_low))
      fail($sformatf("BLOCKS %0d, expected %0d..%0d", blocks, results_low, results_high));
    if (beats > beats_high || beats < beats_low)
      fail($sformatf("BEATS %0d, expected %0d..%0d", beats, beats_low, beats_high));
    if (stalls > stalls_high || stalls < stalls_low)
      fail($sformatf("STALLS %0d, expected %0d..%0d", stalls, stalls_low, stalls_high));
    if (busy < busy_floor || busy > span || (results_high == 0 && busy != 0))
      fail($sformatf("BUSY %0d implausible for %0d searches in %0d cycles", busy, results_high, span));
    if (step_gap > STEP_GAP_MAX) fail($sformatf("STEP_GAP %0d above %0d", step_gap, STEP_GAP_MAX));
    if (results_low > (live ? 2 : 0) && step_gap < STEP_GAP_MIN)
      fail($sformatf("STEP_GAP %0d below the pipeline's %0d", step_gap, STEP_GAP_MIN));
    if (results_high == 0 && step_gap != 0) fail($sformatf("STEP_GAP %0d with no search", step_gap));
  endtask

  task automatic forget_tallies();
    clear_early = tally_now();
    clear_late = clear_early;
  endtask

  // Clear with traffic running. The write is performed one edge before its acknowledge is
  // seen, so 7 more edges reach the 8 cfg_clk cycles that the clear may take.
  task automatic clear_live();
    tally_t before_write = tally_now();
    csr_write(ADDR_CONTROL, 32'h3);
    cfg_wait(7);
    clear_early = before_write;
    clear_late = tally_now();
  endtask

  // Final figure and verdict
  task automatic finish_run();
    logic [31:0] step_gap;
    shuffle_knobs = 1'b0;
    traffic_idle = 1'b0;
    result_hold = 1'b0;
    no_pressure();
    wait_quiet();
    if (fill_next != fill_total || instr_next != instr_total) fail("traffic left over at the end");
    check_counters("at the end");
    expect_status(32'h0, "both buffers empty at the end");
    csr_read(ADDR_STEP_GAP, step_gap);
    $display("FIGURE step_gap %0d", step_gap);
    $display("results checked: %0d, %0d of them on a window edge", results_checked, edge_results);
    if (results_checked == 0) fail("no result checked");
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic set_limit(int window);
    fill_limit = window;
    instr_limit = window;
  endtask

  task automatic expect_status(logic [31:0] expected, string what);
    logic [31:0] value;
    csr_read(ADDR_STATUS, value);
    if ({value[31:5], value[3:0]} != {expected[31:5], expected[3:0]})
      fail($sformatf("%s: STATUS %h, expected %h apart from core_reset_seen", what, value, expected));
  endtask

  // Runs

  task automatic run_workload();
    longint first = -1, last = 0;
    int count = 0, cycles_per_block;
    load_case("workload");
    no_pressure();
    set_enable(1'b1);
    wait_results(instr_total);
    for (int i = 0; i < instr_total; i++)
      if (instr_owner(i) >= 1) begin
        if (first < 0) first = result_cycle[i];
        last = result_cycle[i];
        count++;
      end
    cycles_per_block = int'((last - first + count - 2) / (count - 1));
    $display("FIGURE cycles_per_block %0d", cycles_per_block);
    if (cycles_per_block > max_cycles)
      fail($sformatf("%0d cycles per block, limit %0d", cycles_per_block, max_cycles));
  endtask

  task automatic run_shuffled(string name);
    load_case(name);
    set_enable(1'b1);
    shuffle_knobs = 1'b1;
    wait_results(instr_total / 2);
    clear_live();
    wait_results(instr_total);
  endtask

  task automatic run_plain(string name);
    load_case(name);
    light_pressure();
    set_enable(1'b1);
    wait_results(instr_total);
  endtask

  // Each window and both its reference blocks are loaded with the port closed, so the two
  // searches start as soon as the enable lets the instructions in. Latency depends only on
  // the traffic, so every pair comes out on the same schedule.
  task automatic run_together();
    logic [31:0] step_gap;
    longint enabled_at, first_latency, spacing;
    longint latency_low = 0, latency_high = 0, spacing_seen = -1;
    int windows;
    set_limit(0);
    load_case("together");
    no_pressure();
    windows = instr_owner(instr_total - 1) + 1;
    for (int window = 0; window < windows; window++) begin
      set_enable(1'b0);
      cfg_wait(8);
      set_limit(window);
      while (fill_next < fill_through(window)) @(posedge clk);
      cfg_wait(SNAPSHOT_WAIT);
      expect_status(window % 2 ? 32'h8 : 32'h2, "window complete before the enable");
      if (instr_next != instr_through(window - 1)) fail("instruction taken with the enable cleared");
      set_enable(1'b1);
      enabled_at = cycle;
      wait_results(instr_through(window));
      cfg_wait(SNAPSHOT_WAIT);
      csr_read(ADDR_STEP_GAP, step_gap);
      first_latency = result_cycle[result_next - 2] - enabled_at;
      spacing = result_cycle[result_next - 1] - result_cycle[result_next - 2];
      $display("window %0d: results %0d and %0d cycles after the enable, STEP_GAP %0d", window,
               first_latency, first_latency + spacing, step_gap);
      if (step_gap > STEP_GAP_MAX || step_gap < STEP_GAP_MIN)
        fail($sformatf("STEP_GAP %0d after two searches started together", step_gap));
      if (window == 0) begin
        latency_low = first_latency;
        latency_high = first_latency;
        spacing_seen = spacing;
      end
      latency_low = first_latency < latency_low ? first_latency : latency_low;
      latency_high = first_latency > latency_high ? first_latency : latency_high;

      // the enable crosses a synchronizer from an acknowledge that drifts against clk
      if (spacing != spacing_seen || latency_high - latency_low > 2)
        fail($sformatf("result timing depends on the data: latency %0d..%0d, spacing %0d and %0d",
                       latency_low, latency_high, spacing_seen, spacing));
    end
  endtask

  // Windows drained one at a time. After the first, the port closes part-way through each
  // window and the block must finish every instruction it has taken before it opens again.
  task automatic run_drain();
    int windows;
    set_limit(0);
    load_case("drain");
    light_pressure();
    set_enable(1'b1);
    windows = instr_owner(instr_total - 1) + 1;
    for (int window = 0; window < windows; window++) begin
      set_limit(window);
      if (window > 0) begin
        while (instr_next < (instr_through(window - 1) + instr_through(window) + 1) / 2) @(posedge clk);
        set_enable(1'b0);
        check_drained($sformatf("window %0d closed part-way", window));
        set_enable(1'b1);
      end
      wait_results(instr_through(window));
      if (fill_next != fill_through(window) || instr_next != instr_through(window))
        fail($sformatf("drained window %0d left traffic behind: fill %0d of %0d, instructions %0d of %0d", window, fill_next, fill_through(window), instr_next, instr_through(window)));
      cfg_wait(SNAPSHOT_WAIT);
      expect_status(32'h0, $sformatf("both buffers empty after window %0d drained", window));
      clk_wait($urandom_range(300, 20));
    end
    set_limit(255);
  endtask

  // With the port closed, every instruction already taken finishes and no other is taken
  task automatic check_drained(string what);
    int taken, waited = 0;
    clk_wait(2 * ENABLE_LAG);
    taken = instr_next;
    while (result_next < taken && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (result_next < taken)
      fail($sformatf("%s: %0d of %0d instructions taken have no result after %0d cycles", what,
                     taken - result_next, taken, DRAIN_LIMIT));
    clk_wait(400);
    if (instr_next != taken) fail($sformatf("%s: instruction taken with the enable cleared", what));
    $display("%s: all %0d instructions taken have finished, %0d wait at the port", what, taken,
             instr_total - taken);
  endtask

  task automatic wait_result_edge();
    do @(posedge clk); while (!(result_valid && result_ready));
  endtask

  // instr_ready around the last clear, and the instructions taken after its acknowledging edge
  task automatic report_closing(int first);
    longint after = cycle;
    string ready = "";
    int late = 0;
    clk_wait(8);
    while (clk_time[(after - 1) % 64] > enable_time[enable_time.size() - 1]) after--;
    for (int k = 1; k <= 6; k++) ready = {ready, ready_log[(after + k - 1) % 64] ? "1" : "0"};
    for (int i = first; i < instr_next; i++) late += int'(instr_cycle[i] >= after);
    $display("enable cleared: %0d instructions taken, %0d after the acknowledging edge, instr_ready at clk edges 1 to 6 after it %s",
             instr_next - first, late, ready);
  endtask

  task automatic run_enable();
    int held;
    load_case("enable");
    no_pressure();

    // window 0 and all its reference blocks load before the first enable, while its
    // instructions wait at the closed port
    set_limit(0);
    while (fill_next < fill_through(0)) @(posedge clk);
    cfg_wait(SNAPSHOT_WAIT);
    expect_status(32'h2, "window 0 loaded before the first enable");
    if (instr_next != 0) fail("instruction taken before the first enable");
    set_enable(1'b1);
    wait_results(instr_through(0));

    // Instructions reach an empty queue from three clk cycles before the clear is performed,
    // so some are taken while the enable crosses. Each of them must finish.
    set_limit(255);
    instr_stop = instr_next;
    clk_wait(300);
    held = instr_next;
    fork
      set_enable(1'b0);
      begin
        @(posedge cfg_clk);
        #(CFG_PERIOD_NS - 3.0 * period_ns);
        instr_stop = INSTR_DEPTH;
      end
    join
    report_closing(held);
    check_drained("enable cleared");
    held = instr_next;
    set_enable(1'b1);
    clk_wait(400);
    if (instr_next == held) fail("no instruction taken after the enable was set again");

    // cleared for two cfg_clk cycles only, then for a longer pause inside the last window
    wait_results(instr_through(1) + 2);
    set_enable(1'b0);
    set_enable(1'b1);
    wait_results(instr_through(1) + 6);
    set_enable(1'b0);
    cfg_wait(40);
    set_enable(1'b1);
    wait_results(instr_total);
  endtask

  // Tallies at each cfg_clk edge, to bound the snapshot read during a core reset
  longint results_by_cfg [64];
  longint beats_by_cfg [64];

  always @(posedge cfg_clk) begin
    results_by_cfg[cfg_cycle % 64] = results_total;
    beats_by_cfg[cfg_cycle % 64] = beats_total - clear_late.beats;
  end

  // Core reset with transfers offered on every port up to the reset and from the first edge
  // after release. The sources drop their transfers when the pin falls and offer the next
  // stream from the first edge after it rises, so edge 4 after release takes a beat and an
  // instruction.
  task automatic core_reset_mid_traffic(string next_case, bit read_registers);
    logic [31:0] value;
    longint oldest, oldest_beats;
    no_pressure();
    result_open = 1'b1;
    oldest = results_by_cfg[(cfg_cycle - 18) % 64] - clear_late.results;
    oldest_beats = beats_by_cfg[(cfg_cycle - 18) % 64];
    set_rst_n(1'b0);
    fork
      begin
        clk_wait(12);
        load_case(next_case);
      end
      if (read_registers) begin
        csr_expect(ADDR_CONTROL, 32'h1, "enable kept during core reset");
        cfg_wait(20);
        csr_read(ADDR_STATUS, value);
        if (!value[4]) fail("STATUS.core_reset_seen not set during core reset");
        // no transfer happens after edge 3, so the tallies now include all before the reset
        csr_read(ADDR_BLOCKS, value);
        $display("BLOCKS during the reset %0d, results %0d..%0d", value, oldest, results_total - clear_late.results);
        if (value < oldest || value > results_total - clear_late.results + 8)
          fail($sformatf("BLOCKS %0d during core reset is not the last snapshot", value));
        csr_read(ADDR_BEATS, value);
        $display("BEATS during the reset %0d, beats %0d..%0d", value, oldest_beats, beats_total - clear_late.beats);
        if (value < oldest_beats || value > beats_total - clear_late.beats)
          fail($sformatf("BEATS %0d during core reset is not the last snapshot", value));
      end
    join
    cfg_wait(10);
    set_rst_n(1'b1);
    forget_tallies();
    clk_wait(5);
    if (fill_next == 0 || instr_next == 0) fail("no transfer at edge 4 after core reset release");
    result_open = 1'b0;
    light_pressure();
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    load_case("reset_core_pre");
    light_pressure();
    set_enable(1'b1);

    // first reset while window 3 fills, so a window count kept over the reset would pick buffer 1
    while (fill_next < fill_through(2) + 40) @(posedge clk);
    do @(posedge clk); while (!(fill_valid && fill_ready));
    $display("core reset with %0d results received, fill at beat %0d of window %0d", result_next,
             fill_next, fill_owner(fill_next));
    core_reset_mid_traffic("reset_core", 1'b1);

    // second reset while window 1 searches, so an issue side kept on buffer 1 would show
    wait_results(instr_through(0) + 1);
    wait_result_edge();
    $display("core reset with %0d results received, searching window %0d", result_next, instr_owner(result_next));
    core_reset_mid_traffic("reset_core", 1'b0);
    wait_results(instr_total);

    cfg_wait(SNAPSHOT_WAIT);
    csr_read(ADDR_STATUS, value);
    if (!value[4]) fail("STATUS.core_reset_seen lost after core reset");
    csr_write(ADDR_STATUS, 32'h10);
    csr_read(ADDR_STATUS, value);
    if (value[4]) fail("STATUS.core_reset_seen not cleared by writing 1");
  endtask

  // BEATS read back after a short core reset. The snapshot that first holds the cleared count
  // also carries core_reset_seen, so BEATS may fall once and only with core_reset_seen set.
  task automatic check_short_reset(string placement, longint previous);
    logic [31:0] beats, status;
    longint last = 0, now, oldest;
    bit fallen = 1'b0;
    for (int i = 0; i < SNAPSHOT_WAIT / 4; i++) begin
      oldest = beats_by_cfg[(cfg_cycle - 18) % 64];
      csr_read(ADDR_BEATS, beats);
      csr_read(ADDR_STATUS, status);
      now = beats_total - clear_late.beats;
      if (beats < last) begin
        if (fallen)
          fail($sformatf("BEATS fell twice after a short core reset (%s): %0d after %0d", placement, beats, last));
        fallen = 1'b1;
      end
      if (fallen && !status[4])
        fail($sformatf("BEATS cleared by a short core reset (%s) that STATUS.core_reset_seen missed", placement));
      if (beats > (fallen || now > previous ? now : previous))
        fail($sformatf("BEATS %0d after a short core reset (%s), bench %0d before it and %0d after", beats, placement,
                       previous, now));
      last = beats;
    end
    if (!status[4]) fail($sformatf("STATUS.core_reset_seen not set by a core reset of 3 clk cycles (%s)", placement));
    if (beats < oldest)
      fail($sformatf("BEATS %0d older than 16 cfg_clk cycles after a short core reset (%s)", beats, placement));
  endtask

  // Return after the clk edge that follows a cfg_clk edge by a delay within the given
  // quarter of a clk cycle. The delay falls by about a quarter at every cfg_clk edge.
  task automatic cfg_phase(int quarter);
    realtime rise, lag;
    do begin
      @(posedge cfg_clk);
      rise = $realtime;
      @(posedge clk);
      lag = $realtime - rise;
    end while (lag <= quarter * period_ns / 4.0 || lag > (quarter + 1) * period_ns / 4.0);
  endtask

  // A register-port reset restarts the snapshot handshake, whose request then toggles at edges
  // 4, 7, 10 and so on. A short core reset follows at every clk cycle of one round trip, and
  // each of these at four phases of cfg_clk against clk, so that it meets the handshake in
  // every order the two clocks allow.
  task automatic short_reset_sweep();
    int steps = int'($ceil(6.0 * CFG_PERIOD_NS / period_ns));
    longint previous;

    // fill beats only, and the register-port resets keep the enable cleared
    load_case("reset_cfg");
    instr_limit = -1;
    no_pressure();
    for (int quarter = 0; quarter < 4; quarter++)
      for (int delay = 0; delay < steps; delay++) begin
        cfg_phase(quarter);
        set_cfg_rst_n(1'b0);
        cfg_wait(4);
        set_cfg_rst_n(1'b1);
        cfg_wait(4);
        short_core_reset(delay);
        previous = beats_total - clear_late.beats;
        forget_tallies();
        check_short_reset($sformatf("phase %0d, %0d clk cycles in", quarter, delay), previous);
      end
    set_limit(255);
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value;
    int stopped_at, target;

    short_reset_sweep();

    // a core reset alone sets core_reset_seen, the register-port reset clears it
    set_enable(1'b1);
    core_reset_mid_traffic("reset_cfg", 1'b0);
    no_pressure();
    cfg_wait(SNAPSHOT_WAIT);
    csr_read(ADDR_STATUS, value);
    if (!value[4]) fail("STATUS.core_reset_seen not set by a core reset");
    csr_write(ADDR_STATUS, 32'h10);
    csr_read(ADDR_STATUS, value);
    if (value[4]) fail("STATUS.core_reset_seen not cleared by writing 1");

    set_enable(1'b1);
    wait_results(10);
    wait_result_edge();
    stopped_at = result_next;

    // a read raised after edge 2 is held across the reset and performed at edge 4 after release
    set_cfg_rst_n(1'b0);
    cfg_wait(2);
    csr_done_at = $time;
    fork
      begin
        csr_access(1'b0, ADDR_CONTROL, '0, value, 1'b1);
        #1;
        if (ack_edge != 5) fail($sformatf("read held across the reset acknowledged at edge %0d", ack_edge - 1));
        if (value != 0) fail($sformatf("CONTROL %h after register-port reset", value));
      end
      begin
        cfg_wait(12);
        set_cfg_rst_n(1'b1);
      end
    join
    csr_read(ADDR_STATUS, value);
    if (value[4]) fail("STATUS.core_reset_seen survived the register-port reset");
    check_drained("register-port reset");
    set_enable(1'b1);
    wait_results(stopped_at + 24);

    // An instruction taken while the second half of its reference block is held back at the
    // source, then a register-port reset alone. The fill port stays open through the reset,
    // so the block is taken and the search finishes.
    target = result_next + 5;
    fill_stop = ref_beat(target) + 1;
    while (instr_next <= target || fill_next < fill_stop) @(posedge clk);
    clk_wait(100);
    if (result_next > target) fail("search finished before its reference block was loaded");
    set_cfg_rst_n(1'b0);
    cfg_wait(6);
    fill_stop = FILL_DEPTH;
    cfg_wait(4);
    set_cfg_rst_n(1'b1);
    check_drained("register-port reset with a reference block outstanding");
    set_enable(1'b1);

    // a read raised after edge 1 is still performed, at edge 2
    set_cfg_rst_n(1'b0);
    @(posedge cfg_clk);
    csr_done_at = $time;
    fork
      begin
        csr_access(1'b0, ADDR_CONTROL, '0, value, 1'b1);
        #1;
        if (ack_edge != -3) fail("read raised after edge 1 of a register-port reset not performed at edge 2");
        if (value != 1) fail($sformatf("CONTROL %h before the register-port reset took effect", value));
      end
      begin
        cfg_wait(6);
        set_cfg_rst_n(1'b1);
      end
    join

    // a write raised after release is performed once, at edge 4
    @(posedge cfg_clk);
    csr_done_at = $time;
    csr_access(1'b1, ADDR_CONTROL, 32'h1, value, 1'b1);
    #1;
    if (ack_edge != 5) fail($sformatf("write raised after release acknowledged at edge %0d", ack_edge - 1));
    csr_expect(ADDR_CONTROL, 32'h1, "enable written across the reset");

    // a read raised at edge 4 after release is performed at edge 5, before any snapshot
    set_cfg_rst_n(1'b0);
    cfg_wait(6);
    set_cfg_rst_n(1'b1);
    cfg_wait(4);
    csr_done_at = $time;
    csr_expect(ADDR_BLOCKS, 0, "BLOCKS in the first cycle after a register-port reset");
    set_enable(1'b1);
    wait_results(instr_total);
  endtask

  task automatic run_registers();
    int stall_target = 1100;
    int first_window;

    // identity, reset values and the address decode
    csr_expect(ADDR_ID, ID_VALUE, "ID");
    csr_expect(ADDR_ID | 8'h3, ID_VALUE, "ID with low address bits");
    csr_write(ADDR_STATUS, 32'h10);
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    csr_expect(ADDR_BLOCKS, 0, "BLOCKS after reset");
    csr_expect(ADDR_BUSY, 0, "BUSY after reset");
    csr_expect(ADDR_BEATS, 0, "BEATS after reset");
    csr_expect(ADDR_STALLS, 0, "STALLS after reset");
    csr_expect(ADDR_STEP_GAP, 0, "STEP_GAP after reset");
    for (int address = 8'h0C; address < 256; address += 4)
      if (address == 8'h0C || address >= 8'h24) begin
        csr_write(8'(address), 32'hFFFF_FFFF);
        csr_expect(8'(address), 32'h0, "unmapped address");
      end
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
    csr_write(ADDR_STATUS, 32'hFFFF_FFEF);
    csr_expect(ADDR_STATUS, 32'h0, "STATUS after writing its read-only bits");
    csr_write(ADDR_CONTROL | 8'h2, 32'h1);
    csr_expect(ADDR_CONTROL | 8'h1, 32'h1, "CONTROL written with low address bits");
    csr_write(ADDR_CONTROL, 32'h3);
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL.clear reads 0");
    csr_write(ADDR_CONTROL, 32'h0);
    csr_expect(ADDR_CONTROL, 32'h0, "CONTROL cleared");
    csr_write(ADDR_ID, 32'h0);
    csr_expect(ADDR_ID, ID_VALUE, "ID after a write");

    // buffer states while the windows fill, with the enable cleared
    fill_stop = 64;
    set_limit(0);
    load_case("registers");
    forget_tallies();
    first_window = fill_through(0);
    while (fill_next < 64) @(posedge clk);
    cfg_wait(SNAPSHOT_WAIT);
    csr_expect(ADDR_STATUS, 32'h1, "buffer 0 filling");
    fill_stop = first_window;
    while (fill_next < first_window) @(posedge clk);
    cfg_wait(SNAPSHOT_WAIT);
    csr_expect(ADDR_STATUS, 32'h2, "buffer 0 full");
    fill_limit = 1;
    fill_stop = first_window + 20;
    while (fill_next < fill_stop) @(posedge clk);
    cfg_wait(SNAPSHOT_WAIT);
    csr_expect(ADDR_STATUS, 32'h6, "buffer 0 full, buffer 1 filling");
    fill_stop = first_window + 128;
    while (fill_next < fill_stop) @(posedge clk);
    cfg_wait(SNAPSHOT_WAIT);
    csr_expect(ADDR_STATUS, 32'hA, "both buffers full");
    if (result_next != 0) fail("search started with the enable cleared");

    // searches of window 0 with a known stall count
    fill_stop = FILL_DEPTH;
    result_hold = 1'b1;
    set_enable(1'b1);
    do @(posedge clk); while (!result_valid);
    while (stalls_total - clear_early.stalls < stall_target) @(posedge clk);
    result_hold = 1'b0;
    wait_results(instr_through(0));
    cfg_wait(SNAPSHOT_WAIT);
    csr_expect(ADDR_STATUS, 32'h8, "buffer 0 released, buffer 1 full");
    instr_limit = 1;
    stall_pct = 40;
    wait_results(instr_through(1));
    cfg_wait(SNAPSHOT_WAIT);
    csr_expect(ADDR_STATUS, 32'h0, "both buffers released");
    check_counters("after two windows");

    // counter clear, then back-to-back requests
    clear_counters(1'b1);
    cfg_wait(8 + SNAPSHOT_WAIT);
    check_counters("after clear");
    csr_expect(ADDR_CONTROL, 32'h1, "CONTROL after clear");
    csr_write(ADDR_CONTROL, 32'h0);
    csr_write(ADDR_CONTROL, 32'h1);
    csr_expect(ADDR_CONTROL, 32'h1, "back-to-back write then read");
    csr_expect(ADDR_ID, ID_VALUE, "back-to-back ID");
    csr_expect(ADDR_STATUS, 32'h0, "back-to-back STATUS");

    // the last window, read back no later than the snapshot's age allows
    set_limit(255);
    wait_results(instr_total);
    cfg_wait(16);
    csr_expect(ADDR_BLOCKS, instr_total - instr_through(1), "BLOCKS 16 cfg_clk cycles after the last result");
    csr_expect(ADDR_BEATS, fill_total - fill_through(1), "BEATS 16 cfg_clk cycles after the last result");
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);

    // power-up: both resets, released apart from the clock edges
    cfg_wait(8);
    set_rst_n(1'b1);
    set_cfg_rst_n(1'b1);
    cfg_wait(6);
    forget_tallies();

    case (test_name)
      "workload": run_workload();
      "random": run_shuffled("random");
      "edges": run_plain("edges");
      "window_edge": run_shuffled("window_edge");
      "ties": run_plain("ties");
      "order": run_shuffled("order");
      "together": run_together();
      "drain": run_drain();
      "enable": run_enable();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
