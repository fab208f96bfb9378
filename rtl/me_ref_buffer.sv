// Reference buffer: three 64-byte entries loaded and used in order.
// Each entry has its own clock gate, opened for the two beats of its block.
// An entry is free again when the engine releases it, and the next load waits
// for the entry after the last one loaded even if another is free.

module me_ref_buffer (
    input  logic          clk,
    input  logic          rst,
    input  logic          scan_en,

    input  logic          load,
    input  logic [255:0]  load_data,
    output logic          load_ready,

    input  logic          take,
    output logic          available,
    output logic [1:0]    entry,

    input  logic          release_valid,
    input  logic [1:0]    release_entry,

    output logic [1535:0] ref_data
);

    logic [1:0] load_entry;
    logic       load_second;
    logic [1:0] use_entry;
    logic [2:0] entry_free;
    logic [2:0] entry_loaded;

    function automatic logic [1:0] next_entry(input logic [1:0] e);
        return (e == 2'd2) ? 2'd0 : e + 2'd1;
    endfunction

    assign load_ready = load_second || entry_free[load_entry];
    assign available = entry_loaded[use_entry];
    assign entry = use_entry;

    // pointers
    always_ff @(posedge clk) begin
        if (rst) begin
            load_entry <= 2'd0;
            load_second <= 1'b0;
        end else if (load) begin
            load_second <= !load_second;
            if (load_second)
                load_entry <= next_entry(load_entry);
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            use_entry <= 2'd0;
        else if (take)
            use_entry <= next_entry(use_entry);
    end

    // entry flags
    for (genvar e = 0; e < 3; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (rst) begin
                entry_free[e] <= 1'b1;
                entry_loaded[e] <= 1'b0;
            end else begin
                if (load && !load_second && load_entry == 2'(e))
                    entry_free[e] <= 1'b0;
                else if (release_valid && release_entry == 2'(e))
                    entry_free[e] <= 1'b1;

                if (load && load_second && load_entry == 2'(e))
                    entry_loaded[e] <= 1'b1;
                else if (take && use_entry == 2'(e))
                    entry_loaded[e] <= 1'b0;
            end
        end

        // entry data
        logic         entry_clk;
        logic [511:0] data;

        me_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (load && load_entry == 2'(e)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        // The upper half also takes the first beat and is overwritten by the
        // second, so only the lower half needs a hold mux.
        always_ff @(posedge entry_clk) begin
            if (!load_second)
                data[255:0] <= load_data;
            data[511:256] <= load_data;
        end

        assign ref_data[512*e +: 512] = data;
    end

endmodule
