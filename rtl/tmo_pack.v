// ============================================================================
// tmo_pack.v
// Pixel packing into the raster staging buffers
// ============================================================================

module tmo_pack (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           test_en,

    // Pixel stream
    input  wire           in_valid,
    output reg            in_ready,
    input  wire [9:0]     in_r,
    input  wire [9:0]     in_g,
    input  wire [9:0]     in_b,

    // Staging buffer writes
    input  wire [1:0]     stage_full,
    output reg            stage_we,
    output reg            stage_buffer,
    output reg  [7:0]     stage_addr,
    output wire [127:0]   stage_wdata,
    output reg            stage_commit
);

    // ------------------------------------------------------------------------
    // Segment position
    // ------------------------------------------------------------------------

    // Pixels arrive tile by tile, so pixel p of a segment sits in tile p[9:5],
    // line p[4:3] and column 8 * p[9:5] + p[2:0] of the 256-pixel strip.
    reg  [9:0] position;
    reg        buffer;

    wire       accept        = in_valid & in_ready;
    wire       segment_end   = accept & (position == 10'd1023);
    wire [9:0] position_next = position + {9'd0, accept};
    wire       buffer_next   = buffer ^ segment_end;

    // A segment starts only into a buffer that the writer has released
    wire       full_next     = buffer_next ? stage_full[1] : stage_full[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            position     <= 10'd0;
            buffer       <= 1'b0;
            in_ready     <= 1'b0;
            stage_we     <= 1'b0;
            stage_commit <= 1'b0;
        end else begin
            position     <= position_next;
            buffer       <= buffer_next;
            in_ready     <= (position_next != 10'd0) | ~full_next;
            stage_we     <= accept & (position[1:0] == 2'd3);
            stage_commit <= segment_end;
        end
    end

    // ------------------------------------------------------------------------
    // Word address
    // ------------------------------------------------------------------------

    wire address_clk;

    tmo_clkgate u_address_gate (
        .clk     (clk),
        .en      ((accept & (position[1:0] == 2'd3)) | ~rst_n),
        .test_en (test_en),
        .gclk    (address_clk)
    );

    always @(posedge address_clk) begin
        if (!rst_n) begin
            stage_buffer <= 1'b0;
            stage_addr   <= 8'd0;
        end else begin
            stage_buffer <= buffer;
            stage_addr   <= {position[4:3], position[9:5], position[2]};
        end
    end

    // ------------------------------------------------------------------------
    // Pixel slots
    // ------------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_slot
            reg  [29:0] pixel;
            wire        slot_clk;

            tmo_clkgate u_slot_gate (
                .clk     (clk),
                .en      ((accept & (position[1:0] == i)) | ~rst_n),
                .test_en (test_en),
                .gclk    (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (!rst_n) begin
                    pixel <= 30'd0;
                end else begin
                    pixel <= {in_b, in_g, in_r};
                end
            end

            assign stage_wdata[32 * i +: 32] = {2'b11, pixel};
        end
    endgenerate

endmodule
