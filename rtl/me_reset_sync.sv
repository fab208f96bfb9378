// Reset synchronizer with both stages brought out

module me_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst_early,
    output logic rst
);

    logic sync_stage1;
    logic sync_stage2;

    always_ff @(posedge clk) begin
        sync_stage1 <= rst_n;
        sync_stage2 <= sync_stage1;
    end

    // rst_early clears the port handshake registers one cycle ahead of the rest
    assign rst_early = !sync_stage1;
    assign rst = !sync_stage2;

endmodule
