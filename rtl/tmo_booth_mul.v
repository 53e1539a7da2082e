// ============================================================================
// tmo_booth_mul.v
// Radix-4 Booth multiplier with carry-save outputs
// ============================================================================

module tmo_booth_mul #(
    parameter WA = 17,
    parameter WB = 17
) (
    input  wire [WA-1:0]    a,
    input  wire [WB-1:0]    b,
    output wire [WA+WB-1:0] sum,
    output wire [WA+WB-1:0] carry
);

    localparam W      = WA + WB;
    localparam GROUPS = (WB + 1) / 2;
    localparam ROWS   = GROUPS + 1;
    localparam LEVELS = level_count(ROWS);

    // Rows left after each 3:2 level
    function integer level_rows;
        input integer rows;
        input integer level;
        integer n;
        integer k;
        begin
            n = rows;
            for (k = 0; k < level; k = k + 1) begin
                n = (n / 3) * 2 + n % 3;
            end
            level_rows = n;
        end
    endfunction

    function integer level_count;
        input integer rows;
        integer n;
        integer k;
        begin
            n = rows;
            k = 0;
            while (n > 2) begin
                n = (n / 3) * 2 + n % 3;
                k = k + 1;
            end
            level_count = k;
        end
    endfunction

    // Field placed at a bit offset, cut to the product width
    function [W-1:0] place;
        input [WA+3:0] field;
        input integer shift;
        integer k;
        begin
            place = {W{1'b0}};
            for (k = 0; k < WA + 4; k = k + 1) begin
                if (k + shift < W) begin
                    place[k+shift] = field[k];
                end
            end
        end
    endfunction

    // Multiplier digits, two bits each with a zero below bit 0
    wire [2*GROUPS:0] b_digits;
    wire [WA:0]       a_single;
    wire [WA:0]       a_double;
    wire [GROUPS-1:0] neg;
    wire [ROWS*W-1:0] partial;

    // Operand b is recoded, so the encoders stay still while b holds
    generate
        if (WB % 2 == 1) begin : g_odd
            assign b_digits = {b[WB-1], b, 1'b0};
        end else begin : g_even
            assign b_digits = {b, 1'b0};
        end
    endgenerate

    assign a_single = {a[WA-1], a};
    assign a_double = {a, 1'b0};

    genvar i;
    genvar level;
    genvar g;

    // Partial products
    // Recoding and selection follow "Booth Algorithm", chapter 3. Each row keeps
    // only its inverted sign bit plus constant ones (row 0: ~s s s, others: 1 ~s),
    // which add up to 2^(WA+2*GROUPS) and so vanish modulo 2^W.
    generate
        for (i = 0; i < GROUPS; i = i + 1) begin : g_row
            wire [2:0]  digit;
            wire        one;
            wire        two;
            wire [WA:0] select;
            wire [WA:0] product;
            wire [WA+3:0] field;

            assign digit = b_digits[2*i+2:2*i];

            assign one = digit[1] ^ digit[0];
            assign two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
            assign neg[i] = digit[2];

            assign select = ({(WA + 1){one}} & a_single) | ({(WA + 1){two}} & a_double);
            assign product = select ^ {(WA + 1){neg[i]}};

            if (i == 0) begin : g_first
                assign field = {1'b0, ~product[WA], product[WA], product};
                assign partial[i*W +: W] = place(field, 0);
            end else begin : g_other
                assign field = {1'b1, ~product[WA], product[WA-1:0], 1'b0, neg[i-1]};
                assign partial[i*W +: W] = place(field, 2 * i - 2);
            end
        end
    endgenerate

    // Last negation bit
    assign partial[GROUPS*W +: W] = {{(W - 1){1'b0}}, neg[GROUPS-1]} << (2 * GROUPS - 2);

    // Carry-save tree
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam IN_ROWS  = level_rows(ROWS, level);
            localparam OUT_ROWS = level_rows(ROWS, level + 1);
            localparam TRIPLES  = IN_ROWS / 3;

            wire [IN_ROWS*W-1:0]  rows_in;
            wire [OUT_ROWS*W-1:0] rows_out;

            if (level == 0) begin : g_first
                assign rows_in = partial;
            end else begin : g_next
                assign rows_in = g_level[level-1].rows_out;
            end

            for (g = 0; g < TRIPLES; g = g + 1) begin : g_csa
                wire [W-1:0] x;
                wire [W-1:0] y;
                wire [W-1:0] z;
                wire [W-2:0] majority;

                assign x = rows_in[(3 * g) * W +: W];
                assign y = rows_in[(3 * g + 1) * W +: W];
                assign z = rows_in[(3 * g + 2) * W +: W];

                assign majority = (x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]);

                assign rows_out[(2 * g) * W +: W] = x ^ y ^ z;
                assign rows_out[(2 * g + 1) * W +: W] = {majority, 1'b0};
            end

            for (g = 3 * TRIPLES; g < IN_ROWS; g = g + 1) begin : g_pass
                assign rows_out[(g - TRIPLES) * W +: W] = rows_in[g * W +: W];
            end
        end

        // Redundant result
        if (LEVELS == 0) begin : g_direct
            assign sum = partial[0 +: W];
            assign carry = partial[W +: W];
        end else begin : g_tree
            assign sum = g_level[LEVELS-1].rows_out[0 +: W];
            assign carry = g_level[LEVELS-1].rows_out[W +: W];
        end
    endgenerate

endmodule
