// ============================================================================
// tmo_tb.sv
// Self-checking top-level testbench of the tmo block
// ============================================================================

module tmo_tb;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0]  ADDRESS_CTRL          = 10'h000;
    localparam logic [9:0]  ADDRESS_STATUS        = 10'h001;
    localparam logic [9:0]  ADDRESS_IRQ_STATUS    = 10'h002;
    localparam logic [9:0]  ADDRESS_MATRIX_COMMIT = 10'h003;
    localparam logic [9:0]  ADDRESS_FRAME_COUNT   = 10'h004;
    localparam logic [9:0]  ADDRESS_MATRIX        = 10'h010;
    localparam logic [9:0]  ADDRESS_PQ            = 10'h100;
    localparam logic [9:0]  ADDRESS_UNUSED        = 10'h3a5;

    localparam logic [31:0] CTRL_ENABLE           = 32'h0000_0001;
    localparam logic [31:0] CTRL_TABLE_UPDATE     = 32'h0000_0002;
    localparam logic [31:0] CTRL_IRQ_ENABLE       = 32'h0000_0010;
    localparam logic [31:0] STATUS_HOLD           = 32'h0000_0001;
    localparam logic [31:0] STATUS_MATRIX_PENDING = 32'h0000_0002;
    localparam logic [31:0] STATUS_FRAME_ACTIVE   = 32'h0000_0004;
    localparam logic [31:0] STATUS_READY          = 32'h0000_0008;
    localparam logic [31:0] IRQ_FRAME_DONE        = 32'h0000_0001;
    localparam logic [31:0] IRQ_RD_ERROR          = 32'h0000_0002;
    localparam logic [31:0] IRQ_WR_ERROR          = 32'h0000_0004;

    // ------------------------------------------------------------------------
    // Limits from the specification
    // ------------------------------------------------------------------------

    localparam int CORE_RESET_CYCLES = 16;
    localparam int REG_RESET_CYCLES  = 8;
    localparam int READY_LIMIT       = 512;
    localparam int REQUEST_HOLDOFF   = 32;
    localparam int IRQ_LIMIT         = 64;
    localparam int WATCHDOG_CYCLES   = 40000;
    localparam int SETUP_LIMIT       = 1024;
    localparam int DESCRIPTOR_LIMIT  = 256;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk_core   = 1'b0;
    logic         clk_reg    = 1'b0;
    logic         core_sample = 1'b0;
    logic         reg_sample  = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         rst_reg_n  = 1'b0;

    logic         m_axi_arvalid;
    logic         m_axi_arready;
    logic [39:0]  m_axi_araddr;
    logic [7:0]   m_axi_arlen;
    logic         m_axi_rvalid;
    logic         m_axi_rready;
    logic [127:0] m_axi_rdata;
    logic [1:0]   m_axi_rresp;
    logic         m_axi_rlast;
    logic         m_axi_awvalid;
    logic         m_axi_awready;
    logic [39:0]  m_axi_awaddr;
    logic [7:0]   m_axi_awlen;
    logic         m_axi_wvalid;
    logic         m_axi_wready;
    logic [127:0] m_axi_wdata;
    logic [15:0]  m_axi_wstrb;
    logic         m_axi_wlast;
    logic         m_axi_bvalid;
    logic         m_axi_bready;
    logic [1:0]   m_axi_bresp;

    logic         desc_valid;
    logic         desc_ready;
    logic [127:0] desc_data;
    logic         irq_frame_done;

    logic         reg_req;
    logic         reg_we;
    logic [9:0]   reg_addr;
    logic [31:0]  reg_wdata;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    logic         scan_en   = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in   = 8'd0;
    logic [7:0]   scan_out;

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    // Run settings
    string       test_name      = "workload";
    string       case_name      = "";
    string       next_case_name = "";
    real         period_ns      = 0.909;
    longint      watchdog_limit = 3000000;
    logic [63:0] random_state   = 64'h5851_f42d_4c95_7f2d;

    // Clocks and time
    int unsigned core_low_ps    = 454;
    int unsigned core_high_ps   = 455;
    int unsigned reg_half_ps    = 2500;
    realtime     next_core_edge = 0;
    realtime     next_reg_edge  = 0;
    longint      core_cycle     = 0;
    longint      progress_cycle = 0;
    int unsigned bench_errors   = 0;
    bit          finishing      = 1'b0;

    // What software has asked for
    bit          enable_requested    = 1'b0;
    bit          irq_enable_possible = 1'b0;
    bit          irq_enable_known    = 1'b0;
    bit          control_writing     = 1'b0;
    logic [31:0] control_value       = '0;
    bit          pq_traffic_allowed  = 1'b0;
    bit          irq_service_enabled = 1'b1;

    // Resets
    bit          aborting               = 1'b0;
    longint      core_release_cycle     = 0;
    int unsigned core_resets            = 0;
    int unsigned core_edges_since_reset = 0;

    // Frames and interrupts
    bit          play_over          = 1'b0;
    longint      play_start_cycle   = 0;
    realtime     play_start_time    = 0;
    longint      frame_done_at [0:DESCRIPTOR_LIMIT-1];
    realtime     frame_done_time    = 0;
    int unsigned pq_frames_expected = 0;
    int unsigned irq_frames_seen    = 0;
    bit          irq_waiting        = 1'b0;
    longint      irq_deadline       = 0;

    // Status read checks
    bit          status_checks    = 1'b0;
    int unsigned accepted_base    = 0;
    int unsigned frame_events     = 0;
    int unsigned last_accepted    = 0;
    int unsigned last_frames_done = 0;
    longint      last_event_cycle = 0;

    // Case contents
    logic [31:0]  info          [0:15];
    logic [47:0]  setup_write   [0:SETUP_LIMIT-1];
    logic [47:0]  midrun_write  [0:SETUP_LIMIT-1];
    logic [127:0] descriptor    [0:DESCRIPTOR_LIMIT-1];
    logic [31:0]  expected_read [0:1023];
    bit           expected_known[0:1023];
    int unsigned  frame_total   = 0;
    int unsigned  setup_total   = 0;
    int unsigned  midrun_total  = 0;
    int unsigned  midrun_frame  = 0;
    int unsigned  midrun_kind   = 0;

    // ------------------------------------------------------------------------
    // Design and models
    // ------------------------------------------------------------------------

    tmo dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_reg        (clk_reg),
        .rst_reg_n      (rst_reg_n),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .m_axi_awvalid  (m_axi_awvalid),
        .m_axi_awready  (m_axi_awready),
        .m_axi_awaddr   (m_axi_awaddr),
        .m_axi_awlen    (m_axi_awlen),
        .m_axi_wvalid   (m_axi_wvalid),
        .m_axi_wready   (m_axi_wready),
        .m_axi_wdata    (m_axi_wdata),
        .m_axi_wstrb    (m_axi_wstrb),
        .m_axi_wlast    (m_axi_wlast),
        .m_axi_bvalid   (m_axi_bvalid),
        .m_axi_bready   (m_axi_bready),
        .m_axi_bresp    (m_axi_bresp),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .desc_data      (desc_data),
        .irq_frame_done (irq_frame_done),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    tmo_axi_memory u_memory (
        .clk           (clk_core),
        .sample        (core_sample),
        .rst_n         (rst_core_n),
        .m_axi_arvalid (m_axi_arvalid),
        .m_axi_arready (m_axi_arready),
        .m_axi_araddr  (m_axi_araddr),
        .m_axi_arlen   (m_axi_arlen),
        .m_axi_rvalid  (m_axi_rvalid),
        .m_axi_rready  (m_axi_rready),
        .m_axi_rdata   (m_axi_rdata),
        .m_axi_rresp   (m_axi_rresp),
        .m_axi_rlast   (m_axi_rlast),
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
        .m_axi_bresp   (m_axi_bresp)
    );

    tmo_desc_source u_desc (
        .clk              (clk_core),
        .sample           (core_sample),
        .rst_n            (rst_core_n),
        .enable_requested (enable_requested),
        .desc_valid       (desc_valid),
        .desc_data        (desc_data),
        .desc_ready       (desc_ready)
    );

    tmo_reg_master u_reg (
        .clk       (clk_reg),
        .sample    (reg_sample),
        .rst_n     (rst_reg_n),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Models judge the ports at a strobe just before each rising edge and
    // drive them just after it, so nothing races the edge in RTL or netlists
    localparam int unsigned STROBE_PS = 60;

    // Both start low; clk_reg starts at a random phase to the core clock
    task automatic start_clocks();
        int unsigned period_ps;
        int unsigned reg_offset_ps;

        period_ps     = int'(period_ns * 1000.0);
        core_low_ps   = period_ps / 2;
        core_high_ps  = period_ps - core_low_ps;
        reg_offset_ps = 100 + int'(next_random() % 4800);

        next_core_edge = core_low_ps * 1ps;
        next_reg_edge  = reg_offset_ps * 1ps;
        fork
            forever begin
                #((core_low_ps - STROBE_PS) * 1ps);
                core_sample = 1'b1;
                #(STROBE_PS * 1ps);
                clk_core       = 1'b1;
                core_sample    = 1'b0;
                next_core_edge = $realtime + (core_low_ps + core_high_ps) * 1ps;
                #(core_high_ps * 1ps);
                clk_core    = 1'b0;
            end
            begin
                #(reg_offset_ps * 1ps);
                forever begin
                    clk_reg       = 1'b1;
                    reg_sample    = 1'b0;
                    next_reg_edge = $realtime + 2 * reg_half_ps * 1ps;
                    #(reg_half_ps * 1ps);
                    clk_reg    = 1'b0;
                    #((reg_half_ps - STROBE_PS) * 1ps);
                    reg_sample = 1'b1;
                    #(STROBE_PS * 1ps);
                end
            end
        join_none
    endtask

    always @(posedge core_sample) begin
        core_cycle = core_cycle + 1;
    end

    // A reset input changes clear of its own clock's strobe and edge
    function automatic bit clear_of_edges(input realtime next_edge, input int unsigned period_ps);
        realtime to_edge;

        to_edge = next_edge - $realtime;
        return to_edge > (STROBE_PS + 40) * 1ps && to_edge < (period_ps - 40) * 1ps;
    endfunction


    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic logic [63:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    task automatic fail(input string message);
        bench_errors = bench_errors + 1;
        if (bench_errors <= 10) begin
            $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
        end
    endtask

    function automatic int unsigned total_errors();
        return bench_errors + u_memory.errors + u_desc.errors + u_reg.errors;
    endfunction

    // Input changes land 15 to 85 percent into a cycle of the receiving clock,
    // clear of its strobe and edge, whenever the caller starts
    task automatic phase_delay(input realtime next_edge, input int unsigned period_ps);
        int unsigned to_edge_ps;
        int unsigned into_cycle_ps;
        int unsigned target_ps;

        to_edge_ps = int'((next_edge - $realtime) / 1ps);
        if (to_edge_ps == 0 || to_edge_ps > period_ps) begin
            to_edge_ps = period_ps;
        end
        into_cycle_ps = period_ps - to_edge_ps;
        target_ps     = period_ps * (15 + int'(next_random() % 70)) / 100;
        if (target_ps > into_cycle_ps) begin
            #((target_ps - into_cycle_ps) * 1ps);
        end else begin
            #((to_edge_ps + target_ps) * 1ps);
        end
    endtask

    task automatic core_phase();
        phase_delay(next_core_edge, core_low_ps + core_high_ps);
    endtask

    task automatic reg_phase();
        phase_delay(next_reg_edge, 2 * reg_half_ps);
    endtask

    // Each step restarts the watchdog
    task automatic step(input string name);
        $display("%0.3f ns: %s", $realtime, name);
        progress_cycle = core_cycle;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // Port values as the design sees them at the coming edge
    task automatic core_samples(input int count);
        repeat (count) @(posedge core_sample);
    endtask

    // ------------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------------

    task automatic load_case(input string name);
        string       path;
        int unsigned latency;

        path = {"tests/cases/", name};
        for (int i = 0; i < 16; i++) begin
            info[i] = '0;
        end
        for (int i = 0; i < SETUP_LIMIT; i++) begin
            setup_write[i]  = '0;
            midrun_write[i] = '0;
        end
        for (int i = 0; i < DESCRIPTOR_LIMIT; i++) begin
            descriptor[i] = '0;
        end

        $readmemh({path, "/info.hex"}, info);
        $readmemh({path, "/regs.hex"}, setup_write);
        $readmemh({path, "/regs2.hex"}, midrun_write);
        $readmemh({path, "/desc.hex"}, descriptor);

        frame_total  = info[0];
        setup_total  = info[1];
        midrun_total = info[3];
        midrun_frame = info[4];
        midrun_kind  = info[5];
        if (frame_total == 0 || frame_total > DESCRIPTOR_LIMIT || setup_total > SETUP_LIMIT
            || midrun_total > SETUP_LIMIT) begin
            fail($sformatf("case %s unreadable or too large", name));
        end

        u_memory.load(path, info[2], frame_total);
        latency = info[6] != 0 ? info[6] : 40;
        void'($value$plusargs("latency=%d", latency));
        u_memory.read_latency = latency;
        $display("case %s: %0d frames of %0dx%0d, %0d beats, read latency %0d", name, frame_total,
                 info[8], info[9], info[2], u_memory.read_latency);
    endtask

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    task automatic reset_expected_reads();
        logic [15:0] matrix [0:8];

        matrix = '{16'd13603, -16'sd4814, -16'sd596, -16'sd1021, 16'd9281, -16'sd68, -16'sd149, -16'sd824, 16'd9164};
        for (int i = 0; i < 1024; i++) begin
            if (!(i >= ADDRESS_PQ && i < ADDRESS_PQ + 192)) begin
                expected_read[i]  = '0;
                expected_known[i] = 1'b0;
            end
        end
        for (int i = 0; i < 9; i++) begin
            expected_read[ADDRESS_MATRIX + i]  = {16'd0, matrix[i]};
            expected_known[ADDRESS_MATRIX + i] = 1'b1;
        end
        expected_known[ADDRESS_CTRL]          = 1'b1;
        expected_known[ADDRESS_MATRIX_COMMIT] = 1'b1;
        expected_known[ADDRESS_UNUSED]        = 1'b1;
    endtask

    // Bits not listed read 0
    function automatic logic [31:0] field_mask(input logic [9:0] address);
        if (address >= ADDRESS_PQ && address < ADDRESS_PQ + 192) begin
            return 32'h0fff_ffff;
        end
        if (address >= ADDRESS_MATRIX && address < ADDRESS_MATRIX + 9) begin
            return 32'h0000_ffff;
        end
        case (address)
            ADDRESS_CTRL:        return CTRL_ENABLE | CTRL_TABLE_UPDATE | CTRL_IRQ_ENABLE;
            ADDRESS_STATUS:      return 32'h0000_ff0f;
            ADDRESS_IRQ_STATUS:  return IRQ_FRAME_DONE | IRQ_RD_ERROR | IRQ_WR_ERROR;
            ADDRESS_FRAME_COUNT: return 32'h0000_ffff;
            default:             return '0;
        endcase
    endfunction

    // A register reset abandons the access, so it is issued again
    task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
        logic [31:0] unused;
        bit          completed;

        for (int attempt = 0; attempt < 4; attempt++) begin
            u_reg.access(1'b1, address, data, unused, completed);
            if (completed) begin
                break;
            end
        end
        if (!completed) begin
            fail($sformatf("write to 0x%03x never completed", address));
        end
        if (address != ADDRESS_IRQ_STATUS && address != ADDRESS_MATRIX_COMMIT) begin
            expected_read[address]  = data & field_mask(address);
            expected_known[address] = 1'b1;
        end
    endtask

    task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
        bit completed;

        data = '0;
        for (int attempt = 0; attempt < 4; attempt++) begin
            u_reg.access(1'b0, address, '0, data, completed);
            if (completed) begin
                break;
            end
        end
        if (!completed) begin
            fail($sformatf("read of 0x%03x never completed", address));
        end
        if ($isunknown(data)) begin
            fail($sformatf("read of 0x%03x gave 0x%08x, unknown bits", address, data));
        end else if ((data & ~field_mask(address)) !== 0) begin
            fail($sformatf("read of 0x%03x gave 0x%08x, unlisted bits set", address, data));
        end
    endtask

    task automatic check_read(input logic [9:0] address);
        logic [31:0] data;

        reg_read(address, data);
        if (expected_known[address] && data !== expected_read[address]) begin
            fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x", address, data, expected_read[address]));
        end
    endtask

    // ENABLE and IRQ_ENABLE count from the request on, and stop counting once the clear is acknowledged
    task automatic write_control(input logic [31:0] value);
        control_writing = 1'b1;
        if (value & CTRL_ENABLE) begin
            enable_requested = 1'b1;
        end
        if (value & CTRL_IRQ_ENABLE) begin
            irq_enable_possible = 1'b1;
        end
        reg_write(ADDRESS_CTRL, value);
        control_writing     = 1'b0;
        control_value       = value;
        enable_requested    = (value & CTRL_ENABLE) != 0;
        irq_enable_possible = (value & CTRL_IRQ_ENABLE) != 0;
        irq_enable_known    = irq_enable_possible;
    endtask

    // Frame events
    always @(posedge core_sample) begin
        if (u_memory.frames_done > last_frames_done && u_memory.frames_done <= DESCRIPTOR_LIMIT) begin
            frame_done_at[u_memory.frames_done - 1] = core_cycle;
            frame_done_time                         = $realtime;
        end
        if (u_desc.accepted != last_accepted || u_memory.frames_done != last_frames_done) begin
            frame_events     = frame_events + 1;
            last_event_cycle = core_cycle;
            last_accepted    = u_desc.accepted;
            last_frames_done = u_memory.frames_done;
        end
    end

    task automatic read_status(output logic [31:0] status);
        int unsigned events;
        longint      quiet_since;
        longint      start;
        int unsigned accepted;
        bit          active;

        events      = frame_events;
        quiet_since = last_event_cycle;
        start       = core_cycle;
        reg_read(ADDRESS_STATUS, status);
        if (!(status & STATUS_READY) && start > core_release_cycle + READY_LIMIT + 16) begin
            fail($sformatf("STATUS 0x%08x: READY clear %0d cycles after the core reset", status,
                           start - core_release_cycle));
        end

        // Frame state, when it stood still for the whole access
        if (status_checks && !aborting && events == frame_events && start > quiet_since + 8) begin
            accepted = u_desc.accepted - accepted_base;
            active   = accepted > u_memory.frames_done;
            if (((status & STATUS_FRAME_ACTIVE) !== 0) != active) begin
                fail($sformatf("STATUS 0x%08x with %0d frames accepted and %0d done", status, accepted,
                               u_memory.frames_done));
            end
            if (status[15:8] > 8'(accepted) || status[15:8] < 8'(u_memory.frames_done)) begin
                fail($sformatf("PQ_FRAMES %0d with %0d frames accepted and %0d done", status[15:8], accepted,
                               u_memory.frames_done));
            end
        end
        if (!control_writing && !(control_value & CTRL_TABLE_UPDATE) && (status & STATUS_HOLD)) begin
            fail($sformatf("STATUS 0x%08x: HOLD with TABLE_UPDATE clear", status));
        end
    endtask

    // READY must rise within its limit; the read that sees it may finish later
    task automatic wait_ready();
        logic [31:0] status;
        longint      start;

        forever begin
            start = core_cycle;
            reg_read(ADDRESS_STATUS, status);
            if (status & STATUS_READY) begin
                break;
            end
            if (start > core_release_cycle + READY_LIMIT + 16) begin
                fail($sformatf("READY still clear %0d cycles after the core reset", start - core_release_cycle));
                break;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic assert_core_reset();
        aborting            = 1'b1;
        rst_core_n          = 1'b0;
        core_resets         = core_resets + 1;
        enable_requested    = 1'b0;
        irq_enable_possible = 1'b0;
        irq_enable_known    = 1'b0;
        control_value       = '0;
        pq_frames_expected  = 0;
    endtask

    // The PQ tables keep what software last wrote; the bench writes them again anyway
    task automatic release_core_reset();
        reset_expected_reads();
        rst_core_n         = 1'b1;
        core_release_cycle = core_cycle;
    endtask

    // Each reset released at a random phase after its own minimum length
    task automatic release_resets(input bit with_reg_reset);
        fork
            begin
                core_cycles(CORE_RESET_CYCLES);
                core_phase();
                release_core_reset();
            end
            begin
                if (with_reg_reset) begin
                    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
                    reg_phase();
                    rst_reg_n = 1'b1;
                end
            end
        join
    endtask

    task automatic pulse_core_reset();
        core_phase();
        assert_core_reset();
        release_resets(1'b0);
    endtask

    // Both asserted at one instant, clear of both clocks' edges
    task automatic pulse_both_resets();
        core_phase();
        while (!clear_of_edges(next_reg_edge, 2 * reg_half_ps) || !clear_of_edges(next_core_edge, core_low_ps + core_high_ps)) begin
            #(23ps);
        end
        assert_core_reset();
        rst_reg_n = 1'b0;
        release_resets(1'b1);
    endtask

    task automatic pulse_resets(input bit with_reg_reset);
        if (with_reg_reset) begin
            pulse_both_resets();
        end else begin
            pulse_core_reset();
        end
    endtask

    task automatic pulse_reg_reset();
        reg_phase();
        rst_reg_n = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        reg_phase();
        rst_reg_n = 1'b1;
    endtask

    // The first reset of a run starts at time 0 from whatever state the design holds
    task automatic initial_reset();
        for (int i = 0; i < 192; i++) begin
            expected_read[ADDRESS_PQ + i]  = '0;
            expected_known[ADDRESS_PQ + i] = 1'b0;
        end
        reset_expected_reads();
        aborting = 1'b1;
        release_resets(1'b1);
    endtask

    // Count the core edges since a reset, for checks that allow the synchronizer its edges
    always @(posedge core_sample) begin
        if (!rst_core_n) begin
            core_edges_since_reset = 0;
        end else if (core_edges_since_reset < 1000) begin
            core_edges_since_reset = core_edges_since_reset + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt checks
    // ------------------------------------------------------------------------

    bit irq_known_armed = 1'b0;

    always @(posedge core_sample) begin
        // Known at every strobe from the end of the first core reset on
        if (rst_core_n) begin
            irq_known_armed = 1'b1;
        end
        if (irq_known_armed && $isunknown(irq_frame_done)) begin
            fail($sformatf("irq_frame_done unknown (%b)", irq_frame_done));
        end

        if (u_memory.frames_done != irq_frames_seen) begin
            if (u_memory.frames_done > irq_frames_seen && irq_enable_known && !irq_waiting) begin
                irq_waiting  = 1'b1;
                irq_deadline = core_cycle + IRQ_LIMIT;
            end
            irq_frames_seen = u_memory.frames_done;
        end

        // A core reset ends the wait; the frame's done event may not reach the register
        if (irq_frame_done || !rst_core_n || aborting) begin
            irq_waiting = 1'b0;
        end

        if (irq_waiting && core_cycle > irq_deadline) begin
            fail($sformatf("irq_frame_done still low %0d cycles after frame %0d was done", IRQ_LIMIT, irq_frames_seen));
            irq_waiting = 1'b0;
        end

        // The interrupt is formed from register outputs, so it falls one edge into a reset
        if (irq_frame_done && core_edges_since_reset > 2 && rst_core_n) begin
            if (!irq_enable_possible) begin
                fail("irq_frame_done high with IRQ_ENABLE clear");
            end
            if (u_memory.frames_done == 0) begin
                fail("irq_frame_done high before any frame was done");
            end
        end
    end

    task automatic service_interrupts();
        logic [31:0] status;
        logic [31:0] count;
        int unsigned seen;

        while (!play_over) begin
            @(posedge core_sample);
            if (irq_frame_done && irq_service_enabled && !aborting) begin
                seen = u_memory.frames_done;
                reg_read(ADDRESS_IRQ_STATUS, status);
                if (!(status & IRQ_FRAME_DONE) && !aborting) begin
                    fail($sformatf("irq_frame_done high but IRQ_STATUS is 0x%08x", status));
                end
                reg_write(ADDRESS_IRQ_STATUS, IRQ_FRAME_DONE);
                reg_read(ADDRESS_FRAME_COUNT, count);
                if (!aborting && (count < seen || count > u_memory.frames_done)) begin
                    fail($sformatf("FRAME_COUNT %0d, with %0d to %0d frames done", count, seen, u_memory.frames_done));
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    always @(posedge core_sample) begin
        if (u_memory.last_activity_cycle > progress_cycle) begin
            progress_cycle = u_memory.last_activity_cycle;
        end
        if (!finishing && core_cycle > progress_cycle + WATCHDOG_CYCLES) begin
            fail($sformatf("watchdog: nothing moved for %0d core cycles (%0d of %0d frames done, %0d write beats)",
                           WATCHDOG_CYCLES, u_memory.frames_done, frame_total, u_memory.write_beats));
            finish_run();
        end
        if (!finishing && core_cycle > watchdog_limit) begin
            fail($sformatf("watchdog: run longer than %0d core cycles", watchdog_limit));
            finish_run();
        end
        if (!finishing && total_errors() != 0) begin
            finishing = 1'b1;
            fork
                begin
                    core_cycles(50);
                    finish_run();
                end
            join_none
        end
    end

    task automatic finish_run();
        finishing = 1'b1;
        $display("%0d core resets, %0d register accesses, %0d of them abandoned by a register reset",
                 core_resets, u_reg.accesses, u_reg.abandoned);
        u_memory.report_pending();
        if (total_errors() == 0 && u_memory.pending_total() != 0) begin
            $display("BENCH PASS with a check open in tb/pending");
        end else if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d failed checks (bench %0d, AXI %0d, descriptor %0d, register port %0d)",
                     test_name, total_errors(), bench_errors, u_memory.errors, u_desc.errors, u_reg.errors);
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Session: setup, frames and final checks
    // ------------------------------------------------------------------------

    task automatic apply_setup();
        for (int i = 0; i < int'(setup_total); i++) begin
            reg_write(setup_write[i][41:32], setup_write[i][31:0]);
        end
    endtask

    task automatic apply_midrun_writes();
        for (int i = 0; i < int'(midrun_total); i++) begin
            reg_write(midrun_write[i][41:32], midrun_write[i][31:0]);
        end
    endtask

    // Spot checks of the setup: the first and last word of each table and the matrix
    task automatic check_setup_reads();
        for (int table_index = 0; table_index < 3; table_index++) begin
            check_read(ADDRESS_PQ + 10'(64 * table_index));
            check_read(ADDRESS_PQ + 10'(64 * table_index + 63));
        end
        for (int i = 0; i < 9; i++) begin
            check_read(ADDRESS_MATRIX + 10'(i));
        end
        check_read(ADDRESS_CTRL);
        check_read(ADDRESS_MATRIX_COMMIT);
        check_read(ADDRESS_UNUSED);
    endtask

    task automatic start_session(input logic [31:0] control);
        step("setup");
        wait_ready();
        aborting = 1'b0;
        u_desc.flush();
        apply_setup();
        step("setup done");
        if (midrun_frame == 0 && midrun_kind != 0) begin
            apply_midrun_writes();
            if (midrun_kind == 2) begin
                reg_write(ADDRESS_MATRIX_COMMIT, 32'd1);
            end
        end
        write_control(control);
    endtask

    // Back to back, or one frame a period from the first offer on
    task automatic feed_descriptors(input longint period);
        for (int frame = 0; frame < int'(frame_total) && !play_over; frame++) begin
            while (period != 0 && core_cycle < play_start_cycle + frame * period && !play_over) begin
                @(posedge core_sample);
            end
            u_desc.push(descriptor[frame]);
            progress_cycle = core_cycle;
        end
    endtask

    // Wait until PQ_FRAMES shows that the frames before the switch have entered
    task automatic table_update_step();
        logic [31:0] status;
        logic [7:0]  wanted;

        wanted = 8'(midrun_frame);
        forever begin
            read_status(status);
            if (play_over) begin
                return;
            end
            if (status[15:8] === wanted) begin
                break;
            end
            if (status[15:8] > wanted) begin
                fail($sformatf("PQ_FRAMES went past %0d before the table update", wanted));
                return;
            end
        end

        write_control(control_value | CTRL_TABLE_UPDATE);
        check_read(ADDRESS_CTRL);

        forever begin
            read_status(status);
            if (play_over) begin
                return;
            end
            if (status & STATUS_HOLD) begin
                break;
            end
        end
        if (status[15:8] !== wanted) begin
            fail($sformatf("HOLD with PQ_FRAMES %0d, expected %0d", status[15:8], wanted));
        end

        apply_midrun_writes();
        check_read(ADDRESS_PQ);
        check_read(ADDRESS_PQ + 10'd127);
        check_read(ADDRESS_PQ + 10'd191);
        read_status(status);
        if (!(status & STATUS_HOLD) || status[15:8] !== wanted) begin
            fail($sformatf("STATUS 0x%08x during the held update", status));
        end

        write_control(control_value & ~CTRL_TABLE_UPDATE);
        read_status(status);
        if (status & STATUS_HOLD) begin
            fail("HOLD still set after TABLE_UPDATE was cleared");
        end
    endtask

    // The commit must land after the frame before the switch has started at the matrix
    task automatic matrix_change_step();
        logic [31:0] status;

        forever begin
            read_status(status);
            if (play_over) begin
                return;
            end
            if (!(status & STATUS_MATRIX_PENDING)) begin
                break;
            end
        end
        apply_midrun_writes();
        while (!(u_memory.frames_writing >= midrun_frame || play_over)) begin
            @(posedge core_sample);
        end
        if (play_over) begin
            return;
        end
        if (u_memory.frames_writing > midrun_frame) begin
            fail($sformatf("frame %0d was written before the matrix commit", midrun_frame));
        end
        reg_write(ADDRESS_MATRIX_COMMIT, 32'd1);

        // The next frame start at the matrix is a curve build away
        read_status(status);
        if (!(status & STATUS_MATRIX_PENDING)) begin
            fail($sformatf("STATUS 0x%08x just after a commit, expected MATRIX_PENDING", status));
        end
        check_read(ADDRESS_MATRIX_COMMIT);
        for (int i = 0; i < 9; i++) begin
            check_read(ADDRESS_MATRIX + 10'(i));
        end
        forever begin
            read_status(status);
            if (play_over || !(status & STATUS_MATRIX_PENDING)) begin
                break;
            end
        end
    endtask

    // Reads and idempotent writes while frames run; PQ accesses wait for a frame end
    task automatic register_traffic();
        logic [31:0] data;
        int unsigned choice;
        logic [9:0]  address;

        while (!play_over) begin
            choice = int'(next_random() % 8);
            case (choice)
                0: read_status(data);
                1: check_read(ADDRESS_CTRL);
                2: begin
                    reg_read(ADDRESS_FRAME_COUNT, data);
                    if (!aborting && data > u_memory.frames_done) begin
                        fail($sformatf("FRAME_COUNT %0d with %0d frames done", data, u_memory.frames_done));
                    end
                end
                3: check_read(ADDRESS_MATRIX + 10'(next_random() % 9));
                4: begin
                    if (midrun_kind != 2) begin
                        address = ADDRESS_MATRIX + 10'(next_random() % 9);
                        reg_write(address, expected_read[address]);
                    end
                end
                5: begin
                    if (pq_traffic_allowed) begin
                        check_read(ADDRESS_PQ + 10'(next_random() % 192));
                    end
                end
                6: begin
                    if (pq_traffic_allowed) begin
                        address = ADDRESS_PQ + 10'(next_random() % 192);
                        reg_write(address, expected_read[address]);
                    end
                end
                default: check_read(ADDRESS_UNUSED);
            endcase
            repeat (int'(next_random() % 64)) @(posedge clk_core);
        end
    endtask

    // Frames of the loaded case; returns early when a core reset aborts them
    task automatic play(input longint period, input bit traffic);
        step($sformatf("%0d frames of case %s", frame_total, case_name));
        play_over        = 1'b0;
        play_start_cycle = core_cycle;
        play_start_time  = $realtime;
        accepted_base    = u_desc.accepted;
        status_checks    = 1'b1;
        fork
            feed_descriptors(period);
            service_interrupts();
            begin
                if (midrun_kind == 1 && midrun_frame != 0 && midrun_frame < frame_total) begin
                    table_update_step();
                end
                if (midrun_kind == 2 && midrun_frame != 0 && midrun_frame < frame_total) begin
                    matrix_change_step();
                end
            end
            begin
                if (traffic) begin
                    register_traffic();
                end
            end
            begin
                while (!(u_memory.frames_done == frame_total || aborting)) begin
                    @(posedge core_sample);
                end
                play_over = 1'b1;
            end
        join
        status_checks      = 1'b0;
        pq_frames_expected = frame_total;
        if (aborting) begin
            step("frames cut by a core reset");
        end else begin
            step("frames done");
        end
    endtask

    task automatic check_session_end(input bit errors_expected);
        logic [31:0] data;

        core_cycles(64);
        if (u_memory.write_beats != u_memory.expected_total) begin
            fail($sformatf("%0d write beats, expected %0d", u_memory.write_beats, u_memory.expected_total));
        end
        if (u_memory.read_active || u_memory.read_due_queue.size() != 0 || u_memory.response_due_queue.size() != 0) begin
            fail("AXI transactions left open after the last frame");
        end

        reg_read(ADDRESS_FRAME_COUNT, data);
        if (data !== frame_total) begin
            fail($sformatf("FRAME_COUNT %0d after %0d frames", data, frame_total));
        end

        read_status(data);
        if ((data & (STATUS_HOLD | STATUS_MATRIX_PENDING | STATUS_FRAME_ACTIVE)) !== 0 || !(data & STATUS_READY)
            || data[15:8] !== 8'(pq_frames_expected)) begin
            fail($sformatf("STATUS 0x%08x after the last frame, expected PQ_FRAMES %0d and only READY",
                           data, pq_frames_expected));
        end

        reg_read(ADDRESS_IRQ_STATUS, data);
        if (!errors_expected && (data & (IRQ_RD_ERROR | IRQ_WR_ERROR)) !== 0) begin
            fail($sformatf("IRQ_STATUS 0x%08x without error responses", data));
        end
        if (errors_expected) begin
            if (((data & IRQ_RD_ERROR) !== 0) != (u_memory.read_errors_sent != 0)) begin
                fail($sformatf("IRQ_STATUS 0x%08x after %0d read error beats", data, u_memory.read_errors_sent));
            end
            if (((data & IRQ_WR_ERROR) !== 0) != (u_memory.write_errors_sent != 0)) begin
                fail($sformatf("IRQ_STATUS 0x%08x after %0d write error responses", data, u_memory.write_errors_sent));
            end
        end
        check_read(ADDRESS_CTRL);
    endtask

    // Load, set up and play a case from a fresh core reset
    task automatic run_case(input longint period, input bit traffic, input bit errors_expected);
        start_session(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        check_setup_reads();
        play(period, traffic);
        check_session_end(errors_expected);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    // R2: full rate on incompressible tiles at the stated read latency
    task automatic run_workload();
        run_case(0, 1'b0, 1'b0);
        $display("FIGURE power_start_ns %0d", int'(play_start_time));
        $display("FIGURE power_end_ns %0d", int'(frame_done_time));
        if (u_memory.figure_frames == 0) begin
            fail("no frame of two or more segments to measure");
        end else begin
            $display("FIGURE pixels_per_kcycle %0d", u_memory.figure_minimum);
        end
        $display("FIGURE cycles %0d", u_memory.frame_done_cycle - play_start_cycle);
    endtask

    // 4K60 duty: the frames back to back give the full-load frame period,
    // then after a core reset they start at twice that period. Power is
    // taken over the second pass alone.
    task automatic run_half_load();
        longint period;

        run_case(0, 1'b0, 1'b0);
        if (frame_total < 2) begin
            fail("half load needs two frames or more");
            return;
        end
        period = (frame_done_at[frame_total - 1] - frame_done_at[0]) / (frame_total - 1);
        $display("full-load frame period %0d cycles", period);

        pulse_core_reset();
        run_case(2 * period, 1'b0, 1'b0);
        while (core_cycle < play_start_cycle + frame_total * 2 * period) begin
            @(posedge core_sample);
        end
        $display("FIGURE power_start_ns %0d", int'(play_start_time));
        $display("FIGURE power_end_ns %0d", int'($realtime));
    endtask

    // Configured and enabled, no descriptor: the port must stay silent
    task automatic run_idle();
        logic [31:0] data;

        start_session(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        step("idle");
        $display("FIGURE power_start_ns %0d", int'($realtime));
        for (int interval = 0; interval < 20; interval++) begin
            progress_cycle = core_cycle;
            core_cycles(1500);
            read_status(data);
            if (data !== STATUS_READY) begin
                fail($sformatf("STATUS 0x%08x while idle", data));
            end
        end
        $display("FIGURE power_end_ns %0d", int'($realtime));
        if (u_memory.read_requests != 0 || u_memory.write_requests != 0 || u_memory.write_beats != 0) begin
            fail("AXI traffic without a descriptor");
        end
        reg_read(ADDRESS_FRAME_COUNT, data);
        if (data !== 0) begin
            fail($sformatf("FRAME_COUNT %0d while idle", data));
        end
        reg_read(ADDRESS_IRQ_STATUS, data);
        if (data !== 0) begin
            fail($sformatf("IRQ_STATUS 0x%08x while idle", data));
        end
    endtask

    // Random stalls on every channel that the slave drives. Writes are first
    // held off until the ports have been quiet for longer than a curve build,
    // because random wready stalls alone never fill both staging buffers on
    // short frames. The pixel path then stalls back from tmo_pack.
    task automatic run_stalls();
        int unsigned seed = 1;
        int unsigned percent = 30;
        int unsigned write_percent = 60;
        int unsigned quiet_cycles = 12000;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("stall=%d", percent));
        void'($value$plusargs("write_stall=%d", write_percent));
        u_memory.seed(64'(seed));
        u_memory.stall_percent       = percent;
        u_memory.write_stall_percent = 100;
        u_memory.response_delay      = 3;
        fork
            run_case(0, 1'b0, 1'b0);
            begin
                while (u_memory.read_beats == 0 || core_cycle < u_memory.last_activity_cycle + quiet_cycles) begin
                    @(posedge core_sample);
                end
                step("writes released");
                u_memory.write_stall_percent = write_percent;
            end
        join
    endtask

    // Error responses on some read beats and write bursts; data is still used
    task automatic run_errors();
        logic [31:0] data;

        u_memory.read_error_period  = 37;
        u_memory.write_error_period = 5;
        run_case(0, 1'b0, 1'b1);
        if (u_memory.read_errors_sent == 0 || u_memory.write_errors_sent == 0) begin
            fail("no error response was sent");
        end

        reg_write(ADDRESS_IRQ_STATUS, IRQ_RD_ERROR | IRQ_WR_ERROR);
        reg_read(ADDRESS_IRQ_STATUS, data);
        if (data & (IRQ_RD_ERROR | IRQ_WR_ERROR)) begin
            fail($sformatf("IRQ_STATUS 0x%08x after clearing the error bits", data));
        end
    endtask

    // R4: held PQ table update between back-to-back frames, with register traffic;
    // then the matrix changes of the cases in next_case, a comma-separated list
    task automatic run_tables();
        string name;

        pq_traffic_allowed = 1'b0;
        start_session(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        check_setup_reads();
        play(0, 1'b1);
        check_session_end(1'b0);

        name = "";
        for (int i = 0; i <= next_case_name.len(); i++) begin
            if (i < next_case_name.len() && next_case_name[i] != ",") begin
                name = {name, next_case_name.substr(i, i)};
            end else if (name != "") begin
                pulse_core_reset();
                case_name = name;
                load_case(name);
                pq_traffic_allowed = 1'b0;
                run_case(0, 1'b1, 1'b0);
                name = "";
            end
        end
    endtask

    // PQ accesses without HOLD during back-to-back frames, then the frames must still match
    task automatic run_single_pq_accesses();
        pq_traffic_allowed = 1'b1;
        run_case(0, 1'b1, 1'b0);
        pq_traffic_allowed = 1'b0;
    endtask

    // IRQ_ENABLE clear during the frames: no interrupt, then the level appears when it is set
    task automatic run_masked_interrupt();
        logic [31:0] data;

        start_session(CTRL_ENABLE);
        play(0, 1'b0);
        check_session_end(1'b0);
        core_samples(200);
        if (irq_frame_done !== 1'b0) begin
            fail("irq_frame_done high with IRQ_ENABLE clear");
        end
        reg_read(ADDRESS_IRQ_STATUS, data);
        if (data !== IRQ_FRAME_DONE) begin
            fail($sformatf("IRQ_STATUS 0x%08x after the frames, expected FRAME_DONE", data));
        end

        write_control(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        core_samples(IRQ_LIMIT);
        if (irq_frame_done !== 1'b1) begin
            fail("irq_frame_done low after IRQ_ENABLE was set with FRAME_DONE pending");
        end
        reg_write(ADDRESS_IRQ_STATUS, IRQ_FRAME_DONE);
        core_samples(IRQ_LIMIT);
        if (irq_frame_done !== 1'b0) begin
            fail("irq_frame_done high after FRAME_DONE was cleared");
        end
    endtask

    // ENABLE cleared once the last descriptor is in: frames finish, a new descriptor waits
    task automatic run_enable_clear();
        logic [31:0] data;

        start_session(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        play_over = 1'b0;
        fork
            feed_descriptors(0);
            service_interrupts();
            begin
                while (u_desc.accepted != frame_total) begin
                    @(posedge core_sample);
                end
                write_control(CTRL_IRQ_ENABLE);
                u_desc.push(descriptor[0]);
                while (!(u_memory.frames_done == frame_total || aborting)) begin
                    @(posedge core_sample);
                end
                play_over = 1'b1;
            end
        join
        pq_frames_expected = frame_total;
        check_session_end(1'b0);
        core_cycles(2000);
        if (u_desc.accepted != frame_total) begin
            fail("descriptor accepted after ENABLE was cleared");
        end
        u_desc.flush();
    endtask

    // ------------------------------------------------------------------------
    // Reset runs
    // ------------------------------------------------------------------------

    function automatic string reset_names(input bit with_reg_reset);
        if (with_reg_reset) begin
            return "both resets";
        end
        return "core reset";
    endfunction

    function automatic string access_name(input bit write);
        if (write) begin
            return "write";
        end
        return "read";
    endfunction

    // Length of an undisturbed read, in core and register cycles
    task automatic measure_access(output int core_length, output int reg_length);
        logic [31:0] data;
        longint      start;

        @(posedge clk_reg);
        start = core_cycle;
        reg_read(ADDRESS_MATRIX, data);
        core_length = int'(core_cycle - start);
        reg_length  = int'(u_reg.last_length);
    endtask

    // R8: a core reset in each core cycle of a register access. A completed read
    // returns either the value before the reset or the reset value, and a write
    // leaves either the written value or the reset value.
    task automatic sweep_core_reset_access(input bit write, input bit with_reg_reset);
        int          core_length;
        int          reg_length;
        logic [31:0] original;
        logic [31:0] written;
        logic [31:0] reset_value;
        logic [31:0] data;
        bit          completed;
        longint      ack_cycle;

        measure_access(core_length, reg_length);
        reset_value = {16'd0, 16'd13603};
        step($sformatf("%s in each of %0d core cycles of a register %s", reset_names(with_reg_reset),
                       core_length + 5, access_name(write)));

        for (int offset = 0; offset <= core_length + 4; offset++) begin
            progress_cycle = core_cycle;
            original  = 32'h0000_1000 + offset;
            written = 32'h0000_2000 + offset;
            reg_write(ADDRESS_MATRIX, original);

            fork
                begin
                    u_reg.access(write, ADDRESS_MATRIX, written, data, completed);
                    ack_cycle = core_cycle;
                end
                begin
                    while (!reg_req) begin
                        @(posedge core_sample);
                    end
                    core_cycles(offset);
                    pulse_resets(with_reg_reset);
                end
            join

            if (!with_reg_reset && !completed) begin
                fail($sformatf("access with a core reset %0d cycles in was not completed", offset));
            end
            if (completed && !write && data !== original && data !== reset_value) begin
                fail($sformatf("read with a core reset %0d cycles in gave 0x%08x, expected 0x%08x or 0x%08x",
                               offset, data, original, reset_value));
            end

            // An access raised in the first cycle after the reset
            reg_read(ADDRESS_MATRIX, data);
            if (write && data !== written && data !== reset_value && data !== original) begin
                fail($sformatf("write with a core reset %0d cycles in left 0x%08x", offset, data));
            end
            if (write && !with_reg_reset && completed && data !== written && data !== reset_value) begin
                fail($sformatf("write with a core reset %0d cycles in left 0x%08x, expected 0x%08x or 0x%08x",
                               offset, data, written, reset_value));
            end
            if (!write && !with_reg_reset && data !== reset_value) begin
                fail($sformatf("MATRIX0 0x%08x after a core reset", data));
            end
        end
    endtask

    // A register access raised in the first clk_reg cycle after a core reset
    // ends is taken no earlier than 32 core cycles later and sees reset values
    task automatic first_access_after_core_reset();
        logic [31:0] data;
        bit          completed;

        step("accesses in the first cycle after a core reset");
        reg_write(ADDRESS_MATRIX + 10'd4, 32'h0000_0777);
        fork
            pulse_core_reset();
            begin
                @(negedge rst_core_n);
                @(posedge rst_core_n);
                u_reg.access(1'b0, ADDRESS_MATRIX + 10'd4, '0, data, completed);
                if (core_cycle < core_release_cycle + REQUEST_HOLDOFF) begin
                    fail($sformatf("request taken %0d core cycles after the core reset", core_cycle - core_release_cycle));
                end
                if (!completed || data !== 32'd9281) begin
                    fail($sformatf("first read after a core reset gave 0x%08x", data));
                end
            end
            begin
                // A descriptor offered at once must wait for READY and ENABLE
                @(negedge rst_core_n);
                @(posedge rst_core_n);
                u_desc.push(descriptor[0]);
            end
        join
        core_cycles(600);
        u_desc.flush();
    endtask

    // R8: a core reset in each cycle around a descriptor transfer
    task automatic sweep_core_reset_descriptor(input bit with_reg_reset);
        step($sformatf("%s around a descriptor transfer", reset_names(with_reg_reset)));
        for (int offset = 0; offset < 8; offset++) begin
            wait_ready();
            aborting = 1'b0;
            u_desc.flush();
            write_control(CTRL_ENABLE);
            fork
                u_desc.push(descriptor[0]);
                begin
                    @(posedge clk_core);
                    core_cycles(offset / 2);
                    if (offset % 2 == 1) begin
                        #((core_low_ps + core_high_ps - STROBE_PS - 60) * 1ps);
                        assert_core_reset();
                        while (with_reg_reset && !clear_of_edges(next_reg_edge, 2 * reg_half_ps)) begin
                            #(23ps);
                        end
                        if (with_reg_reset) begin
                            rst_reg_n = 1'b0;
                        end
                        release_resets(with_reg_reset);
                    end else begin
                        pulse_resets(with_reg_reset);
                    end
                end
            join
            u_desc.flush();
        end
    endtask

    // Mid-traffic core resets, each followed by a full run of the case
    task automatic core_resets_in_traffic(input bit with_reg_reset);
        int unsigned trigger;

        for (int point = 0; point < 4; point++) begin
            step($sformatf("%s in traffic, point %0d", reset_names(with_reg_reset), point));
            start_session(CTRL_ENABLE | CTRL_IRQ_ENABLE);
            fork
                play(0, 1'b0);
                begin
                    case (point)
                        0: begin
                            while (u_memory.read_beats < 10) begin
                                @(posedge core_sample);
                            end
                        end
                        1: begin
                            while (u_memory.write_beats < 37) begin
                                @(posedge core_sample);
                            end
                        end
                        2: begin
                            while (u_memory.frames_done < 1) begin
                                @(posedge core_sample);
                            end
                        end
                        default: begin
                            trigger = 200 + int'(next_random() % 2000);
                            while (!(u_memory.write_beats >= trigger || u_memory.frames_done == frame_total)) begin
                                @(posedge core_sample);
                            end
                        end
                    endcase
                    pulse_resets(with_reg_reset);
                end
            join
        end
    endtask

    // Units behind the coarse gates keep state from frame to frame, and an
    // idle core reset must clear it. After the odd case tmo_gamut still
    // holds the matrix committed for it, and the staging buffer pointers of
    // tmo_pack and tmo_axi_wr stand at 1 after its three segments. Basic
    // commits no matrix and must start again in buffer 0.
    task automatic core_reset_after_committed_matrix();
        step("core reset while idle");
        pulse_core_reset();
        case_name = "odd";
        load_case(case_name);
        run_case(0, 1'b0, 1'b0);
        step("core reset while idle, after a committed matrix and an odd number of segments");
        pulse_core_reset();
        case_name = "basic";
        load_case(case_name);
        run_case(0, 1'b0, 1'b0);
    endtask

    // R6, R8: core reset alone
    task automatic run_resets_core();
        first_access_after_core_reset();
        sweep_core_reset_access(1'b0, 1'b0);
        sweep_core_reset_access(1'b1, 1'b0);
        sweep_core_reset_descriptor(1'b0);
        core_resets_in_traffic(1'b0);
        run_case(0, 1'b0, 1'b0);
        core_reset_after_committed_matrix();
    endtask

    // R7: a register reset in each register cycle of an access, then at once
    // another access, which must get its own answer
    task automatic sweep_reg_reset_access(input bit write);
        int          core_length;
        int          reg_length;
        logic [31:0] data;
        logic [31:0] original;
        logic [31:0] written;
        bit          completed;

        reg_write(ADDRESS_MATRIX + 10'd1, 32'h0000_0111);
        measure_access(core_length, reg_length);
        step($sformatf("register reset in each of %0d register cycles of a %s", reg_length + 4, access_name(write)));

        for (int offset = 0; offset <= reg_length + 3; offset++) begin
            progress_cycle = core_cycle;
            original  = 32'h0000_3000 + offset;
            written = 32'h0000_4000 + offset;
            reg_write(ADDRESS_MATRIX, original);

            fork
                u_reg.access(write, ADDRESS_MATRIX, written, data, completed);
                begin
                    while (!reg_req) begin
                        @(posedge reg_sample);
                    end
                    repeat (offset) @(posedge clk_reg);
                    pulse_reg_reset();
                end
            join

            if (completed && !write && data !== original) begin
                fail($sformatf("read with a register reset %0d cycles in gave 0x%08x, expected 0x%08x",
                               offset, data, original));
            end

            u_reg.access(1'b0, ADDRESS_MATRIX + 10'd1, '0, data, completed);
            if (!completed || data !== 32'h0000_0111) begin
                fail($sformatf("access after a register reset %0d cycles in gave 0x%08x, expected 0x00000111",
                               offset, data));
            end

            reg_read(ADDRESS_MATRIX, data);
            if (data !== original && !(write && data === written)) begin
                fail($sformatf("MATRIX0 0x%08x after a register reset %0d cycles into an access", data, offset));
            end
            expected_read[ADDRESS_MATRIX] = data;
        end
    endtask

    // R7: a register reset while the core holds a PQ access that waits for a frame
    // The reset comes late in the access, once the core has copied it
    task automatic held_pq_access_resets();
        logic [31:0] data;
        logic [31:0] status;
        bit          completed;
        int          core_length;
        int          reg_length;
        int          offset;

        step("register resets during held PQ accesses");
        start_session(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        measure_access(core_length, reg_length);
        irq_service_enabled = 1'b0;
        fork
            play(0, 1'b0);
            begin
                for (int frame = 0; frame < int'(frame_total); frame++) begin
                    forever begin
                        read_status(status);
                        if (status[15:8] > frame || play_over) begin
                            break;
                        end
                    end
                    if (play_over || status[15:8] !== frame + 1 || u_memory.frames_done > frame) begin
                        break;
                    end
                    offset = reg_length - 1 - 2 * (frame % 2);
                    fork
                        u_reg.access(1'b0, ADDRESS_PQ + 10'(frame), '0, data, completed);
                        begin
                            while (!reg_req) begin
                                @(posedge reg_sample);
                            end
                            repeat (offset) @(posedge clk_reg);
                            pulse_reg_reset();
                        end
                    join
                    if (completed) begin
                        fail($sformatf("PQ read acknowledged %0d register cycles in, with frame %0d in the PQ stage",
                                       offset, frame));
                    end
                    u_reg.access(1'b0, ADDRESS_MATRIX + 10'd1, '0, data, completed);
                    if (!completed || data !== expected_read[ADDRESS_MATRIX + 1]) begin
                        fail($sformatf("read after a register reset during a held PQ access gave 0x%08x, expected 0x%08x",
                                       data, expected_read[ADDRESS_MATRIX + 1]));
                    end
                end
            end
        join
        irq_service_enabled = 1'b1;
        check_session_end(1'b0);
    endtask

    // Register resets while frames run: the core carries on
    task automatic reg_resets_in_traffic();
        step("register resets in traffic");
        start_session(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        fork
            play(0, 1'b1);
            begin
                for (int pulse = 0; pulse < 6 && !play_over; pulse++) begin
                    core_cycles(300 + int'(next_random() % 600));
                    pulse_reg_reset();
                end
            end
        join
        check_session_end(1'b0);
    endtask

    task automatic run_resets_reg();
        logic [31:0] data;

        start_session(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        sweep_reg_reset_access(1'b0);
        sweep_reg_reset_access(1'b1);

        // An access raised in the first cycle after a register reset
        reg_write(ADDRESS_MATRIX + 10'd2, 32'h0000_0222);
        pulse_reg_reset();
        reg_read(ADDRESS_MATRIX + 10'd2, data);
        if (data !== 32'h0000_0222) begin
            fail($sformatf("first read after a register reset gave 0x%08x", data));
        end
        check_read(ADDRESS_CTRL);

        pulse_core_reset();
        held_pq_access_resets();
        pulse_core_reset();
        reg_resets_in_traffic();
    endtask

    // Both resets together, at their minimum lengths
    task automatic run_resets_both();
        logic [31:0] data;

        sweep_core_reset_access(1'b0, 1'b1);
        sweep_core_reset_access(1'b1, 1'b1);

        // An access raised in the first cycle after both end
        pulse_both_resets();
        reg_read(ADDRESS_MATRIX, data);
        if (data !== 32'd13603) begin
            fail($sformatf("first read after both resets gave 0x%08x", data));
        end

        sweep_core_reset_descriptor(1'b1);
        core_resets_in_traffic(1'b1);
        run_case(0, 1'b1, 1'b0);
        shift_then_both_resets();
    endtask

    // ------------------------------------------------------------------------
    // Scan shift
    // ------------------------------------------------------------------------

    localparam int SHIFT_CYCLES = 2000;

    // The ports carry no transfer in shift, so the models and the interrupt
    // check judge them again from the next reset on, as after power-up
    task automatic stop_port_checks();
        u_memory.reset_seen = 1'b0;
        u_desc.reset_seen   = 1'b0;
        u_reg.reset_seen    = 1'b0;
        fork
            while (rst_core_n) begin
                @(posedge core_sample);
                core_edges_since_reset = 0;
            end
        join_none
    endtask

    task automatic set_scan_mode(input logic value);
        core_phase();
        while (!clear_of_edges(next_reg_edge, 2 * reg_half_ps) || !clear_of_edges(next_core_edge, core_low_ps + core_high_ps)) begin
            #(23ps);
        end
        scan_en   = value;
        test_mode = value;
    endtask

    // Shift entered from an idle, enabled block, so that only the test
    // enables can open the gates. With scan chains every register of both
    // domains holds shifted data afterwards, so both resets follow.
    task automatic shift_then_both_resets();
        start_session(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        core_cycles(100);
        step($sformatf("scan shift for %0d core cycles", SHIFT_CYCLES));
        stop_port_checks();
        set_scan_mode(1'b1);
        core_cycles(SHIFT_CYCLES);
        set_scan_mode(1'b0);
        step("functional mode");
        pulse_both_resets();
        run_case(0, 1'b0, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Main sequence
    // ------------------------------------------------------------------------

    initial begin
        int unsigned seed;

        void'($value$plusargs("test=%s", test_name));
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = test_name;
        end
        void'($value$plusargs("next_case=%s", next_case_name));
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("watchdog=%d", watchdog_limit));
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
        end

        reset_expected_reads();
        load_case(case_name);
        start_clocks();
        initial_reset();

        // Review findings covered by each run
        case (test_name)
            "workload":    run_workload();                // R2
            "halfload":    run_half_load();
            "idle":        run_idle();
            "stalls":      run_stalls();
            "errors":      run_errors();
            "tables":      run_tables();                  // R4
            "resets_core": run_resets_core();             // R6, R8
            "resets_reg":  run_resets_reg();              // R6, R7
            "resets_both": run_resets_both();             // R6, R7, R8
            "wide":        run_single_pq_accesses();      // R1
            "samebin":     run_masked_interrupt();        // R5
            "flat":        run_enable_clear();            // R3
            default:       run_case(0, 1'b0, 1'b0);
        endcase

        finish_run();
    end

endmodule
