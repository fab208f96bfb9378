// Osoyoos-ME motion-search sampler, top level

module osoyoos_me #(
    parameter int CAND_ROWS = 3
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

    // resets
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

    // fill port
    logic [1:0]   buffer_empty;
    logic [1:0]   buffer_full;
    logic [3:0]   buffer_state;
    logic         write_left;
    logic         write_right;
    logic [5:0]   write_row;
    logic         write_buffer;
    logic [255:0] write_data_left;
    logic [255:0] write_data_right;
    logic         ref_load_ready;
    logic         ref_load;
    logic [255:0] ref_load_data;
    logic         beat_taken;

    me_fill u_fill (
        .clk              (clk),
        .rst              (rst),
        .rst_early        (rst_early),
        .scan_en          (scan_en),
        .fill_valid       (fill_valid),
        .fill_ready       (fill_ready),
        .fill_ref         (fill_ref),
        .fill_data        (fill_data),
        .buffer_empty     (buffer_empty),
        .write_left       (write_left),
        .write_right      (write_right),
        .write_row        (write_row),
        .write_buffer     (write_buffer),
        .write_data_left  (write_data_left),
        .write_data_right (write_data_right),
        .ref_load_ready   (ref_load_ready),
        .ref_load         (ref_load),
        .ref_load_data    (ref_load_data),
        .beat_taken       (beat_taken)
    );

    // window buffers
    logic         rd_valid;
    logic         rd_buffer;
    logic [5:0]   rd_row;
    logic [255:0] rd_left;
    logic [255:0] rd_right;
    logic         release_valid;
    logic         release_buffer;

    me_window u_window (
        .clk              (clk),
        .rst              (rst),
        .write_left       (write_left),
        .write_right      (write_right),
        .write_row        (write_row),
        .write_buffer     (write_buffer),
        .write_data_left  (write_data_left),
        .write_data_right (write_data_right),
        .rd_valid         (rd_valid),
        .rd_buffer        (rd_buffer),
        .rd_row           (rd_row),
        .rd_left          (rd_left),
        .rd_right         (rd_right),
        .release_valid    (release_valid),
        .release_buffer   (release_buffer),
        .buffer_empty     (buffer_empty),
        .buffer_full      (buffer_full),
        .buffer_state     (buffer_state)
    );

    // reference buffer
    logic          ref_available;
    logic [1:0]    ref_entry;
    logic          ref_take;
    logic          ref_release;
    logic [1:0]    ref_release_entry;
    logic [1535:0] ref_data;

    me_ref_buffer u_ref_buffer (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .load          (ref_load),
        .load_data     (ref_load_data),
        .load_ready    (ref_load_ready),
        .take          (ref_take),
        .available     (ref_available),
        .entry         (ref_entry),
        .release_valid (ref_release),
        .release_entry (ref_release_entry),
        .ref_data      (ref_data)
    );

    // instruction queue and issue
    logic       enable;
    logic       reserve;
    logic       reserve_ready;
    logic [1:0] reserve_id;
    logic       issue_valid;
    logic       issue_ready;
    logic [3:0] issue_block;
    logic [5:0] issue_pred_x;
    logic [5:0] issue_pred_y;
    logic       issue_last;
    logic [7:0] issue_tag;
    logic       issue_buffer;
    logic [1:0] issue_entry;
    logic [1:0] issue_id;

    me_issue u_issue (
        .clk           (clk),
        .rst           (rst),
        .rst_early     (rst_early),
        .instr_valid   (instr_valid),
        .instr_ready   (instr_ready),
        .instr_data    (instr_data[24:0]),
        .enable        (enable),
        .buffer_full   (buffer_full),
        .ref_available (ref_available),
        .ref_entry     (ref_entry),
        .ref_take      (ref_take),
        .reserve_ready (reserve_ready),
        .reserve_id    (reserve_id),
        .reserve       (reserve),
        .issue_valid   (issue_valid),
        .issue_ready   (issue_ready),
        .issue_block   (issue_block),
        .issue_pred_x  (issue_pred_x),
        .issue_pred_y  (issue_pred_y),
        .issue_last    (issue_last),
        .issue_tag     (issue_tag),
        .issue_buffer  (issue_buffer),
        .issue_entry   (issue_entry),
        .issue_id      (issue_id)
    );

    // search engine
    logic        search_done;
    logic [1:0]  search_id;
    logic [47:0] search_result;
    logic        busy;
    logic        gap_valid;
    logic [7:0]  gap_cycles;

    me_search #(
        .CAND_ROWS (CAND_ROWS)
    ) u_search (
        .clk               (clk),
        .rst               (rst),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_ready       (issue_ready),
        .issue_block       (issue_block),
        .issue_pred_x      (issue_pred_x),
        .issue_pred_y      (issue_pred_y),
        .issue_last        (issue_last),
        .issue_tag         (issue_tag),
        .issue_buffer      (issue_buffer),
        .issue_entry       (issue_entry),
        .issue_id          (issue_id),
        .ref_data          (ref_data),
        .ref_release       (ref_release),
        .ref_release_entry (ref_release_entry),
        .rd_valid          (rd_valid),
        .rd_buffer         (rd_buffer),
        .rd_row            (rd_row),
        .rd_left           (rd_left),
        .rd_right          (rd_right),
        .release_valid     (release_valid),
        .release_buffer    (release_buffer),
        .result_valid      (search_done),
        .result_id         (search_id),
        .result_data       (search_result),
        .busy              (busy),
        .gap_valid         (gap_valid),
        .gap_cycles        (gap_cycles)
    );

    // result queue
    logic result_stall;

    me_result_queue u_result_queue (
        .clk          (clk),
        .rst          (rst),
        .rst_early    (rst_early),
        .reserve      (reserve),
        .reserve_ready(reserve_ready),
        .reserve_id   (reserve_id),
        .write_valid  (search_done),
        .write_id     (search_id),
        .write_data   (search_result[43:0]),
        .result_valid (result_valid),
        .result_ready (result_ready),
        .result_data  (result_data),
        .stall        (result_stall)
    );

    // counters and snapshot, clk side
    logic         cfg_enable;
    logic         cfg_clear;
    logic         snap_req;
    logic         snap_ack;
    logic [31:0]  snap_blocks;
    logic [31:0]  snap_busy;
    logic [31:0]  snap_beats;
    logic [31:0]  snap_stalls;
    logic [7:0]   snap_step_gap;
    logic [3:0]   snap_buffer_state;
    logic         snap_reset_mark;

    me_counters u_counters (
        .clk               (clk),
        .rst               (rst),
        .cfg_enable        (cfg_enable),
        .cfg_clear         (cfg_clear),
        .snap_req          (snap_req),
        .enable            (enable),
        .search_done       (search_done),
        .busy              (busy),
        .beat_taken        (beat_taken),
        .result_stall      (result_stall),
        .gap_valid         (gap_valid),
        .gap_cycles        (gap_cycles),
        .buffer_state      (buffer_state),
        .snap_ack          (snap_ack),
        .snap_blocks       (snap_blocks),
        .snap_busy         (snap_busy),
        .snap_beats        (snap_beats),
        .snap_stalls       (snap_stalls),
        .snap_step_gap     (snap_step_gap),
        .snap_buffer_state (snap_buffer_state),
        .snap_reset_mark   (snap_reset_mark)
    );

    // register port, cfg_clk side
    me_regs u_regs (
        .cfg_clk           (cfg_clk),
        .cfg_rst           (cfg_rst),
        .cfg_rst_early     (cfg_rst_early),
        .csr_req           (csr_req),
        .csr_we            (csr_we),
        .csr_addr          (csr_addr),
        .csr_wdata         (csr_wdata),
        .csr_ack           (csr_ack),
        .csr_rdata         (csr_rdata),
        .core_rst          (rst),
        .cfg_enable        (cfg_enable),
        .cfg_clear         (cfg_clear),
        .snap_req          (snap_req),
        .snap_ack          (snap_ack),
        .snap_blocks       (snap_blocks),
        .snap_busy         (snap_busy),
        .snap_beats        (snap_beats),
        .snap_stalls       (snap_stalls),
        .snap_step_gap     (snap_step_gap),
        .snap_buffer_state (snap_buffer_state),
        .snap_reset_mark   (snap_reset_mark)
    );

    // scan chains are stitched after synthesis
    assign scan_out = '0;

endmodule
