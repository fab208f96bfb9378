// Behavioural model of the ASAP7 integrated clock gate (latch_posedge_precontrol)

module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  CLK,
    input  ENA,
    input  SE
);

    reg enable_latch;

    // latch open while CLK is low
    // verilator lint_off LATCH
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end
    // verilator lint_on LATCH

    assign GCLK = CLK & enable_latch;

endmodule
