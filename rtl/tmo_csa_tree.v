// ============================================================================
// tmo_csa_tree.v
// Carry-save reduction of many rows to a few
// ============================================================================

module tmo_csa_tree #(
    parameter WIDTH    = 16,
    parameter ROWS     = 3,
    parameter OUT_ROWS = 2
) (
    input  wire [ROWS*WIDTH-1:0]     rows,
    output wire [OUT_ROWS*WIDTH-1:0] reduced
);

    localparam LEVELS = level_count(ROWS, OUT_ROWS);

    // Rows left after each 3:2 level
    function integer level_rows;
        input integer count;
        input integer level;
        integer n;
        integer k;
        begin
            n = count;
            for (k = 0; k < level; k = k + 1) begin
                n = (n / 3) * 2 + n % 3;
            end
            level_rows = n;
        end
    endfunction

    function integer level_count;
        input integer count;
        input integer last;
        integer n;
        integer k;
        begin
            n = count;
            k = 0;
            while (n > last) begin
                n = (n / 3) * 2 + n % 3;
                k = k + 1;
            end
            level_count = k;
        end
    endfunction

    genvar level;
    genvar g;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam IN_ROWS   = level_rows(ROWS, level);
            localparam NEXT_ROWS = level_rows(ROWS, level + 1);
            localparam TRIPLES   = IN_ROWS / 3;

            wire [IN_ROWS*WIDTH-1:0]   rows_in;
            wire [NEXT_ROWS*WIDTH-1:0] rows_out;

            if (level == 0) begin : g_first
                assign rows_in = rows;
            end else begin : g_next
                assign rows_in = g_level[level-1].rows_out;
            end

            // Full adders
            for (g = 0; g < TRIPLES; g = g + 1) begin : g_csa
                wire [WIDTH-1:0] x;
                wire [WIDTH-1:0] y;
                wire [WIDTH-1:0] z;
                wire [WIDTH-2:0] majority;

                assign x = rows_in[(3 * g) * WIDTH +: WIDTH];
                assign y = rows_in[(3 * g + 1) * WIDTH +: WIDTH];
                assign z = rows_in[(3 * g + 2) * WIDTH +: WIDTH];

                assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);

                assign rows_out[(2 * g) * WIDTH +: WIDTH] = x ^ y ^ z;
                assign rows_out[(2 * g + 1) * WIDTH +: WIDTH] = {majority, 1'b0};
            end

            // Rows left over
            for (g = 3 * TRIPLES; g < IN_ROWS; g = g + 1) begin : g_pass
                assign rows_out[(g - TRIPLES) * WIDTH +: WIDTH] = rows_in[g * WIDTH +: WIDTH];
            end
        end

        // Redundant result
        if (LEVELS == 0) begin : g_direct
            assign reduced = rows;
        end else begin : g_tree
            assign reduced = g_level[LEVELS-1].rows_out;
        end
    endgenerate

endmodule
