// ============================================================================
// tmo_axi_rd.v
// AXI4 read master for headers and payloads
// ============================================================================

module tmo_axi_rd (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           port_rst_n,
    input  wire           test_en,
    input  wire           port_open,

    // AXI4 read address
    output wire           m_axi_arvalid,
    input  wire           m_axi_arready,
    output wire [39:0]    m_axi_araddr,
    output wire [7:0]     m_axi_arlen,

    // AXI4 read data
    input  wire           m_axi_rvalid,
    output wire           m_axi_rready,
    input  wire [127:0]   m_axi_rdata,
    input  wire [1:0]     m_axi_rresp,
    input  wire           m_axi_rlast,

    // Header requests, four beats each
    input  wire           hdr_ar_valid,
    output wire           hdr_ar_ready,
    input  wire [39:0]    hdr_ar_addr,

    // Payload requests
    input  wire           pay_ar_valid,
    output wire           pay_ar_ready,
    input  wire [39:0]    pay_ar_addr,
    input  wire [1:0]     pay_ar_len,

    // Routed read data
    output wire           hdr_beat_valid,
    output wire           pay_beat_valid,
    output wire [127:0]   beat_data,

    output reg            rd_error,
    output wire           busy
);

    // ------------------------------------------------------------------------
    // Port clock gate
    // ------------------------------------------------------------------------

    reg  [1:0] slot_valid;
    reg        active;
    reg        rvalid_q;

    // The port flip-flops also clock while a transfer is open, so that the
    // protocol completes if the port is closed in the middle of a frame.
    wire port_clk;

    tmo_clkgate u_port_gate (
        .clk     (clk),
        .en      (port_open | active | rvalid_q | hdr_ar_valid | pay_ar_valid | ~rst_n),
        .test_en (test_en),
        .gclk    (port_clk)
    );

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------

    reg  [127:0] rdata_q;
    reg  [1:0]   rresp_q;
    reg          rlast_q;

    always @(posedge port_clk) begin
        if (!rst_n) begin
            rvalid_q <= 1'b0;
        end else begin
            rvalid_q <= m_axi_rvalid;
        end
    end

    always @(posedge port_clk) begin
        rdata_q <= m_axi_rdata;
        rresp_q <= m_axi_rresp;
        rlast_q <= m_axi_rlast;
    end

    assign m_axi_rready = port_rst_n;

    // ------------------------------------------------------------------------
    // Burst tags in issue order
    // ------------------------------------------------------------------------

    // The queue shifts toward entry 0, which is the tag of the burst in
    // progress. A one-hot tail marks the first free entry.
    reg  [31:0] tags;
    reg  [32:0] tag_tail;
    reg         tag_room;

    wire        fill;
    wire        fill_header;
    wire        tag_pop = rvalid_q & rlast_q;
    wire [31:0] tags_shifted = tag_pop ? {1'b0, tags[31:1]} : tags;
    wire [32:0] tail_shifted = tag_pop ? {1'b0, tag_tail[32:1]} : tag_tail;
    wire [31:0] tag_write = tail_shifted[31:0] & {32{fill}};
    wire [32:0] tag_tail_next = fill ? {tail_shifted[31:0], 1'b0} : tail_shifted;

    always @(posedge clk) begin
        if (!rst_n) begin
            tags     <= 32'd0;
            tag_tail <= 33'd1;
            tag_room <= 1'b1;
        end else begin
            tags     <= (tags_shifted & ~tag_write) | ({32{fill_header}} & tag_write);
            tag_tail <= tag_tail_next;
            tag_room <= ~tag_tail_next[32];
        end
    end

    assign hdr_beat_valid = rvalid_q & tags[0];
    assign pay_beat_valid = rvalid_q & ~tags[0];
    assign beat_data = rdata_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_error <= 1'b0;
        end else begin
            rd_error <= rvalid_q & (rresp_q != 2'b00);
        end
    end

    // ------------------------------------------------------------------------
    // Address slots
    // ------------------------------------------------------------------------

    reg  [1:0] fill_slot;
    reg        out_slot;
    reg        out_slot_low;
    reg        out_slot_high;

    wire request = hdr_ar_valid | pay_ar_valid;
    wire open_slot = |(fill_slot & ~slot_valid) & tag_room;

    assign hdr_ar_ready = open_slot;
    assign pay_ar_ready = open_slot & ~hdr_ar_valid;
    assign fill = request & open_slot;
    assign fill_header = hdr_ar_valid;

    wire [39:0] fill_addr = hdr_ar_valid ? hdr_ar_addr : pay_ar_addr;
    wire [1:0]  fill_len = hdr_ar_valid ? 2'd3 : pay_ar_len;

    reg  [39:0] slot0_addr;
    reg  [1:0]  slot0_len;
    reg  [39:0] slot1_addr;
    reg  [1:0]  slot1_len;

    wire slot0_clk;
    wire slot1_clk;

    tmo_clkgate u_slot0_gate (
        .clk     (clk),
        .en      (request & fill_slot[0] & ~slot_valid[0] & tag_room | ~rst_n),
        .test_en (test_en),
        .gclk    (slot0_clk)
    );

    tmo_clkgate u_slot1_gate (
        .clk     (clk),
        .en      (request & fill_slot[1] & ~slot_valid[1] & tag_room | ~rst_n),
        .test_en (test_en),
        .gclk    (slot1_clk)
    );

    // The burst lengths reset, so that m_axi_arlen is known from reset on
    always @(posedge slot0_clk) begin
        slot0_addr <= fill_addr;
        if (!rst_n) begin
            slot0_len <= 2'd0;
        end else begin
            slot0_len <= fill_len;
        end
    end

    always @(posedge slot1_clk) begin
        slot1_addr <= fill_addr;
        if (!rst_n) begin
            slot1_len <= 2'd0;
        end else begin
            slot1_len <= fill_len;
        end
    end

    // The ready input reaches only the slot pointer and valid flip-flops
    wire       out_valid = out_slot ? slot_valid[1] : slot_valid[0];
    wire       accepted = out_valid & m_axi_arready;
    wire [1:0] slot_taken = {accepted & out_slot, accepted & ~out_slot};
    wire [1:0] slot_filled = fill_slot & {2{fill}};
    wire [1:0] slot_valid_next = (slot_valid & ~slot_taken) | slot_filled;

    // The output pointer has three equal copies, so that no copy drives
    // more than about twenty output multiplexers.
    always @(posedge port_clk) begin
        if (!rst_n) begin
            slot_valid    <= 2'b00;
            out_slot      <= 1'b0;
            out_slot_low  <= 1'b0;
            out_slot_high <= 1'b0;
        end else begin
            slot_valid    <= slot_valid_next;
            out_slot      <= out_slot ^ accepted;
            out_slot_low  <= out_slot ^ accepted;
            out_slot_high <= out_slot ^ accepted;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_slot <= 2'b01;
            active    <= 1'b0;
        end else begin
            if (fill) begin
                fill_slot <= {fill_slot[0], fill_slot[1]};
            end
            active <= (slot_valid_next != 2'b00) | ~tag_tail_next[0];
        end
    end

    assign m_axi_arvalid = out_valid & port_rst_n;
    assign m_axi_araddr[19:0] = out_slot_low ? slot1_addr[19:0] : slot0_addr[19:0];
    assign m_axi_araddr[39:20] = out_slot_high ? slot1_addr[39:20] : slot0_addr[39:20];
    assign m_axi_arlen = {6'd0, out_slot_high ? slot1_len : slot0_len};

    assign busy = active | rvalid_q;

endmodule
