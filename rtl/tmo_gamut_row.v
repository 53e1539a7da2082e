// ============================================================================
// tmo_gamut_row.v
// One output row of the gamut matrix
// ============================================================================

module tmo_gamut_row (
    input  wire        stage_1_clk,
    input  wire        stage_2_clk,
    input  wire [15:0] red,
    input  wire [15:0] green,
    input  wire [15:0] blue,
    input  wire [71:0] digits,
    output reg  [15:0] value
);

    // Inputs enter as positive 18-bit numbers, so every product and the row
    // sum hold their sign within 34 bits.
    localparam W = 34;

    // ------------------------------------------------------------------------
    // Stage 1: partial products to four rows
    // ------------------------------------------------------------------------

    // The tree stops at four rows, which keeps this stage to five adder
    // levels after the selection. The last two levels are in stage 2.
    wire [9*W-1:0] red_rows;
    wire [9*W-1:0] green_rows;
    wire [9*W-1:0] blue_rows;
    wire [4*W-1:0] reduced;

    reg  [4*W-1:0] reduced_1;

    tmo_booth_rows #(
        .WA (18),
        .WB (16)
    ) u_red_rows (
        .a      ({2'b00, red}),
        .digits (digits[23:0]),
        .rows   (red_rows)
    );

    tmo_booth_rows #(
        .WA (18),
        .WB (16)
    ) u_green_rows (
        .a      ({2'b00, green}),
        .digits (digits[47:24]),
        .rows   (green_rows)
    );

    tmo_booth_rows #(
        .WA (18),
        .WB (16)
    ) u_blue_rows (
        .a      ({2'b00, blue}),
        .digits (digits[71:48]),
        .rows   (blue_rows)
    );

    // Rounding constant as the last row
    tmo_csa_tree #(
        .WIDTH    (W),
        .ROWS     (28),
        .OUT_ROWS (4)
    ) u_tree (
        .rows    ({34'd4096, blue_rows, green_rows, red_rows}),
        .reduced (reduced)
    );

    always @(posedge stage_1_clk) begin
        reduced_1 <= reduced;
    end

    // ------------------------------------------------------------------------
    // Stage 2: final add, scale and clip
    // ------------------------------------------------------------------------

    wire [W-1:0] sum;
    wire [W-1:0] carry;
    wire [W-1:0] total;

    tmo_csa_tree #(
        .WIDTH (W),
        .ROWS  (4)
    ) u_final_tree (
        .rows    (reduced_1),
        .reduced ({carry, sum})
    );

    assign total = sum + carry;

    always @(posedge stage_2_clk) begin
        if (total[W-1]) begin
            value <= 16'd0;
        end else if (|total[W-2:29]) begin
            value <= 16'hFFFF;
        end else begin
            value <= total[28:13];
        end
    end

endmodule
