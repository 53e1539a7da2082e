// ============================================================================
// tmo_rst_sync.v
// Reset synchronizer, with or without asynchronous assertion
// ============================================================================

module tmo_rst_sync #(
    parameter ASYNC_ASSERT = 1
) (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg meta;
    reg stable;

    // Port gating copies assert at once, so that no handshake completes in the
    // cycle in which the reset asserts. Domain copies feed synchronous resets
    // and clock-gate enables, so they change only on clock edges.
    generate
        if (ASYNC_ASSERT) begin : g_async
            always @(posedge clk or negedge rst_in_n) begin
                if (!rst_in_n) begin
                    meta   <= 1'b0;
                    stable <= 1'b0;
                end else begin
                    meta   <= 1'b1;
                    stable <= meta;
                end
            end
        end else begin : g_sync
            always @(posedge clk) begin
                meta   <= rst_in_n;
                stable <= meta;
            end
        end
    endgenerate

    // Scan bypass
    assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule
