// Instruction queue and issue.
// Instructions pass a pin register into a queue of four, and the enable closes the pin.
// The head issues once the engine has a free slot, its reference block is loaded, the
// read buffer is full and a result position is free, whatever the enable.
// Issuing an instruction marked last moves the read side to the other buffer.

module me_issue (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_early,

    input  logic        instr_valid,
    output logic        instr_ready,
    input  logic [24:0] instr_data,

    input  logic        enable,
    input  logic [1:0]  buffer_full,
    input  logic        ref_available,
    input  logic [1:0]  ref_entry,
    output logic        ref_take,
    input  logic        reserve_ready,
    input  logic [1:0]  reserve_id,
    output logic        reserve,

    output logic        issue_valid,
    input  logic        issue_ready,
    output logic [3:0]  issue_block,
    output logic [5:0]  issue_pred_x,
    output logic [5:0]  issue_pred_y,
    output logic        issue_last,
    output logic [7:0]  issue_tag,
    output logic        issue_buffer,
    output logic [1:0]  issue_entry,
    output logic [1:0]  issue_id
);

    // pin register
    logic        pin_valid;
    logic [24:0] pin_data;

    always_ff @(posedge clk) begin
        if (rst)
            pin_valid <= 1'b0;
        else
            pin_valid <= instr_valid && instr_ready;
    end

    always_ff @(posedge clk) begin
        if (instr_ready)
            pin_data <= instr_data;
    end

    // queue
    logic [24:0] queue [4];
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic        issue;
    logic [24:0] head;

    always_ff @(posedge clk) begin
        if (pin_valid)
            queue[write_ptr] <= pin_data;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
        end else begin
            if (pin_valid)
                write_ptr <= write_ptr + 2'd1;
            if (issue)
                read_ptr <= read_ptr + 2'd1;
            count <= count_next;
        end
    end

    assign count_next = count + 3'(pin_valid) - 3'(issue);

    // The queue must have room for the pin register whether or not a new
    // instruction arrived, so ready counts one in whenever it was high.
    always_ff @(posedge clk) begin
        instr_ready <= !rst_early && enable && (rst || count_next + 3'(instr_ready) <= 3'd3);
    end

    // issue
    logic read_buffer;

    assign head = queue[read_ptr];

    assign issue_valid = count != '0 && ref_available && buffer_full[read_buffer] && reserve_ready;
    assign issue = issue_valid && issue_ready;

    always_ff @(posedge clk) begin
        if (rst)
            read_buffer <= 1'b0;
        else if (issue && issue_last)
            read_buffer <= !read_buffer;
    end

    assign issue_block = head[3:0];
    assign issue_pred_x = head[9:4];
    assign issue_pred_y = head[15:10];
    assign issue_last = head[16];
    assign issue_tag = head[24:17];
    assign issue_buffer = read_buffer;
    assign issue_entry = ref_entry;
    assign issue_id = reserve_id;

    assign ref_take = issue;
    assign reserve = issue;

endmodule
