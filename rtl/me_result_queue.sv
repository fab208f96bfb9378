// Result queue: four positions reserved in instruction order at issue, written
// by id in any order and drained in order into the output register.
// result_ready steers the output register directly, since a transfer must be seen
// at its own edge to avoid offering the same result twice.

module me_result_queue (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_early,

    input  logic        reserve,
    output logic        reserve_ready,
    output logic [1:0]  reserve_id,

    input  logic        write_valid,
    input  logic [1:0]  write_id,
    input  logic [43:0] write_data,

    output logic        result_valid,
    input  logic        result_ready,
    output logic [47:0] result_data,

    output logic        stall
);

    logic [43:0] position [4];
    logic [3:0]  written;
    logic [1:0]  drain_ptr;
    logic [2:0]  reserved;
    logic        load_out;
    logic        pop;

    assign reserve_ready = reserved != 3'd4;

    assign load_out = !result_valid || result_ready;
    assign pop = load_out && written[drain_ptr];

    // reservation and drain pointers
    always_ff @(posedge clk) begin
        if (rst) begin
            reserve_id <= '0;
            drain_ptr <= '0;
            reserved <= '0;
        end else begin
            if (reserve)
                reserve_id <= reserve_id + 2'd1;
            if (pop)
                drain_ptr <= drain_ptr + 2'd1;
            reserved <= reserved + 3'(reserve) - 3'(pop);
        end
    end

    // positions
    always_ff @(posedge clk) begin
        if (write_valid)
            position[write_id] <= write_data;
    end

    for (genvar i = 0; i < 4; i++) begin : g_written
        always_ff @(posedge clk) begin
            if (rst)
                written[i] <= 1'b0;
            else if (write_valid && write_id == 2'(i))
                written[i] <= 1'b1;
            else if (pop && drain_ptr == 2'(i))
                written[i] <= 1'b0;
        end
    end

    // output register
    logic [43:0] out_data;

    always_ff @(posedge clk) begin
        if (rst_early || rst)
            result_valid <= 1'b0;
        else if (load_out)
            result_valid <= written[drain_ptr];
    end

    always_ff @(posedge clk) begin
        if (pop)
            out_data <= position[drain_ptr];
    end

    assign result_data = {4'd0, out_data};

    // stalled cycles, counted one cycle late
    always_ff @(posedge clk) begin
        stall <= result_valid && !result_ready;
    end

endmodule
