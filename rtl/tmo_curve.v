// ============================================================================
// tmo_curve.v
// Tone curve build from the histogram between frames
// ============================================================================

module tmo_curve (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           test_en,

    input  wire           stats_eof,
    input  wire           lookup_eof,
    output reg            init_done,
    output reg            curve_busy,
    output reg            build_done,

    output reg            hist_ren,
    output reg  [6:0]     hist_raddr,
    output reg            hist_wen,
    output reg  [6:0]     hist_waddr,
    input  wire [63:0]    hist_rdata,

    output reg            curve_ce,
    output reg            curve_we,
    output reg  [7:0]     curve_addr,
    output reg  [31:0]    curve_wdata,
    input  wire [15:0]    curve_rgain
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------

    localparam [4:0] S_INIT      = 5'd0;
    localparam [4:0] S_IDLE      = 5'd1;
    localparam [4:0] S_TOTAL     = 5'd2;
    localparam [4:0] S_TOTAL_END = 5'd3;
    localparam [4:0] S_CLIP      = 5'd4;
    localparam [4:0] S_KEPT      = 5'd5;
    localparam [4:0] S_KEPT_END  = 5'd6;
    localparam [4:0] S_SPREAD    = 5'd7;
    localparam [4:0] S_SCALE     = 5'd8;
    localparam [4:0] S_READ      = 5'd9;
    localparam [4:0] S_READ_WAIT = 5'd10;
    localparam [4:0] S_READ_DATA = 5'd11;
    localparam [4:0] S_ADJUST    = 5'd12;
    localparam [4:0] S_SPAN      = 5'd13;
    localparam [4:0] S_TARGET    = 5'd14;
    localparam [4:0] S_TARGET_Q  = 5'd15;
    localparam [4:0] S_MEAN      = 5'd16;
    localparam [4:0] S_MEAN_Q    = 5'd17;
    localparam [4:0] S_NOMINAL   = 5'd18;
    localparam [4:0] S_ROUND     = 5'd19;
    localparam [4:0] S_GAIN      = 5'd20;
    localparam [4:0] S_GAIN_Q    = 5'd21;
    localparam [4:0] S_POINT     = 5'd22;
    localparam [4:0] S_OLD       = 5'd23;
    localparam [4:0] S_OLD_WAIT  = 5'd24;
    localparam [4:0] S_OLD_DATA  = 5'd25;
    localparam [4:0] S_BLEND     = 5'd26;
    localparam [4:0] S_LAST      = 5'd27;
    localparam [4:0] S_FINISH    = 5'd28;

    reg  [4:0]  state;
    reg  [7:0]  index;
    reg  [7:0]  point;
    reg         stats_seen;
    reg         lookup_seen;
    reg         read_pending;
    reg         read_valid;
    reg         square_pending;

    wire        divide_done;
    wire [15:0] quotient;
    wire        last_bin;
    wire        count_zero;

    // Bin values
    // Counts are 24 bits, but a frame holds at most 4096 x 4096 pixels, so the
    // total and every value derived from it fit in 25 bits.
    reg  [24:0] total;
    reg  [19:0] clip;
    reg  [24:0] kept_total;
    reg  [17:0] spread;
    reg  [24:0] denominator;
    reg  [24:0] below;
    reg  [23:0] count;
    reg  [39:0] luma_sum;
    reg  [19:0] adjusted;
    reg  [25:0] span;
    reg  [15:0] target;
    reg  [33:0] square_sum;
    reg  [33:0] square_carry;
    reg  [15:0] square;
    reg  [15:0] mean;
    reg  [15:0] bin_gain;
    reg  [15:0] previous_gain;
    reg  [15:0] candidate;
    reg  [15:0] old_gain;
    reg  [15:0] last_gain;

    assign last_bin = index[6:0] == 7'd127;
    assign count_zero = count == 24'd0;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    wire        control_clk;

    // Idle between frames until an end-of-frame report arrives
    tmo_clkgate u_control_gate (
        .clk     (clk),
        .en      (curve_busy | build_done | stats_eof | lookup_eof | (stats_seen & lookup_seen) | ~rst_n),
        .test_en (test_en),
        .gclk    (control_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n) begin
            state <= S_INIT;
            index <= 8'd0;
            point <= 8'd0;
            stats_seen <= 1'b0;
            lookup_seen <= 1'b0;
            init_done <= 1'b0;
            curve_busy <= 1'b1;
            build_done <= 1'b0;
            hist_ren <= 1'b0;
            hist_wen <= 1'b0;
            curve_ce <= 1'b0;
            curve_we <= 1'b0;
            read_pending <= 1'b0;
            read_valid <= 1'b0;
            square_pending <= 1'b0;
        end else begin
            hist_ren <= 1'b0;
            hist_wen <= 1'b0;
            curve_ce <= 1'b0;
            curve_we <= 1'b0;
            build_done <= 1'b0;
            read_pending <= hist_ren;
            read_valid <= read_pending;
            square_pending <= state == S_MEAN || state == S_NOMINAL;

            if (stats_eof) begin
                stats_seen <= 1'b1;
            end
            if (lookup_eof) begin
                lookup_seen <= 1'b1;
            end

            case (state)

                // Unity curve and empty bins
                S_INIT: begin
                    curve_ce <= 1'b1;
                    curve_we <= 1'b1;
                    hist_wen <= ~index[7];
                    index <= index + 8'd1;
                    if (index == 8'd255) begin
                        state <= S_FINISH;
                    end
                end

                // Wait for the last pixel at the histogram and at the lookup
                S_IDLE: begin
                    if (stats_seen && lookup_seen) begin
                        stats_seen <= 1'b0;
                        lookup_seen <= 1'b0;
                        curve_busy <= 1'b1;
                        index <= 8'd0;
                        state <= S_TOTAL;
                    end
                end

                // First pass, total count
                S_TOTAL: begin
                    hist_ren <= 1'b1;
                    index <= index + 8'd1;
                    if (last_bin) begin
                        state <= S_TOTAL_END;
                    end
                end

                S_TOTAL_END: begin
                    if (!hist_ren && !read_pending && !read_valid) begin
                        state <= S_CLIP;
                    end
                end

                S_CLIP: begin
                    index <= 8'd0;
                    state <= S_KEPT;
                end

                // Second pass, clipped total
                S_KEPT: begin
                    hist_ren <= 1'b1;
                    index <= index + 8'd1;
                    if (last_bin) begin
                        state <= S_KEPT_END;
                    end
                end

                S_KEPT_END: begin
                    if (!hist_ren && !read_pending && !read_valid) begin
                        state <= S_SPREAD;
                    end
                end

                S_SPREAD: begin
                    state <= S_SCALE;
                end

                S_SCALE: begin
                    index <= 8'd0;
                    state <= S_READ;
                end

                // Third pass, one bin at a time, cleared behind the read
                S_READ: begin
                    hist_ren <= 1'b1;
                    state <= S_READ_WAIT;
                end

                S_READ_WAIT: begin
                    state <= S_READ_DATA;
                end

                S_READ_DATA: begin
                    hist_wen <= 1'b1;
                    state <= S_ADJUST;
                end

                S_ADJUST: begin
                    state <= S_SPAN;
                end

                S_SPAN: begin
                    state <= S_TARGET;
                end

                // Equalized target
                S_TARGET: begin
                    state <= S_TARGET_Q;
                end

                S_TARGET_Q: begin
                    if (divide_done) begin
                        state <= count_zero ? S_NOMINAL : S_MEAN;
                    end
                end

                // Mean luminance
                S_MEAN: begin
                    state <= S_MEAN_Q;
                end

                S_MEAN_Q: begin
                    if (divide_done) begin
                        state <= S_GAIN;
                    end
                end

                S_NOMINAL: begin
                    state <= S_ROUND;
                end

                S_ROUND: begin
                    state <= S_GAIN;
                end

                // Bin gain
                S_GAIN: begin
                    state <= S_GAIN_Q;
                end

                S_GAIN_Q: begin
                    if (divide_done) begin
                        state <= S_POINT;
                    end
                end

                // Candidate points, blended with the old curve
                S_POINT: begin
                    point <= (index[6:0] == 7'd0) ? 8'd0 : {index[6:0], 1'b0} - 8'd1;
                    state <= S_OLD;
                end

                S_OLD: begin
                    curve_ce <= 1'b1;
                    state <= S_OLD_WAIT;
                end

                S_OLD_WAIT: begin
                    state <= S_OLD_DATA;
                end

                S_OLD_DATA: begin
                    state <= S_BLEND;
                end

                S_BLEND: begin
                    curve_ce <= point != 8'd0;
                    curve_we <= point != 8'd0;
                    if (point == 8'd255) begin
                        state <= S_LAST;
                    end else if (point[0]) begin
                        point <= point + 8'd1;
                        state <= S_OLD;
                    end else if (point == 8'd254) begin
                        point <= 8'd255;
                        state <= S_OLD;
                    end else begin
                        index <= index + 8'd1;
                        state <= S_READ;
                    end
                end

                S_LAST: begin
                    curve_ce <= 1'b1;
                    curve_we <= 1'b1;
                    state <= S_FINISH;
                end

                // Last write lands in this cycle
                S_FINISH: begin
                    init_done <= 1'b1;
                    curve_busy <= 1'b0;
                    build_done <= 1'b1;
                    state <= S_IDLE;
                end

                default: begin
                    state <= S_IDLE;
                end

            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Histogram passes
    // ------------------------------------------------------------------------

    wire        first_pass;
    wire        second_pass;
    wire [19:0] count_kept;
    wire [17:0] spread_next;
    wire [6:0]  spread_fraction_unused;
    wire        count_clk;
    wire        luma_sum_clk;
    wire        total_clk;
    wire        clip_clk;
    wire        kept_total_clk;
    wire        spread_clk;
    wire        denominator_clk;

    assign first_pass = state == S_TOTAL || state == S_TOTAL_END;
    assign second_pass = state == S_KEPT || state == S_KEPT_END;

    // Read data
    tmo_clkgate u_count_gate (
        .clk     (clk),
        .en      (read_pending | ~rst_n),
        .test_en (test_en),
        .gclk    (count_clk)
    );

    always @(posedge count_clk) begin
        count <= hist_rdata[23:0];
    end

    tmo_clkgate u_luma_sum_gate (
        .clk     (clk),
        .en      (state == S_READ_DATA || !rst_n),
        .test_en (test_en),
        .gclk    (luma_sum_clk)
    );

    always @(posedge luma_sum_clk) begin
        luma_sum <= hist_rdata[63:24];
    end

    // Total count
    tmo_clkgate u_total_gate (
        .clk     (clk),
        .en      ((state == S_TOTAL && index == 8'd0) || (first_pass && read_valid) || !rst_n),
        .test_en (test_en),
        .gclk    (total_clk)
    );

    // Cleared in the first cycle of the pass, before any read data arrives
    always @(posedge total_clk) begin
        if (read_valid) begin
            total <= total + {1'b0, count};
        end else begin
            total <= 25'd0;
        end
    end

    // Clip level
    tmo_clkgate u_clip_gate (
        .clk     (clk),
        .en      (state == S_CLIP || !rst_n),
        .test_en (test_en),
        .gclk    (clip_clk)
    );

    always @(posedge clip_clk) begin
        clip <= total[24:5] + 20'd1;
    end

    // Clipped total
    assign count_kept = (count > {4'd0, clip}) ? clip : count[19:0];

    tmo_clkgate u_kept_total_gate (
        .clk     (clk),
        .en      (state == S_CLIP || (second_pass && read_valid) || !rst_n),
        .test_en (test_en),
        .gclk    (kept_total_clk)
    );

    always @(posedge kept_total_clk) begin
        if (state == S_CLIP) begin
            kept_total <= 25'd0;
        end else begin
            kept_total <= kept_total + {5'd0, count_kept};
        end
    end

    // Redistribution
    assign {spread_next, spread_fraction_unused} = total - kept_total;

    tmo_clkgate u_spread_gate (
        .clk     (clk),
        .en      (state == S_SPREAD || !rst_n),
        .test_en (test_en),
        .gclk    (spread_clk)
    );

    always @(posedge spread_clk) begin
        spread <= spread_next;
    end

    tmo_clkgate u_denominator_gate (
        .clk     (clk),
        .en      (state == S_SCALE || !rst_n),
        .test_en (test_en),
        .gclk    (denominator_clk)
    );

    always @(posedge denominator_clk) begin
        denominator <= kept_total + {spread, 7'd0};
    end

    // ------------------------------------------------------------------------
    // Bin gain
    // ------------------------------------------------------------------------

    wire        divide_start;
    reg  [41:0] dividend;
    reg  [25:0] divisor;
    wire [33:0] square_product_sum;
    wire [33:0] square_product_carry;
    wire [1:0]  square_wrap_unused;
    wire [15:0] square_next;
    wire [15:0] square_fraction_unused;
    wire [15:0] nominal;
    wire [2:0]  nominal_fraction_unused;
    wire        adjusted_clk;
    wire        below_clk;
    wire        span_clk;
    wire        target_clk;
    wire        product_clk;
    wire        square_clk;
    wire        mean_clk;
    wire        bin_gain_clk;

    // Redistributed count
    tmo_clkgate u_adjusted_gate (
        .clk     (clk),
        .en      (state == S_ADJUST || !rst_n),
        .test_en (test_en),
        .gclk    (adjusted_clk)
    );

    always @(posedge adjusted_clk) begin
        adjusted <= count_kept + {2'd0, spread};
    end

    // Count below the bin
    tmo_clkgate u_below_gate (
        .clk     (clk),
        .en      (state == S_SCALE || state == S_GAIN || !rst_n),
        .test_en (test_en),
        .gclk    (below_clk)
    );

    always @(posedge below_clk) begin
        if (state == S_SCALE) begin
            below <= 25'd0;
        end else begin
            below <= below + {5'd0, adjusted};
        end
    end

    tmo_clkgate u_span_gate (
        .clk     (clk),
        .en      (state == S_SPAN || !rst_n),
        .test_en (test_en),
        .gclk    (span_clk)
    );

    always @(posedge span_clk) begin
        span <= {below, 1'b0} + {6'd0, adjusted};
    end

    // Divider operands
    assign divide_start = state == S_TARGET || state == S_MEAN || state == S_GAIN;

    always @(*) begin
        case (state)
            S_TARGET: begin
                dividend = {span, 16'd0} + {17'd0, denominator};
                divisor = {denominator, 1'b0};
            end
            S_MEAN: begin
                dividend = {1'b0, luma_sum, 1'b0} + {18'd0, count};
                divisor = {1'b0, count, 1'b0};
            end
            default: begin
                dividend = {15'd0, square, 11'd0} + {26'd0, mean};
                divisor = {9'd0, mean, 1'b0};
            end
        endcase
    end

    tmo_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_en  (test_en),
        .start    (divide_start),
        .dividend (dividend),
        .divisor  (divisor),
        .done     (divide_done),
        .quotient (quotient)
    );

    // Equalized target, also the multiplier input
    tmo_clkgate u_target_gate (
        .clk     (clk),
        .en      ((state == S_TARGET_Q && divide_done) || !rst_n),
        .test_en (test_en),
        .gclk    (target_clk)
    );

    always @(posedge target_clk) begin
        target <= quotient;
    end

    // Squared target
    tmo_booth_mul #(
        .WA (17),
        .WB (17)
    ) u_square (
        .a     ({1'b0, target}),
        .b     ({1'b0, target}),
        .sum   (square_product_sum),
        .carry (square_product_carry)
    );

    tmo_clkgate u_product_gate (
        .clk     (clk),
        .en      (state == S_MEAN || state == S_NOMINAL || !rst_n),
        .test_en (test_en),
        .gclk    (product_clk)
    );

    always @(posedge product_clk) begin
        square_sum <= square_product_sum;
        square_carry <= square_product_carry;
    end

    assign {square_wrap_unused, square_next, square_fraction_unused} = square_sum + square_carry + 34'd32768;

    tmo_clkgate u_square_gate (
        .clk     (clk),
        .en      (square_pending | ~rst_n),
        .test_en (test_en),
        .gclk    (square_clk)
    );

    always @(posedge square_clk) begin
        square <= square_next;
    end

    // Mean luminance, nominal for an empty bin
    assign {nominal, nominal_fraction_unused} = {15'd0, 1'b1, index[2:0]} << index[6:3];

    tmo_clkgate u_mean_gate (
        .clk     (clk),
        .en      (state == S_NOMINAL || (state == S_MEAN_Q && divide_done) || !rst_n),
        .test_en (test_en),
        .gclk    (mean_clk)
    );

    always @(posedge mean_clk) begin
        if (state == S_NOMINAL) begin
            mean <= nominal;
        end else if (quotient == 16'd0) begin
            mean <= 16'd1;
        end else begin
            mean <= quotient;
        end
    end

    tmo_clkgate u_bin_gain_gate (
        .clk     (clk),
        .en      ((state == S_GAIN_Q && divide_done) || !rst_n),
        .test_en (test_en),
        .gclk    (bin_gain_clk)
    );

    always @(posedge bin_gain_clk) begin
        bin_gain <= quotient;
    end

    // ------------------------------------------------------------------------
    // Curve points
    // ------------------------------------------------------------------------

    wire        next_bin;
    wire [15:0] midpoint;
    wire        midpoint_fraction_unused;
    wire [14:0] step;
    wire [2:0]  step_fraction_unused;
    wire [15:0] blended;
    wire [16:0] slope_wide;
    wire [15:0] slope;
    wire        previous_gain_clk;
    wire        candidate_clk;
    wire        old_gain_clk;
    wire        last_gain_clk;

    assign next_bin = state == S_BLEND && !point[0] && point != 8'd254;

    tmo_clkgate u_previous_gain_gate (
        .clk     (clk),
        .en      (next_bin || !rst_n),
        .test_en (test_en),
        .gclk    (previous_gain_clk)
    );

    always @(posedge previous_gain_clk) begin
        previous_gain <= bin_gain;
    end

    // Candidate point
    assign {midpoint, midpoint_fraction_unused} = {1'b0, previous_gain} + {1'b0, bin_gain} + 17'd1;

    tmo_clkgate u_candidate_gate (
        .clk     (clk),
        .en      (state == S_POINT || state == S_BLEND || !rst_n),
        .test_en (test_en),
        .gclk    (candidate_clk)
    );

    always @(posedge candidate_clk) begin
        if (state == S_POINT && index[6:0] != 7'd0) begin
            candidate <= midpoint;
        end else begin
            candidate <= bin_gain;
        end
    end

    // Old point
    tmo_clkgate u_old_gain_gate (
        .clk     (clk),
        .en      (state == S_OLD_DATA || !rst_n),
        .test_en (test_en),
        .gclk    (old_gain_clk)
    );

    always @(posedge old_gain_clk) begin
        old_gain <= curve_rgain;
    end

    // One eighth blend
    // The blend lies between the old and the candidate point, so a 16-bit
    // sum with the signed step cannot wrap.
    assign {step, step_fraction_unused} = {2'b00, candidate} - {2'b00, old_gain} + 18'd4;
    assign blended = old_gain + {step[14], step};

    tmo_clkgate u_last_gain_gate (
        .clk     (clk),
        .en      (state == S_BLEND || !rst_n),
        .test_en (test_en),
        .gclk    (last_gain_clk)
    );

    always @(posedge last_gain_clk) begin
        last_gain <= blended;
    end

    // Slope from the point before
    assign slope_wide = {1'b0, blended} - {1'b0, last_gain};
    assign slope = (slope_wide[16] && !slope_wide[15]) ? 16'h8000
                 : (!slope_wide[16] && slope_wide[15]) ? 16'h7FFF
                 : slope_wide[15:0];

    // ------------------------------------------------------------------------
    // Memory addresses and write data
    // ------------------------------------------------------------------------

    wire        hist_raddr_clk;
    wire        hist_waddr_clk;
    wire        curve_port_clk;

    tmo_clkgate u_hist_raddr_gate (
        .clk     (clk),
        .en      (state == S_TOTAL || state == S_KEPT || state == S_READ || !rst_n),
        .test_en (test_en),
        .gclk    (hist_raddr_clk)
    );

    always @(posedge hist_raddr_clk) begin
        hist_raddr <= index[6:0];
    end

    tmo_clkgate u_hist_waddr_gate (
        .clk     (clk),
        .en      (state == S_INIT || state == S_READ_DATA || !rst_n),
        .test_en (test_en),
        .gclk    (hist_waddr_clk)
    );

    always @(posedge hist_waddr_clk) begin
        hist_waddr <= index[6:0];
    end

    tmo_clkgate u_curve_port_gate (
        .clk     (clk),
        .en      (state == S_INIT || state == S_OLD || state == S_BLEND || state == S_LAST || !rst_n),
        .test_en (test_en),
        .gclk    (curve_port_clk)
    );

    always @(posedge curve_port_clk) begin
        case (state)
            S_INIT: begin
                curve_addr <= index;
                curve_wdata <= {16'd1024, 16'd0};
            end
            S_OLD: begin
                curve_addr <= point;
            end
            S_BLEND: begin
                curve_addr <= point - 8'd1;
                curve_wdata <= {last_gain, slope};
            end
            default: begin
                curve_addr <= 8'd255;
                curve_wdata <= {last_gain, 16'd0};
            end
        endcase
    end

endmodule
