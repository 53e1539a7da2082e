// ============================================================================
// tmo_gamut.v
// Programmable 3x3 gamut matrix
// ============================================================================

module tmo_gamut (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_en,

    input  wire         in_valid,
    output reg          in_ready,
    input  wire [15:0]  in_r,
    input  wire [15:0]  in_g,
    input  wire [15:0]  in_b,
    input  wire         in_sof,

    output reg          out_valid,
    input  wire         out_ready,
    output wire [15:0]  out_r,
    output wire [15:0]  out_g,
    output wire [15:0]  out_b,

    input  wire [143:0] mtx_shadow,
    input  wire         mtx_pending,
    output reg          mtx_loaded
);

    // BT.2020 to BT.709, K_ij at bits 16 * (3i + j)
    localparam [143:0] MATRIX_RESET = {
        16'd9164,  -16'sd824,  -16'sd149,
        -16'sd68,  16'd9281,   -16'sd1021,
        -16'sd596, -16'sd4814, 16'd13603
    };

    wire advance;

    // Every stage moves on when the output register is free
    assign advance = ~out_valid | out_ready;

    // ------------------------------------------------------------------------
    // Input skid buffer
    // ------------------------------------------------------------------------

    // The main register is also the multiplier input register, so the active
    // matrix changes at the edge that loads a first pixel into it.

    reg         main_valid;
    reg  [15:0] main_r;
    reg  [15:0] main_g;
    reg  [15:0] main_b;
    reg         spare_valid;
    reg  [15:0] spare_r;
    reg  [15:0] spare_g;
    reg  [15:0] spare_b;
    reg         spare_sof;

    wire        accept;
    wire        main_free;
    wire        main_load;
    wire        spare_load;
    wire        spare_valid_next;
    wire        load_sof;
    wire        main_clk;
    wire        spare_clk;

    assign accept = in_valid & in_ready;
    assign main_free = ~main_valid | advance;
    assign main_load = main_free & (spare_valid | accept);
    assign spare_load = accept & ~main_free;
    assign spare_valid_next = ~main_free & (spare_valid | accept);
    assign load_sof = spare_valid ? spare_sof : in_sof;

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

    // The main gate opens on in_valid rather than accept, which only differs
    // in the cycle after reset, when main_valid stays low anyway.
    tmo_clkgate u_main_gate (
        .clk     (clk),
        .en      ((main_free & (spare_valid | in_valid)) | ~rst_n),
        .test_en (test_en),
        .gclk    (main_clk)
    );

    tmo_clkgate u_spare_gate (
        .clk     (clk),
        .en      (spare_load | ~rst_n),
        .test_en (test_en),
        .gclk    (spare_clk)
    );

    always @(posedge main_clk) begin
        if (spare_valid) begin
            main_r <= spare_r;
            main_g <= spare_g;
            main_b <= spare_b;
        end else begin
            main_r <= in_r;
            main_g <= in_g;
            main_b <= in_b;
        end
    end

    always @(posedge spare_clk) begin
        spare_r <= in_r;
        spare_g <= in_g;
        spare_b <= in_b;
        spare_sof <= in_sof;
    end

    // ------------------------------------------------------------------------
    // Active matrix
    // ------------------------------------------------------------------------

    // The active set is held as Booth digits, so no recoding lies between its
    // registers and the partial products.
    reg  [215:0] digits;
    wire [215:0] shadow_digits;
    wire [215:0] reset_digits;
    wire         matrix_load;
    wire         matrix_clk;

    genvar k;

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_encode
            tmo_booth_encode #(
                .WB (16)
            ) u_shadow (
                .b      (mtx_shadow[16*k +: 16]),
                .digits (shadow_digits[24*k +: 24])
            );

            tmo_booth_encode #(
                .WB (16)
            ) u_reset (
                .b      (MATRIX_RESET[16*k +: 16]),
                .digits (reset_digits[24*k +: 24])
            );
        end
    endgenerate

    assign matrix_load = main_load & load_sof & mtx_pending;

    tmo_clkgate u_matrix_gate (
        .clk     (clk),
        .en      (mtx_pending | ~rst_n),
        .test_en (test_en),
        .gclk    (matrix_clk)
    );

    always @(posedge matrix_clk) begin
        if (!rst_n) begin
            digits <= reset_digits;
        end else if (matrix_load) begin
            digits <= shadow_digits;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mtx_loaded <= 1'b0;
        end else begin
            mtx_loaded <= matrix_load;
        end
    end

    // ------------------------------------------------------------------------
    // Stage valids and gates
    // ------------------------------------------------------------------------

    reg  valid_1;
    wire stage_1_clk;
    wire stage_2_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            out_valid <= 1'b0;
        end else if (advance) begin
            valid_1 <= main_valid;
            out_valid <= valid_1;
        end
    end

    tmo_clkgate u_stage_1_gate (
        .clk     (clk),
        .en      ((advance & main_valid) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_1_clk)
    );

    tmo_clkgate u_stage_2_gate (
        .clk     (clk),
        .en      ((advance & valid_1) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_2_clk)
    );

    // ------------------------------------------------------------------------
    // Output rows
    // ------------------------------------------------------------------------

    tmo_gamut_row u_row_0 (
        .stage_1_clk (stage_1_clk),
        .stage_2_clk (stage_2_clk),
        .red         (main_r),
        .green       (main_g),
        .blue        (main_b),
        .digits      (digits[71:0]),
        .value       (out_r)
    );

    tmo_gamut_row u_row_1 (
        .stage_1_clk (stage_1_clk),
        .stage_2_clk (stage_2_clk),
        .red         (main_r),
        .green       (main_g),
        .blue        (main_b),
        .digits      (digits[143:72]),
        .value       (out_g)
    );

    tmo_gamut_row u_row_2 (
        .stage_1_clk (stage_1_clk),
        .stage_2_clk (stage_2_clk),
        .red         (main_r),
        .green       (main_g),
        .blue        (main_b),
        .digits      (digits[215:144]),
        .value       (out_b)
    );

endmodule
