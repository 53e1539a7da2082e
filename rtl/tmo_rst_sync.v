// ============================================================================
// tmo_rst_sync.v
// Reset synchronizer, asynchronous assertion
// ============================================================================

module tmo_rst_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta   <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta   <= 1'b1;
            stable <= meta;
        end
    end

    // Scan bypass
    assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule
