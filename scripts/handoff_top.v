// ==============================================================================
// handoff_top.v
// Empty top around the tmo hand-off views
// ==============================================================================

module tmo_top (
  clk_core,
  clk_reg,
  desc_data,
  desc_valid,
  m_axi_arready,
  m_axi_awready,
  m_axi_bresp,
  m_axi_bvalid,
  m_axi_rdata,
  m_axi_rlast,
  m_axi_rresp,
  m_axi_rvalid,
  m_axi_wready,
  reg_addr,
  reg_req,
  reg_wdata,
  reg_we,
  rst_core_n,
  rst_reg_n,
  scan_en,
  scan_in,
  test_mode,
  desc_ready,
  irq_frame_done,
  m_axi_araddr,
  m_axi_arlen,
  m_axi_arvalid,
  m_axi_awaddr,
  m_axi_awlen,
  m_axi_awvalid,
  m_axi_bready,
  m_axi_rready,
  m_axi_wdata,
  m_axi_wlast,
  m_axi_wstrb,
  m_axi_wvalid,
  reg_ack,
  reg_rdata,
  scan_out
);

  input            clk_core;
  input            clk_reg;
  input  [127:0]   desc_data;
  input            desc_valid;
  input            m_axi_arready;
  input            m_axi_awready;
  input  [1:0]     m_axi_bresp;
  input            m_axi_bvalid;
  input  [127:0]   m_axi_rdata;
  input            m_axi_rlast;
  input  [1:0]     m_axi_rresp;
  input            m_axi_rvalid;
  input            m_axi_wready;
  input  [9:0]     reg_addr;
  input            reg_req;
  input  [31:0]    reg_wdata;
  input            reg_we;
  input            rst_core_n;
  input            rst_reg_n;
  input            scan_en;
  input  [7:0]     scan_in;
  input            test_mode;
  output           desc_ready;
  output           irq_frame_done;
  output [39:0]    m_axi_araddr;
  output [7:0]     m_axi_arlen;
  output           m_axi_arvalid;
  output [39:0]    m_axi_awaddr;
  output [7:0]     m_axi_awlen;
  output           m_axi_awvalid;
  output           m_axi_bready;
  output           m_axi_rready;
  output [127:0]   m_axi_wdata;
  output           m_axi_wlast;
  output [15:0]    m_axi_wstrb;
  output           m_axi_wvalid;
  output           reg_ack;
  output [31:0]    reg_rdata;
  output [7:0]     scan_out;

  tmo u_tmo (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .desc_data        (desc_data),
    .desc_valid       (desc_valid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_awready    (m_axi_awready),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_wready     (m_axi_wready),
    .reg_addr         (reg_addr),
    .reg_req          (reg_req),
    .reg_wdata        (reg_wdata),
    .reg_we           (reg_we),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .test_mode        (test_mode),
    .desc_ready       (desc_ready),
    .irq_frame_done   (irq_frame_done),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_rready     (m_axi_rready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wvalid     (m_axi_wvalid),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_out         (scan_out)
  );

endmodule
