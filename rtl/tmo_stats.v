// ============================================================================
// tmo_stats.v
// Luminance histogram of the linear pixel stream
// ============================================================================

module tmo_stats (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           test_en,

    input  wire           in_valid,
    output reg            in_ready,
    input  wire [15:0]    in_r,
    input  wire [15:0]    in_g,
    input  wire [15:0]    in_b,
    input  wire           in_sof,
    input  wire           in_eof,

    output reg            out_valid,
    input  wire           out_ready,
    output reg  [15:0]    out_r,
    output reg  [15:0]    out_g,
    output reg  [15:0]    out_b,
    output reg            out_sof,
    output reg            out_eof,

    input  wire           curve_busy,
    input  wire           build_done,
    input  wire           hist_ren,
    input  wire [6:0]     hist_raddr,
    input  wire           hist_wen,
    input  wire [6:0]     hist_waddr,
    output wire [63:0]    hist_rdata,
    output reg            stats_eof
);

    // ------------------------------------------------------------------------
    // Input skid buffer
    // ------------------------------------------------------------------------

    reg         spare_valid;
    reg  [15:0] spare_r;
    reg  [15:0] spare_g;
    reg  [15:0] spare_b;
    reg         spare_sof;
    reg         spare_eof;
    reg         frame_hold;
    reg         main_new;

    wire        accept;
    wire        main_free;
    wire        main_load;
    wire        spare_load;
    wire        spare_valid_next;
    wire        frame_hold_next;
    wire        main_clk;
    wire        spare_clk;

    assign accept = in_valid & in_ready;
    assign main_free = ~out_valid | out_ready;
    assign main_load = main_free & (spare_valid | accept);
    assign spare_load = accept & ~main_free;
    assign spare_valid_next = ~main_free & (spare_valid | accept);

    // Frame barrier
    // The input closes after an end of frame and opens again when the next
    // curve is written, so the next frame waits here for the build.
    assign frame_hold_next = (frame_hold | (accept & in_eof)) & ~build_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
            out_valid <= 1'b0;
            spare_valid <= 1'b0;
            frame_hold <= 1'b1;
            main_new <= 1'b0;
        end else begin
            in_ready <= ~spare_valid_next & ~frame_hold_next;
            out_valid <= ~main_free | spare_valid | accept;
            spare_valid <= spare_valid_next;
            frame_hold <= frame_hold_next;
            main_new <= main_load;
        end
    end

    tmo_clkgate u_main_gate (
        .clk     (clk),
        .en      (main_load | ~rst_n),
        .test_en (test_en),
        .gclk    (main_clk)
    );

    tmo_clkgate u_spare_gate (
        .clk     (clk),
        .en      (spare_load | ~rst_n),
        .test_en (test_en),
        .gclk    (spare_clk)
    );

    // Output register
    always @(posedge main_clk) begin
        if (spare_valid) begin
            out_r <= spare_r;
            out_g <= spare_g;
            out_b <= spare_b;
            out_sof <= spare_sof;
            out_eof <= spare_eof;
        end else begin
            out_r <= in_r;
            out_g <= in_g;
            out_b <= in_b;
            out_sof <= in_sof;
            out_eof <= in_eof;
        end
    end

    // Spare register
    always @(posedge spare_clk) begin
        spare_r <= in_r;
        spare_g <= in_g;
        spare_b <= in_b;
        spare_sof <= in_sof;
        spare_eof <= in_eof;
    end

    // ------------------------------------------------------------------------
    // Bin and luminance
    // ------------------------------------------------------------------------

    reg  [3:0]  exponent;
    reg  [6:0]  bin_1;
    reg  [30:0] lum_red_blue_1;
    reg  [31:0] lum_green_1;
    reg         eof_1;
    reg         valid_1;

    wire [15:0] peak_rg;
    wire [15:0] peak;
    wire [18:0] peak_extended;
    wire [2:0]  mantissa;
    wire [30:0] lum_red_blue;
    wire [31:0] lum_green;
    wire        stage_1_clk;

    integer     bit_index;

    // Largest component
    assign peak_rg = (out_r > out_g) ? out_r : out_g;
    assign peak = (peak_rg > out_b) ? peak_rg : out_b;

    // Leading one
    always @(*) begin
        exponent = 4'd0;
        for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin
            if (peak[bit_index]) begin
                exponent = bit_index[3:0];
            end
        end
    end

    // Three bits below the leading one
    assign peak_extended = {peak, 3'b000};
    assign mantissa = peak_extended[{1'b0, exponent} + 5'd2 -: 3];

    // Weighted luminance in two parts
    // The parts are added in stage 2, because the luminance is first needed
    // by the adder in stage 3.
    assign lum_red_blue = 31'd17216 * out_r + 31'd3886 * out_b + 31'd32768;
    assign lum_green = 32'd44433 * out_g;

    tmo_clkgate u_stage_1_gate (
        .clk     (clk),
        .en      (main_new | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_1_clk)
    );

    always @(posedge stage_1_clk) begin
        bin_1 <= {exponent, mantissa};
        lum_red_blue_1 <= lum_red_blue;
        lum_green_1 <= lum_green;
        eof_1 <= out_eof;
    end

    // ------------------------------------------------------------------------
    // Histogram read-modify-write
    // ------------------------------------------------------------------------

    // A bin is read at one edge, its data registered at the next and the sum
    // registered at the one after, then written. The three pixels behind can
    // still be on their way to the same bin (the oldest writes at the edge of
    // the read, which returns old data), so the adder takes the newest of
    // their sums instead of the read data.

    reg  [6:0]  bin_2;
    reg  [15:0] lum_2;
    reg         eof_2;
    reg         valid_2;
    reg  [6:0]  bin_3;
    reg  [15:0] lum_3;
    reg         eof_3;
    reg         valid_3;
    reg  [63:0] read_word;
    reg         take_read;
    reg         take_sum_1;
    reg         take_sum_2;
    reg         take_sum_3;
    reg  [63:0] sum_1;
    reg  [6:0]  sum_1_bin;
    reg         sum_1_eof;
    reg         sum_1_valid;
    reg  [63:0] sum_2;
    reg  [6:0]  sum_2_bin;
    reg         sum_2_valid;
    reg  [63:0] sum_3;

    wire [15:0] luma;
    wire [15:0] luma_fraction_unused;
    wire        match_1;
    wire        match_2;
    wire        match_3;
    wire [63:0] base;
    wire [24:0] count_inc;
    wire [23:0] count_next;
    wire [39:0] total_next;
    wire        stage_2_clk;
    wire        stage_3_clk;
    wire        sum_1_clk;
    wire        sum_2_clk;
    wire        sum_3_clk;
    wire        ram_ren;
    wire [6:0]  ram_raddr;
    wire        ram_wen;
    wire [6:0]  ram_waddr;
    wire [63:0] ram_wdata;

    // Pipeline valids
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            sum_1_valid <= 1'b0;
            sum_2_valid <= 1'b0;
            stats_eof <= 1'b0;
        end else begin
            valid_1 <= main_new;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            sum_1_valid <= valid_3;
            sum_2_valid <= sum_1_valid;
            stats_eof <= sum_1_valid & sum_1_eof;
        end
    end

    // Read stage
    tmo_clkgate u_stage_2_gate (
        .clk     (clk),
        .en      (valid_1 | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_2_clk)
    );

    // Luminance final add
    assign {luma, luma_fraction_unused} = {1'b0, lum_red_blue_1} + lum_green_1;

    always @(posedge stage_2_clk) begin
        bin_2 <= bin_1;
        lum_2 <= luma;
        eof_2 <= eof_1;
    end

    // Same-bin matches
    assign match_1 = valid_3 && bin_2 == bin_3;
    assign match_2 = sum_1_valid && bin_2 == sum_1_bin;
    assign match_3 = sum_2_valid && bin_2 == sum_2_bin;

    // Read data and adder select
    tmo_clkgate u_stage_3_gate (
        .clk     (clk),
        .en      (valid_2 | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_3_clk)
    );

    always @(posedge stage_3_clk) begin
        bin_3 <= bin_2;
        lum_3 <= lum_2;
        eof_3 <= eof_2;
        read_word <= hist_rdata;
        take_sum_1 <= match_1;
        take_sum_2 <= ~match_1 & match_2;
        take_sum_3 <= ~match_1 & ~match_2 & match_3;
        take_read <= ~match_1 & ~match_2 & ~match_3;
    end

    // Count and sum update
    assign base = ({64{take_sum_1}} & sum_1)
                | ({64{take_sum_2}} & sum_2)
                | ({64{take_sum_3}} & sum_3)
                | ({64{take_read}} & read_word);

    // The count saturates at 2^24 - 1. The sum can't overflow: a frame has at
    // most 2^24 pixels, each adding at most 65534.
    assign count_inc = {1'b0, base[23:0]} + 25'd1;
    assign count_next = count_inc[23:0] | {24{count_inc[24]}};
    assign total_next = base[63:24] + {24'd0, lum_3};

    tmo_clkgate u_sum_1_gate (
        .clk     (clk),
        .en      (valid_3 | ~rst_n),
        .test_en (test_en),
        .gclk    (sum_1_clk)
    );

    always @(posedge sum_1_clk) begin
        sum_1 <= {total_next, count_next};
        sum_1_bin <= bin_3;
        sum_1_eof <= eof_3;
    end

    // Sums behind
    tmo_clkgate u_sum_2_gate (
        .clk     (clk),
        .en      (sum_1_valid | ~rst_n),
        .test_en (test_en),
        .gclk    (sum_2_clk)
    );

    always @(posedge sum_2_clk) begin
        sum_2 <= sum_1;
        sum_2_bin <= sum_1_bin;
    end

    tmo_clkgate u_sum_3_gate (
        .clk     (clk),
        .en      (sum_2_valid | ~rst_n),
        .test_en (test_en),
        .gclk    (sum_3_clk)
    );

    always @(posedge sum_3_clk) begin
        sum_3 <= sum_2;
    end

    // ------------------------------------------------------------------------
    // Histogram memory
    // ------------------------------------------------------------------------

    // The curve build owns both ports while curve_busy is high. Pixels never
    // reach the histogram then, because the frame barrier holds them.
    assign ram_ren = curve_busy ? hist_ren : valid_1;
    assign ram_raddr = curve_busy ? hist_raddr : bin_1;
    assign ram_wen = curve_busy ? hist_wen : sum_1_valid;
    assign ram_waddr = curve_busy ? hist_waddr : sum_1_bin;
    assign ram_wdata = sum_1 & {64{~curve_busy}};

    tmo_sram_hist u_hist (
        .clk   (clk),
        .ren   (ram_ren),
        .raddr (ram_raddr),
        .rdata (hist_rdata),
        .wen   (ram_wen),
        .waddr (ram_waddr),
        .wdata (ram_wdata)
    );

endmodule
