// ============================================================================
// tmo_front.v
// Front end from AXI reads to the pixel stream
// ============================================================================

module tmo_front #(
    parameter NUM_LANES = 2
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           test_en,
    input  wire           port_open,

    // Frame descriptor
    input  wire           fd_valid,
    output wire           fd_ready,
    input  wire [31:0]    fd_hdr_base,
    input  wire [31:0]    fd_pay_base,
    input  wire [3:0]     fd_width,
    input  wire [9:0]     fd_height,

    // AXI4 read
    output wire           m_axi_arvalid,
    input  wire           m_axi_arready,
    output wire [39:0]    m_axi_araddr,
    output wire [7:0]     m_axi_arlen,
    input  wire           m_axi_rvalid,
    output wire           m_axi_rready,
    input  wire [127:0]   m_axi_rdata,
    input  wire [1:0]     m_axi_rresp,
    input  wire           m_axi_rlast,

    // Pixel stream
    output wire           out_valid,
    input  wire           out_ready,
    output wire [9:0]     out_y,
    output wire [9:0]     out_cb,
    output wire [9:0]     out_cr,
    output wire           out_sof,
    output wire           out_eof,

    output wire           rd_error,
    output reg            fe_busy
);

    // ------------------------------------------------------------------------
    // Read master
    // ------------------------------------------------------------------------

    wire         hdr_ar_valid;
    wire         hdr_ar_ready;
    wire [39:0]  hdr_ar_addr;
    wire         pay_ar_valid;
    wire         pay_ar_ready;
    wire [39:0]  pay_ar_addr;
    wire [1:0]   pay_ar_len;
    wire         hdr_beat_valid;
    wire         pay_beat_valid;
    wire [127:0] beat_data;
    wire         read_busy;

    tmo_axi_rd u_axi_rd (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_en        (test_en),
        .port_open      (port_open),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .hdr_ar_valid   (hdr_ar_valid),
        .hdr_ar_ready   (hdr_ar_ready),
        .hdr_ar_addr    (hdr_ar_addr),
        .pay_ar_valid   (pay_ar_valid),
        .pay_ar_ready   (pay_ar_ready),
        .pay_ar_addr    (pay_ar_addr),
        .pay_ar_len     (pay_ar_len),
        .hdr_beat_valid (hdr_beat_valid),
        .pay_beat_valid (pay_beat_valid),
        .beat_data      (beat_data),
        .rd_error       (rd_error),
        .busy           (read_busy)
    );

    // ------------------------------------------------------------------------
    // Headers
    // ------------------------------------------------------------------------

    wire        hd_valid;
    wire        hd_ready;
    wire [31:0] hd_header;
    wire [31:0] hd_pay_base;
    wire        hd_first;
    wire        hd_last;
    wire        header_busy;

    tmo_hdr u_hdr (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_en        (test_en),
        .fd_valid       (fd_valid),
        .fd_ready       (fd_ready),
        .fd_hdr_base    (fd_hdr_base),
        .fd_pay_base    (fd_pay_base),
        .fd_width       (fd_width),
        .fd_height      (fd_height),
        .hdr_ar_valid   (hdr_ar_valid),
        .hdr_ar_ready   (hdr_ar_ready),
        .hdr_ar_addr    (hdr_ar_addr),
        .hdr_beat_valid (hdr_beat_valid),
        .beat_data      (beat_data),
        .hd_valid       (hd_valid),
        .hd_ready       (hd_ready),
        .hd_header      (hd_header),
        .hd_pay_base    (hd_pay_base),
        .hd_first       (hd_first),
        .hd_last        (hd_last),
        .busy           (header_busy)
    );

    // ------------------------------------------------------------------------
    // Payload fetch
    // ------------------------------------------------------------------------

    wire [NUM_LANES-1:0] tile_ready;
    wire [NUM_LANES-1:0] tile_load;
    wire                 tile_end;
    wire [1:0]           tile_beat_index;
    wire [127:0]         tile_beat;
    wire [3:0]           tile_width_y;
    wire [3:0]           tile_width_cb;
    wire [3:0]           tile_width_cr;
    wire                 tile_first;
    wire                 tile_last;
    wire                 fetch_busy;

    tmo_fetch #(
        .NUM_LANES (NUM_LANES)
    ) u_fetch (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_en         (test_en),
        .hd_valid        (hd_valid),
        .hd_ready        (hd_ready),
        .hd_header       (hd_header),
        .hd_pay_base     (hd_pay_base),
        .hd_first        (hd_first),
        .hd_last         (hd_last),
        .pay_ar_valid    (pay_ar_valid),
        .pay_ar_ready    (pay_ar_ready),
        .pay_ar_addr     (pay_ar_addr),
        .pay_ar_len      (pay_ar_len),
        .pay_beat_valid  (pay_beat_valid),
        .beat_data       (beat_data),
        .tile_ready      (tile_ready),
        .tile_load       (tile_load),
        .tile_end        (tile_end),
        .tile_beat_index (tile_beat_index),
        .tile_beat       (tile_beat),
        .tile_width_y    (tile_width_y),
        .tile_width_cb   (tile_width_cb),
        .tile_width_cr   (tile_width_cr),
        .tile_first      (tile_first),
        .tile_last       (tile_last),
        .busy            (fetch_busy)
    );

    // ------------------------------------------------------------------------
    // Decode lanes
    // ------------------------------------------------------------------------

    wire [NUM_LANES-1:0]    lane_valid;
    wire [NUM_LANES-1:0]    lane_first;
    wire [NUM_LANES-1:0]    lane_last;
    wire [10*NUM_LANES-1:0] lane_y;
    wire [10*NUM_LANES-1:0] lane_cb;
    wire [10*NUM_LANES-1:0] lane_cr;
    wire [NUM_LANES-1:0]    lane_release;
    wire [NUM_LANES-1:0]    lane_busy;
    wire [4:0]              rd_index_next;

    genvar n;

    generate
        for (n = 0; n < NUM_LANES; n = n + 1) begin : gen_lane
            tmo_lane u_lane (
                .clk             (clk),
                .rst_n           (rst_n),
                .test_en         (test_en),
                .tile_ready      (tile_ready[n]),
                .tile_load       (tile_load[n]),
                .tile_end        (tile_end),
                .tile_beat_index (tile_beat_index),
                .tile_beat       (tile_beat),
                .tile_width_y    (tile_width_y),
                .tile_width_cb   (tile_width_cb),
                .tile_width_cr   (tile_width_cr),
                .tile_first      (tile_first),
                .tile_last       (tile_last),
                .rd_valid        (lane_valid[n]),
                .rd_index_next   (rd_index_next),
                .rd_release      (lane_release[n]),
                .rd_y            (lane_y[10*n +: 10]),
                .rd_cb           (lane_cb[10*n +: 10]),
                .rd_cr           (lane_cr[10*n +: 10]),
                .rd_first        (lane_first[n]),
                .rd_last         (lane_last[n]),
                .busy            (lane_busy[n])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Merge
    // ------------------------------------------------------------------------

    wire merge_busy;

    tmo_merge #(
        .NUM_LANES (NUM_LANES)
    ) u_merge (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_en       (test_en),
        .lane_valid    (lane_valid),
        .lane_first    (lane_first),
        .lane_last     (lane_last),
        .lane_y        (lane_y),
        .lane_cb       (lane_cb),
        .lane_cr       (lane_cr),
        .rd_index_next (rd_index_next),
        .lane_release  (lane_release),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_y         (out_y),
        .out_cb        (out_cb),
        .out_cr        (out_cr),
        .out_sof       (out_sof),
        .out_eof       (out_eof),
        .busy          (merge_busy)
    );

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            fe_busy <= 1'b0;
        end else begin
            fe_busy <= read_busy | header_busy | fetch_busy | (|lane_busy) | merge_busy;
        end
    end

endmodule
