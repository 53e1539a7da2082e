// ============================================================================
// tmo_axi_wr.v
// Raster writer: staging buffers, AW, W and B channels
// ============================================================================

module tmo_axi_wr (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           port_rst_n,
    input  wire           test_en,

    // Frame geometry
    input  wire           bd_valid,
    output reg            bd_ready,
    input  wire [29:0]    bd_ras_base,
    input  wire [11:0]    bd_ras_stride,
    input  wire [3:0]     bd_width,
    input  wire [9:0]     bd_height,

    // Staging buffer writes from the packer
    output wire [1:0]     stage_full,
    input  wire           stage_we,
    input  wire           stage_buffer,
    input  wire [7:0]     stage_addr,
    input  wire [127:0]   stage_wdata,
    input  wire           stage_commit,

    // AXI write address
    output wire           m_axi_awvalid,
    input  wire           m_axi_awready,
    output wire [39:0]    m_axi_awaddr,
    output wire [7:0]     m_axi_awlen,

    // AXI write data
    output wire           m_axi_wvalid,
    input  wire           m_axi_wready,
    output wire [127:0]   m_axi_wdata,
    output wire [15:0]    m_axi_wstrb,
    output wire           m_axi_wlast,

    // AXI write response
    input  wire           m_axi_bvalid,
    output wire           m_axi_bready,
    input  wire [1:0]     m_axi_bresp,

    // Events
    output reg            frame_done,
    output reg            wr_error,
    output reg            busy
);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // Port control flops run from the accepted frame until its last
    // response, so that every response is taken after ENABLE is cleared.
    // The gate also opens once after reset to raise the B ready.
    reg  b_ready;
    wire port_clk;
    wire frame_clk;

    tmo_clkgate u_port_gate (
        .clk     (clk),
        .en      (busy | ~b_ready | ~rst_n),
        .test_en (test_en),
        .gclk    (port_clk)
    );

    // ------------------------------------------------------------------------
    // Staging buffer occupancy
    // ------------------------------------------------------------------------

    reg  [1:0] full;
    reg        segment_release;
    reg        segment_buffer;

    wire [1:0] full_set   = {stage_commit & stage_buffer, stage_commit & ~stage_buffer};
    wire [1:0] full_clear = {segment_release & segment_buffer, segment_release & ~segment_buffer};
    wire [1:0] full_next  = (full & ~full_clear) | full_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 2'b00;
        end else begin
            full <= full_next;
        end
    end

    assign stage_full = full;

    // ------------------------------------------------------------------------
    // Frame geometry and segment walk
    // ------------------------------------------------------------------------

    reg         have_frame;
    reg  [11:0] stride;
    reg  [3:0]  width;
    reg  [9:0]  height;
    reg  [3:0]  strip;
    reg  [9:0]  row;
    reg  [29:0] row_kb;
    reg  [29:0] segment_kb;
    reg  [29:0] line_kb;
    reg  [1:0]  frame_queue_count;

    reg  [8:0]  read_count;
    reg  [8:0]  beat_count;
    reg  [2:0]  address_count;
    wire        addresses_done = address_count[2];

    reg         segment_active;
    wire        segment_end    = segment_active & beat_count[8] & addresses_done;
    wire        last_strip     = (strip == width);
    wire        last_row       = (row == height);
    wire        take_frame     = bd_valid & bd_ready;

    wire [29:0] next_row_kb    = row_kb + {16'd0, stride, 2'd0};
    wire [29:0] next_strip_kb  = segment_kb + 30'd1;

    wire        address_load;

    // A segment is worked on while its buffer is full, and rests for the
    // release cycle after it ends.
    wire        have_frame_next = take_frame | (have_frame & ~(segment_end & last_strip & last_row));
    wire        buffer_next     = segment_buffer ^ segment_release;
    wire        active_next     = have_frame_next & (buffer_next ? full_next[1] : full_next[0]) & ~segment_end;

    always @(posedge clk) begin
        if (!rst_n) begin
            bd_ready        <= 1'b0;
            have_frame      <= 1'b0;
            segment_active  <= 1'b0;
            segment_release <= 1'b0;
            segment_buffer  <= 1'b0;
        end else begin
            bd_ready        <= ~have_frame & ~take_frame & (frame_queue_count != 2'd2);
            have_frame      <= have_frame_next;
            segment_active  <= active_next;
            segment_release <= segment_end;
            segment_buffer  <= buffer_next;
        end
    end

    tmo_clkgate u_frame_gate (
        .clk     (clk),
        .en      (take_frame | segment_end | address_load | ~rst_n),
        .test_en (test_en),
        .gclk    (frame_clk)
    );

    always @(posedge frame_clk) begin
        if (!rst_n) begin
            stride     <= 12'd0;
            width      <= 4'd0;
            height     <= 10'd0;
            strip      <= 4'd0;
            row        <= 10'd0;
            row_kb     <= 30'd0;
            segment_kb <= 30'd0;
            line_kb    <= 30'd0;
        end else if (take_frame) begin
            stride     <= bd_ras_stride;
            width      <= bd_width;
            height     <= bd_height;
            strip      <= 4'd0;
            row        <= 10'd0;
            row_kb     <= bd_ras_base;
            segment_kb <= bd_ras_base;
            line_kb    <= bd_ras_base;
        end else if (segment_end & last_strip) begin
            strip      <= 4'd0;
            row        <= row + 10'd1;
            row_kb     <= next_row_kb;
            segment_kb <= next_row_kb;
            line_kb    <= next_row_kb;
        end else if (segment_end) begin
            strip      <= strip + 4'd1;
            segment_kb <= next_strip_kb;
            line_kb    <= next_strip_kb;
        end else begin
            line_kb    <= line_kb + {18'd0, stride};
        end
    end

    // ------------------------------------------------------------------------
    // AW channel
    // ------------------------------------------------------------------------

    // Two address slots; the ready only moves the output pointer and valids
    reg  [1:0]  aw_valid;
    reg         aw_load_pointer;
    reg         aw_out_pointer;
    reg  [29:0] aw_slot0;
    reg  [29:0] aw_slot1;
    wire        aw_clk0;
    wire        aw_clk1;

    wire        aw_slot_free = aw_load_pointer ? ~aw_valid[1] : ~aw_valid[0];
    wire        aw_taken     = (aw_out_pointer ? aw_valid[1] : aw_valid[0]) & m_axi_awready;

    assign address_load = segment_active & ~addresses_done & aw_slot_free;

    wire [1:0]  aw_set   = {address_load & aw_load_pointer, address_load & ~aw_load_pointer};
    wire [1:0]  aw_clear = {aw_taken & aw_out_pointer, aw_taken & ~aw_out_pointer};

    always @(posedge port_clk) begin
        if (!rst_n) begin
            aw_valid        <= 2'b00;
            aw_load_pointer <= 1'b0;
            aw_out_pointer  <= 1'b0;
        end else begin
            aw_valid        <= (aw_valid & ~aw_clear) | aw_set;
            aw_load_pointer <= aw_load_pointer ^ address_load;
            aw_out_pointer  <= aw_out_pointer ^ aw_taken;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            address_count <= 3'd0;
        end else if (segment_release) begin
            address_count <= 3'd0;
        end else if (address_load) begin
            address_count <= address_count + 3'd1;
        end
    end

    tmo_clkgate u_aw_gate0 (
        .clk     (port_clk),
        .en      (aw_set[0] | ~rst_n),
        .test_en (test_en),
        .gclk    (aw_clk0)
    );

    tmo_clkgate u_aw_gate1 (
        .clk     (port_clk),
        .en      (aw_set[1] | ~rst_n),
        .test_en (test_en),
        .gclk    (aw_clk1)
    );

    always @(posedge aw_clk0) begin
        if (!rst_n) begin
            aw_slot0 <= 30'd0;
        end else begin
            aw_slot0 <= line_kb;
        end
    end

    always @(posedge aw_clk1) begin
        if (!rst_n) begin
            aw_slot1 <= 30'd0;
        end else begin
            aw_slot1 <= line_kb;
        end
    end

    assign m_axi_awvalid = (aw_out_pointer ? aw_valid[1] : aw_valid[0]) & port_rst_n;
    assign m_axi_awaddr  = {(aw_out_pointer ? aw_slot1 : aw_slot0), 10'd0};
    assign m_axi_awlen   = 8'd63;

    // ------------------------------------------------------------------------
    // Staging buffer reads
    // ------------------------------------------------------------------------

    // Reads run ahead of the W slots. A beat that finds no free slot is
    // dropped and read again, and the beats behind it are ignored by their
    // tags, so a W stall costs a few cycles but never reorders beats.
    reg        read_issue;
    reg  [7:0] read_addr;
    reg        read_buffer;
    reg        macro_valid;
    reg        macro_buffer;
    reg  [7:0] macro_tag;
    reg        data_valid;
    reg        data_buffer;
    reg        data_match;
    reg        data_last;
    reg  [1:0] w_valid;
    reg        w_load_pointer;

    wire       slot_free = w_load_pointer ? ~w_valid[1] : ~w_valid[0];
    wire       beat_load = data_valid & data_match & slot_free;
    wire       beat_drop = data_valid & data_match & ~slot_free;
    wire       read_go   = segment_active & ~read_count[8] & ~(w_valid[0] & w_valid[1]) & ~beat_drop;

    wire [8:0] beat_next = beat_count + {8'd0, beat_load};

    always @(posedge clk) begin
        if (!rst_n) begin
            read_count  <= 9'd0;
            beat_count  <= 9'd0;
            read_issue  <= 1'b0;
            macro_valid <= 1'b0;
            data_valid  <= 1'b0;
        end else begin
            if (segment_release) begin
                read_count <= 9'd0;
                beat_count <= 9'd0;
            end else begin
                if (beat_drop) begin
                    read_count <= beat_count;
                end else if (read_go) begin
                    read_count <= read_count + 9'd1;
                end
                beat_count <= beat_next;
            end
            read_issue  <= read_go;
            macro_valid <= read_issue;
            data_valid  <= macro_valid;
        end
    end

    wire read_clk;
    wire macro_clk;
    wire tag_clk;

    tmo_clkgate u_read_gate (
        .clk     (clk),
        .en      (read_go | ~rst_n),
        .test_en (test_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk) begin
        if (!rst_n) begin
            read_addr   <= 8'd0;
            read_buffer <= 1'b0;
        end else begin
            read_addr   <= read_count[7:0];
            read_buffer <= segment_buffer;
        end
    end

    tmo_clkgate u_macro_gate (
        .clk     (clk),
        .en      (read_issue | ~rst_n),
        .test_en (test_en),
        .gclk    (macro_clk)
    );

    always @(posedge macro_clk) begin
        if (!rst_n) begin
            macro_buffer <= 1'b0;
            macro_tag    <= 8'd0;
        end else begin
            macro_buffer <= read_buffer;
            macro_tag    <= read_addr;
        end
    end

    // The match is taken against the beat count after this edge's load
    tmo_clkgate u_tag_gate (
        .clk     (clk),
        .en      (macro_valid | ~rst_n),
        .test_en (test_en),
        .gclk    (tag_clk)
    );

    always @(posedge tag_clk) begin
        if (!rst_n) begin
            data_buffer <= 1'b0;
            data_match  <= 1'b0;
            data_last   <= 1'b0;
        end else begin
            data_buffer <= macro_buffer;
            data_match  <= ({1'b0, macro_tag} == beat_next);
            data_last   <= (macro_tag[5:0] == 6'd63);
        end
    end

    // ------------------------------------------------------------------------
    // Staging buffers
    // ------------------------------------------------------------------------

    wire [127:0] macro_rdata0;
    wire [127:0] macro_rdata1;
    wire         write0 = stage_we & ~stage_buffer;
    wire         write1 = stage_we & stage_buffer;
    wire         read0  = read_issue & ~read_buffer;
    wire         read1  = read_issue & read_buffer;

    tmo_sram_stage u_stage0 (
        .clk   (clk),
        .ce    (write0 | read0),
        .we    (write0),
        .addr  (write0 ? stage_addr : read_addr),
        .wdata (stage_wdata),
        .rdata (macro_rdata0)
    );

    tmo_sram_stage u_stage1 (
        .clk   (clk),
        .ce    (write1 | read1),
        .we    (write1),
        .addr  (write1 ? stage_addr : read_addr),
        .wdata (stage_wdata),
        .rdata (macro_rdata1)
    );

    // Read data registers, one per macro
    reg  [127:0] data0;
    reg  [127:0] data1;
    wire         data_clk0;
    wire         data_clk1;

    tmo_clkgate u_data_gate0 (
        .clk     (clk),
        .en      ((macro_valid & ~macro_buffer) | ~rst_n),
        .test_en (test_en),
        .gclk    (data_clk0)
    );

    tmo_clkgate u_data_gate1 (
        .clk     (clk),
        .en      ((macro_valid & macro_buffer) | ~rst_n),
        .test_en (test_en),
        .gclk    (data_clk1)
    );

    always @(posedge data_clk0) begin
        if (!rst_n) begin
            data0 <= 128'd0;
        end else begin
            data0 <= macro_rdata0;
        end
    end

    always @(posedge data_clk1) begin
        if (!rst_n) begin
            data1 <= 128'd0;
        end else begin
            data1 <= macro_rdata1;
        end
    end

    // ------------------------------------------------------------------------
    // W channel
    // ------------------------------------------------------------------------

    reg          w_out_pointer;
    reg  [127:0] w_slot0;
    reg  [127:0] w_slot1;
    reg  [1:0]   w_last;
    wire         w_clk0;
    wire         w_clk1;

    wire         w_taken = (w_out_pointer ? w_valid[1] : w_valid[0]) & m_axi_wready;
    wire [1:0]   w_set   = {beat_load & w_load_pointer, beat_load & ~w_load_pointer};
    wire [1:0]   w_clear = {w_taken & w_out_pointer, w_taken & ~w_out_pointer};

    always @(posedge port_clk) begin
        if (!rst_n) begin
            w_valid        <= 2'b00;
            w_load_pointer <= 1'b0;
            w_out_pointer  <= 1'b0;
        end else begin
            w_valid        <= (w_valid & ~w_clear) | w_set;
            w_load_pointer <= w_load_pointer ^ beat_load;
            w_out_pointer  <= w_out_pointer ^ w_taken;
        end
    end

    tmo_clkgate u_w_gate0 (
        .clk     (port_clk),
        .en      (w_set[0] | ~rst_n),
        .test_en (test_en),
        .gclk    (w_clk0)
    );

    tmo_clkgate u_w_gate1 (
        .clk     (port_clk),
        .en      (w_set[1] | ~rst_n),
        .test_en (test_en),
        .gclk    (w_clk1)
    );

    always @(posedge w_clk0) begin
        if (!rst_n) begin
            w_slot0   <= 128'd0;
            w_last[0] <= 1'b0;
        end else begin
            w_slot0   <= data_buffer ? data1 : data0;
            w_last[0] <= data_last;
        end
    end

    always @(posedge w_clk1) begin
        if (!rst_n) begin
            w_slot1   <= 128'd0;
            w_last[1] <= 1'b0;
        end else begin
            w_slot1   <= data_buffer ? data1 : data0;
            w_last[1] <= data_last;
        end
    end

    assign m_axi_wvalid = (w_out_pointer ? w_valid[1] : w_valid[0]) & port_rst_n;
    assign m_axi_wdata  = w_out_pointer ? w_slot1 : w_slot0;
    assign m_axi_wlast  = w_out_pointer ? w_last[1] : w_last[0];
    assign m_axi_wstrb  = 16'hffff;

    // ------------------------------------------------------------------------
    // B channel
    // ------------------------------------------------------------------------

    reg        b_valid;
    reg  [1:0] b_resp;

    always @(posedge port_clk) begin
        if (!rst_n) begin
            b_ready <= 1'b0;
            b_valid <= 1'b0;
            b_resp  <= 2'b00;
        end else begin
            b_ready <= 1'b1;
            b_valid <= m_axi_bvalid & b_ready;
            b_resp  <= m_axi_bresp;
        end
    end

    assign m_axi_bready = b_ready & port_rst_n;

    // Frames whose responses are still due, oldest first
    reg  [13:0] frame_queue0;
    reg  [13:0] frame_queue1;
    reg         queue_head;
    reg         queue_tail;
    reg  [1:0]  response_line;
    reg  [3:0]  response_strip;
    reg  [9:0]  response_row;
    wire        queue_clk;
    wire        response_clk;

    wire [13:0] head_frame     = queue_head ? frame_queue1 : frame_queue0;
    wire        response_last  = (response_line == 2'd3) & (response_strip == head_frame[3:0]) & (response_row == head_frame[13:4]);
    wire        frame_finished = b_valid & response_last;

    tmo_clkgate u_queue_gate (
        .clk     (clk),
        .en      (take_frame | ~rst_n),
        .test_en (test_en),
        .gclk    (queue_clk)
    );

    always @(posedge queue_clk) begin
        if (!rst_n) begin
            frame_queue0 <= 14'd0;
            frame_queue1 <= 14'd0;
        end else if (queue_tail) begin
            frame_queue1 <= {bd_height, bd_width};
        end else begin
            frame_queue0 <= {bd_height, bd_width};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_head        <= 1'b0;
            queue_tail        <= 1'b0;
            frame_queue_count <= 2'd0;
            frame_done        <= 1'b0;
            wr_error          <= 1'b0;
            busy              <= 1'b0;
        end else begin
            queue_head        <= queue_head ^ frame_finished;
            queue_tail        <= queue_tail ^ take_frame;
            frame_queue_count <= frame_queue_count + {1'b0, take_frame} - {1'b0, frame_finished};
            frame_done        <= frame_finished;
            wr_error          <= b_valid & (b_resp != 2'b00);
            busy              <= (frame_queue_count != 2'd0) | take_frame;
        end
    end

    tmo_clkgate u_response_gate (
        .clk     (clk),
        .en      (b_valid | ~rst_n),
        .test_en (test_en),
        .gclk    (response_clk)
    );

    always @(posedge response_clk) begin
        if (!rst_n) begin
            response_line  <= 2'd0;
            response_strip <= 4'd0;
            response_row   <= 10'd0;
        end else if (response_last) begin
            response_line  <= 2'd0;
            response_strip <= 4'd0;
            response_row   <= 10'd0;
        end else if (response_line != 2'd3) begin
            response_line  <= response_line + 2'd1;
        end else if (response_strip != head_frame[3:0]) begin
            response_line  <= 2'd0;
            response_strip <= response_strip + 4'd1;
        end else begin
            response_line  <= 2'd0;
            response_strip <= 4'd0;
            response_row   <= response_row + 10'd1;
        end
    end

endmodule
