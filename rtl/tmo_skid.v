// ============================================================================
// tmo_skid.v
// Input skid buffer with a registered ready
// ============================================================================

module tmo_skid #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             test_en,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              main_valid,
    output reg  [WIDTH-1:0] main_data,
    input  wire             main_take
);

    reg              spare_valid;
    reg  [WIDTH-1:0] spare_data;

    wire             accept;
    wire             main_free;
    wire [WIDTH-1:0] load_data;
    wire             spare_load;
    wire             spare_valid_next;
    wire             main_clk;
    wire             spare_clk;

    // Handshake state
    assign accept = in_valid & in_ready;
    assign main_free = ~main_valid | main_take;
    assign load_data = spare_valid ? spare_data : in_data;
    assign spare_load = accept & ~main_free;
    assign spare_valid_next = ~main_free & (spare_valid | accept);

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

    // Data registers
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
        main_data <= load_data;
    end

    always @(posedge spare_clk) begin
        spare_data <= in_data;
    end

endmodule
