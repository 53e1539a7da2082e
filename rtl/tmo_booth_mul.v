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
    tmo_csa_tree #(
        .WIDTH (W),
        .ROWS  (ROWS)
    ) u_tree (
        .rows  (partial),
        .sum   (sum),
        .carry (carry)
    );

endmodule
