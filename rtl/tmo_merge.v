// ============================================================================
// tmo_merge.v
// Decoded tiles back into stream order
// ============================================================================

module tmo_merge #(
    parameter NUM_LANES = 2
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_en,

    // Lane read ports
    input  wire [NUM_LANES-1:0]      lane_valid,
    input  wire [NUM_LANES-1:0]      lane_first,
    input  wire [NUM_LANES-1:0]      lane_last,
    input  wire [10*NUM_LANES-1:0]   lane_y,
    input  wire [10*NUM_LANES-1:0]   lane_cb,
    input  wire [10*NUM_LANES-1:0]   lane_cr,
    output wire [4:0]                rd_index,
    output reg  [NUM_LANES-1:0]      lane_release,

    // Pixel stream
    output reg                       out_valid,
    input  wire                      out_ready,
    output wire [9:0]                out_y,
    output wire [9:0]                out_cb,
    output wire [9:0]                out_cr,
    output wire                      out_sof,
    output wire                      out_eof,

    output reg                       busy
);

    // ------------------------------------------------------------------------
    // Index stage
    // ------------------------------------------------------------------------

    reg  [NUM_LANES-1:0] lane;
    reg  [4:0]           index;
    reg                  reading;
    reg                  index_last;
    reg                  data_valid;
    reg  [2:0]           count;

    // Each lane registers the next index into its own copy
    wire                 tile_done = reading & index_last;
    wire [4:0]           index_next = index + {4'd0, reading};

    assign rd_index = index_next;
    wire [NUM_LANES-1:0] lane_rotated = {lane[NUM_LANES-2:0], lane[NUM_LANES-1]};
    wire [NUM_LANES-1:0] lane_next = tile_done ? lane_rotated : lane;
    wire                 next_valid = |(lane_valid & lane_next);

    // A read is started only when the buffer holds a place for it even if no
    // pixel leaves, so the read decision never waits on the downstream ready.
    wire                 room = ({1'b0, count} + {3'd0, reading} + {3'd0, data_valid}) < 4'd4;
    wire                 read_next = next_valid & room;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane         <= {{(NUM_LANES - 1){1'b0}}, 1'b1};
            reading      <= 1'b0;
            index_last   <= 1'b0;
            index        <= 5'd0;
            lane_release <= {NUM_LANES{1'b0}};
        end else begin
            lane         <= lane_next;
            reading      <= read_next;
            index        <= index_next;
            index_last   <= (index_next == 5'd31);
            lane_release <= tile_done ? lane : {NUM_LANES{1'b0}};
        end
    end

    // ------------------------------------------------------------------------
    // Data stage
    // ------------------------------------------------------------------------

    reg  [NUM_LANES-1:0] data_lane;
    reg                  data_first_pixel;
    reg                  data_last_pixel;

    wire data_clk;

    tmo_clkgate u_data_gate (
        .clk     (clk),
        .en      (reading | ~rst_n),
        .test_en (test_en),
        .gclk    (data_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= reading;
        end
    end

    always @(posedge data_clk) begin
        data_lane        <= lane;
        data_first_pixel <= (index == 5'd0);
        data_last_pixel  <= index_last;
    end

    reg  [9:0] pick_y;
    reg  [9:0] pick_cb;
    reg  [9:0] pick_cr;
    reg        pick_first;
    reg        pick_last;

    integer k;

    always @(*) begin
        pick_y     = 10'd0;
        pick_cb    = 10'd0;
        pick_cr    = 10'd0;
        pick_first = 1'b0;
        pick_last  = 1'b0;
        for (k = 0; k < NUM_LANES; k = k + 1) begin
            pick_y     = pick_y | (lane_y[10*k +: 10] & {10{data_lane[k]}});
            pick_cb    = pick_cb | (lane_cb[10*k +: 10] & {10{data_lane[k]}});
            pick_cr    = pick_cr | (lane_cr[10*k +: 10] & {10{data_lane[k]}});
            pick_first = pick_first | (lane_first[k] & data_lane[k]);
            pick_last  = pick_last | (lane_last[k] & data_lane[k]);
        end
    end

    wire [31:0] pick = {pick_last & data_last_pixel, pick_first & data_first_pixel, pick_cr, pick_cb, pick_y};

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    reg  [3:0]   write_slot;
    reg  [3:0]   read_slot;
    wire [127:0] entries;

    genvar e;

    generate
        for (e = 0; e < 4; e = e + 1) begin : gen_entry
            wire       entry_clk;
            reg [31:0] entry;

            tmo_clkgate u_entry_gate (
                .clk     (clk),
                .en      (data_valid & write_slot[e] | ~rst_n),
                .test_en (test_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= pick;
            end

            assign entries[32*e +: 32] = entry & {32{read_slot[e]}};
        end
    endgenerate

    wire       pop = out_valid & out_ready;
    wire [2:0] count_next = count + {2'd0, data_valid} - {2'd0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 4'b0001;
            read_slot  <= 4'b0001;
            count      <= 3'd0;
            out_valid  <= 1'b0;
        end else begin
            if (data_valid) begin
                write_slot <= {write_slot[2:0], write_slot[3]};
            end
            if (pop) begin
                read_slot <= {read_slot[2:0], read_slot[3]};
            end
            count     <= count_next;
            out_valid <= (count_next != 3'd0);
        end
    end

    wire [31:0] head = entries[31:0] | entries[63:32] | entries[95:64] | entries[127:96];

    assign out_y = head[9:0];
    assign out_cb = head[19:10];
    assign out_cr = head[29:20];
    assign out_sof = head[30];
    assign out_eof = head[31];

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= reading | data_valid | (count != 3'd0);
        end
    end

endmodule
