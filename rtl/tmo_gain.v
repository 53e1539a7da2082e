// ============================================================================
// tmo_gain.v
// Tone curve lookup and per-component gain
// ============================================================================

module tmo_gain (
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

    input  wire           curve_busy,
    input  wire           curve_ce,
    input  wire           curve_we,
    input  wire [7:0]     curve_addr,
    input  wire [31:0]    curve_wdata,
    output wire [15:0]    curve_rgain,
    output reg            lookup_eof
);

    // ------------------------------------------------------------------------
    // Input skid buffer
    // ------------------------------------------------------------------------

    reg         main_valid;
    reg  [15:0] main_r;
    reg  [15:0] main_g;
    reg  [15:0] main_b;
    reg         main_sof;
    reg         main_eof;
    reg  [15:0] main_peak;
    reg         spare_valid;
    reg  [15:0] spare_r;
    reg  [15:0] spare_g;
    reg  [15:0] spare_b;
    reg         spare_sof;
    reg         spare_eof;

    wire        advance;
    wire        accept;
    wire        main_free;
    wire        main_load;
    wire        spare_load;
    wire        spare_valid_next;
    wire [15:0] load_r;
    wire [15:0] load_g;
    wire [15:0] load_b;
    wire [15:0] load_peak_rg;
    wire        main_clk;
    wire        spare_clk;

    // Every stage moves on when the output register is free
    assign advance = ~out_valid | out_ready;

    assign accept = in_valid & in_ready;
    assign main_free = ~main_valid | advance;
    assign main_load = main_free & (spare_valid | accept);
    assign spare_load = accept & ~main_free;
    assign spare_valid_next = ~main_free & (spare_valid | accept);

    always @(posedge clk) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            in_ready <= ~spare_valid_next;
            main_valid <= ~main_free | spare_valid | accept;
            spare_valid <= spare_valid_next;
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

    // Largest component, taken as the pixel enters so that the curve
    // address path starts at a register
    assign load_r = spare_valid ? spare_r : in_r;
    assign load_g = spare_valid ? spare_g : in_g;
    assign load_b = spare_valid ? spare_b : in_b;
    assign load_peak_rg = (load_r > load_g) ? load_r : load_g;

    always @(posedge main_clk) begin
        main_r <= load_r;
        main_g <= load_g;
        main_b <= load_b;
        main_sof <= spare_valid ? spare_sof : in_sof;
        main_eof <= spare_valid ? spare_eof : in_eof;
        main_peak <= (load_peak_rg > load_b) ? load_peak_rg : load_b;
    end

    always @(posedge spare_clk) begin
        spare_r <= in_r;
        spare_g <= in_g;
        spare_b <= in_b;
        spare_sof <= in_sof;
        spare_eof <= in_eof;
    end

    // ------------------------------------------------------------------------
    // Curve point and fraction
    // ------------------------------------------------------------------------

    reg  [3:0]  exponent;
    reg         valid_1;
    reg  [15:0] r_1;
    reg  [15:0] g_1;
    reg  [15:0] b_1;
    reg         sof_1;
    reg         eof_1;
    reg  [7:0]  point_1;
    reg  [3:0]  fraction_1;

    wire [23:0] peak_extended;
    wire [7:0]  position;
    wire [7:0]  point;
    wire        stage_1_clk;

    integer     bit_index;

    // Leading one
    always @(*) begin
        exponent = 4'd0;
        for (bit_index = 1; bit_index < 16; bit_index = bit_index + 1) begin
            if (main_peak[bit_index]) begin
                exponent = bit_index[3:0];
            end
        end
    end

    // Eight bits below the leading one
    assign peak_extended = {main_peak, 8'd0};
    assign position = peak_extended[exponent + 5'd7 -: 8];
    assign point = {exponent, position[7:4]};

    tmo_clkgate u_stage_1_gate (
        .clk     (clk),
        .en      ((advance & main_valid) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_1_clk)
    );

    always @(posedge stage_1_clk) begin
        r_1 <= main_r;
        g_1 <= main_g;
        b_1 <= main_b;
        sof_1 <= main_sof;
        eof_1 <= main_eof;
        point_1 <= point;
        fraction_1 <= position[3:0];
    end

    // ------------------------------------------------------------------------
    // Curve lookup
    // ------------------------------------------------------------------------

    // The memory reads the point of the pixel that stage 1 holds after each
    // edge, again on every edge of a stall, so its output always belongs to
    // stage 1 and is taken into stage 2 together with the pixel.

    reg         valid_2;
    reg  [15:0] r_2;
    reg  [15:0] g_2;
    reg  [15:0] b_2;
    reg         sof_2;
    reg  [3:0]  fraction_2;
    reg  [15:0] level_2;
    reg  [15:0] slope_2;

    wire        lookup_ce;
    wire [7:0]  lookup_addr;
    wire [31:0] curve_rdata;
    wire        ram_ce;
    wire        ram_we;
    wire [7:0]  ram_addr;
    wire        stage_2_clk;

    assign lookup_ce = advance ? main_valid : valid_1;
    assign lookup_addr = advance ? point : point_1;

    // The curve build owns the memory while curve_busy is high. No pixel is
    // in stage 1 then, because the frame barrier holds the next frame.
    assign ram_ce = curve_busy ? curve_ce : lookup_ce;
    assign ram_we = curve_busy & curve_we;
    assign ram_addr = curve_busy ? curve_addr : lookup_addr;

    tmo_sram_curve u_curve (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (curve_wdata),
        .rdata (curve_rdata)
    );

    tmo_clkgate u_stage_2_gate (
        .clk     (clk),
        .en      ((advance & valid_1) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_2_clk)
    );

    always @(posedge stage_2_clk) begin
        r_2 <= r_1;
        g_2 <= g_1;
        b_2 <= b_1;
        sof_2 <= sof_1;
        fraction_2 <= fraction_1;
        level_2 <= curve_rdata[31:16];
        slope_2 <= curve_rdata[15:0];
    end

    assign curve_rgain = curve_rdata[31:16];

    // ------------------------------------------------------------------------
    // Interpolated gain
    // ------------------------------------------------------------------------

    reg         valid_3;
    reg  [26:0] r_digits_3;
    reg  [26:0] g_digits_3;
    reg  [26:0] b_digits_3;
    reg         sof_3;
    reg  [15:0] gain_3;

    wire [26:0]        r_digits;
    wire [26:0]        g_digits;
    wire [26:0]        b_digits;
    wire signed [16:0] slope_term;
    wire [3:0]         slope_fraction_unused;
    wire signed [17:0] gain_raw;
    wire [15:0]        gain;
    wire               stage_3_clk;

    assign {slope_term, slope_fraction_unused} = $signed(slope_2) * $signed({1'b0, fraction_2}) + 21'sd8;
    assign gain_raw = $signed({2'b00, level_2}) + slope_term;

    assign gain = gain_raw[17] ? 16'd0 : (gain_raw[16] ? 16'hFFFF : gain_raw[15:0]);

    // Component digits
    // Each component is recoded here, a stage ahead of its multiplier, so the
    // encoders and the fanout of their digits stay off the product path.
    tmo_booth_encode #(
        .WB (17)
    ) u_encode_r (
        .b      ({1'b0, r_2}),
        .digits (r_digits)
    );

    tmo_booth_encode #(
        .WB (17)
    ) u_encode_g (
        .b      ({1'b0, g_2}),
        .digits (g_digits)
    );

    tmo_booth_encode #(
        .WB (17)
    ) u_encode_b (
        .b      ({1'b0, b_2}),
        .digits (b_digits)
    );

    tmo_clkgate u_stage_3_gate (
        .clk     (clk),
        .en      ((advance & valid_2) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_3_clk)
    );

    always @(posedge stage_3_clk) begin
        r_digits_3 <= r_digits;
        g_digits_3 <= g_digits;
        b_digits_3 <= b_digits;
        sof_3 <= sof_2;
        gain_3 <= gain;
    end

    // ------------------------------------------------------------------------
    // Component products
    // ------------------------------------------------------------------------

    // Stage 3 holds the multiplier inputs and stage 4 the redundant products.
    // Both hold while gated, so idle multipliers do not switch. Each component
    // is the Booth-recoded operand of its own multiplier, because recoding the
    // shared gain would load its digits with all three arrays.

    reg         valid_4;
    reg         sof_4;
    reg  [33:0] r_sum_4;
    reg  [33:0] r_carry_4;
    reg  [33:0] g_sum_4;
    reg  [33:0] g_carry_4;
    reg  [33:0] b_sum_4;
    reg  [33:0] b_carry_4;

    wire [339:0] r_rows;
    wire [339:0] g_rows;
    wire [339:0] b_rows;
    wire [33:0]  r_sum;
    wire [33:0]  r_carry;
    wire [33:0]  g_sum;
    wire [33:0]  g_carry;
    wire [33:0]  b_sum;
    wire [33:0]  b_carry;
    wire         stage_4_clk;

    // Partial products
    tmo_booth_rows #(
        .WA (17),
        .WB (17)
    ) u_rows_r (
        .a      ({1'b0, gain_3}),
        .digits (r_digits_3),
        .rows   (r_rows)
    );

    tmo_booth_rows #(
        .WA (17),
        .WB (17)
    ) u_rows_g (
        .a      ({1'b0, gain_3}),
        .digits (g_digits_3),
        .rows   (g_rows)
    );

    tmo_booth_rows #(
        .WA (17),
        .WB (17)
    ) u_rows_b (
        .a      ({1'b0, gain_3}),
        .digits (b_digits_3),
        .rows   (b_rows)
    );

    // Carry-save trees
    tmo_csa_tree #(
        .WIDTH (34),
        .ROWS  (10)
    ) u_tree_r (
        .rows    (r_rows),
        .reduced ({r_carry, r_sum})
    );

    tmo_csa_tree #(
        .WIDTH (34),
        .ROWS  (10)
    ) u_tree_g (
        .rows    (g_rows),
        .reduced ({g_carry, g_sum})
    );

    tmo_csa_tree #(
        .WIDTH (34),
        .ROWS  (10)
    ) u_tree_b (
        .rows    (b_rows),
        .reduced ({b_carry, b_sum})
    );

    tmo_clkgate u_stage_4_gate (
        .clk     (clk),
        .en      ((advance & valid_3) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_4_clk)
    );

    always @(posedge stage_4_clk) begin
        sof_4 <= sof_3;
        r_sum_4 <= r_sum;
        r_carry_4 <= r_carry;
        g_sum_4 <= g_sum;
        g_carry_4 <= g_carry;
        b_sum_4 <= b_sum;
        b_carry_4 <= b_carry;
    end

    // ------------------------------------------------------------------------
    // Rounded products
    // ------------------------------------------------------------------------

    // Bits 33:32 are dropped, because a product of two 16-bit factors is below
    // 2^32.

    reg         valid_5;
    reg         sof_5;
    reg  [21:0] r_scaled_5;
    reg  [21:0] g_scaled_5;
    reg  [21:0] b_scaled_5;

    wire [1:0]  r_top_unused;
    wire [21:0] r_scaled;
    wire [9:0]  r_fraction_unused;
    wire [1:0]  g_top_unused;
    wire [21:0] g_scaled;
    wire [9:0]  g_fraction_unused;
    wire [1:0]  b_top_unused;
    wire [21:0] b_scaled;
    wire [9:0]  b_fraction_unused;
    wire        stage_5_clk;

    assign {r_top_unused, r_scaled, r_fraction_unused} = r_sum_4 + r_carry_4 + 34'd512;
    assign {g_top_unused, g_scaled, g_fraction_unused} = g_sum_4 + g_carry_4 + 34'd512;
    assign {b_top_unused, b_scaled, b_fraction_unused} = b_sum_4 + b_carry_4 + 34'd512;

    tmo_clkgate u_stage_5_gate (
        .clk     (clk),
        .en      ((advance & valid_4) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_5_clk)
    );

    always @(posedge stage_5_clk) begin
        sof_5 <= sof_4;
        r_scaled_5 <= r_scaled;
        g_scaled_5 <= g_scaled;
        b_scaled_5 <= b_scaled;
    end

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------

    wire        out_clk;

    tmo_clkgate u_out_gate (
        .clk     (clk),
        .en      ((advance & valid_5) | ~rst_n),
        .test_en (test_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk) begin
        out_r <= (|r_scaled_5[21:16]) ? 16'hFFFF : r_scaled_5[15:0];
        out_g <= (|g_scaled_5[21:16]) ? 16'hFFFF : g_scaled_5[15:0];
        out_b <= (|b_scaled_5[21:16]) ? 16'hFFFF : b_scaled_5[15:0];
        out_sof <= sof_5;
    end

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
            out_valid <= 1'b0;
            lookup_eof <= 1'b0;
        end else begin
            lookup_eof <= advance & valid_1 & eof_1;
            if (advance) begin
                valid_1 <= main_valid;
                valid_2 <= valid_1;
                valid_3 <= valid_2;
                valid_4 <= valid_3;
                valid_5 <= valid_4;
                out_valid <= valid_5;
            end
        end
    end

endmodule
