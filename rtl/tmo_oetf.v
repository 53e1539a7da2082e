// ============================================================================
// tmo_oetf.v
// BT.1886 encoding by interpolated segment table
// ============================================================================

module tmo_oetf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_en,

    input  wire        in_valid,
    output wire        in_ready,
    input  wire [15:0] in_r,
    input  wire [15:0] in_g,
    input  wire [15:0] in_b,

    output reg         out_valid,
    input  wire        out_ready,
    output wire [9:0]  out_r,
    output wire [9:0]  out_g,
    output wire [9:0]  out_b
);

    wire        advance;

    // ------------------------------------------------------------------------
    // Input skid buffer
    // ------------------------------------------------------------------------

    wire        main_valid;
    wire [47:0] main_data;

    tmo_skid #(
        .WIDTH (48)
    ) u_skid (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_en    (test_en),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    ({in_b, in_g, in_r}),
        .main_valid (main_valid),
        .main_data  (main_data),
        .main_take  (advance)
    );

    // Every stage moves on when the output register is free
    assign advance = ~out_valid | out_ready;

    // ------------------------------------------------------------------------
    // Stage valids and gates
    // ------------------------------------------------------------------------

    reg         valid_1;
    reg         valid_2;
    wire        stage_1_clk;
    wire        stage_2_clk;
    wire        stage_3_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            out_valid <= 1'b0;
        end else if (advance) begin
            valid_1 <= main_valid;
            valid_2 <= valid_1;
            out_valid <= valid_2;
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

    tmo_clkgate u_stage_3_gate (
        .clk     (clk),
        .en      ((advance & valid_2) | ~rst_n),
        .test_en (test_en),
        .gclk    (stage_3_clk)
    );

    // ------------------------------------------------------------------------
    // Components
    // ------------------------------------------------------------------------

    tmo_oetf_channel u_red (
        .stage_1_clk (stage_1_clk),
        .stage_2_clk (stage_2_clk),
        .stage_3_clk (stage_3_clk),
        .value       (main_data[15:0]),
        .code        (out_r)
    );

    tmo_oetf_channel u_green (
        .stage_1_clk (stage_1_clk),
        .stage_2_clk (stage_2_clk),
        .stage_3_clk (stage_3_clk),
        .value       (main_data[31:16]),
        .code        (out_g)
    );

    tmo_oetf_channel u_blue (
        .stage_1_clk (stage_1_clk),
        .stage_2_clk (stage_2_clk),
        .stage_3_clk (stage_3_clk),
        .value       (main_data[47:32]),
        .code        (out_b)
    );

endmodule
