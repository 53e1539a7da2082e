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

    wire [3*GROUPS-1:0]     digits;
    wire [(GROUPS+1)*W-1:0] rows;

    // Operand b is recoded, so the encoders stay still while b holds
    tmo_booth_encode #(
        .WB (WB)
    ) u_encode (
        .b      (b),
        .digits (digits)
    );

    tmo_booth_rows #(
        .WA (WA),
        .WB (WB)
    ) u_rows (
        .a      (a),
        .digits (digits),
        .rows   (rows)
    );

    // Carry-save tree
    tmo_csa_tree #(
        .WIDTH (W),
        .ROWS  (GROUPS + 1)
    ) u_tree (
        .rows    (rows),
        .reduced ({carry, sum})
    );

endmodule
