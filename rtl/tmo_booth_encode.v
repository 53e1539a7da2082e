// ============================================================================
// tmo_booth_encode.v
// Radix-4 Booth recoding of a signed operand
// ============================================================================

module tmo_booth_encode #(
    parameter WB = 17
) (
    input  wire [WB-1:0]              b,
    output wire [3*((WB+1)/2)-1:0]    digits
);

    localparam GROUPS = (WB + 1) / 2;

    // Two bits per digit with a zero below bit 0
    wire [2*GROUPS:0] b_bits;

    generate
        if (WB % 2 == 1) begin : g_odd
            assign b_bits = {b[WB-1], b, 1'b0};
        end else begin : g_even
            assign b_bits = {b, 1'b0};
        end
    endgenerate

    // Each digit as {negative, double, single}, following "Booth Algorithm",
    // chapter 3
    genvar i;

    generate
        for (i = 0; i < GROUPS; i = i + 1) begin : g_digit
            wire [2:0] group;

            assign group = b_bits[2*i+2:2*i];

            assign digits[3*i] = group[1] ^ group[0];
            assign digits[3*i+1] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
            assign digits[3*i+2] = group[2];
        end
    endgenerate

endmodule
