// ============================================================================
// tmo_pq_interp.v
// PQ segment interpolation of one component
// ============================================================================

module tmo_pq_interp (
    input  wire [27:0] word,
    input  wire [3:0]  fraction,
    output wire [15:0] linear
);

    // base + ((slope * f + 2) >> 2) equals (4 * base + slope * f + 2) >> 2,
    // which fits 19 bits.
    localparam W = 19;

    wire [15:0]     base;
    wire [11:0]     slope;
    wire [6*W-1:0]  rows;
    wire [W-1:0]    sum;
    wire [W-1:0]    carry;
    wire [W-1:0]    total;

    assign base = word[27:12];
    assign slope = word[11:0];

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_product
            wire [W-1:0] partial;

            assign partial = {{(W - 12){1'b0}}, slope & {12{fraction[k]}}} << k;
            assign rows[k*W +: W] = partial;
        end
    endgenerate

    assign rows[4*W +: W] = {1'b0, base, 2'b00};
    assign rows[5*W +: W] = 19'd2;

    tmo_csa_tree #(
        .WIDTH (W),
        .ROWS  (6)
    ) u_tree (
        .rows    (rows),
        .reduced ({carry, sum})
    );

    assign total = sum + carry;

    // Saturate at 65535
    assign linear = total[W-1] ? 16'hFFFF : total[17:2];

endmodule
