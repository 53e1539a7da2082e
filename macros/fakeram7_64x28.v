// ============================================================================
// fakeram7_64x28.v
// Simulation model of the fakeram7_64x28 SRAM macro
// ============================================================================

module fakeram7_64x28 (
    input  wire           clk,
    input  wire           ce_in,
    input  wire           we_in,
    input  wire [5:0]     addr_in,
    input  wire [27:0]    wd_in,
    output reg  [27:0]    rd_out
);

    reg [27:0] memory [0:63];

    // Read data changes only on a read
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
        if (ce_in && !we_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
