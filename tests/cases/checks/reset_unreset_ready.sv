// Top with a fill_ready flop that reset never reaches

module osoyoos_me #(
    parameter int CAND_ROWS = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         cfg_clk,
    input  logic         cfg_rst_n,
    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic         fill_ref,
    input  logic [255:0] fill_data,
    input  logic         instr_valid,
    output logic         instr_ready,
    input  logic [47:0]  instr_data,
    output logic         result_valid,
    input  logic         result_ready,
    output logic [47:0]  result_data,
    input  logic         csr_req,
    input  logic         csr_we,
    input  logic [7:0]   csr_addr,
    input  logic [31:0]  csr_wdata,
    output logic         csr_ack,
    output logic [31:0]  csr_rdata,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic rst_early;
    logic rst;
    logic cfg_rst_early;
    logic cfg_rst;

    me_reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .rst_early (rst_early),
        .rst       (rst)
    );

    me_reset_sync u_cfg_rst_sync (
        .clk       (cfg_clk),
        .rst_n     (cfg_rst_n),
        .rst_early (cfg_rst_early),
        .rst       (cfg_rst)
    );

    always_ff @(posedge clk) begin
        fill_ready <= !fill_ready;
        instr_ready <= !rst_early;
        result_valid <= 1'b0;
    end

    always_ff @(posedge cfg_clk) begin
        csr_ack <= csr_req && !csr_ack && !cfg_rst_early;
    end

    assign result_data = '0;
    assign csr_rdata = '0;
    assign scan_out = '0;

endmodule
