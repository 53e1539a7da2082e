// ============================================================================
// tmo_hdr.v
// Tile header fetch through the header cache
// ============================================================================

module tmo_hdr (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           test_en,

    // Frame descriptor
    input  wire           fd_valid,
    output reg            fd_ready,
    input  wire [31:0]    fd_hdr_base,
    input  wire [31:0]    fd_pay_base,
    input  wire [3:0]     fd_width,
    input  wire [9:0]     fd_height,

    // Header read requests, always four beats
    output reg            hdr_ar_valid,
    input  wire           hdr_ar_ready,
    output reg  [39:0]    hdr_ar_addr,

    // Header read data
    input  wire           hdr_beat_valid,
    input  wire [127:0]   beat_data,

    // Tile headers in stream order
    output wire           hd_valid,
    input  wire           hd_ready,
    output wire [31:0]    hd_header,
    output wire [31:0]    hd_pay_base,
    output wire           hd_first,
    output wire           hd_last,

    output reg            busy
);

    // ------------------------------------------------------------------------
    // Frame queue
    // ------------------------------------------------------------------------

    reg  [1:0]  accept_frame;
    reg  [1:0]  request_frame;
    reg  [1:0]  read_frame;

    wire [77:0] frame_entries [0:1];

    wire accept = fd_valid & fd_ready;

    genvar f;

    generate
        for (f = 0; f < 2; f = f + 1) begin : gen_frame
            wire frame_clk;

            tmo_clkgate u_frame_gate (
                .clk     (clk),
                .en      (accept & (accept_frame[0] == f) | ~rst_n),
                .test_en (test_en),
                .gclk    (frame_clk)
            );

            reg [77:0] entry;

            always @(posedge frame_clk) begin
                entry <= {fd_height, fd_width, fd_pay_base, fd_hdr_base};
            end

            assign frame_entries[f] = entry;
        end
    endgenerate

    wire        request_entry = request_frame[0];
    wire        read_entry = read_frame[0];
    wire [31:0] request_hdr_base = frame_entries[request_entry][31:0];
    wire [3:0]  request_width = frame_entries[request_entry][67:64];
    wire [9:0]  request_height = frame_entries[request_entry][77:68];
    wire [3:0]  read_width = frame_entries[read_entry][67:64];
    wire [9:0]  read_height = frame_entries[read_entry][77:68];

    // ------------------------------------------------------------------------
    // Header read requests
    // ------------------------------------------------------------------------

    reg         request_open;
    reg         request_load;
    reg  [4:0]  request_burst;
    reg  [9:0]  request_row;
    reg  [39:0] request_addr;
    reg         address_carry;
    reg         address_carry_high;
    reg         issue;
    reg  [2:0]  landing_reserved;
    reg  [8:0]  issued_words;
    reg  [8:0]  read_words;

    wire [4:0]  row_bursts_last = {request_width, 1'b1};
    wire        row_end = (request_burst == row_bursts_last);
    wire        frame_end = row_end & (request_row == request_height);
    wire        frame_waiting = (request_frame != accept_frame) & ~request_open & ~request_load;

    wire        landing_drained;
    wire [1:0]  accept_frame_next = accept_frame + {1'b0, accept};
    wire [1:0]  read_frame_next;
    wire        ar_valid_next = (hdr_ar_valid & ~hdr_ar_ready) | issue;
    wire        request_open_next = (request_open & ~(issue & frame_end)) | request_load;
    wire [2:0]  landing_reserved_next = issue ? 3'd4 : landing_reserved - {2'd0, landing_drained};
    wire [8:0]  issued_words_next = issued_words + (issue ? 9'd8 : 9'd0);
    wire        read_now;
    wire [8:0]  read_words_next = read_words + {8'd0, read_now};
    wire [8:0]  cache_used_next = issued_words_next - read_words_next;

    // One burst is in flight at a time, because the landing buffer holds
    // exactly one. The decision is registered for the request register gate.
    wire issue_next = request_open_next & ~ar_valid_next & (landing_reserved_next == 3'd0) & (cache_used_next <= 9'd248);

    always @(posedge clk) begin
        if (!rst_n) begin
            accept_frame     <= 2'd0;
            request_frame    <= 2'd0;
            fd_ready         <= 1'b0;
            request_open     <= 1'b0;
            request_load     <= 1'b0;
            request_burst    <= 5'd0;
            request_row      <= 10'd0;
            issue            <= 1'b0;
            hdr_ar_valid     <= 1'b0;
            landing_reserved <= 3'd0;
            issued_words     <= 9'd0;
        end else begin
            accept_frame     <= accept_frame_next;
            fd_ready         <= ((accept_frame_next - read_frame_next) != 2'd2);
            request_open     <= request_open_next;
            request_load     <= frame_waiting;
            issue            <= issue_next;
            hdr_ar_valid     <= ar_valid_next;
            landing_reserved <= landing_reserved_next;
            issued_words     <= issued_words_next;
            if (issue) begin
                request_burst <= row_end ? 5'd0 : request_burst + 5'd1;
                if (frame_end) begin
                    request_row   <= 10'd0;
                    request_frame <= request_frame + 2'd1;
                end else if (row_end) begin
                    request_row <= request_row + 10'd1;
                end
            end
        end
    end

    wire address_clk;
    wire ar_clk;

    tmo_clkgate u_address_gate (
        .clk     (clk),
        .en      (request_load | issue | address_carry | address_carry_high | ~rst_n),
        .test_en (test_en),
        .gclk    (address_clk)
    );

    tmo_clkgate u_ar_gate (
        .clk     (clk),
        .en      (issue | ~rst_n),
        .test_en (test_en),
        .gclk    (ar_clk)
    );

    // Bursts are many cycles apart, so each carry into the upper address
    // bits is taken one cycle after the increment below it.
    wire [10:0] address_low_next = {1'b0, request_addr[15:6]} + 11'd1;
    wire [12:0] address_middle_next = {1'b0, request_addr[27:16]} + 13'd1;

    always @(posedge address_clk) begin
        if (request_load) begin
            request_addr       <= {request_hdr_base, 8'd0};
            address_carry      <= 1'b0;
            address_carry_high <= 1'b0;
        end else if (issue) begin
            request_addr[15:6] <= address_low_next[9:0];
            address_carry      <= address_low_next[10];
            address_carry_high <= 1'b0;
        end else if (address_carry) begin
            request_addr[27:16] <= address_middle_next[11:0];
            address_carry       <= 1'b0;
            address_carry_high  <= address_middle_next[12];
        end else begin
            request_addr[39:28] <= request_addr[39:28] + 12'd1;
            address_carry       <= 1'b0;
            address_carry_high  <= 1'b0;
        end
    end

    always @(posedge ar_clk) begin
        hdr_ar_addr <= request_addr;
    end

    // ------------------------------------------------------------------------
    // Landing buffer
    // ------------------------------------------------------------------------

    reg  [3:0]   landing_write;
    reg  [1:0]   drain_entry;
    reg          drain_half;
    reg  [2:0]   landing_filled;
    wire [127:0] landing [0:3];

    genvar e;

    generate
        for (e = 0; e < 4; e = e + 1) begin : gen_landing
            wire landing_clk;

            tmo_clkgate u_landing_gate (
                .clk     (clk),
                .en      (hdr_beat_valid & landing_write[e] | ~rst_n),
                .test_en (test_en),
                .gclk    (landing_clk)
            );

            reg [127:0] beat;

            always @(posedge landing_clk) begin
                beat <= beat_data;
            end

            assign landing[e] = beat;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Cache port
    // ------------------------------------------------------------------------

    reg          word_valid;
    reg          read_pending;
    reg          words_available;
    reg  [8:0]   drained_words;
    reg  [63:0]  word;
    reg          word_half;

    wire [127:0] drain_beat = landing[drain_entry];

    // A lookup read takes the port first; the landing buffer drains a word in
    // every other cycle.
    assign read_now = words_available & ~word_valid & ~read_pending;

    wire         write_now = (landing_filled != 3'd0) & ~read_now;
    wire [8:0]   drained_words_next = drained_words + {8'd0, write_now};
    wire         hd_pop = hd_valid & hd_ready;
    wire         landing_taken = write_now & drain_half;

    assign landing_drained = landing_taken;

    wire [63:0]  cache_rdata;

    tmo_sram_hdr u_hdr_cache (
        .clk   (clk),
        .ce    (read_now | write_now),
        .we    (write_now),
        .addr  (read_now ? read_words[7:0] : drained_words[7:0]),
        .wdata (drain_half ? drain_beat[127:64] : drain_beat[63:0]),
        .rdata (cache_rdata)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            landing_write   <= 4'b0001;
            drain_entry     <= 2'd0;
            drain_half      <= 1'b0;
            landing_filled  <= 3'd0;
            drained_words   <= 9'd0;
            read_words      <= 9'd0;
            read_pending    <= 1'b0;
            words_available <= 1'b0;
            word_valid      <= 1'b0;
            word_half       <= 1'b0;
        end else begin
            if (hdr_beat_valid) begin
                landing_write <= {landing_write[2:0], landing_write[3]};
            end
            if (write_now) begin
                drain_half <= ~drain_half;
            end
            if (landing_taken) begin
                drain_entry <= drain_entry + 2'd1;
            end
            landing_filled  <= landing_filled + {2'd0, hdr_beat_valid} - {2'd0, landing_taken};
            drained_words   <= drained_words_next;
            read_words      <= read_words_next;
            read_pending    <= read_now;
            words_available <= (drained_words_next != read_words_next);
            if (read_pending) begin
                word_valid <= 1'b1;
            end else if (hd_pop & word_half) begin
                word_valid <= 1'b0;
            end
            if (hd_pop) begin
                word_half <= ~word_half;
            end
        end
    end

    wire word_clk;

    tmo_clkgate u_word_gate (
        .clk     (clk),
        .en      (read_pending | ~rst_n),
        .test_en (test_en),
        .gclk    (word_clk)
    );

    always @(posedge word_clk) begin
        word <= cache_rdata;
    end

    // ------------------------------------------------------------------------
    // Header stream
    // ------------------------------------------------------------------------

    reg  [8:0]  read_tile;
    reg  [9:0]  read_row;

    wire [8:0]  row_tiles_last = {read_width, 5'd31};
    wire        read_row_end = (read_tile == row_tiles_last);
    wire        read_frame_end = read_row_end & (read_row == read_height);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_frame <= 2'd0;
            read_tile  <= 9'd0;
            read_row   <= 10'd0;
        end else begin
            if (hd_pop) begin
                read_tile <= read_row_end ? 9'd0 : read_tile + 9'd1;
                if (read_frame_end) begin
                    read_row   <= 10'd0;
                    read_frame <= read_frame + 2'd1;
                end else if (read_row_end) begin
                    read_row <= read_row + 10'd1;
                end
            end
        end
    end

    assign read_frame_next = read_frame + {1'b0, hd_pop & read_frame_end};

    assign hd_valid = word_valid;
    assign hd_header = word_half ? word[63:32] : word[31:0];
    assign hd_pay_base = frame_entries[read_entry][63:32];
    assign hd_first = (read_tile == 9'd0) & (read_row == 10'd0);
    assign hd_last = read_frame_end;

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= (accept_frame != read_frame) | hdr_ar_valid | (landing_filled != 3'd0) | word_valid;
        end
    end

endmodule
