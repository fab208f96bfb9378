// Window buffers: two buffers of two SRAM columns each, their states and the read select

module me_window (
    input  logic         clk,
    input  logic         rst,

    input  logic         write_left,
    input  logic         write_right,
    input  logic [5:0]   write_row,
    input  logic         write_buffer,
    input  logic [255:0] write_data_left,
    input  logic [255:0] write_data_right,

    input  logic         rd_valid,
    input  logic         rd_buffer,
    input  logic [5:0]   rd_row,
    output logic [255:0] rd_left,
    output logic [255:0] rd_right,

    input  logic         release_valid,
    input  logic         release_buffer,

    output logic [1:0]   buffer_empty,
    output logic [1:0]   buffer_full,
    output logic [3:0]   buffer_state
);

    localparam logic [1:0] EMPTY = 2'd0;
    localparam logic [1:0] FILLING = 2'd1;
    localparam logic [1:0] FULL = 2'd2;

    // SRAM enables
    logic [1:0] write_left_sel;
    logic [1:0] write_right_sel;
    logic [1:0] read_sel;

    assign write_left_sel = {write_left && write_buffer, write_left && !write_buffer};
    assign write_right_sel = {write_right && write_buffer, write_right && !write_buffer};
    assign read_sel = {rd_valid && rd_buffer, rd_valid && !rd_buffer};

    logic [255:0] win0_left_data;
    logic [255:0] win0_right_data;
    logic [255:0] win1_left_data;
    logic [255:0] win1_right_data;

    me_sram u_win0_left (
        .clk   (clk),
        .ce    (write_left_sel[0] || read_sel[0]),
        .we    (write_left_sel[0]),
        .addr  (write_left_sel[0] ? write_row : rd_row),
        .wdata (write_data_left),
        .rdata (win0_left_data)
    );

    me_sram u_win0_right (
        .clk   (clk),
        .ce    (write_right_sel[0] || read_sel[0]),
        .we    (write_right_sel[0]),
        .addr  (write_right_sel[0] ? write_row : rd_row),
        .wdata (write_data_right),
        .rdata (win0_right_data)
    );

    me_sram u_win1_left (
        .clk   (clk),
        .ce    (write_left_sel[1] || read_sel[1]),
        .we    (write_left_sel[1]),
        .addr  (write_left_sel[1] ? write_row : rd_row),
        .wdata (write_data_left),
        .rdata (win1_left_data)
    );

    me_sram u_win1_right (
        .clk   (clk),
        .ce    (write_right_sel[1] || read_sel[1]),
        .we    (write_right_sel[1]),
        .addr  (write_right_sel[1] ? write_row : rd_row),
        .wdata (write_data_right),
        .rdata (win1_right_data)
    );

    // read select
    logic read_buffer;

    always_ff @(posedge clk) begin
        if (rd_valid)
            read_buffer <= rd_buffer;
    end

    assign rd_left = read_buffer ? win1_left_data : win0_left_data;
    assign rd_right = read_buffer ? win1_right_data : win0_right_data;

    // buffer states
    logic [1:0] state [2];

    for (genvar b = 0; b < 2; b++) begin : g_state
        always_ff @(posedge clk) begin
            if (rst)
                state[b] <= EMPTY;
            else if (write_left_sel[b] && write_row == 6'd0)
                state[b] <= FILLING;
            else if (write_right_sel[b] && write_row == 6'd63)
                state[b] <= FULL;
            else if (release_valid && release_buffer == 1'(b))
                state[b] <= EMPTY;
        end

        assign buffer_empty[b] = state[b] == EMPTY;
        assign buffer_full[b] = state[b] == FULL;
    end

    assign buffer_state = {state[1], state[0]};

endmodule
