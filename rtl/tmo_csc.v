// ============================================================================
// tmo_csc.v
// BT.2020 Y'CbCr to full-range R'G'B' conversion
// ============================================================================

module tmo_csc (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_en,

    input  wire       in_valid,
    output wire       in_ready,
    input  wire [9:0] in_y,
    input  wire [9:0] in_cb,
    input  wire [9:0] in_cr,
    input  wire       in_sof,
    input  wire       in_eof,

    output reg        out_valid,
    input  wire       out_ready,
    output reg  [9:0] out_r,
    output reg  [9:0] out_g,
    output reg  [9:0] out_b,
    output reg        out_sof,
    output reg        out_eof
);

    // Sums are taken modulo 2^25, which holds every value of the three
    // formulas with sign. Each coefficient is split into signed powers of two.
    // A negative term uses the inverted code, because -x = ~x - 1023, and all
    // the -1023 parts, the code offsets and the rounding go into one constant.
    localparam W = 25;

    localparam [31:0] R_OFFSET = 2048 - 4783 * 64 - 6896 * 512 - 1023 * (1 + 16 + 64 + 256) - 1023 * (16 + 256 + 1024);
    localparam [31:0] G_OFFSET = 2048 - 4783 * 64 + 770 * 512 + 2672 * 512 - 1023 * (1 + 16 + 64 + 256) - 1023 * (2 + 1024) - 1023 * (128 + 512 + 2048);
    localparam [31:0] B_OFFSET = 2048 - 4783 * 64 - 8799 * 512 - 1023 * (1 + 16 + 64 + 256) - 1023 * (1 + 32);

    // Code placed at a bit offset, inverted for a negative term
    function [W-1:0] term;
        input [9:0]   code;
        input integer shift;
        input         negative;
        reg   [W-1:0] extended;
        begin
            extended = {{(W - 10){1'b0}}, negative ? ~code : code};
            term = extended << shift;
        end
    endfunction

    wire        advance;

    // ------------------------------------------------------------------------
    // Input skid buffer
    // ------------------------------------------------------------------------

    wire        main_valid;
    wire [31:0] main_data;
    wire [9:0]  main_y;
    wire [9:0]  main_cb;
    wire [9:0]  main_cr;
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
        .in_data    ({in_eof, in_sof, in_cr, in_cb, in_y}),
        .main_valid (main_valid),
        .main_data  (main_data),
        .main_take  (advance)
    );

    assign main_y = main_data[9:0];
    assign main_cb = main_data[19:10];
    assign main_cr = main_data[29:20];
    assign main_sof = main_data[30];
    assign main_eof = main_data[31];

    // Every stage moves on when the output register is free
    assign advance = ~out_valid | out_ready;

    // ------------------------------------------------------------------------
    // Stage 1: weighted terms to carry-save form
    // ------------------------------------------------------------------------

    // 4783 = 2^12 + 2^10 - 2^8 - 2^6 - 2^4 - 2^0
    wire [6*W-1:0]  luma_rows;

    assign luma_rows = {
        term(main_y, 12, 1'b0),
        term(main_y, 10, 1'b0),
        term(main_y, 8, 1'b1),
        term(main_y, 6, 1'b1),
        term(main_y, 4, 1'b1),
        term(main_y, 0, 1'b1)
    };

    // Red: 6896 = 2^13 - 2^10 - 2^8 - 2^4
    wire [11*W-1:0] red_rows;
    wire [W-1:0]    red_sum;
    wire [W-1:0]    red_carry;

    assign red_rows = {
        luma_rows,
        term(main_cr, 13, 1'b0),
        term(main_cr, 10, 1'b1),
        term(main_cr, 8, 1'b1),
        term(main_cr, 4, 1'b1),
        R_OFFSET[W-1:0]
    };

    tmo_csa_tree #(
        .WIDTH (W),
        .ROWS  (11)
    ) u_red_tree (
        .rows    (red_rows),
        .reduced ({red_carry, red_sum})
    );

    // Green: -770 = -2^10 + 2^8 - 2^1, -2672 = -2^11 - 2^9 - 2^7 + 2^4
    wire [14*W-1:0] green_rows;
    wire [W-1:0]    green_sum;
    wire [W-1:0]    green_carry;

    assign green_rows = {
        luma_rows,
        term(main_cb, 10, 1'b1),
        term(main_cb, 8, 1'b0),
        term(main_cb, 1, 1'b1),
        term(main_cr, 11, 1'b1),
        term(main_cr, 9, 1'b1),
        term(main_cr, 7, 1'b1),
        term(main_cr, 4, 1'b0),
        G_OFFSET[W-1:0]
    };

    tmo_csa_tree #(
        .WIDTH (W),
        .ROWS  (14)
    ) u_green_tree (
        .rows    (green_rows),
        .reduced ({green_carry, green_sum})
    );

    // Blue: 8799 = 2^13 + 2^9 + 2^7 - 2^5 - 2^0
    wire [12*W-1:0] blue_rows;
    wire [W-1:0]    blue_sum;
    wire [W-1:0]    blue_carry;

    assign blue_rows = {
        luma_rows,
        term(main_cb, 13, 1'b0),
        term(main_cb, 9, 1'b0),
        term(main_cb, 7, 1'b0),
        term(main_cb, 5, 1'b1),
        term(main_cb, 0, 1'b1),
        B_OFFSET[W-1:0]
    };

    tmo_csa_tree #(
        .WIDTH (W),
        .ROWS  (12)
    ) u_blue_tree (
        .rows    (blue_rows),
        .reduced ({blue_carry, blue_sum})
    );

    // Stage 1 registers
    reg           valid_1;
    reg           sof_1;
    reg           eof_1;
    reg  [W-1:0]  red_sum_1;
    reg  [W-1:0]  red_carry_1;
    reg  [W-1:0]  green_sum_1;
    reg  [W-1:0]  green_carry_1;
    reg  [W-1:0]  blue_sum_1;
    reg  [W-1:0]  blue_carry_1;
    wire          stage_1_clk;

    tmo_clkgate u_stage_1_gate (
        .clk     (clk),
        .en      ((advance & main_valid) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_1_clk)
    );

    always @(posedge stage_1_clk) begin
        sof_1 <= main_sof;
        eof_1 <= main_eof;
        red_sum_1 <= red_sum;
        red_carry_1 <= red_carry;
        green_sum_1 <= green_sum;
        green_carry_1 <= green_carry;
        blue_sum_1 <= blue_sum;
        blue_carry_1 <= blue_carry;
    end

    // ------------------------------------------------------------------------
    // Stage 2: final add, scale and clip
    // ------------------------------------------------------------------------

    wire [W-1:0] red_total;
    wire [W-1:0] green_total;
    wire [W-1:0] blue_total;
    wire [9:0]   red_code;
    wire [9:0]   green_code;
    wire [9:0]   blue_code;
    wire         stage_2_clk;

    assign red_total = red_sum_1 + red_carry_1;
    assign green_total = green_sum_1 + green_carry_1;
    assign blue_total = blue_sum_1 + blue_carry_1;

    // Clip the scaled sum (bits 24:12) to 0..1023
    assign red_code = clip_code(red_total);
    assign green_code = clip_code(green_total);
    assign blue_code = clip_code(blue_total);

    function [9:0] clip_code;
        input [W-1:0] total;
        begin
            if (total[W-1]) begin
                clip_code = 10'd0;
            end else if (|total[W-2:22]) begin
                clip_code = 10'd1023;
            end else begin
                clip_code = total[21:12];
            end
        end
    endfunction

    tmo_clkgate u_stage_2_gate (
        .clk     (clk),
        .en      ((advance & valid_1) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_2_clk)
    );

    always @(posedge stage_2_clk) begin
        out_r <= red_code;
        out_g <= green_code;
        out_b <= blue_code;
        out_sof <= sof_1;
        out_eof <= eof_1;
    end

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            out_valid <= 1'b0;
        end else if (advance) begin
            valid_1 <= main_valid;
            out_valid <= valid_1;
        end
    end

endmodule
