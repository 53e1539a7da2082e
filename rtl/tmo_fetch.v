// ============================================================================
// tmo_fetch.v
// Tile payload fetch and lane dispatch
// ============================================================================

module tmo_fetch #(
    parameter NUM_LANES = 2
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   test_en,

    // Tile headers in stream order
    input  wire                   hd_valid,
    output reg                    hd_ready,
    input  wire [31:0]            hd_header,
    input  wire [31:0]            hd_pay_base,
    input  wire                   hd_first,
    input  wire                   hd_last,

    // Payload read requests
    output reg                    pay_ar_valid,
    input  wire                   pay_ar_ready,
    output reg  [39:0]            pay_ar_addr,
    output reg  [1:0]             pay_ar_len,

    // Payload read data
    input  wire                   pay_beat_valid,
    input  wire [127:0]           beat_data,

    // Tiles to the lanes
    input  wire [NUM_LANES-1:0]   tile_ready,
    output reg  [NUM_LANES-1:0]   tile_load,
    output reg                    tile_end,
    output reg  [1:0]             tile_beat_index,
    output reg  [127:0]           tile_beat,
    output reg  [3:0]             tile_width_y,
    output reg  [3:0]             tile_width_cb,
    output reg  [3:0]             tile_width_cr,
    output reg                    tile_first,
    output reg                    tile_last,

    output reg                    busy
);

    // ------------------------------------------------------------------------
    // Header decode
    // ------------------------------------------------------------------------

    // Widths 11 to 15 are decoded as 10
    wire [3:0] in_width_y = (hd_header[3:0] > 4'd10) ? 4'd10 : hd_header[3:0];
    wire [3:0] in_width_cb = (hd_header[7:4] > 4'd10) ? 4'd10 : hd_header[7:4];
    wire [3:0] in_width_cr = (hd_header[11:8] > 4'd10) ? 4'd10 : hd_header[11:8];


    // ------------------------------------------------------------------------
    // Held header
    // ------------------------------------------------------------------------

    reg         held;
    reg         held_fresh;
    reg         held_second;
    reg  [12:0] address_low;
    reg  [12:0] address_middle;
    reg  [3:0]  held_width_y;
    reg  [3:0]  held_width_cb;
    reg  [3:0]  held_width_cr;
    reg  [1:0]  held_len;
    reg  [19:0] held_offset;
    reg  [31:0] held_pay_base;
    reg         held_first;
    reg         held_last;

    reg         issue;
    reg  [5:0]  free_slots;
    reg  [4:0]  queue_count;

    wire        take = hd_valid & hd_ready;
    wire        held_next = (held & ~issue) | take;

    wire held_clk;

    tmo_clkgate u_held_gate (
        .clk     (clk),
        .en      (take | ~rst_n),
        .test_en (test_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk) begin
        held_width_y  <= in_width_y;
        held_width_cb <= in_width_cb;
        held_width_cr <= in_width_cr;
        held_offset   <= hd_header[31:12];
        held_pay_base <= hd_pay_base;
        held_first    <= hd_first;
        held_last     <= hd_last;
    end

    // ------------------------------------------------------------------------
    // Space reservation and read request
    // ------------------------------------------------------------------------

    reg                  sending;
    reg  [5:0]           arrived;

    wire                 ar_valid_next = (pay_ar_valid & ~pay_ar_ready) | issue;
    wire [5:0]           issue_beats = issue ? ({4'd0, held_len} + 6'd1) : 6'd0;
    wire [5:0]           free_next = free_slots - issue_beats + {5'd0, sending};
    wire                 queue_pop;
    wire [4:0]           queue_count_next = queue_count + {4'd0, issue} - {4'd0, queue_pop};

    // The issue decision is registered, so that it can open the gates of the
    // request and queue registers directly. A header is issued no earlier
    // than the third cycle after it is taken, once its burst length and the
    // lower parts of its address are ready.
    wire issue_next = held & ~held_fresh & ~held_second & ~issue & ~ar_valid_next & ~queue_count[4] & (free_slots > {4'd0, held_len});

    always @(posedge clk) begin
        if (!rst_n) begin
            held         <= 1'b0;
            held_fresh   <= 1'b0;
            held_second  <= 1'b0;
            hd_ready     <= 1'b0;
            issue        <= 1'b0;
            pay_ar_valid <= 1'b0;
            free_slots   <= 6'd32;
            queue_count  <= 5'd0;
        end else begin
            held         <= held_next;
            held_fresh   <= take;
            held_second  <= held_fresh;
            hd_ready     <= ~held_next;
            issue        <= issue_next;
            pay_ar_valid <= ar_valid_next;
            free_slots   <= free_next;
            queue_count  <= queue_count_next;
        end
    end

    wire low_clk;
    wire middle_clk;

    tmo_clkgate u_low_gate (
        .clk     (clk),
        .en      (held_fresh | ~rst_n),
        .test_en (test_en),
        .gclk    (low_clk)
    );

    tmo_clkgate u_middle_gate (
        .clk     (clk),
        .en      (held_second | ~rst_n),
        .test_en (test_en),
        .gclk    (middle_clk)
    );

    // A payload of 30 + 31 * WY + 7 * (WCB + WCR) bits takes 2, 3 or 4 beats
    // from the smallest chroma width sum below, by luma width.
    reg  [4:0] two_beats;
    reg  [4:0] three_beats;
    reg  [4:0] four_beats;

    always @(*) begin
        case (held_width_y)
            4'd0 : begin
                two_beats   = 5'd15;
                three_beats = 5'd21;
                four_beats  = 5'd21;
            end
            4'd1 : begin
                two_beats   = 5'd10;
                three_beats = 5'd21;
                four_beats  = 5'd21;
            end
            4'd2 : begin
                two_beats   = 5'd6;
                three_beats = 5'd21;
                four_beats  = 5'd21;
            end
            4'd3 : begin
                two_beats   = 5'd1;
                three_beats = 5'd20;
                four_beats  = 5'd21;
            end
            4'd4 : begin
                two_beats   = 5'd0;
                three_beats = 5'd15;
                four_beats  = 5'd21;
            end
            4'd5 : begin
                two_beats   = 5'd0;
                three_beats = 5'd11;
                four_beats  = 5'd21;
            end
            4'd6 : begin
                two_beats   = 5'd0;
                three_beats = 5'd6;
                four_beats  = 5'd21;
            end
            4'd7 : begin
                two_beats   = 5'd0;
                three_beats = 5'd2;
                four_beats  = 5'd20;
            end
            4'd8 : begin
                two_beats   = 5'd0;
                three_beats = 5'd0;
                four_beats  = 5'd16;
            end
            4'd9 : begin
                two_beats   = 5'd0;
                three_beats = 5'd0;
                four_beats  = 5'd11;
            end
            4'd10: begin
                two_beats   = 5'd0;
                three_beats = 5'd0;
                four_beats  = 5'd7;
            end
            default: begin
                two_beats   = 5'd0;
                three_beats = 5'd0;
                four_beats  = 5'd7;
            end
        endcase
    end

    wire [4:0] chroma_width_sum = {1'b0, held_width_cb} + {1'b0, held_width_cr};
    wire       beats_over_one = (chroma_width_sum >= two_beats);
    wire       beats_over_two = (chroma_width_sum >= three_beats);
    wire       beats_over_three = (chroma_width_sum >= four_beats);
    wire [1:0] burst_len = {beats_over_two, beats_over_one ^ beats_over_two ^ beats_over_three};

    // Payload address bits 39:8 are PAY_BASE plus OFFSET[19:2], added in
    // three parts over three cycles.
    always @(posedge low_clk) begin
        address_low <= {1'b0, held_pay_base[11:0]} + {1'b0, held_offset[13:2]};
        held_len    <= burst_len;
    end

    always @(posedge middle_clk) begin
        address_middle <= {1'b0, held_pay_base[23:12]} + {7'd0, held_offset[19:14]} + {12'd0, address_low[12]};
    end

    wire [7:0] address_high = held_pay_base[31:24] + {7'd0, address_middle[12]};

    wire request_clk;

    tmo_clkgate u_request_gate (
        .clk     (clk),
        .en      (issue | ~rst_n),
        .test_en (test_en),
        .gclk    (request_clk)
    );

    always @(posedge request_clk) begin
        pay_ar_addr <= {address_high, address_middle[11:0], address_low[11:0], held_offset[1:0], 6'd0};
        pay_ar_len  <= held_len;
    end

    // ------------------------------------------------------------------------
    // Tile queue
    // ------------------------------------------------------------------------

    reg  [15:0]  queue_write;
    reg  [3:0]   queue_read;
    wire [255:0] queue_entries;

    wire [15:0] issue_entry = {held_last, held_first, held_len, held_width_cr, held_width_cb, held_width_y};

    genvar q;

    generate
        for (q = 0; q < 16; q = q + 1) begin : gen_queue
            wire entry_clk;

            tmo_clkgate u_entry_gate (
                .clk     (clk),
                .en      (issue & queue_write[q] | ~rst_n),
                .test_en (test_en),
                .gclk    (entry_clk)
            );

            reg [15:0] entry;

            always @(posedge entry_clk) begin
                entry <= issue_entry;
            end

            assign queue_entries[16*q +: 16] = entry;
        end
    endgenerate

    wire [15:0] head = queue_entries[16*queue_read +: 16];
    wire [3:0]  head_width_y = head[3:0];
    wire [3:0]  head_width_cb = head[7:4];
    wire [3:0]  head_width_cr = head[11:8];
    wire [1:0]  head_len = head[13:12];
    wire        head_first = head[14];
    wire        head_last = head[15];

    // ------------------------------------------------------------------------
    // Payload buffer
    // ------------------------------------------------------------------------

    reg  [31:0]   slot_write;
    reg  [4:0]    slot_read;
    wire [4095:0] slots;

    genvar s;

    generate
        for (s = 0; s < 32; s = s + 1) begin : gen_slot
            wire slot_clk;

            tmo_clkgate u_slot_gate (
                .clk     (clk),
                .en      (pay_beat_valid & slot_write[s] | ~rst_n),
                .test_en (test_en),
                .gclk    (slot_clk)
            );

            reg [127:0] beat;

            always @(posedge slot_clk) begin
                beat <= beat_data;
            end

            assign slots[128*s +: 128] = beat;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane dispatch
    // ------------------------------------------------------------------------

    reg  [NUM_LANES-1:0] lane;
    reg  [1:0]           beat_index;
    reg  [1:0]           send_len;

    wire send_last = sending & (beat_index == send_len);
    wire lane_free = |(tile_ready & lane);
    wire start = ~sending & (queue_count != 5'd0) & (arrived > {4'd0, head_len}) & lane_free;

    assign queue_pop = send_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 16'd1;
            queue_read  <= 4'd0;
            slot_write  <= 32'd1;
            slot_read   <= 5'd0;
            arrived     <= 6'd0;
            sending     <= 1'b0;
            beat_index  <= 2'd0;
            send_len    <= 2'd0;
            lane        <= {{(NUM_LANES - 1){1'b0}}, 1'b1};
            tile_load   <= {NUM_LANES{1'b0}};
            tile_end    <= 1'b0;
        end else begin
            if (issue) begin
                queue_write <= {queue_write[14:0], queue_write[15]};
            end
            if (pay_beat_valid) begin
                slot_write <= {slot_write[30:0], slot_write[31]};
            end
            arrived <= arrived + {5'd0, pay_beat_valid} - {5'd0, sending};

            if (start) begin
                sending  <= 1'b1;
                send_len <= head_len;
            end else if (send_last) begin
                sending <= 1'b0;
            end

            if (sending) begin
                slot_read  <= slot_read + 5'd1;
                beat_index <= send_last ? 2'd0 : beat_index + 2'd1;
            end
            if (send_last) begin
                queue_read <= queue_read + 4'd1;
                lane       <= {lane[NUM_LANES-2:0], lane[NUM_LANES-1]};
            end

            tile_load <= sending ? lane : {NUM_LANES{1'b0}};
            tile_end  <= send_last;
        end
    end

    wire beat_clk;

    tmo_clkgate u_beat_gate (
        .clk     (clk),
        .en      (sending | ~rst_n),
        .test_en (test_en),
        .gclk    (beat_clk)
    );

    always @(posedge beat_clk) begin
        tile_beat       <= slots[128*slot_read +: 128];
        tile_beat_index <= beat_index;
        tile_width_y    <= head_width_y;
        tile_width_cb   <= head_width_cb;
        tile_width_cr   <= head_width_cr;
        tile_first      <= head_first;
        tile_last       <= head_last;
    end

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= held | pay_ar_valid | issue | (queue_count != 5'd0) | sending;
        end
    end

endmodule
