// ============================================================================
// tmo_booth_rows.v
// Radix-4 Booth partial-product rows
// ============================================================================

module tmo_booth_rows #(
    parameter WA = 17,
    parameter WB = 17
) (
    input  wire [WA-1:0]                          a,
    input  wire [3*((WB+1)/2)-1:0]                digits,
    output wire [((WB+1)/2+1)*(WA+WB)-1:0]        rows
);

    localparam W      = WA + WB;
    localparam GROUPS = (WB + 1) / 2;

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

    wire [WA:0]       a_single;
    wire [WA:0]       a_double;
    wire [GROUPS-1:0] neg;

    assign a_single = {a[WA-1], a};
    assign a_double = {a, 1'b0};

    // Partial products
    // Each row keeps only its inverted sign bit plus constant ones (row 0:
    // ~s s s, others: 1 ~s), which add up to 2^(WA+2*GROUPS) and so vanish
    // modulo 2^W. The negation bit of a row sits in the gap below the next.
    genvar i;

    generate
        for (i = 0; i < GROUPS; i = i + 1) begin : g_row
            wire          single;
            wire          double;
            wire [WA:0]   select;
            wire [WA:0]   product;
            wire [WA+3:0] field;

            assign single = digits[3*i];
            assign double = digits[3*i+1];
            assign neg[i] = digits[3*i+2];

            assign select = ({(WA + 1){single}} & a_single) | ({(WA + 1){double}} & a_double);
            assign product = select ^ {(WA + 1){neg[i]}};

            if (i == 0) begin : g_first
                assign field = {1'b0, ~product[WA], product[WA], product};
                assign rows[i*W +: W] = place(field, 0);
            end else begin : g_other
                assign field = {1'b1, ~product[WA], product[WA-1:0], 1'b0, neg[i-1]};
                assign rows[i*W +: W] = place(field, 2 * i - 2);
            end
        end
    endgenerate

    // Last negation bit
    assign rows[GROUPS*W +: W] = {{(W - 1){1'b0}}, neg[GROUPS-1]} << (2 * GROUPS - 2);

endmodule
