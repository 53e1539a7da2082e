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
    output reg  [4:0]                rd_index,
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
    // Lane and pixel sequence
    // ------------------------------------------------------------------------

    reg  [NUM_LANES-1:0] lane;
    reg                  reading;
    reg                  index_last;
    reg  [1:0]           count;

    // The last-pixel flag has its own flip-flop, because the index itself
    // fans out to the read multiplexers of every lane.
    wire                 tile_done = reading & index_last;
    wire [4:0]           index_next = rd_index + {4'd0, reading};
    wire [NUM_LANES-1:0] lane_rotated = {lane[NUM_LANES-2:0], lane[NUM_LANES-1]};
    wire [NUM_LANES-1:0] lane_next = tile_done ? lane_rotated : lane;
    wire                 next_valid = |(lane_valid & lane_next);

    // A read is started only when the buffer holds a place for it even if no
    // pixel leaves, so the read decision never waits on the downstream ready.
    wire                 room = ({1'b0, count} + {2'b00, reading}) < 3'd3;
    wire                 read_next = next_valid & room;

    always @(posedge clk) begin
        if (!rst_n) begin
            lane         <= {{(NUM_LANES - 1){1'b0}}, 1'b1};
            reading      <= 1'b0;
            index_last   <= 1'b0;
            rd_index     <= 5'd0;
            lane_release <= {NUM_LANES{1'b0}};
        end else begin
            lane         <= lane_next;
            reading      <= read_next;
            rd_index     <= index_next;
            index_last   <= (index_next == 5'd31);
            lane_release <= tile_done ? lane : {NUM_LANES{1'b0}};
        end
    end

    // ------------------------------------------------------------------------
    // Lane select
    // ------------------------------------------------------------------------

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
            pick_y     = pick_y | (lane_y[10*k +: 10] & {10{lane[k]}});
            pick_cb    = pick_cb | (lane_cb[10*k +: 10] & {10{lane[k]}});
            pick_cr    = pick_cr | (lane_cr[10*k +: 10] & {10{lane[k]}});
            pick_first = pick_first | (lane_first[k] & lane[k]);
            pick_last  = pick_last | (lane_last[k] & lane[k]);
        end
    end

    wire       pick_sof = pick_first & (rd_index == 5'd0);
    wire       pick_eof = pick_last & (rd_index == 5'd31);
    wire [31:0] pick = {pick_eof, pick_sof, pick_cr, pick_cb, pick_y};

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    reg  [2:0]  write_slot;
    reg  [2:0]  read_slot;
    reg  [31:0] entry0;
    reg  [31:0] entry1;
    reg  [31:0] entry2;

    wire entry0_clk;
    wire entry1_clk;
    wire entry2_clk;

    tmo_clkgate u_entry0_gate (
        .clk     (clk),
        .en      (reading & write_slot[0] | ~rst_n),
        .test_en (test_en),
        .gclk    (entry0_clk)
    );

    tmo_clkgate u_entry1_gate (
        .clk     (clk),
        .en      (reading & write_slot[1] | ~rst_n),
        .test_en (test_en),
        .gclk    (entry1_clk)
    );

    tmo_clkgate u_entry2_gate (
        .clk     (clk),
        .en      (reading & write_slot[2] | ~rst_n),
        .test_en (test_en),
        .gclk    (entry2_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= pick;
    end

    always @(posedge entry1_clk) begin
        entry1 <= pick;
    end

    always @(posedge entry2_clk) begin
        entry2 <= pick;
    end

    wire       pop = out_valid & out_ready;
    wire [1:0] count_next = count + {1'b0, reading} - {1'b0, pop};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_slot <= 3'b001;
            read_slot  <= 3'b001;
            count      <= 2'd0;
            out_valid  <= 1'b0;
        end else begin
            if (reading) begin
                write_slot <= {write_slot[1:0], write_slot[2]};
            end
            if (pop) begin
                read_slot <= {read_slot[1:0], read_slot[2]};
            end
            count     <= count_next;
            out_valid <= (count_next != 2'd0);
        end
    end

    wire [31:0] head = (entry0 & {32{read_slot[0]}}) | (entry1 & {32{read_slot[1]}}) | (entry2 & {32{read_slot[2]}});

    assign out_y = head[9:0];
    assign out_cb = head[19:10];
    assign out_cr = head[29:20];
    assign out_sof = head[30];
    assign out_eof = head[31];

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= reading | (count != 2'd0);
        end
    end

endmodule
