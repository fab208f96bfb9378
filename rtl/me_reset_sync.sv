// Reset synchronizer with a port stage and a logic stage

module me_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst_early,
    output logic rst
);

    logic sync_stage1;
    logic sync_stage2;
    logic sync_stage3;

    always_ff @(posedge clk) begin
        sync_stage1 <= rst_n;
        sync_stage2 <= sync_stage1;
        sync_stage3 <= sync_stage2;
    end

    // The port handshake registers clear from the synchronizer's last stage, one edge
    // ahead of the logic. The first stage may be metastable, so it feeds nothing else.
    assign rst_early = !sync_stage2;
    assign rst = !sync_stage3;

endmodule
