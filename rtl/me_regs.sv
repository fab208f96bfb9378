// Register port in the cfg_clk domain.
// A request is performed at the edge that raises csr_ack, never while either
// reset stage is active. Counter and buffer-state reads come from copies that
// the snapshot handshake refreshes by itself every six cfg_clk cycles or so.

module me_regs (
    input  logic        cfg_clk,
    input  logic        cfg_rst,
    input  logic        cfg_rst_early,

    input  logic        csr_req,
    input  logic        csr_we,
    input  logic [7:0]  csr_addr,
    input  logic [31:0] csr_wdata,
    output logic        csr_ack,
    output logic [31:0] csr_rdata,

    input  logic        core_rst,
    output logic        cfg_enable,
    output logic        cfg_clear,

    output logic        snap_req,
    input  logic        snap_ack,
    input  logic [31:0] snap_blocks,
    input  logic [31:0] snap_busy,
    input  logic [31:0] snap_beats,
    input  logic [31:0] snap_stalls,
    input  logic [7:0]  snap_step_gap,
    input  logic [3:0]  snap_buffer_state,
    input  logic        snap_reset_mark
);

    localparam logic [31:0] ID_VALUE = 32'h4F4D_0001;

    localparam logic [5:0] ADDR_ID = 6'h00;
    localparam logic [5:0] ADDR_CONTROL = 6'h01;
    localparam logic [5:0] ADDR_STATUS = 6'h02;
    localparam logic [5:0] ADDR_BLOCKS = 6'h04;
    localparam logic [5:0] ADDR_BUSY = 6'h05;
    localparam logic [5:0] ADDR_BEATS = 6'h06;
    localparam logic [5:0] ADDR_STALLS = 6'h07;
    localparam logic [5:0] ADDR_STEP_GAP = 6'h08;

    // crossings from clk
    logic answered;
    logic core_rst_seen_level;

    me_sync u_snap_ack_sync (
        .clk (cfg_clk),
        .d   (snap_ack),
        .q   (answered)
    );

    me_sync u_core_rst_sync (
        .clk (cfg_clk),
        .d   (core_rst),
        .q   (core_rst_seen_level)
    );

    // request decode
    logic       perform;
    logic       write;
    logic [5:0] word;

    assign perform = csr_req && !csr_ack && !cfg_rst_early && !cfg_rst;
    assign write = perform && csr_we;
    assign word = csr_addr[7:2];

    always_ff @(posedge cfg_clk) begin
        csr_ack <= perform;
    end

    // snapshot copies
    logic        copy;
    logic [31:0] copy_blocks;
    logic [31:0] copy_busy;
    logic [31:0] copy_beats;
    logic [31:0] copy_stalls;
    logic [7:0]  copy_step_gap;
    logic [3:0]  copy_buffer_state;

    assign copy = snap_req && answered;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst)
            snap_req <= 1'b0;
        else if (snap_req == answered)
            snap_req <= !snap_req;
    end

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst) begin
            copy_blocks <= '0;
            copy_busy <= '0;
            copy_beats <= '0;
            copy_stalls <= '0;
            copy_step_gap <= '0;
            copy_buffer_state <= '0;
        end else if (copy) begin
            copy_blocks <= snap_blocks;
            copy_busy <= snap_busy;
            copy_beats <= snap_beats;
            copy_stalls <= snap_stalls;
            copy_step_gap <= snap_step_gap;
            copy_buffer_state <= snap_buffer_state;
        end
    end

    // CONTROL and STATUS
    logic core_reset_seen;

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst)
            cfg_enable <= 1'b0;
        else if (write && word == ADDR_CONTROL)
            cfg_enable <= csr_wdata[0];
    end

    always_ff @(posedge cfg_clk) begin
        cfg_clear <= write && word == ADDR_CONTROL && csr_wdata[1];
    end

    always_ff @(posedge cfg_clk) begin
        if (cfg_rst)
            core_reset_seen <= 1'b0;
        else if (core_rst_seen_level || (copy && snap_reset_mark))
            core_reset_seen <= 1'b1;
        else if (write && word == ADDR_STATUS && csr_wdata[4])
            core_reset_seen <= 1'b0;
    end

    // read data
    logic [31:0] read_value;

    always_comb begin
        case (word)
            ADDR_ID:       read_value = ID_VALUE;
            ADDR_CONTROL:  read_value = {31'd0, cfg_enable};
            ADDR_STATUS:   read_value = {27'd0, core_reset_seen, copy_buffer_state};
            ADDR_BLOCKS:   read_value = copy_blocks;
            ADDR_BUSY:     read_value = copy_busy;
            ADDR_BEATS:    read_value = copy_beats;
            ADDR_STALLS:   read_value = copy_stalls;
            ADDR_STEP_GAP: read_value = {24'd0, copy_step_gap};
            default:       read_value = '0;
        endcase
    end

    always_ff @(posedge cfg_clk) begin
        csr_rdata <= (perform && !csr_we) ? read_value : '0;
    end

endmodule
