// ============================================================================
// tmo_sync2.v
// Two-flop level synchronizer
// ============================================================================

module tmo_sync2 #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg meta;
    reg stable;

    always @(posedge clk) begin
        if (!rst_n) begin
            meta   <= RESET_VALUE;
            stable <= RESET_VALUE;
        end else begin
            meta   <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
