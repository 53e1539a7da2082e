// ============================================================================
// tmo_regs.v
// Register file in the core clock domain
// ============================================================================

module tmo_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_en,

    // Crossing from the register port
    input  wire         xfer_req,
    input  wire         xfer_we,
    input  wire [9:0]   xfer_addr,
    input  wire [27:0]  xfer_wdata,
    output reg          xfer_ack,
    output reg          xfer_busy,
    output reg  [31:0]  xfer_rdata,

    // Control
    output reg          ctrl_enable,
    output reg          table_update,
    output wire         irq_frame_done,

    // Status and events
    input  wire         hold,
    input  wire         frame_active,
    input  wire         init_done,
    input  wire [7:0]   pq_frames,
    input  wire         frame_done,
    input  wire         rd_error,
    input  wire         wr_error,

    // Gamut matrix
    output wire [143:0] mtx_shadow,
    output reg          mtx_pending,
    input  wire         mtx_loaded,

    // PQ table access
    output reg          pq_req,
    output wire         pq_we,
    output wire [1:0]   pq_sel,
    output wire [5:0]   pq_index,
    output wire [27:0]  pq_wdata,
    input  wire         pq_ack,
    input  wire [27:0]  pq_rdata
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam [9:0] ADDR_CTRL       = 10'h000;
    localparam [9:0] ADDR_STATUS     = 10'h001;
    localparam [9:0] ADDR_IRQ_STATUS = 10'h002;
    localparam [9:0] ADDR_COMMIT     = 10'h003;
    localparam [9:0] ADDR_COUNT      = 10'h004;

    localparam [4:0] POST_RESET_WAIT = 5'd31;

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] DECODE  = 3'd1;
    localparam [2:0] EXECUTE = 3'd2;
    localparam [2:0] PQ_WAIT = 3'd3;
    localparam [2:0] ACKED   = 3'd4;

    localparam [143:0] MATRIX_RESET = {
        16'd9164,  -16'sd824,  -16'sd149,
        -16'sd68,  16'd9281,   -16'sd1021,
        -16'sd596, -16'sd4814, 16'd13603
    };

    // ------------------------------------------------------------------------
    // Request synchronizer and post-reset wait
    // ------------------------------------------------------------------------

    wire       req_sync;
    reg  [4:0] reset_wait;
    reg        accept_open;
    wire       wait_clk;

    tmo_sync2 #(.RESET_VALUE(1'b0)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_req),
        .q     (req_sync)
    );

    // After a core reset, requests are taken only once a front end that saw an
    // acknowledge just before the reset has had time to drop its request, so a
    // stale request is never performed and acknowledged a second time.
    tmo_clkgate u_wait_gate (
        .clk     (clk),
        .en      (~accept_open | ~rst_n),
        .test_en (test_en),
        .gclk    (wait_clk)
    );

    always @(posedge wait_clk) begin
        if (!rst_n) begin
            reset_wait  <= 5'd0;
            accept_open <= 1'b0;
        end else begin
            reset_wait  <= reset_wait + 5'd1;
            accept_open <= (reset_wait == POST_RESET_WAIT);
        end
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    reg  [2:0]  state;
    reg         copy_we;
    reg  [9:0]  copy_addr;
    reg  [27:0] copy_wdata;

    wire copy_en = (state == IDLE) & req_sync & accept_open;

    always @(posedge clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            xfer_ack  <= 1'b0;
            xfer_busy <= 1'b0;
            pq_req    <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (copy_en) begin
                        xfer_busy <= 1'b1;
                        state     <= DECODE;
                    end
                end
                DECODE: begin
                    if (copy_addr[9:8] == 2'b01 && copy_addr[7:6] != 2'b11) begin
                        pq_req <= 1'b1;
                        state  <= PQ_WAIT;
                    end else begin
                        state <= EXECUTE;
                    end
                end
                EXECUTE: begin
                    xfer_ack <= 1'b1;
                    state    <= ACKED;
                end
                PQ_WAIT: begin
                    if (pq_ack) begin
                        pq_req   <= 1'b0;
                        xfer_ack <= 1'b1;
                        state    <= ACKED;
                    end
                end
                default: begin
                    if (!req_sync) begin
                        xfer_ack  <= 1'b0;
                        xfer_busy <= 1'b0;
                        state     <= IDLE;
                    end
                end
            endcase
        end
    end

    // Access copy
    wire copy_clk;

    tmo_clkgate u_copy_gate (
        .clk     (clk),
        .en      (copy_en | ~rst_n),
        .test_en (test_en),
        .gclk    (copy_clk)
    );

    always @(posedge copy_clk) begin
        if (!rst_n) begin
            copy_we    <= 1'b0;
            copy_addr  <= 10'd0;
            copy_wdata <= 28'd0;
        end else begin
            copy_we    <= xfer_we;
            copy_addr  <= xfer_addr;
            copy_wdata <= xfer_wdata;
        end
    end

    // Address decode
    reg        select_ctrl;
    reg        select_status;
    reg        select_irq;
    reg        select_commit;
    reg        select_count;
    reg  [8:0] select_matrix;
    wire       decode_clk;
    integer    k;

    tmo_clkgate u_decode_gate (
        .clk     (clk),
        .en      ((state == DECODE) | ~rst_n),
        .test_en (test_en),
        .gclk    (decode_clk)
    );

    always @(posedge decode_clk) begin
        if (!rst_n) begin
            select_ctrl   <= 1'b0;
            select_status <= 1'b0;
            select_irq    <= 1'b0;
            select_commit <= 1'b0;
            select_count  <= 1'b0;
            select_matrix <= 9'd0;
        end else begin
            select_ctrl   <= (copy_addr == ADDR_CTRL);
            select_status <= (copy_addr == ADDR_STATUS);
            select_irq    <= (copy_addr == ADDR_IRQ_STATUS);
            select_commit <= (copy_addr == ADDR_COMMIT);
            select_count  <= (copy_addr == ADDR_COUNT);
            for (k = 0; k < 9; k = k + 1) begin
                select_matrix[k] <= (copy_addr == 10'h010 + k[9:0]);
            end
        end
    end

    wire write_now = (state == EXECUTE) & copy_we;

    // ------------------------------------------------------------------------
    // CTRL
    // ------------------------------------------------------------------------

    reg  irq_enable;
    wire ctrl_clk;

    tmo_clkgate u_ctrl_gate (
        .clk     (clk),
        .en      ((write_now & select_ctrl) | ~rst_n),
        .test_en (test_en),
        .gclk    (ctrl_clk)
    );

    always @(posedge ctrl_clk) begin
        if (!rst_n) begin
            ctrl_enable  <= 1'b0;
            table_update <= 1'b0;
            irq_enable   <= 1'b0;
        end else begin
            ctrl_enable  <= copy_wdata[0];
            table_update <= copy_wdata[1];
            irq_enable   <= copy_wdata[4];
        end
    end

    // ------------------------------------------------------------------------
    // IRQ_STATUS and FRAME_COUNT
    // ------------------------------------------------------------------------

    // A clear and an event in the same cycle leave the bit set.
    reg  [2:0]  irq_status;
    reg  [15:0] frame_count;
    wire [2:0]  irq_events = {wr_error, rd_error, frame_done};
    wire        irq_clear  = write_now & select_irq;
    wire        irq_clk;
    wire        count_clk;

    tmo_clkgate u_irq_gate (
        .clk     (clk),
        .en      (irq_clear | (|irq_events) | ~rst_n),
        .test_en (test_en),
        .gclk    (irq_clk)
    );

    always @(posedge irq_clk) begin
        if (!rst_n) begin
            irq_status <= 3'd0;
        end else if (irq_clear) begin
            irq_status <= (irq_status & ~copy_wdata[2:0]) | irq_events;
        end else begin
            irq_status <= irq_status | irq_events;
        end
    end

    tmo_clkgate u_count_gate (
        .clk     (clk),
        .en      (frame_done | ~rst_n),
        .test_en (test_en),
        .gclk    (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n) begin
            frame_count <= 16'd0;
        end else begin
            frame_count <= frame_count + 16'd1;
        end
    end

    assign irq_frame_done = irq_status[0] & irq_enable;

    // ------------------------------------------------------------------------
    // Matrix shadow and commit
    // ------------------------------------------------------------------------

    // A commit in the cycle of a load keeps the set pending for the next frame.
    wire commit_now = write_now & select_commit & copy_wdata[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            mtx_pending <= 1'b0;
        end else if (commit_now) begin
            mtx_pending <= 1'b1;
        end else if (mtx_loaded) begin
            mtx_pending <= 1'b0;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_matrix
            reg  [15:0] coefficient;
            wire        matrix_clk;

            tmo_clkgate u_matrix_gate (
                .clk     (clk),
                .en      ((write_now & select_matrix[i]) | ~rst_n),
                .test_en (test_en),
                .gclk    (matrix_clk)
            );

            always @(posedge matrix_clk) begin
                if (!rst_n) begin
                    coefficient <= MATRIX_RESET[16 * i +: 16];
                end else begin
                    coefficient <= copy_wdata[15:0];
                end
            end

            assign mtx_shadow[16 * i +: 16] = coefficient;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // PQ table access
    // ------------------------------------------------------------------------

    assign pq_we    = copy_we;
    assign pq_sel   = copy_addr[7:6];
    assign pq_index = copy_addr[5:0];
    assign pq_wdata = copy_wdata;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_value;
    integer    m;

    always @(*) begin
        read_value = 32'd0;
        if (select_ctrl) begin
            read_value = {27'd0, irq_enable, 2'd0, table_update, ctrl_enable};
        end
        if (select_status) begin
            read_value = {16'd0, pq_frames, 4'd0, init_done, frame_active, mtx_pending, hold};
        end
        if (select_irq) begin
            read_value = {29'd0, irq_status};
        end
        if (select_count) begin
            read_value = {16'd0, frame_count};
        end
        for (m = 0; m < 9; m = m + 1) begin
            if (select_matrix[m]) begin
                read_value = {16'd0, mtx_shadow[16 * m +: 16]};
            end
        end
    end

    // The hold keeps its value through a core reset and is not opened by it,
    // so an acknowledge already on its way still returns the data read.
    wire hold_load = ~copy_we & ((state == EXECUTE) | ((state == PQ_WAIT) & pq_ack));
    wire hold_clk;

    tmo_clkgate u_hold_gate (
        .clk     (clk),
        .en      (hold_load & rst_n),
        .test_en (test_en),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk) begin
        if (state == PQ_WAIT) begin
            xfer_rdata <= {4'd0, pq_rdata};
        end else begin
            xfer_rdata <= read_value;
        end
    end

endmodule
