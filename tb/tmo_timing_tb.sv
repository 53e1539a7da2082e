// ============================================================================
// tmo_timing_tb.sv
// Probe of the port timings quoted in the documents
// ============================================================================

module tmo_timing_tb;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam logic [9:0]  ADDRESS_CTRL        = 10'h000;
    localparam logic [9:0]  ADDRESS_STATUS      = 10'h001;
    localparam logic [9:0]  ADDRESS_IRQ_STATUS  = 10'h002;
    localparam logic [9:0]  ADDRESS_FRAME_COUNT = 10'h004;
    localparam logic [9:0]  ADDRESS_MATRIX      = 10'h010;
    localparam logic [9:0]  ADDRESS_PQ          = 10'h100;

    localparam logic [31:0] CTRL_ENABLE         = 32'h0000_0001;
    localparam logic [31:0] CTRL_IRQ_ENABLE     = 32'h0000_0010;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam int  CORE_RESET_CYCLES = 16;
    localparam int  REG_RESET_CYCLES  = 8;
    localparam int  RESET_PASSES      = 4;
    localparam int  STROBE_PS         = 60;
    localparam time DRIVE_DELAY       = 60ps;
    localparam int  REG_PERIOD_PS     = 5000;
    localparam int  ACK_LIMIT         = 4000;
    localparam int  SINGLE_ACCESSES   = 200;
    localparam int  BURSTS            = 100;
    localparam int  BURST_LENGTH      = 3;
    localparam int  FRAME_LIMIT       = 8;
    localparam int  TILE_LIMIT        = 1024;
    localparam int  SETUP_LIMIT       = 1024;
    localparam int  WAIT_LIMIT        = 200000;
    localparam int  QUIET_CYCLES      = 20000;
    localparam int  QUEUE_OFFERS      = 6;
    localparam int  READ_LATENCY      = 40;

    int unsigned core_ps        = 909;
    bit          registers_only = 1'b0;
    string       case_path      = "tests/cases/basic";
    logic [63:0] random_state   = 64'h5851_f42d_4c95_7f2d;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk_core    = 1'b0;
    logic         clk_reg     = 1'b0;
    logic         core_sample = 1'b0;
    logic         reg_sample  = 1'b0;
    logic         rst_core_n  = 1'b0;
    logic         rst_reg_n   = 1'b0;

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

    logic         reg_req   = 1'b0;
    logic         reg_we    = 1'b0;
    logic [9:0]   reg_addr  = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;

    logic         scan_en   = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in   = 8'd0;
    logic [7:0]   scan_out;

    bit           enable_requested = 1'b0;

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

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    int unsigned probe_errors = 0;

    function automatic logic [63:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    task automatic fail(input string message);
        probe_errors = probe_errors + 1;
        if (probe_errors <= 20) begin
            $display("TIMING FAIL at %0.3f ns: %s", $realtime, message);
        end
    endtask

    function automatic int unsigned total_errors();
        return probe_errors + u_memory.errors + u_desc.errors;
    endfunction

    task automatic figure(input string name, input longint value);
        $display("FIGURE %s %0d", name, value);
    endtask

    task automatic figure_real(input string name, input real value);
        $display("FIGURE %s %0.2f", name, value);
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Ports are judged at a strobe just before each rising edge and driven
    // just after it. Edge n of a clock is the nth rising edge since time 0.
    // Setting core_slip_ps stretches the next low phase of clk_core once,
    // which moves its phase against clk_reg while the core is idle.
    int unsigned core_slip_ps   = 0;
    longint      core_edge      = 0;
    longint      reg_edge       = 0;
    realtime     core_rise_time = 0;

    task automatic start_clocks();
        int unsigned core_start_ps;
        int unsigned reg_start_ps;

        core_start_ps = int'(next_random() % core_ps);
        reg_start_ps  = 100 + int'(next_random() % 4800);
        $display("clk_core %0d ps from %0d ps, clk_reg %0d ps from %0d ps", core_ps, core_start_ps,
                 REG_PERIOD_PS, reg_start_ps);
        fork
            begin
                int unsigned slip_ps;

                #(core_start_ps * 1ps);
                forever begin
                    slip_ps      = core_slip_ps;
                    core_slip_ps = 0;
                    #((core_ps / 2 + slip_ps - STROBE_PS) * 1ps);
                    core_sample = 1'b1;
                    #(STROBE_PS * 1ps);
                    core_edge      = core_edge + 1;
                    core_rise_time = $realtime;
                    clk_core       = 1'b1;
                    core_sample    = 1'b0;
                    #((core_ps - core_ps / 2) * 1ps);
                    clk_core = 1'b0;
                end
            end
            begin
                #(reg_start_ps * 1ps);
                forever begin
                    reg_edge   = reg_edge + 1;
                    clk_reg    = 1'b1;
                    reg_sample = 1'b0;
                    #((REG_PERIOD_PS / 2) * 1ps);
                    clk_reg = 1'b0;
                    #((REG_PERIOD_PS / 2 - STROBE_PS) * 1ps);
                    reg_sample = 1'b1;
                    #(STROBE_PS * 1ps);
                end
            end
        join_none
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // A point in the coming clk_core cycle clear of its edges and strobe
    task automatic core_midcycle();
        @(posedge clk_core);
        #((40 + int'(next_random() % (core_ps - STROBE_PS - 80))) * 1ps);
    endtask

    task automatic reg_midcycle();
        @(posedge clk_reg);
        #((40 + int'(next_random() % (REG_PERIOD_PS - STROBE_PS - 80))) * 1ps);
    endtask

    // ------------------------------------------------------------------------
    // Case
    // ------------------------------------------------------------------------

    logic [31:0]  info        [0:15];
    logic [47:0]  setup_write [0:SETUP_LIMIT-1];
    logic [127:0] descriptor  [0:FRAME_LIMIT-1];

    task automatic load_case();
        for (int i = 0; i < SETUP_LIMIT; i++) begin
            setup_write[i] = '0;
        end
        $readmemh({case_path, "/info.hex"}, info);
        $readmemh({case_path, "/regs.hex"}, setup_write);
        $readmemh({case_path, "/desc.hex"}, descriptor);
        if (info[0] < 2 || info[1] > SETUP_LIMIT) begin
            fail($sformatf("case %s unreadable or with fewer than two frames", case_path));
        end
        u_memory.load(case_path, info[2], info[0]);
        u_memory.read_latency = READ_LATENCY;
    endtask

    function automatic int unsigned frame_tiles(input logic [127:0] value);
        return 32 * (int'(value[109:106]) + 1) * (int'(value[119:110]) + 1);
    endfunction

    // Four lines of 1 KB per segment of 256 x 4 pixels
    function automatic int unsigned frame_bursts(input logic [127:0] value);
        return 4 * (int'(value[109:106]) + 1) * (int'(value[119:110]) + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    logic [15:0] matrix_shadow [0:8];

    task automatic drive_request(input bit write, input logic [9:0] address, input logic [31:0] data);
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
    endtask

    // Returns the edge at which reg_ack is sampled 1
    task automatic wait_ack(output logic [31:0] data, output longint ack_edge);
        int waited;

        waited = 0;
        forever begin
            @(posedge reg_sample);
            if (reg_ack === 1'b1) begin
                break;
            end
            waited = waited + 1;
            if (waited > ACK_LIMIT) begin
                fail($sformatf("no acknowledge for address 0x%03x", reg_addr));
                break;
            end
        end
        data     = reg_rdata;
        ack_edge = reg_edge + 1;
    endtask

    // Length in clk_reg cycles, from the edge that first samples reg_req to
    // the edge that samples reg_ack
    task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data_in,
                              output logic [31:0] data_out, output int length);
        longint request_edge;
        longint ack_edge;

        @(posedge clk_reg);
        #(DRIVE_DELAY);
        drive_request(write, address, data_in);
        request_edge = reg_edge + 1;
        wait_ack(data_out, ack_edge);
        length = int'(ack_edge - request_edge);
        @(posedge clk_reg);
        #(DRIVE_DELAY);
        reg_req = 1'b0;
    endtask

    task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
        logic [31:0] unused;
        int          length;

        reg_access(1'b1, address, data, unused, length);
    endtask

    task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
        int length;

        reg_access(1'b0, address, '0, data, length);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    longint release_edge = 0;

    task automatic initial_reset();
        fork
            begin
                core_cycles(CORE_RESET_CYCLES);
                core_midcycle();
                rst_core_n   = 1'b1;
                release_edge = core_edge;
            end
            begin
                repeat (REG_RESET_CYCLES) @(posedge clk_reg);
                reg_midcycle();
                rst_reg_n = 1'b1;
            end
        join
    endtask

    // Held low for 16 rising edges of clk_core, both ends clear of the edges
    task automatic core_reset();
        core_midcycle();
        rst_core_n       = 1'b0;
        enable_requested = 1'b0;
        clear_tracking();
        core_cycles(CORE_RESET_CYCLES);
        #((40 + int'(next_random() % (core_ps - STROBE_PS - 80))) * 1ps);
        rst_core_n   = 1'b1;
        release_edge = core_edge;
    endtask

    task automatic write_control(input logic [31:0] value);
        enable_requested = enable_requested | value[0];
        reg_write(ADDRESS_CTRL, value);
        enable_requested = value[0];
    endtask

    task automatic wait_core(input string what, ref bit condition);
        int waited;

        waited = 0;
        while (!condition && waited < WAIT_LIMIT) begin
            @(posedge core_sample);
            waited = waited + 1;
        end
        if (!condition) begin
            fail($sformatf("%s not seen within %0d core cycles", what, WAIT_LIMIT));
        end
    endtask

    // ------------------------------------------------------------------------
    // Event tracking at the core strobe
    // ------------------------------------------------------------------------

    // Edges after the rise of rst_core_n
    longint sync_release_edge;
    longint ready_edge;
    longint desc_ready_edge;
    longint desc_accept_edge;
    longint window_edge;
    longint first_copy_edge;
    bit     reset_watch;
    bit     reset_seen_all;

    // Header beats, header takes and payload ARs by tile of the session
    bit           track_tiles;
    int unsigned  session_frames;
    logic [127:0] session_descriptor [0:FRAME_LIMIT-1];
    logic [39:0]  ar_address_queue [$];
    int unsigned  r_beat;
    longint       header_beat_at   [0:TILE_LIMIT-1];
    logic [31:0]  header_value     [0:TILE_LIMIT-1];
    longint       header_take_at   [0:TILE_LIMIT-1];
    longint       payload_ar_at    [0:TILE_LIMIT-1];
    int unsigned  takes;
    int unsigned  payload_ars;

    // Error and completion events, as absolute edges
    longint       response_at      [0:FRAME_LIMIT-1];
    longint       count_change_at  [0:FRAME_LIMIT-1];
    int unsigned  responses;
    int unsigned  count_changes;
    logic [15:0]  last_frame_count;
    longint       rd_error_beat_at;
    longint       wr_error_response_at;
    longint       frame_done_at;
    longint       rd_error_at;
    longint       wr_error_at;
    longint       irq_at;

    // Descriptor queue
    int unsigned  accepted;
    int unsigned  first_run;
    bit           first_run_over;
    longint       last_accept_at;
    int unsigned  outstanding_max;
    bit           frames_done_flag;
    bit           ready_flag;

    task automatic clear_tracking();
        sync_release_edge    = -1;
        ready_edge           = -1;
        desc_ready_edge      = -1;
        desc_accept_edge     = -1;
        window_edge          = -1;
        first_copy_edge      = -1;
        reset_watch          = 1'b1;
        reset_seen_all       = 1'b0;
        ar_address_queue.delete();
        r_beat               = 0;
        for (int i = 0; i < TILE_LIMIT; i++) begin
            header_beat_at[i] = -1;
            header_value[i]   = '0;
            header_take_at[i] = -1;
            payload_ar_at[i]  = -1;
        end
        takes                = 0;
        payload_ars          = 0;
        for (int i = 0; i < FRAME_LIMIT; i++) begin
            response_at[i]     = -1;
            count_change_at[i] = -1;
        end
        responses            = 0;
        count_changes        = 0;
        last_frame_count     = '0;
        rd_error_beat_at     = -1;
        wr_error_response_at = -1;
        frame_done_at        = -1;
        rd_error_at          = -1;
        wr_error_at          = -1;
        irq_at               = -1;
        accepted             = 0;
        first_run            = 0;
        first_run_over       = 1'b0;
        last_accept_at       = -1;
        outstanding_max      = 0;
        frames_done_flag     = 1'b0;
        ready_flag           = 1'b0;
    endtask

    // Session tile of a header address, or -1 outside the session's headers
    function automatic int header_tile(input logic [39:0] address);
        int          base_tile;
        logic [39:0] base;

        base_tile = 0;
        for (int f = 0; f < int'(session_frames); f++) begin
            base = {session_descriptor[f][31:0], 8'd0};
            if (address >= base && address < base + 40'(4 * frame_tiles(session_descriptor[f]))) begin
                return base_tile + int'((address - base) / 4);
            end
            base_tile = base_tile + int'(frame_tiles(session_descriptor[f]));
        end
        return -1;
    endfunction

    function automatic int frame_of_tile(input int tile);
        int base_tile;

        base_tile = 0;
        for (int f = 0; f < int'(session_frames); f++) begin
            base_tile = base_tile + int'(frame_tiles(session_descriptor[f]));
            if (tile < base_tile) begin
                return f;
            end
        end
        return -1;
    endfunction

    function automatic int unsigned bursts_through(input int frame);
        int unsigned total;

        total = 0;
        for (int f = 0; f <= frame; f++) begin
            total = total + frame_bursts(session_descriptor[f]);
        end
        return total;
    endfunction

    always @(posedge core_sample) begin
        longint      coming;
        logic [39:0] address;
        logic [39:0] expected;
        int          tile;
        int          frame;

        coming = core_edge + 1;

        // Reset release, READY and the first descriptor
        if (reset_watch && rst_core_n === 1'b1) begin
            if (sync_release_edge < 0 && dut.rst_n === 1'b1) begin
                sync_release_edge = coming - 1 - release_edge;
            end
            if (ready_edge < 0 && dut.init_done === 1'b1) begin
                ready_edge = coming - 1 - release_edge;
            end
            if (desc_ready_edge < 0 && desc_ready === 1'b1) begin
                desc_ready_edge = coming - 1 - release_edge;
            end
            if (desc_accept_edge < 0 && desc_valid === 1'b1 && desc_ready === 1'b1) begin
                desc_accept_edge = coming - release_edge;
            end
            if (window_edge < 0 && dut.u_regs.accept_open === 1'b1) begin
                window_edge = coming - 1 - release_edge;
            end
            if (first_copy_edge < 0 && dut.u_regs.copy_en === 1'b1) begin
                first_copy_edge = coming - release_edge;
            end
            if (sync_release_edge >= 0 && ready_edge >= 0 && desc_ready_edge >= 0 && desc_accept_edge >= 0
                && window_edge >= 0 && first_copy_edge >= 0) begin
                reset_seen_all = 1'b1;
                reset_watch    = 1'b0;
            end
        end
        ready_flag = dut.init_done === 1'b1;

        if (rst_core_n === 1'b1) begin

            // Read requests in issue order
            if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
                ar_address_queue.push_back(m_axi_araddr);
                if (track_tiles && header_tile(m_axi_araddr) < 0) begin
                    if (payload_ars < TILE_LIMIT) begin
                        payload_ar_at[payload_ars] = coming;
                        frame = frame_of_tile(int'(payload_ars));
                        if (frame >= 0 && header_beat_at[payload_ars] >= 0) begin
                            expected = {session_descriptor[frame][63:32], 8'd0}
                                       + {14'd0, header_value[payload_ars][31:12], 6'd0};
                            if (m_axi_araddr !== expected) begin
                                fail($sformatf("payload AR %0d at 0x%010x, its header gives 0x%010x",
                                               payload_ars, m_axi_araddr, expected));
                            end
                        end else begin
                            fail($sformatf("payload AR %0d before its header beat", payload_ars));
                        end
                    end
                    payload_ars = payload_ars + 1;
                end
            end

            // Read beats; four headers to a header beat
            if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) begin
                if (ar_address_queue.size() == 0) begin
                    fail("read beat without a read request");
                end else begin
                    address = ar_address_queue[0] + 40'(16 * r_beat);
                    tile    = header_tile(address);
                    if (track_tiles && tile >= 0) begin
                        for (int j = 0; j < 4; j++) begin
                            if (tile + j < TILE_LIMIT && header_beat_at[tile + j] < 0) begin
                                header_beat_at[tile + j] = coming;
                                header_value[tile + j]   = m_axi_rdata[32 * j +: 32];
                            end
                        end
                    end
                    if (m_axi_rlast === 1'b1) begin
                        void'(ar_address_queue.pop_front());
                        r_beat = 0;
                    end else begin
                        r_beat = r_beat + 1;
                    end
                end
                if (m_axi_rresp !== 2'b00 && rd_error_beat_at < 0) begin
                    rd_error_beat_at = coming;
                end
            end

            // Headers taken by the fetch unit, in tile order
            if (dut.u_fetch.take === 1'b1) begin
                if (takes < TILE_LIMIT) begin
                    header_take_at[takes] = coming;
                end
                takes = takes + 1;
            end

            // Write responses
            if (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1) begin
                responses = responses + 1;
                if (m_axi_bresp !== 2'b00 && wr_error_response_at < 0) begin
                    wr_error_response_at = coming;
                end
                for (int f = 0; f < int'(session_frames); f++) begin
                    if (responses == bursts_through(f)) begin
                        response_at[f] = coming;
                    end
                end
            end

            // Register bits as they leave the edge before this strobe
            if (frame_done_at < 0 && dut.u_regs.irq_status[0] === 1'b1) begin
                frame_done_at = coming - 1;
            end
            if (rd_error_at < 0 && dut.u_regs.irq_status[1] === 1'b1) begin
                rd_error_at = coming - 1;
            end
            if (wr_error_at < 0 && dut.u_regs.irq_status[2] === 1'b1) begin
                wr_error_at = coming - 1;
            end
            if (irq_at < 0 && irq_frame_done === 1'b1) begin
                irq_at = coming - 1;
            end
            if (dut.u_regs.frame_count !== last_frame_count) begin
                if (count_changes < FRAME_LIMIT) begin
                    count_change_at[count_changes] = coming - 1;
                end
                count_changes    = count_changes + 1;
                last_frame_count = dut.u_regs.frame_count;
            end
            frames_done_flag = session_frames != 0 && count_changes >= session_frames;

            // Descriptor transfers, the first run of them back to back
            if (desc_valid === 1'b1 && desc_ready === 1'b1) begin
                if (accepted == 0 || (!first_run_over && coming == last_accept_at + 1)) begin
                    first_run = first_run + 1;
                end else begin
                    first_run_over = 1'b1;
                end
                accepted       = accepted + 1;
                last_accept_at = coming;
            end else if (accepted != 0) begin
                first_run_over = 1'b1;
            end
            if (accepted > count_changes && accepted - count_changes > outstanding_max) begin
                outstanding_max = accepted - count_changes;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Core reset, READY and the first descriptor
    // ------------------------------------------------------------------------

    // A descriptor waits at the port through the reset, and CTRL is written in
    // the first clk_reg cycle after it, so the core holds the write until its
    // post-reset wait is over.
    task automatic measure_core_reset();
        longint last [0:5];
        longint now  [0:5];

        $display("%0.3f ns: core reset with a descriptor waiting, %0d passes", $realtime, RESET_PASSES);
        session_frames = 0;
        track_tiles    = 1'b1;
        for (int pass = 0; pass < RESET_PASSES; pass++) begin
            u_desc.flush();
            u_desc.push(descriptor[0]);
            session_descriptor[0] = descriptor[0];
            session_descriptor[1] = descriptor[1];
            core_reset();
            session_frames = 2;
            write_control(CTRL_ENABLE | CTRL_IRQ_ENABLE);
            wait_core("reset events", reset_seen_all);
            now = '{sync_release_edge, ready_edge, desc_ready_edge, desc_accept_edge, window_edge, first_copy_edge};
            $display("pass %0d: release %0d, READY %0d, desc_ready %0d, transfer %0d, window %0d, copy %0d",
                     pass, now[0], now[1], now[2], now[3], now[4], now[5]);
            if (first_copy_edge != window_edge + 1) begin
                fail("the CTRL write reached the core after its request window opened");
            end
            for (int i = 0; i < 6; i++) begin
                if (pass > 0 && now[i] != last[i]) begin
                    fail("edges after the reset differ between passes");
                end
                last[i] = now[i];
            end
        end

        figure("core_reset_sync_release_edge", sync_release_edge);
        figure("ready_edge", ready_edge);
        figure("ready_edge_from_sync_release", ready_edge - sync_release_edge);
        figure("desc_ready_edge", desc_ready_edge);
        figure("desc_ready_edge_from_sync_release", desc_ready_edge - sync_release_edge);
        figure("desc_transfer_edge", desc_accept_edge);
        figure("desc_transfer_edge_from_sync_release", desc_accept_edge - sync_release_edge);
        figure("request_window_edge", window_edge);
        figure("request_window_edge_from_sync_release", window_edge - sync_release_edge);
        figure("first_request_copy_edge", first_copy_edge);
        figure("first_request_copy_edge_from_sync_release", first_copy_edge - sync_release_edge);
    endtask

    // ------------------------------------------------------------------------
    // Frames: header to payload AR, completion
    // ------------------------------------------------------------------------

    task automatic run_frames(input string name);
        u_desc.push(descriptor[1]);
        wait_core({name, " frames"}, frames_done_flag);
        core_cycles(100);
        if (u_memory.frames_done != 2 || u_memory.write_beats != info[2]) begin
            fail($sformatf("%s: %0d frames and %0d write beats at the memory", name, u_memory.frames_done,
                           u_memory.write_beats));
        end
    endtask

    task automatic tile_figures();
        int     tiles;
        longint beat_to_ar;
        longint take_to_ar;
        longint beat_min;
        longint beat_max;
        longint take_min;
        longint take_max;

        tiles = int'(frame_tiles(session_descriptor[0]) + frame_tiles(session_descriptor[1]));
        if (payload_ars != tiles || takes != tiles) begin
            fail($sformatf("%0d payload ARs and %0d header takes for %0d tiles", payload_ars, takes, tiles));
        end
        beat_min = 0;
        beat_max = 0;
        take_min = 0;
        take_max = 0;
        for (int t = 0; t < tiles; t++) begin
            beat_to_ar = payload_ar_at[t] - header_beat_at[t];
            take_to_ar = payload_ar_at[t] - header_take_at[t];
            if (t == 0 || beat_to_ar < beat_min) beat_min = beat_to_ar;
            if (t == 0 || beat_to_ar > beat_max) beat_max = beat_to_ar;
            if (t == 0 || take_to_ar < take_min) take_min = take_to_ar;
            if (t == 0 || take_to_ar > take_max) take_max = take_to_ar;
            if (header_take_at[t] <= header_beat_at[t]) begin
                fail($sformatf("tile %0d taken before its header beat", t));
            end
        end
        $display("first tile: header beat at edge %0d, taken at %0d, payload AR at %0d",
                 header_beat_at[0], header_take_at[0], payload_ar_at[0]);
        figure("header_beat_to_payload_ar_first_tile", payload_ar_at[0] - header_beat_at[0]);
        figure("header_beat_to_header_take_first_tile", header_take_at[0] - header_beat_at[0]);
        figure("header_take_to_payload_ar_first_tile", payload_ar_at[0] - header_take_at[0]);
        figure("header_beat_to_payload_ar_min", beat_min);
        figure("header_beat_to_payload_ar_max", beat_max);
        figure("header_take_to_payload_ar_min", take_min);
        figure("header_take_to_payload_ar_max", take_max);
    endtask

    task automatic completion_figures();
        for (int f = 0; f < 2; f++) begin
            $display("frame %0d: response edge %0d, FRAME_COUNT change at %0d", f, response_at[f], count_change_at[f]);
            if (count_change_at[f] - response_at[f] != count_change_at[0] - response_at[0]) begin
                fail("FRAME_COUNT follows the two frames' responses at different edges");
            end
        end
        figure("frame_done_edge", frame_done_at - response_at[0]);
        figure("frame_count_edge", count_change_at[0] - response_at[0]);
        figure("irq_frame_done_edge", irq_at - response_at[0]);
    endtask

    // ------------------------------------------------------------------------
    // Read and write errors
    // ------------------------------------------------------------------------

    task automatic measure_errors();
        $display("%0.3f ns: frames with read and write errors", $realtime);
        u_memory.read_error_period  = 37;
        u_memory.write_error_period = 5;
        u_desc.push(descriptor[0]);
        core_reset();
        write_control(CTRL_ENABLE | CTRL_IRQ_ENABLE);
        run_frames("error");
        $display("first read error beat at edge %0d, RD_ERROR at %0d", rd_error_beat_at, rd_error_at);
        $display("first write error response at edge %0d, WR_ERROR at %0d", wr_error_response_at, wr_error_at);
        if (rd_error_beat_at < 0 || wr_error_response_at < 0) begin
            fail("no error response was sent");
        end
        figure("rd_error_edge", rd_error_at - rd_error_beat_at);
        figure("wr_error_edge", wr_error_at - wr_error_response_at);
        figure("frame_done_edge_with_errors", frame_done_at - response_at[0]);
        u_memory.read_error_period  = 0;
        u_memory.write_error_period = 0;
    endtask

    // ------------------------------------------------------------------------
    // Descriptor queue
    // ------------------------------------------------------------------------

    // Write responses are held back, so no frame can complete
    task automatic measure_queue();
        int          waited;
        logic [31:0] count;

        $display("%0.3f ns: descriptor queue with write responses held back", $realtime);
        u_desc.flush();
        core_reset();
        track_tiles    = 1'b0;
        session_frames = 0;
        write_control(CTRL_ENABLE);
        wait_core("READY", ready_flag);
        core_cycles(100);
        u_memory.response_delay = 32'h4000_0000;

        for (int i = 0; i < QUEUE_OFFERS; i++) begin
            u_desc.push(descriptor[i % 2]);
        end

        // Until both of the first frames are written and nothing more is taken
        waited = 0;
        while (waited < WAIT_LIMIT
               && !(u_memory.write_beats == info[2] && core_edge > last_accept_at + QUIET_CYCLES)) begin
            @(posedge core_sample);
            waited = waited + 1;
        end
        if (u_memory.write_beats != info[2]) begin
            fail($sformatf("%0d of %0d write beats of the first two frames", u_memory.write_beats, info[2]));
        end
        reg_read(ADDRESS_FRAME_COUNT, count);
        $display("%0d of %0d descriptors taken, FRAME_COUNT %0d, %0d write bursts without a response",
                 accepted, QUEUE_OFFERS, count, u_memory.write_bursts);
        if (count != 0 || count_changes != 0) begin
            fail("a frame completed with its responses held back");
        end
        figure("desc_back_to_back_transfers", first_run);
        figure("frames_outstanding_max", outstanding_max);

        u_desc.flush();
        core_reset();
        u_memory.response_delay = 8;
    endtask

    // ------------------------------------------------------------------------
    // Register access times
    // ------------------------------------------------------------------------

    int write_length    [$];
    int read_length     [$];
    int ack_spacing     [$];
    int pq_write_length [$];
    int pq_read_length  [$];
    int pq_ack_spacing  [$];
    int core_phase      [$];

    // PQ table words written by the register probe, for the read checks
    logic [27:0] pq_shadow [int];

    // Time from the last clk_core edge to the clk_reg edge that samples the request
    task automatic note_phase();
        @(posedge clk_reg);
        core_phase.push_back(int'(($realtime - core_rise_time) / 1ps));
    endtask

    function automatic logic [31:0] expected_read(input logic [9:0] address);
        if (address >= ADDRESS_MATRIX && address < ADDRESS_MATRIX + 9) begin
            return {16'd0, matrix_shadow[address - ADDRESS_MATRIX]};
        end
        if (address >= ADDRESS_PQ && address < ADDRESS_PQ + 192 && pq_shadow.exists(int'(address))) begin
            return {4'd0, pq_shadow[int'(address)]};
        end
        return 'x;
    endfunction

    // Plain registers (writes go to the matrix shadow, which no frame uses),
    // or PQ table words (0x100 to 0x1BF), which no frame uses after the probe
    task automatic pick_access(input bit pq, input bit write, output logic [9:0] address,
                               output logic [31:0] data);
        logic [63:0] draw;

        draw = next_random();
        if (pq) begin
            address = ADDRESS_PQ + 10'(draw[7:0] % 192);
            data    = {4'd0, draw[59:32]};
        end else begin
            address = ADDRESS_MATRIX + 10'(draw[7:0] % 9);
            data    = {{16{draw[8]}}, draw[31:16]};
            if (!write && draw[11:9] < 3) begin
                address = draw[10:9] == 0 ? ADDRESS_CTRL : draw[10:9] == 1 ? ADDRESS_STATUS : ADDRESS_FRAME_COUNT;
            end
        end
    endtask

    task automatic note_access(input bit write, input logic [9:0] address, input logic [31:0] data_in,
                               input logic [31:0] data_out);
        logic [31:0] expected;

        if (write) begin
            if (address >= ADDRESS_MATRIX && address < ADDRESS_MATRIX + 9) begin
                matrix_shadow[address - ADDRESS_MATRIX] = data_in[15:0];
            end
            if (address >= ADDRESS_PQ && address < ADDRESS_PQ + 192) begin
                pq_shadow[int'(address)] = data_in[27:0];
            end
        end else begin
            expected = expected_read(address);
            if (!$isunknown(expected) && data_out !== expected) begin
                fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x", address, data_out, expected));
            end
        end
    endtask

    // The core clock takes a new phase only while both sides are idle
    task automatic rephase_core();
        repeat (16) @(posedge clk_reg);
        if (dut.u_regport.state !== 3'd0 || dut.u_regport.busy_sync !== 1'b0 || dut.u_regport.ack_sync !== 1'b0) begin
            fail("register port not idle before a single access");
        end
        core_slip_ps = int'(next_random() % core_ps);
        core_cycles(2);
        repeat (2) @(posedge clk_reg);
    endtask

    task automatic single_accesses(input bit pq);
        bit          write;
        logic [9:0]  address;
        logic [31:0] data_in;
        logic [31:0] data_out;
        int          length;

        for (int i = 0; i < 2 * SINGLE_ACCESSES; i++) begin
            write = i % 2 == 0;
            pick_access(pq, write, address, data_in);
            rephase_core();
            fork
                reg_access(write, address, data_in, data_out, length);
                begin
                    @(posedge clk_reg);
                    note_phase();
                end
            join
            note_access(write, address, data_in, data_out);
            if (pq) begin
                if (write) begin
                    pq_write_length.push_back(length);
                end else begin
                    pq_read_length.push_back(length);
                end
            end else if (write) begin
                write_length.push_back(length);
            end else begin
                read_length.push_back(length);
            end
        end
    endtask

    // Each next request follows in the cycle after the acknowledge, with reg_req kept high
    task automatic back_to_back_accesses(input bit pq);
        bit          write     [0:BURST_LENGTH-1];
        logic [9:0]  address   [0:BURST_LENGTH-1];
        logic [31:0] data_in   [0:BURST_LENGTH-1];
        logic [31:0] data_out;
        longint      ack_edge  [0:BURST_LENGTH-1];

        for (int b = 0; b < BURSTS; b++) begin
            for (int i = 0; i < BURST_LENGTH; i++) begin
                write[i] = next_random() % 2 == 0;
                pick_access(pq, write[i], address[i], data_in[i]);
            end
            rephase_core();
            @(posedge clk_reg);
            #(DRIVE_DELAY);
            drive_request(write[0], address[0], data_in[0]);
            note_phase();
            for (int i = 0; i < BURST_LENGTH; i++) begin
                wait_ack(data_out, ack_edge[i]);
                note_access(write[i], address[i], data_in[i], data_out);
                @(posedge clk_reg);
                #(DRIVE_DELAY);
                if (i + 1 < BURST_LENGTH) begin
                    drive_request(write[i + 1], address[i + 1], data_in[i + 1]);
                    if (reg_req !== 1'b1) begin
                        fail("reg_req dropped between back-to-back accesses");
                    end
                end else begin
                    reg_req = 1'b0;
                end
                if (i > 0 && pq) begin
                    pq_ack_spacing.push_back(int'(ack_edge[i] - ack_edge[i - 1]));
                end else if (i > 0) begin
                    ack_spacing.push_back(int'(ack_edge[i] - ack_edge[i - 1]));
                end
            end
        end
    endtask

    task automatic spread(input string name, input int values [$]);
        int          low;
        int          high;
        longint      sum;
        int unsigned histogram [int];
        string       text;

        low  = values[0];
        high = values[0];
        sum  = 0;
        foreach (values[i]) begin
            low  = values[i] < low ? values[i] : low;
            high = values[i] > high ? values[i] : high;
            sum  = sum + values[i];
            if (!histogram.exists(values[i])) begin
                histogram[values[i]] = 0;
            end
            histogram[values[i]] = histogram[values[i]] + 1;
        end
        text = "";
        foreach (histogram[value]) begin
            text = {text, $sformatf(" %0d:%0d", value, histogram[value])};
        end
        $display("%s over %0d accesses, cycles:count%s", name, values.size(), text);
        figure($sformatf("%s_count_%0dps", name, core_ps), values.size());
        figure($sformatf("%s_min_%0dps", name, core_ps), low);
        figure($sformatf("%s_max_%0dps", name, core_ps), high);
        figure_real($sformatf("%s_mean_%0dps", name, core_ps), real'(sum) / real'(values.size()));
    endtask

    // Requests by tenth of the core period in which the request edge falls
    task automatic phase_spread();
        int unsigned tenth [0:9];
        string       text;

        tenth = '{default: 0};
        foreach (core_phase[i]) begin
            tenth[core_phase[i] * 10 / int'(core_ps)] += 1;
        end
        text = "";
        foreach (tenth[i]) begin
            text = {text, $sformatf(" %0d", tenth[i])};
        end
        $display("clk_reg request edges by tenth of the clk_core cycle after its edge:%s", text);
        foreach (tenth[i]) begin
            if (tenth[i] == 0) begin
                fail("a tenth of the core cycle had no request edge");
            end
        end
    endtask

    task automatic measure_registers();
        logic [15:0] matrix [0:8];

        $display("%0.3f ns: register accesses at clk_core %0d ps", $realtime, core_ps);
        matrix = '{16'd13603, -16'sd4814, -16'sd596, -16'sd1021, 16'd9281, -16'sd68, -16'sd149, -16'sd824, 16'd9164};
        for (int i = 0; i < 9; i++) begin
            matrix_shadow[i] = matrix[i];
        end
        single_accesses(1'b0);
        back_to_back_accesses(1'b0);
        // PQ table accesses, with no frame in tmo_pq
        if (dut.u_pq.frame_inside !== 1'b0) begin
            fail("a frame is in tmo_pq before the PQ table accesses");
        end
        single_accesses(1'b1);
        back_to_back_accesses(1'b1);
        spread("reg_write_cycles", write_length);
        spread("reg_read_cycles", read_length);
        spread("reg_back_to_back_spacing", ack_spacing);
        spread("pq_write_cycles", pq_write_length);
        spread("pq_read_cycles", pq_read_length);
        spread("pq_back_to_back_spacing", pq_ack_spacing);
        phase_spread();
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        int seed;

        void'($value$plusargs("core_ps=%d", core_ps));
        void'($value$plusargs("case_dir=%s", case_path));
        registers_only = $test$plusargs("registers_only");
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
        end

        clear_tracking();
        track_tiles    = 1'b0;
        session_frames = 0;
        load_case();
        start_clocks();
        initial_reset();
        wait_core("READY after the first reset", ready_flag);
        core_cycles(100);

        if (!registers_only) begin
            $display("%0.3f ns: PQ tables", $realtime);
            for (int i = 0; i < int'(info[1]); i++) begin
                reg_write(setup_write[i][41:32], setup_write[i][31:0]);
            end
            measure_core_reset();
            run_frames("clean");
            tile_figures();
            completion_figures();
            measure_errors();
            measure_queue();
            wait_core("READY", ready_flag);
        end
        measure_registers();

        u_memory.report_pending();
        if (total_errors() == 0) begin
            $display("TIMING PASS");
        end else begin
            $error("TIMING FAIL: %0d failed checks (probe %0d, AXI %0d, descriptor %0d)", total_errors(),
                   probe_errors, u_memory.errors, u_desc.errors);
        end
        $finish;
    end

endmodule
