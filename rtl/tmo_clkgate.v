// ============================================================================
// tmo_clkgate.v
// Clock gate wrapper around the kit ICG cell
// ============================================================================

module tmo_clkgate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    ICGx2_ASAP7_75t_R u_icg (
        .GCLK (gclk),
        .ENA  (en),
        .SE   (test_en),
        .CLK  (clk)
    );

endmodule
