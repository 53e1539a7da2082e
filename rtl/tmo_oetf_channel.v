// ============================================================================
// tmo_oetf_channel.v
// BT.1886 encoding of one component
// ============================================================================

module tmo_oetf_channel (
    input  wire        stage_1_clk,
    input  wire        stage_2_clk,
    input  wire        stage_3_clk,
    input  wire [15:0] value,
    output reg  [9:0]  code
);

    // ------------------------------------------------------------------------
    // Stage 1: segment and fraction
    // ------------------------------------------------------------------------

    wire [3:0]  zeros;
    wire [15:0] shift_8;
    wire [15:2] shift_4;
    wire [15:4] shift_2;
    wire [14:5] normal;
    wire [3:0]  exponent;

    reg         zero_1;
    reg  [5:0]  segment_1;
    reg  [7:0]  fraction_1;

    // Normalize so the leading one lands in bit 15, keeping the bits in use
    assign zeros[3] = ~|value[15:8];
    assign shift_8 = zeros[3] ? {value[7:0], 8'd0} : value;
    assign zeros[2] = ~|shift_8[15:12];
    assign shift_4 = zeros[2] ? {shift_8[11:0], 2'd0} : shift_8[15:2];
    assign zeros[1] = ~|shift_4[15:14];
    assign shift_2 = zeros[1] ? shift_4[13:2] : shift_4[15:4];
    assign zeros[0] = ~shift_2[15];
    assign normal = zeros[0] ? shift_2[13:4] : shift_2[14:5];

    assign exponent = ~zeros;

    always @(posedge stage_1_clk) begin
        zero_1 <= ~|value;
        segment_1 <= {exponent, normal[14:13]};
        fraction_1 <= normal[12:5];
    end

    // ------------------------------------------------------------------------
    // Stage 2: table lookup
    // ------------------------------------------------------------------------

    wire [11:0] base;
    wire [11:0] slope;

    reg  [11:0] base_2;
    reg  [11:0] slope_2;
    reg  [7:0]  fraction_2;

    tmo_oetf_rom u_rom (
        .segment (segment_1),
        .base    (base),
        .slope   (slope)
    );

    // A zero input gives an empty segment, which rounds to code 0
    always @(posedge stage_2_clk) begin
        base_2 <= zero_1 ? 12'd0 : base;
        slope_2 <= zero_1 ? 12'd0 : slope;
        fraction_2 <= fraction_1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: interpolate, round and clip
    // ------------------------------------------------------------------------

    // Both roundings fold into one: ((B * 256 + K * f + 128) >> 8 + 2) >> 2
    // equals (B * 256 + K * f + 640) >> 10.
    localparam W = 21;

    wire [10*W-1:0] rows;
    wire [W-1:0]    sum;
    wire [W-1:0]    carry;
    wire [W-1:0]    total;

    genvar k;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_product
            wire [W-1:0] partial;

            assign partial = {{(W - 12){1'b0}}, slope_2 & {12{fraction_2[k]}}} << k;
            assign rows[k*W +: W] = partial;
        end
    endgenerate

    assign rows[8*W +: W] = {1'b0, base_2, 8'd0};
    assign rows[9*W +: W] = 21'd640;

    tmo_csa_tree #(
        .WIDTH (W),
        .ROWS  (10)
    ) u_tree (
        .rows    (rows),
        .reduced ({carry, sum})
    );

    assign total = sum + carry;

    always @(posedge stage_3_clk) begin
        code <= total[W-1] ? 10'd1023 : total[19:10];
    end

endmodule
