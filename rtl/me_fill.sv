// Fill port: pin and skid registers, then window beats to the SRAM columns and
// reference beats to the reference buffer.
// A beat moves on only when its target can take it, so a window's first beat
// waits for an empty buffer and a reference block's first beat for a free entry.
// fill_ready assumes a beat arrived whenever it was high, which keeps the pins
// registered at the price of an idle cycle now and then.

module me_fill (
    input  logic         clk,
    input  logic         rst,
    input  logic         rst_early,
    input  logic         scan_en,

    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic         fill_ref,
    input  logic [255:0] fill_data,

    input  logic [1:0]   buffer_empty,
    output logic         write_left,
    output logic         write_right,
    output logic [5:0]   write_row,
    output logic         write_buffer,
    output logic [255:0] write_data_left,
    output logic [255:0] write_data_right,

    input  logic         ref_load_ready,
    output logic         ref_load,
    output logic [255:0] ref_load_data,

    output logic         beat_taken
);

    // pin and skid registers
    logic         pin_valid;
    logic         pin_ref;
    logic [255:0] pin_data;
    logic         skid_valid;
    logic         skid_ref;
    logic [255:0] skid_data;

    logic         head_valid;
    logic         head_ref;
    logic [255:0] head_data;
    logic         head_accept;
    logic         consume;

    logic [6:0]   beat;
    logic         fill_buffer;

    assign head_valid = skid_valid || pin_valid;
    assign head_ref = skid_valid ? skid_ref : pin_ref;
    assign head_data = skid_valid ? skid_data : pin_data;

    assign head_accept = head_ref ? ref_load_ready : (beat != '0 || buffer_empty[fill_buffer]);
    assign consume = head_valid && head_accept;

    always_ff @(posedge clk) begin
        if (rst) begin
            pin_valid <= 1'b0;
        end else if (fill_ready) begin
            pin_valid <= fill_valid;
        end else if (!skid_valid || consume) begin
            pin_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_ready) begin
            pin_ref <= fill_ref;
            pin_data <= fill_data;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            skid_valid <= consume ? pin_valid : 1'b1;
        end else begin
            skid_valid <= pin_valid && !consume;
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid || consume) begin
            skid_ref <= pin_ref;
            skid_data <= pin_data;
        end
    end

    // ready
    logic [1:0] held;

    assign held = 2'(skid_valid) + 2'(pin_valid) + 2'(fill_ready) - 2'(consume);

    always_ff @(posedge clk) begin
        fill_ready <= !rst_early && (rst || held <= 2'd1);
    end

    // window beat count
    logic window_beat;

    assign window_beat = consume && !head_ref;

    always_ff @(posedge clk) begin
        if (rst) begin
            beat <= '0;
            fill_buffer <= 1'b0;
        end else if (window_beat) begin
            beat <= beat + 7'd1;
            if (beat == 7'd127)
                fill_buffer <= !fill_buffer;
        end
    end

    // SRAM write controls
    always_ff @(posedge clk) begin
        if (rst) begin
            write_left <= 1'b0;
            write_right <= 1'b0;
        end else begin
            write_left <= window_beat && !beat[0];
            write_right <= window_beat && beat[0];
        end
    end

    always_ff @(posedge clk) begin
        if (window_beat) begin
            write_row <= beat[6:1];
            write_buffer <= fill_buffer;
        end
    end

    // write data, one gated copy per SRAM column
    logic left_clk;
    logic right_clk;

    me_clock_gate u_left_gate (
        .clk       (clk),
        .enable    (window_beat && !beat[0]),
        .scan_en   (scan_en),
        .gated_clk (left_clk)
    );

    me_clock_gate u_right_gate (
        .clk       (clk),
        .enable    (window_beat && beat[0]),
        .scan_en   (scan_en),
        .gated_clk (right_clk)
    );

    always_ff @(posedge left_clk) begin
        write_data_left <= head_data;
    end

    always_ff @(posedge right_clk) begin
        write_data_right <= head_data;
    end

    // reference beats
    assign ref_load = consume && head_ref;
    assign ref_load_data = head_data;

    // beats counted at the pins, a cycle late
    always_ff @(posedge clk) begin
        beat_taken <= fill_valid && fill_ready;
    end

endmodule
