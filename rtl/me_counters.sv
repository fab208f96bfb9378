// Statistics counters and the clk side of the snapshot handshake.
// The register port raises snap_req, and we answer by loading the snap_*
// holding registers and raising snap_ack, which follows snap_req back down.
// The holding registers change only while the register port waits for an
// answer, so it can copy them as soon as it sees snap_ack.

module me_counters (
    input  logic        clk,
    input  logic        rst,

    input  logic        cfg_enable,
    input  logic        cfg_clear,
    input  logic        snap_req,
    output logic        enable,

    input  logic        search_done,
    input  logic        busy,
    input  logic        beat_taken,
    input  logic        result_stall,
    input  logic        gap_valid,
    input  logic [7:0]  gap_cycles,
    input  logic [3:0]  buffer_state,

    output logic        snap_ack,
    output logic [31:0] snap_blocks,
    output logic [31:0] snap_busy,
    output logic [31:0] snap_beats,
    output logic [31:0] snap_stalls,
    output logic [7:0]  snap_step_gap,
    output logic [3:0]  snap_buffer_state,
    output logic        snap_reset_mark
);

    // crossings from cfg_clk
    logic clear;
    logic request;

    me_sync u_enable_sync (
        .clk (clk),
        .d   (cfg_enable),
        .q   (enable)
    );

    // cfg_clear is a single cfg_clk cycle, almost five clk cycles, which the
    // synchronizer cannot miss, so it needs no acknowledge.
    me_sync u_clear_sync (
        .clk (clk),
        .d   (cfg_clear),
        .q   (clear)
    );

    me_sync u_snap_req_sync (
        .clk (clk),
        .d   (snap_req),
        .q   (request)
    );

    // counters
    logic [31:0] blocks;
    logic [31:0] busy_cycles;
    logic [31:0] beats;
    logic [31:0] stalls;
    logic [7:0]  step_gap;

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            blocks <= '0;
            busy_cycles <= '0;
            beats <= '0;
            stalls <= '0;
            step_gap <= '0;
        end else begin
            if (search_done)
                blocks <= blocks + 32'd1;
            if (busy)
                busy_cycles <= busy_cycles + 32'd1;
            if (beat_taken)
                beats <= beats + 32'd1;
            if (result_stall)
                stalls <= stalls + 32'd1;
            if (gap_valid && gap_cycles > step_gap)
                step_gap <= gap_cycles;
        end
    end

    // snapshot
    logic capture;
    logic reset_mark;

    assign capture = !rst && request && !snap_ack;

    // The answer follows the request even during a core reset, so a short reset can
    // never put the two sides out of phase. The holding registers keep the last
    // snapshot meanwhile, because capture waits for the reset to end.
    always_ff @(posedge clk) begin
        snap_ack <= request;
    end

    // Set by a core reset and carried by the next snapshot, so that a reset
    // shorter than a cfg_clk cycle is still seen.
    always_ff @(posedge clk) begin
        if (rst)
            reset_mark <= 1'b1;
        else if (capture)
            reset_mark <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            snap_blocks <= blocks;
            snap_busy <= busy_cycles;
            snap_beats <= beats;
            snap_stalls <= stalls;
            snap_step_gap <= step_gap;
            snap_buffer_state <= buffer_state;
            snap_reset_mark <= reset_mark;
        end
    end

endmodule
