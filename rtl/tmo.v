// ============================================================================
// tmo.v
// Zugspitze-TMO top level
// ============================================================================

module tmo #(
    parameter NUM_LANES = 3
) (
    input  wire           clk_core,
    input  wire           rst_core_n,
    input  wire           clk_reg,
    input  wire           rst_reg_n,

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

    // AXI4 write
    output wire           m_axi_awvalid,
    input  wire           m_axi_awready,
    output wire [39:0]    m_axi_awaddr,
    output wire [7:0]     m_axi_awlen,
    output wire           m_axi_wvalid,
    input  wire           m_axi_wready,
    output wire [127:0]   m_axi_wdata,
    output wire [15:0]    m_axi_wstrb,
    output wire           m_axi_wlast,
    input  wire           m_axi_bvalid,
    output wire           m_axi_bready,
    input  wire [1:0]     m_axi_bresp,

    // Descriptor and interrupt
    input  wire           desc_valid,
    output wire           desc_ready,
    input  wire [127:0]   desc_data,
    output wire           irq_frame_done,

    // Register port
    input  wire           reg_req,
    input  wire           reg_we,
    input  wire [9:0]     reg_addr,
    input  wire [31:0]    reg_wdata,
    output wire           reg_ack,
    output wire [31:0]    reg_rdata,

    // Test
    input  wire           scan_en,
    input  wire           test_mode,
    input  wire [7:0]     scan_in,
    output wire [7:0]     scan_out
);

    // Chains are stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire rst_n;
    wire port_rst_n;
    wire reg_rst_n;
    wire regport_rst_n;

    tmo_rst_sync #(
        .ASYNC_ASSERT (0)
    ) u_core_rst_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // The domain copies assert on clock edges, because they feed synchronous
    // resets and clock-gate enables. The port copies assert at once and gate
    // only the handshake outputs, so no transfer completes as a reset asserts.
    tmo_rst_sync u_port_rst_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (port_rst_n)
    );

    tmo_rst_sync #(
        .ASYNC_ASSERT (0)
    ) u_reg_rst_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (reg_rst_n)
    );

    tmo_rst_sync u_regport_rst_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out_n (regport_rst_n)
    );

    // ------------------------------------------------------------------------
    // Register port and register file
    // ------------------------------------------------------------------------

    wire          xfer_req;
    wire          xfer_we;
    wire [9:0]    xfer_addr;
    wire [27:0]   xfer_wdata;
    wire          xfer_ack;
    wire          xfer_busy;
    wire [31:0]   xfer_rdata;

    wire          ctrl_enable;
    wire          table_update;
    wire          pq_hold;
    wire          frame_active;
    wire          init_done;
    wire [7:0]    pq_frames;
    wire          frame_done;
    wire          rd_error;
    wire          wr_error;
    wire [143:0]  mtx_shadow;
    wire          mtx_pending;
    wire          mtx_loaded;
    wire          pq_req;
    wire          pq_we;
    wire [1:0]    pq_sel;
    wire [5:0]    pq_index;
    wire [27:0]   pq_wdata;
    wire          pq_ack;
    wire [27:0]   pq_rdata;

    tmo_regport u_regport (
        .clk        (clk_reg),
        .rst_n      (reg_rst_n),
        .port_rst_n (regport_rst_n),
        .test_en    (scan_en),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .xfer_req   (xfer_req),
        .xfer_we    (xfer_we),
        .xfer_addr  (xfer_addr),
        .xfer_wdata (xfer_wdata),
        .xfer_ack   (xfer_ack),
        .xfer_busy  (xfer_busy),
        .xfer_rdata (xfer_rdata)
    );

    tmo_regs u_regs (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .test_en        (scan_en),
        .xfer_req       (xfer_req),
        .xfer_we        (xfer_we),
        .xfer_addr      (xfer_addr),
        .xfer_wdata     (xfer_wdata),
        .xfer_ack       (xfer_ack),
        .xfer_busy      (xfer_busy),
        .xfer_rdata     (xfer_rdata),
        .ctrl_enable    (ctrl_enable),
        .table_update   (table_update),
        .irq_frame_done (irq_frame_done),
        .hold           (pq_hold),
        .frame_active   (frame_active),
        .init_done      (init_done),
        .pq_frames      (pq_frames),
        .frame_done     (frame_done),
        .rd_error       (rd_error),
        .wr_error       (wr_error),
        .mtx_shadow     (mtx_shadow),
        .mtx_pending    (mtx_pending),
        .mtx_loaded     (mtx_loaded),
        .pq_req         (pq_req),
        .pq_we          (pq_we),
        .pq_sel         (pq_sel),
        .pq_index       (pq_index),
        .pq_wdata       (pq_wdata),
        .pq_ack         (pq_ack),
        .pq_rdata       (pq_rdata)
    );

    // ------------------------------------------------------------------------
    // Descriptor queue
    // ------------------------------------------------------------------------

    wire          port_open;
    wire          front_busy;
    wire          writer_busy;

    wire          fd_valid;
    wire          fd_ready;
    wire [31:0]   fd_hdr_base;
    wire [31:0]   fd_pay_base;
    wire [3:0]    fd_width;
    wire [9:0]    fd_height;

    wire          bd_valid;
    wire          bd_ready;
    wire [29:0]   bd_ras_base;
    wire [11:0]   bd_ras_stride;
    wire [3:0]    bd_width;
    wire [9:0]    bd_height;

    tmo_desc u_desc (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .port_rst_n    (port_rst_n),
        .test_en       (scan_en),
        .desc_valid    (desc_valid),
        .desc_ready    (desc_ready),
        .desc_data     (desc_data),
        .enable        (ctrl_enable),
        .init_done     (init_done),
        .fe_busy       (front_busy),
        .wr_busy       (writer_busy),
        .port_open     (port_open),
        .frame_active  (frame_active),
        .fd_valid      (fd_valid),
        .fd_ready      (fd_ready),
        .fd_hdr_base   (fd_hdr_base),
        .fd_pay_base   (fd_pay_base),
        .fd_width      (fd_width),
        .fd_height     (fd_height),
        .bd_valid      (bd_valid),
        .bd_ready      (bd_ready),
        .bd_ras_base   (bd_ras_base),
        .bd_ras_stride (bd_ras_stride),
        .bd_width      (bd_width),
        .bd_height     (bd_height)
    );

    // ------------------------------------------------------------------------
    // Coarse clock gates
    // ------------------------------------------------------------------------

    // Units without an SRAM sit behind a coarse gate that opens with the
    // accepting edge of the first descriptor and closes once every frame is
    // done. Units with an SRAM take the ungated clock, which their macros need.
    wire coarse_en = frame_active | ~rst_n;
    wire axi_rd_clk;
    wire fetch_clk;
    wire merge_clk;
    wire csc_clk;
    wire gamut_clk;
    wire oetf_clk;
    wire pack_clk;

    tmo_clkgate u_axi_rd_gate (
        .clk     (clk_core),
        .en      (coarse_en),
        .test_en (scan_en),
        .gclk    (axi_rd_clk)
    );

    tmo_clkgate u_fetch_gate (
        .clk     (clk_core),
        .en      (coarse_en),
        .test_en (scan_en),
        .gclk    (fetch_clk)
    );

    tmo_clkgate u_merge_gate (
        .clk     (clk_core),
        .en      (coarse_en),
        .test_en (scan_en),
        .gclk    (merge_clk)
    );

    tmo_clkgate u_csc_gate (
        .clk     (clk_core),
        .en      (coarse_en),
        .test_en (scan_en),
        .gclk    (csc_clk)
    );

    tmo_clkgate u_gamut_gate (
        .clk     (clk_core),
        .en      (coarse_en),
        .test_en (scan_en),
        .gclk    (gamut_clk)
    );

    tmo_clkgate u_oetf_gate (
        .clk     (clk_core),
        .en      (coarse_en),
        .test_en (scan_en),
        .gclk    (oetf_clk)
    );

    tmo_clkgate u_pack_gate (
        .clk     (clk_core),
        .en      (coarse_en),
        .test_en (scan_en),
        .gclk    (pack_clk)
    );

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    wire                   hdr_ar_valid;
    wire                   hdr_ar_ready;
    wire [39:0]            hdr_ar_addr;
    wire                   pay_ar_valid;
    wire                   pay_ar_ready;
    wire [39:0]            pay_ar_addr;
    wire [1:0]             pay_ar_len;
    wire                   hdr_beat_valid;
    wire                   pay_beat_valid;
    wire [127:0]           beat_data;
    wire                   axi_rd_busy;

    tmo_axi_rd u_axi_rd (
        .clk            (axi_rd_clk),
        .rst_n          (rst_n),
        .port_rst_n     (port_rst_n),
        .test_en        (scan_en),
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
        .busy           (axi_rd_busy)
    );

    wire                   hd_valid;
    wire                   hd_ready;
    wire [31:0]            hd_header;
    wire [31:0]            hd_pay_base;
    wire                   hd_first;
    wire                   hd_last;
    wire                   hdr_busy;

    tmo_hdr u_hdr (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .test_en        (scan_en),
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
        .busy           (hdr_busy)
    );

    wire [NUM_LANES-1:0]    tile_ready;
    wire [NUM_LANES-1:0]    tile_load;
    wire                    tile_end;
    wire [1:0]              tile_beat_index;
    wire [127:0]            tile_beat;
    wire [3:0]              tile_width_y;
    wire [3:0]              tile_width_cb;
    wire [3:0]              tile_width_cr;
    wire                    tile_first;
    wire                    tile_last;
    wire                    fetch_busy;

    tmo_fetch #(
        .NUM_LANES (NUM_LANES)
    ) u_fetch (
        .clk             (fetch_clk),
        .rst_n           (rst_n),
        .test_en         (scan_en),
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

    wire [NUM_LANES-1:0]    lane_valid;
    wire [NUM_LANES-1:0]    lane_first;
    wire [NUM_LANES-1:0]    lane_last;
    wire [10*NUM_LANES-1:0] lane_y;
    wire [10*NUM_LANES-1:0] lane_cb;
    wire [10*NUM_LANES-1:0] lane_cr;
    wire [4:0]              lane_index;
    wire [NUM_LANES-1:0]    lane_release;
    wire [NUM_LANES-1:0]    lane_busy;

    genvar lane;
    generate
        for (lane = 0; lane < NUM_LANES; lane = lane + 1) begin : g_lane
            wire lane_clk;

            tmo_clkgate u_lane_gate (
                .clk     (clk_core),
                .en      (coarse_en),
                .test_en (scan_en),
                .gclk    (lane_clk)
            );

            tmo_lane u_lane (
                .clk             (lane_clk),
                .rst_n           (rst_n),
                .test_en         (scan_en),
                .tile_ready      (tile_ready[lane]),
                .tile_load       (tile_load[lane]),
                .tile_end        (tile_end),
                .tile_beat_index (tile_beat_index),
                .tile_beat       (tile_beat),
                .tile_width_y    (tile_width_y),
                .tile_width_cb   (tile_width_cb),
                .tile_width_cr   (tile_width_cr),
                .tile_first      (tile_first),
                .tile_last       (tile_last),
                .rd_valid        (lane_valid[lane]),
                .rd_index        (lane_index),
                .rd_release      (lane_release[lane]),
                .rd_y            (lane_y[10 * lane +: 10]),
                .rd_cb           (lane_cb[10 * lane +: 10]),
                .rd_cr           (lane_cr[10 * lane +: 10]),
                .rd_first        (lane_first[lane]),
                .rd_last         (lane_last[lane]),
                .busy            (lane_busy[lane])
            );
        end
    endgenerate

    wire                   ycc_valid;
    wire                   ycc_ready;
    wire [9:0]             ycc_y;
    wire [9:0]             ycc_cb;
    wire [9:0]             ycc_cr;
    wire                   ycc_sof;
    wire                   ycc_eof;
    wire                   merge_busy;

    tmo_merge #(
        .NUM_LANES (NUM_LANES)
    ) u_merge (
        .clk          (merge_clk),
        .rst_n        (rst_n),
        .test_en      (scan_en),
        .lane_valid   (lane_valid),
        .lane_first   (lane_first),
        .lane_last    (lane_last),
        .lane_y       (lane_y),
        .lane_cb      (lane_cb),
        .lane_cr      (lane_cr),
        .rd_index     (lane_index),
        .lane_release (lane_release),
        .out_valid    (ycc_valid),
        .out_ready    (ycc_ready),
        .out_y        (ycc_y),
        .out_cb       (ycc_cb),
        .out_cr       (ycc_cr),
        .out_sof      (ycc_sof),
        .out_eof      (ycc_eof),
        .busy         (merge_busy)
    );

    assign front_busy = axi_rd_busy | hdr_busy | fetch_busy | (|lane_busy) | merge_busy;

    // ------------------------------------------------------------------------
    // Pixel path to linear light
    // ------------------------------------------------------------------------

    wire                   rgb_valid;
    wire                   rgb_ready;
    wire [9:0]             rgb_r;
    wire [9:0]             rgb_g;
    wire [9:0]             rgb_b;
    wire                   rgb_sof;
    wire                   rgb_eof;

    tmo_csc u_csc (
        .clk       (csc_clk),
        .rst_n     (rst_n),
        .test_en   (scan_en),
        .in_valid  (ycc_valid),
        .in_ready  (ycc_ready),
        .in_y      (ycc_y),
        .in_cb     (ycc_cb),
        .in_cr     (ycc_cr),
        .in_sof    (ycc_sof),
        .in_eof    (ycc_eof),
        .out_valid (rgb_valid),
        .out_ready (rgb_ready),
        .out_r     (rgb_r),
        .out_g     (rgb_g),
        .out_b     (rgb_b),
        .out_sof   (rgb_sof),
        .out_eof   (rgb_eof)
    );

    wire                   linear_valid;
    wire                   linear_ready;
    wire [15:0]            linear_r;
    wire [15:0]            linear_g;
    wire [15:0]            linear_b;
    wire                   linear_sof;
    wire                   linear_eof;

    tmo_pq u_pq (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .test_en      (scan_en),
        .in_valid     (rgb_valid),
        .in_ready     (rgb_ready),
        .in_r         (rgb_r),
        .in_g         (rgb_g),
        .in_b         (rgb_b),
        .in_sof       (rgb_sof),
        .in_eof       (rgb_eof),
        .out_valid    (linear_valid),
        .out_ready    (linear_ready),
        .out_r        (linear_r),
        .out_g        (linear_g),
        .out_b        (linear_b),
        .out_sof      (linear_sof),
        .out_eof      (linear_eof),
        .pq_req       (pq_req),
        .pq_we        (pq_we),
        .pq_sel       (pq_sel),
        .pq_index     (pq_index),
        .pq_wdata     (pq_wdata),
        .pq_ack       (pq_ack),
        .pq_rdata     (pq_rdata),
        .table_update (table_update),
        .hold         (pq_hold),
        .pq_frames    (pq_frames)
    );

    // ------------------------------------------------------------------------
    // Statistics and tone
    // ------------------------------------------------------------------------

    wire                   curve_busy;
    wire                   build_done;
    wire                   stats_eof;
    wire                   lookup_eof;
    wire                   hist_ren;
    wire [6:0]             hist_raddr;
    wire                   hist_wen;
    wire [6:0]             hist_waddr;
    wire [63:0]            hist_rdata;
    wire                   curve_ce;
    wire                   curve_we;
    wire [7:0]             curve_addr;
    wire [31:0]            curve_wdata;
    wire [15:0]            curve_rgain;

    wire                   counted_valid;
    wire                   counted_ready;
    wire [15:0]            counted_r;
    wire [15:0]            counted_g;
    wire [15:0]            counted_b;
    wire                   counted_sof;
    wire                   counted_eof;

    tmo_stats u_stats (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .test_en    (scan_en),
        .in_valid   (linear_valid),
        .in_ready   (linear_ready),
        .in_r       (linear_r),
        .in_g       (linear_g),
        .in_b       (linear_b),
        .in_sof     (linear_sof),
        .in_eof     (linear_eof),
        .out_valid  (counted_valid),
        .out_ready  (counted_ready),
        .out_r      (counted_r),
        .out_g      (counted_g),
        .out_b      (counted_b),
        .out_sof    (counted_sof),
        .out_eof    (counted_eof),
        .curve_busy (curve_busy),
        .build_done (build_done),
        .hist_ren   (hist_ren),
        .hist_raddr (hist_raddr),
        .hist_wen   (hist_wen),
        .hist_waddr (hist_waddr),
        .hist_rdata (hist_rdata),
        .stats_eof  (stats_eof)
    );

    tmo_curve u_curve (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_en     (scan_en),
        .stats_eof   (stats_eof),
        .lookup_eof  (lookup_eof),
        .init_done   (init_done),
        .curve_busy  (curve_busy),
        .build_done  (build_done),
        .hist_ren    (hist_ren),
        .hist_raddr  (hist_raddr),
        .hist_wen    (hist_wen),
        .hist_waddr  (hist_waddr),
        .hist_rdata  (hist_rdata),
        .curve_ce    (curve_ce),
        .curve_we    (curve_we),
        .curve_addr  (curve_addr),
        .curve_wdata (curve_wdata),
        .curve_rgain (curve_rgain)
    );

    wire                   mapped_valid;
    wire                   mapped_ready;
    wire [15:0]            mapped_r;
    wire [15:0]            mapped_g;
    wire [15:0]            mapped_b;
    wire                   mapped_sof;

    tmo_gain u_gain (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .test_en     (scan_en),
        .in_valid    (counted_valid),
        .in_ready    (counted_ready),
        .in_r        (counted_r),
        .in_g        (counted_g),
        .in_b        (counted_b),
        .in_sof      (counted_sof),
        .in_eof      (counted_eof),
        .out_valid   (mapped_valid),
        .out_ready   (mapped_ready),
        .out_r       (mapped_r),
        .out_g       (mapped_g),
        .out_b       (mapped_b),
        .out_sof     (mapped_sof),
        .curve_busy  (curve_busy),
        .curve_ce    (curve_ce),
        .curve_we    (curve_we),
        .curve_addr  (curve_addr),
        .curve_wdata (curve_wdata),
        .curve_rgain (curve_rgain),
        .lookup_eof  (lookup_eof)
    );

    // ------------------------------------------------------------------------
    // Gamut and encoding
    // ------------------------------------------------------------------------

    wire                   bt709_valid;
    wire                   bt709_ready;
    wire [15:0]            bt709_r;
    wire [15:0]            bt709_g;
    wire [15:0]            bt709_b;

    tmo_gamut u_gamut (
        .clk         (gamut_clk),
        .rst_n       (rst_n),
        .test_en     (scan_en),
        .in_valid    (mapped_valid),
        .in_ready    (mapped_ready),
        .in_r        (mapped_r),
        .in_g        (mapped_g),
        .in_b        (mapped_b),
        .in_sof      (mapped_sof),
        .out_valid   (bt709_valid),
        .out_ready   (bt709_ready),
        .out_r       (bt709_r),
        .out_g       (bt709_g),
        .out_b       (bt709_b),
        .mtx_shadow  (mtx_shadow),
        .mtx_pending (mtx_pending),
        .mtx_loaded  (mtx_loaded)
    );

    wire                   code_valid;
    wire                   code_ready;
    wire [9:0]             code_r;
    wire [9:0]             code_g;
    wire [9:0]             code_b;

    tmo_oetf u_oetf (
        .clk       (oetf_clk),
        .rst_n     (rst_n),
        .test_en   (scan_en),
        .in_valid  (bt709_valid),
        .in_ready  (bt709_ready),
        .in_r      (bt709_r),
        .in_g      (bt709_g),
        .in_b      (bt709_b),
        .out_valid (code_valid),
        .out_ready (code_ready),
        .out_r     (code_r),
        .out_g     (code_g),
        .out_b     (code_b)
    );

    // ------------------------------------------------------------------------
    // Raster output
    // ------------------------------------------------------------------------

    wire [1:0]             stage_full;
    wire                   stage_we;
    wire                   stage_buffer;
    wire [7:0]             stage_addr;
    wire [127:0]           stage_wdata;
    wire                   stage_commit;

    tmo_pack u_pack (
        .clk          (pack_clk),
        .rst_n        (rst_n),
        .test_en      (scan_en),
        .in_valid     (code_valid),
        .in_ready     (code_ready),
        .in_r         (code_r),
        .in_g         (code_g),
        .in_b         (code_b),
        .stage_full   (stage_full),
        .stage_we     (stage_we),
        .stage_buffer (stage_buffer),
        .stage_addr   (stage_addr),
        .stage_wdata  (stage_wdata),
        .stage_commit (stage_commit)
    );

    tmo_axi_wr u_axi_wr (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .port_rst_n    (port_rst_n),
        .test_en       (scan_en),
        .bd_valid      (bd_valid),
        .bd_ready      (bd_ready),
        .bd_ras_base   (bd_ras_base),
        .bd_ras_stride (bd_ras_stride),
        .bd_width      (bd_width),
        .bd_height     (bd_height),
        .stage_full    (stage_full),
        .stage_we      (stage_we),
        .stage_buffer  (stage_buffer),
        .stage_addr    (stage_addr),
        .stage_wdata   (stage_wdata),
        .stage_commit  (stage_commit),
        .m_axi_awvalid (m_axi_awvalid),
        .m_axi_awready (m_axi_awready),
        .m_axi_awaddr  (m_axi_awaddr),
        .m_axi_awlen   (m_axi_awlen),
        .m_axi_wvalid  (m_axi_wvalid),
        .m_axi_wready  (m_axi_wready),
        .m_axi_wdata   (m_axi_wdata),
        .m_axi_wstrb   (m_axi_wstrb),
        .m_axi_wlast   (m_axi_wlast),
        .m_axi_bvalid  (m_axi_bvalid),
        .m_axi_bready  (m_axi_bready),
        .m_axi_bresp   (m_axi_bresp),
        .frame_done    (frame_done),
        .wr_error      (wr_error),
        .busy          (writer_busy)
    );

endmodule
