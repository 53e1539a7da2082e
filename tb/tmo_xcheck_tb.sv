// ============================================================================
// tmo_xcheck_tb.sv
// Control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module tmo_xcheck_tb;

    localparam real CORE_PERIOD = 0.909;
    localparam real REG_PERIOD  = 5.0;

    localparam int CORE_RESET_CYCLES = 16;
    localparam int REG_RESET_CYCLES  = 8;
    localparam int REQUEST_DELAY     = 32;
    localparam int READY_DELAY       = 258;
    localparam int ACCESS_LIMIT      = 200;

    localparam logic [9:0] CTRL    = 10'h000;
    localparam logic [9:0] STATUS  = 10'h001;
    localparam logic [9:0] COMMIT  = 10'h003;
    localparam logic [9:0] MATRIX1 = 10'h011;
    localparam logic [9:0] PQ_G5   = 10'h145;

    // ------------------------------------------------------------------------
    // Clocks, resets and idle inputs
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_reg  = 1'b0;
    logic rst_core_n;
    logic rst_reg_n;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    // The register clock starts off the core clock's phase
    initial begin
        #1.3;
        forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
    end

    logic          reg_req   = 1'b0;
    logic          reg_we    = 1'b0;
    logic [9:0]    reg_addr  = '0;
    logic [31:0]   reg_wdata = '0;

    wire           m_axi_arvalid;
    wire  [39:0]   m_axi_araddr;
    wire  [7:0]    m_axi_arlen;
    wire           m_axi_rready;
    wire           m_axi_awvalid;
    wire  [39:0]   m_axi_awaddr;
    wire  [7:0]    m_axi_awlen;
    wire           m_axi_wvalid;
    wire  [127:0]  m_axi_wdata;
    wire  [15:0]   m_axi_wstrb;
    wire           m_axi_wlast;
    wire           m_axi_bready;
    wire           desc_ready;
    wire           irq_frame_done;
    wire           reg_ack;
    wire  [31:0]   reg_rdata;
    wire  [7:0]    scan_out;

    tmo dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_reg        (clk_reg),
        .rst_reg_n      (rst_reg_n),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (1'b0),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (128'd0),
        .m_axi_rresp    (2'd0),
        .m_axi_rlast    (1'b0),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (1'b0),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (1'b0),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_bvalid   (1'b0),
        .m_axi_bready   (m_axi_bready),
        .m_axi_bresp    (2'd0),
        .desc_valid     (1'b0),
        .desc_ready     (desc_ready),
        .desc_data      (128'd0),
        .irq_frame_done (irq_frame_done),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------

    int unsigned failures     = 0;
    int unsigned core_checked = 0;
    int unsigned reg_checked  = 0;

    // Handshake outputs are gated by the reset level itself, so they count
    // from the first edge of reset. Every other output counts once the
    // reset has been held for its minimum length.
    bit core_gated_armed = 1'b0;
    bit core_armed       = 1'b0;
    bit reg_armed        = 1'b0;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 20) begin
            $display("XCHECK FAIL at %0.3f ns: %s", $realtime, message);
        end
    endtask

    task automatic expect_known(input string name, input logic [7:0] value);
        if ($isunknown(value)) begin
            fail($sformatf("%s is %b", name, value));
        end
    endtask

    always @(negedge clk_core) begin
        if (core_gated_armed) begin
            expect_known("desc_ready", desc_ready);
            expect_known("m_axi_arvalid", m_axi_arvalid);
            expect_known("m_axi_rready", m_axi_rready);
            expect_known("m_axi_awvalid", m_axi_awvalid);
            expect_known("m_axi_wvalid", m_axi_wvalid);
            expect_known("m_axi_bready", m_axi_bready);
            core_checked = core_checked + 1;
        end
        if (core_armed) begin
            expect_known("m_axi_arlen", m_axi_arlen);
            expect_known("m_axi_awlen", m_axi_awlen);
            expect_known("m_axi_wlast", m_axi_wlast);
            expect_known("irq_frame_done", irq_frame_done);
            expect_known("scan_out", scan_out);
        end
    end

    always @(negedge clk_reg) begin
        if (reg_armed) begin
            expect_known("reg_ack", reg_ack);
            reg_checked = reg_checked + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic access(input logic write, input logic [9:0] address,
                          input logic [31:0] data, output logic [31:0] read_data);
        int cycles;
        @(negedge clk_reg);
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
        cycles    = 0;
        do begin
            @(posedge clk_reg);
            cycles = cycles + 1;
        end while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT);
        read_data = reg_rdata;
        if (cycles >= ACCESS_LIMIT) begin
            fail($sformatf("no acknowledge for address 0x%03x", address));
        end
        @(negedge clk_reg);
        reg_req = 1'b0;
    endtask

    task automatic write_register(input logic [9:0] address, input logic [31:0] data);
        logic [31:0] unused;
        access(1'b1, address, data, unused);
    endtask

    task automatic read_register(input logic [9:0] address, output logic [31:0] data);
        access(1'b0, address, 32'd0, data);
        if ($isunknown(data)) begin
            fail($sformatf("read of 0x%03x returned %h", address, data));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] value;

    initial begin
        #0.2;
        rst_core_n = 1'b0;
        rst_reg_n  = 1'b0;
        @(posedge clk_core);
        core_gated_armed = 1'b1;

        // Both resets at their minimum lengths, released clear of their edges
        fork
            begin
                repeat (CORE_RESET_CYCLES) @(posedge clk_core);
                core_armed = 1'b1;
                @(negedge clk_core);
                rst_core_n = 1'b1;
            end
            begin
                repeat (REG_RESET_CYCLES) @(posedge clk_reg);
                reg_armed = 1'b1;
                @(negedge clk_reg);
                rst_reg_n = 1'b1;
            end
        join
        repeat (REQUEST_DELAY) @(posedge clk_core);

        // One write and its read
        write_register(MATRIX1, 32'hffff_ed2c);
        read_register(MATRIX1, value);
        if (value !== 32'h0000_ed2c) begin
            fail($sformatf("MATRIX1 read 0x%08x after writing 0xffffed2c", value));
        end

        // A short configuration
        write_register(PQ_G5, 32'h0a5_5123);
        write_register(COMMIT, 32'd1);
        write_register(CTRL, 32'h0000_0011);
        repeat (READY_DELAY) @(posedge clk_core);
        read_register(STATUS, value);
        if (value[3] !== 1'b1) begin
            fail($sformatf("STATUS 0x%08x has READY clear", value));
        end
        read_register(PQ_G5, value);
        if (value !== 32'h0a5_5123) begin
            fail($sformatf("PQ_G word 5 read 0x%08x after writing 0x00a55123", value));
        end
        repeat (200) @(posedge clk_core);

        // Verdict
        if (failures == 0) begin
            $display("XCHECK PASS: control outputs known in %0d clk_core and %0d clk_reg cycles",
                     core_checked, reg_checked);
        end else begin
            $error("XCHECK FAIL: %0d unknown outputs or wrong reads", failures);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20000;
        $error("XCHECK FAIL: watchdog");
        $finish;
    end

endmodule
