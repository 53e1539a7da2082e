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
    input  wire [47:0] coefficient,
    output reg  [15:0] value
);

    // Inputs enter the multipliers as positive 18-bit numbers, so every
    // product and the row sum hold their sign within 34 bits.
    localparam W = 34;

    // ------------------------------------------------------------------------
    // Stage 1: products and row sum in carry-save form
    // ------------------------------------------------------------------------

    wire [W-1:0]   red_sum;
    wire [W-1:0]   red_carry;
    wire [W-1:0]   green_sum;
    wire [W-1:0]   green_carry;
    wire [W-1:0]   blue_sum;
    wire [W-1:0]   blue_carry;
    wire [W-1:0]   row_sum;
    wire [W-1:0]   row_carry;

    reg  [W-1:0]   row_sum_1;
    reg  [W-1:0]   row_carry_1;

    // The coefficient is the recoded operand, so the encoders change only
    // when a new matrix is loaded.
    tmo_booth_mul #(
        .WA (18),
        .WB (16)
    ) u_red_mul (
        .a     ({2'b00, red}),
        .b     (coefficient[15:0]),
        .sum   (red_sum),
        .carry (red_carry)
    );

    tmo_booth_mul #(
        .WA (18),
        .WB (16)
    ) u_green_mul (
        .a     ({2'b00, green}),
        .b     (coefficient[31:16]),
        .sum   (green_sum),
        .carry (green_carry)
    );

    tmo_booth_mul #(
        .WA (18),
        .WB (16)
    ) u_blue_mul (
        .a     ({2'b00, blue}),
        .b     (coefficient[47:32]),
        .sum   (blue_sum),
        .carry (blue_carry)
    );

    tmo_csa_tree #(
        .WIDTH (W),
        .ROWS  (6)
    ) u_tree (
        .rows  ({blue_carry, blue_sum, green_carry, green_sum, red_carry, red_sum}),
        .sum   (row_sum),
        .carry (row_carry)
    );

    always @(posedge stage_1_clk) begin
        row_sum_1 <= row_sum;
        row_carry_1 <= row_carry;
    end

    // ------------------------------------------------------------------------
    // Stage 2: final add, round and clip
    // ------------------------------------------------------------------------

    wire [W-1:0] total;

    assign total = row_sum_1 + row_carry_1 + 34'd4096;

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
