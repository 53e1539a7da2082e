// ============================================================================
// tmo_pq.v
// Interpolated PQ EOTF with programmable tables
// ============================================================================

module tmo_pq (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [9:0]  in_r,
    input  wire [9:0]  in_g,
    input  wire [9:0]  in_b,
    input  wire        in_sof,
    input  wire        in_eof,

    output reg         out_valid,
    input  wire        out_ready,
    output reg  [15:0] out_r,
    output reg  [15:0] out_g,
    output reg  [15:0] out_b,
    output reg         out_sof,
    output reg         out_eof,

    input  wire        pq_req,
    input  wire        pq_we,
    input  wire [1:0]  pq_sel,
    input  wire [5:0]  pq_index,
    input  wire [27:0] pq_wdata,
    output reg         pq_ack,
    output reg  [27:0] pq_rdata,
    input  wire        table_update,
    output reg         hold,
    output reg  [7:0]  pq_frames
);

    wire        advance;
    wire        enter;
    wire        block;
    wire        sof_enter;

    reg         valid_1;
    reg         valid_2;
    reg         frame_open;
    reg         access_go;
    reg         access_capture;

    wire        frame_open_next;
    wire        frame_inside;
    wire        frame_inside_next;
    wire        access_start;

    // Every stage moves on when the output register is free
    assign advance = ~out_valid | out_ready;

    // ------------------------------------------------------------------------
    // Input skid buffer and frame hold
    // ------------------------------------------------------------------------

    wire        main_valid;
    wire [31:0] main_data;
    wire [9:0]  main_r;
    wire [9:0]  main_g;
    wire [9:0]  main_b;
    wire        main_sof;
    wire        main_eof;

    tmo_skid #(
        .WIDTH (32)
    ) u_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_en    (test_en),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    ({in_eof, in_sof, in_b, in_g, in_r}),
        .main_valid (main_valid),
        .main_data  (main_data),
        .main_take  (advance & ~block)
    );

    assign main_r = main_data[9:0];
    assign main_g = main_data[19:10];
    assign main_b = main_data[29:20];
    assign main_sof = main_data[30];
    assign main_eof = main_data[31];

    // A first pixel waits here while an update is requested or a table
    // access is pending, so a frame never sees a table change.
    assign block = main_sof & (table_update | pq_req);
    assign enter = main_valid & advance & ~block;

    // ------------------------------------------------------------------------
    // Frame state, hold and frame count
    // ------------------------------------------------------------------------

    // A frame is inside from its first pixel passing the hold point until
    // its last pixel has left. The frame is open until its last pixel has
    // passed the hold point, and its pixels are then in the stage valids.
    assign sof_enter = enter & main_sof;
    assign frame_open_next = enter ? ((frame_open | main_sof) & ~main_eof) : frame_open;
    assign frame_inside = frame_open | valid_1 | valid_2 | out_valid;
    assign frame_inside_next = frame_open_next | (advance ? (enter | valid_1 | valid_2) : frame_inside);

    always @(posedge clk) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            hold <= 1'b0;
            pq_frames <= 8'd0;
        end else begin
            frame_open <= frame_open_next;
            hold <= table_update & ~frame_inside_next;
            if (sof_enter) begin
                pq_frames <= pq_frames + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    // An access starts only with no frame inside, and the request itself
    // holds the next first pixel, so the pipeline is empty while it runs.
    // The request is still high in the acknowledge cycle and low after it.
    assign access_start = pq_req & ~frame_inside & ~access_go & ~access_capture & ~pq_ack;

    always @(posedge clk) begin
        if (!rst_n) begin
            access_go <= 1'b0;
            access_capture <= 1'b0;
            pq_ack <= 1'b0;
        end else begin
            access_go <= access_start;
            access_capture <= access_go;
            pq_ack <= access_capture;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1: table read
    // ------------------------------------------------------------------------

    reg         sof_1;
    reg         eof_1;
    reg  [9:0]  r_1;
    reg  [9:0]  g_1;
    reg  [9:0]  b_1;
    wire        stage_1_clk;

    tmo_clkgate u_stage_1_gate (
        .clk     (clk),
        .en      (enter | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_1_clk)
    );

    always @(posedge stage_1_clk) begin
        sof_1 <= main_sof;
        eof_1 <= main_eof;
        r_1 <= main_r;
        g_1 <= main_g;
        b_1 <= main_b;
    end

    // Read data is valid only in the cycle after a read, so a pixel that
    // stalls in stage 1 reads its word again at every edge.
    wire        pixel_read;
    wire [5:0]  segment_r;
    wire [5:0]  segment_g;
    wire [5:0]  segment_b;

    assign pixel_read = advance ? enter : valid_1;
    assign segment_r = advance ? main_r[9:4] : r_1[9:4];
    assign segment_g = advance ? main_g[9:4] : g_1[9:4];
    assign segment_b = advance ? main_b[9:4] : b_1[9:4];

    // Tables
    wire [2:0]  access_select;
    wire [27:0] word_r;
    wire [27:0] word_g;
    wire [27:0] word_b;

    assign access_select[0] = access_go & (pq_sel == 2'd0);
    assign access_select[1] = access_go & (pq_sel == 2'd1);
    assign access_select[2] = access_go & (pq_sel == 2'd2);

    tmo_sram_pq u_pq_lut0 (
        .clk   (clk),
        .ce    (access_select[0] | pixel_read),
        .we    (access_select[0] & pq_we),
        .addr  (access_go ? pq_index : segment_r),
        .wdata (pq_wdata),
        .rdata (word_r)
    );

    tmo_sram_pq u_pq_lut1 (
        .clk   (clk),
        .ce    (access_select[1] | pixel_read),
        .we    (access_select[1] & pq_we),
        .addr  (access_go ? pq_index : segment_g),
        .wdata (pq_wdata),
        .rdata (word_g)
    );

    tmo_sram_pq u_pq_lut2 (
        .clk   (clk),
        .ce    (access_select[2] | pixel_read),
        .we    (access_select[2] & pq_we),
        .addr  (access_go ? pq_index : segment_b),
        .wdata (pq_wdata),
        .rdata (word_b)
    );

    // ------------------------------------------------------------------------
    // Stage 2: registered table words
    // ------------------------------------------------------------------------

    reg         sof_2;
    reg         eof_2;
    reg  [27:0] word_r_2;
    reg  [27:0] word_g_2;
    reg  [27:0] word_b_2;
    reg  [3:0]  fraction_r_2;
    reg  [3:0]  fraction_g_2;
    reg  [3:0]  fraction_b_2;
    wire        stage_2_clk;

    // Register reads land here too, with no pixel in the stage
    tmo_clkgate u_stage_2_gate (
        .clk     (clk),
        .en      ((advance & valid_1) | access_capture | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_2_clk)
    );

    always @(posedge stage_2_clk) begin
        sof_2 <= sof_1;
        eof_2 <= eof_1;
        word_r_2 <= word_r;
        word_g_2 <= word_g;
        word_b_2 <= word_b;
        fraction_r_2 <= r_1[3:0];
        fraction_g_2 <= g_1[3:0];
        fraction_b_2 <= b_1[3:0];
    end

    always @(*) begin
        case (pq_sel)
            2'd0: pq_rdata = word_r_2;
            2'd1: pq_rdata = word_g_2;
            default: pq_rdata = word_b_2;
        endcase
    end

    // ------------------------------------------------------------------------
    // Stage 3: interpolation
    // ------------------------------------------------------------------------

    wire [15:0] linear_r;
    wire [15:0] linear_g;
    wire [15:0] linear_b;
    wire        stage_3_clk;

    tmo_pq_interp u_interp_r (
        .word     (word_r_2),
        .fraction (fraction_r_2),
        .linear   (linear_r)
    );

    tmo_pq_interp u_interp_g (
        .word     (word_g_2),
        .fraction (fraction_g_2),
        .linear   (linear_g)
    );

    tmo_pq_interp u_interp_b (
        .word     (word_b_2),
        .fraction (fraction_b_2),
        .linear   (linear_b)
    );

    tmo_clkgate u_stage_3_gate (
        .clk     (clk),
        .en      ((advance & valid_2) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_3_clk)
    );

    always @(posedge stage_3_clk) begin
        out_r <= linear_r;
        out_g <= linear_g;
        out_b <= linear_b;
        out_sof <= sof_2;
        out_eof <= eof_2;
    end

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            out_valid <= 1'b0;
        end else if (advance) begin
            valid_1 <= enter;
            valid_2 <= valid_1;
            out_valid <= valid_2;
        end
    end

endmodule
