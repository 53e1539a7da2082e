// ============================================================================
// tmo_axi_memory.sv
// AXI4 slave memory with protocol and raster checks
// ============================================================================

module tmo_axi_memory (
    input  logic         clk,
    input  logic         sample,
    input  logic         rst_n,

    input  logic         m_axi_arvalid,
    output logic         m_axi_arready,
    input  logic [39:0]  m_axi_araddr,
    input  logic [7:0]   m_axi_arlen,

    output logic         m_axi_rvalid,
    input  logic         m_axi_rready,
    output logic [127:0] m_axi_rdata,
    output logic [1:0]   m_axi_rresp,
    output logic         m_axi_rlast,

    input  logic         m_axi_awvalid,
    output logic         m_axi_awready,
    input  logic [39:0]  m_axi_awaddr,
    input  logic [7:0]   m_axi_awlen,

    input  logic         m_axi_wvalid,
    output logic         m_axi_wready,
    input  logic [127:0] m_axi_wdata,
    input  logic [15:0]  m_axi_wstrb,
    input  logic         m_axi_wlast,

    output logic         m_axi_bvalid,
    input  logic         m_axi_bready,
    output logic [1:0]   m_axi_bresp
);

    // ------------------------------------------------------------------------
    // Sizes and regions
    // ------------------------------------------------------------------------

    localparam int          MEMORY_WORDS   = 65536;
    localparam int          EXPECTED_LIMIT = 131072;
    localparam int          FRAME_LIMIT    = 1024;
    localparam int          SEGMENT_BEATS  = 256;
    localparam int          SEGMENT_PIXELS = 1024;
    localparam logic [39:0] RASTER_START   = 40'h0_0008_0000;
    localparam logic [39:0] MEMORY_END     = 40'h0_0010_0000;
    localparam logic [1:0]  SLVERR         = 2'b10;

    logic [127:0] memory_word   [0:MEMORY_WORDS-1];
    logic [167:0] expected_beat [0:EXPECTED_LIMIT-1];
    logic [31:0]  frame_beats   [0:FRAME_LIMIT-1];

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    int unsigned expected_total     = 0;
    int unsigned frame_total        = 0;
    int unsigned read_latency       = 40;
    int unsigned response_delay     = 8;
    int unsigned stall_percent      = 0;
    int unsigned write_stall_percent = 0;
    int unsigned read_error_period  = 0;
    int unsigned write_error_period = 0;
    logic [63:0] random_state       = 64'h9e37_79b9_7f4a_7c15;

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    int unsigned errors              = 0;
    longint      cycle               = 0;
    longint      last_activity_cycle = 0;
    int unsigned read_requests       = 0;
    int unsigned read_beats          = 0;
    int unsigned write_requests      = 0;
    int unsigned write_request_beats = 0;
    int unsigned write_beats         = 0;
    int unsigned write_bursts        = 0;
    int unsigned responses           = 0;
    int unsigned frames_writing      = 0;
    int unsigned frames_done         = 0;
    int unsigned read_errors_sent    = 0;
    int unsigned write_errors_sent   = 0;
    int unsigned figure_frames       = 0;
    int unsigned figure_minimum      = 0;
    longint      frame_done_cycle    = 0;

    int unsigned release_edges   = 0;
    bit          reset_seen      = 1'b0;
    bit          reset_active    = 1'b1;
    bit          outputs_armed   = 1'b0;

    // Known checks listed in tb/pending, as NAME:known:OUTPUT
    int unsigned pending_count [string];
    realtime     pending_first [string];
    realtime     pending_last  [string];

    initial begin
        string path;
        string line;
        string key;
        int    file;

        if (!$value$plusargs("pending=%s", path)) begin
            path = "tb/pending";
        end
        file = $fopen(path, "r");
        if (file != 0) begin
            while ($fgets(line, file) != 0) begin
                key = "";
                if ($sscanf(line, "%s", key) != 1 || key.len() < 8) begin
                    continue;
                end
                for (int i = 0; i + 7 < key.len(); i++) begin
                    if (key.substr(i, i + 6) == ":known:") begin
                        pending_count[key.substr(i + 7, key.len() - 1)] = 0;
                        break;
                    end
                end
            end
            $fclose(file);
        end
    end

    // Read bursts waiting for their latency
    logic [39:0] read_address_queue [$];
    logic [7:0]  read_length_queue  [$];
    longint      read_due_queue     [$];
    bit          read_active  = 1'b0;
    logic [39:0] read_address = '0;
    logic [7:0]  read_length  = '0;
    int unsigned read_beat    = 0;

    // Write responses waiting for their delay
    longint      response_due_queue [$];
    int unsigned responses_scheduled = 0;
    int unsigned beat_in_burst       = 0;
    int unsigned frame_write_start   = 0;
    int unsigned frame_response_end  = 0;
    int unsigned frame_writing       = 0;
    int unsigned frame_responding    = 0;
    longint      segment_one_cycle   = 0;

    // Last edge's stalled requests, for the stability checks
    bit           read_request_held  = 1'b0;
    logic [47:0]  read_request_last  = '0;
    bit           write_request_held = 1'b0;
    logic [47:0]  write_request_last = '0;
    bit           write_data_held    = 1'b0;
    logic [144:0] write_data_last    = '0;

    // Outputs change just after the edge, from values worked out at the sample strobe
    localparam time DRIVE_DELAY = 60ps;

    logic         next_arready = 1'b0;
    logic         next_rvalid  = 1'b0;
    logic [127:0] next_rdata   = '0;
    logic [1:0]   next_rresp   = '0;
    logic         next_rlast   = 1'b0;
    logic         next_awready = 1'b0;
    logic         next_wready  = 1'b0;
    logic         next_bvalid  = 1'b0;
    logic [1:0]   next_bresp   = '0;

    always @(posedge clk) begin
        #(DRIVE_DELAY);
        m_axi_arready = next_arready;
        m_axi_rvalid  = next_rvalid;
        m_axi_rdata   = next_rdata;
        m_axi_rresp   = next_rresp;
        m_axi_rlast   = next_rlast;
        m_axi_awready = next_awready;
        m_axi_wready  = next_wready;
        m_axi_bvalid  = next_bvalid;
        m_axi_bresp   = next_bresp;
    end

    initial begin
        m_axi_arready = 1'b0;
        m_axi_rvalid  = 1'b0;
        m_axi_rdata   = '0;
        m_axi_rresp   = '0;
        m_axi_rlast   = 1'b0;
        m_axi_awready = 1'b0;
        m_axi_wready  = 1'b0;
        m_axi_bvalid  = 1'b0;
        m_axi_bresp   = '0;
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 10) begin
            $display("BENCH FAIL AXI port at %0.3f ns: %s", $realtime, message);
        end
    endtask

    // An unknown output that tb/pending lists is counted and printed apart
    // from the errors, so that the rest of the run still judges the block
    task automatic expect_known(input string name, input logic [127:0] value);
        if (!$isunknown(value)) begin
            return;
        end
        if (!pending_count.exists(name)) begin
            report($sformatf("%s unknown (%0h)", name, value));
            return;
        end
        if (pending_count[name] == 0) begin
            pending_first[name] = $realtime;
            $display("BENCH MISS AXI port at %0.3f ns: %s unknown (%0h), listed in tb/pending", $realtime, name, value);
        end
        pending_count[name] = pending_count[name] + 1;
        pending_last[name]  = $realtime;
    endtask

    task automatic report_pending();
        foreach (pending_count[name]) begin
            if (pending_count[name] != 0) begin
                $display("BENCH PENDING AXI port: %s unknown at %0d strobes, from %0.3f to %0.3f ns", name,
                         pending_count[name], pending_first[name], pending_last[name]);
            end
        end
    endtask

    function automatic int unsigned pending_total();
        int unsigned total = 0;

        foreach (pending_count[name]) begin
            total = total + pending_count[name];
        end
        return total;
    endfunction

    function automatic logic [63:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state;
    endfunction

    function automatic bit stall_at(input int unsigned percent);
        if (percent == 0) begin
            return 1'b0;
        end
        return (next_random() % 100) < percent;
    endfunction

    function automatic bit stall();
        return stall_at(stall_percent);
    endfunction

    function automatic bit crosses_4k(input logic [39:0] address, input logic [7:0] length);
        return ({28'd0, address[11:0]} + 40'd16 * (length + 40'd1)) > 40'd4096;
    endfunction

    task automatic load(input string case_path, input int unsigned beats, input int unsigned frames);
        for (int i = 0; i < MEMORY_WORDS; i++) begin
            memory_word[i] = '0;
        end
        for (int i = 0; i < FRAME_LIMIT; i++) begin
            frame_beats[i] = '0;
        end
        $readmemh({case_path, "/mem.hex"}, memory_word);
        $readmemh({case_path, "/expect.hex"}, expected_beat);
        $readmemh({case_path, "/frames.hex"}, frame_beats);
        expected_total = beats;
        frame_total    = frames;
        figure_frames  = 0;
        figure_minimum = 0;
    endtask

    task automatic seed(input logic [63:0] value);
        random_state = value ^ 64'h2545_f491_4f6c_dd1d;
        if (random_state == '0) begin
            random_state = 64'h1;
        end
    endtask

    // The interconnect is reset with the core, so every transaction in flight ends
    task automatic abort();
        read_address_queue.delete();
        read_length_queue.delete();
        read_due_queue.delete();
        response_due_queue.delete();
        read_active         = 1'b0;
        read_beat           = 0;
        read_requests       = 0;
        read_beats          = 0;
        write_requests      = 0;
        write_request_beats = 0;
        write_beats         = 0;
        write_bursts        = 0;
        responses           = 0;
        responses_scheduled = 0;
        beat_in_burst       = 0;
        frames_writing      = 0;
        frames_done         = 0;
        frame_write_start   = 0;
        frame_response_end  = frame_beats[0];
        frame_writing       = 0;
        frame_responding    = 0;
        read_errors_sent    = 0;
        write_errors_sent   = 0;
        read_request_held   = 1'b0;
        write_request_held  = 1'b0;
        write_data_held     = 1'b0;
        next_rvalid       = 1'b0;
        next_rlast        = 1'b0;
        next_bvalid       = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Read address
    // ------------------------------------------------------------------------

    task automatic take_read_request();
        if ($isunknown({m_axi_araddr, m_axi_arlen})) begin
            report($sformatf("read request %0d with unknown address or length (0x%010x, %0h)", read_requests,
                             m_axi_araddr, m_axi_arlen));
        end
        if (m_axi_araddr[3:0] !== 4'd0) begin
            report($sformatf("read address 0x%010x not on a beat", m_axi_araddr));
        end
        if (m_axi_arlen > 8'd3) begin
            report($sformatf("read burst of %0d beats at 0x%010x", m_axi_arlen + 1, m_axi_araddr));
        end
        if ({34'd0, m_axi_araddr[5:0]} + 40'd16 * (m_axi_arlen + 40'd1) > 40'd64) begin
            report($sformatf("read burst of %0d beats at 0x%010x crosses 64 bytes", m_axi_arlen + 1, m_axi_araddr));
        end
        if (m_axi_araddr + 40'd16 * (m_axi_arlen + 40'd1) > RASTER_START) begin
            report($sformatf("read at 0x%010x outside headers and payloads", m_axi_araddr));
        end
        read_address_queue.push_back(m_axi_araddr);
        read_length_queue.push_back(m_axi_arlen);
        read_due_queue.push_back(cycle + longint'(read_latency));
        read_requests = read_requests + 1;
    endtask

    // ------------------------------------------------------------------------
    // Write address and data
    // ------------------------------------------------------------------------

    task automatic take_write_request();
        logic [39:0] beat_address;

        if ($isunknown({m_axi_awaddr, m_axi_awlen})) begin
            report($sformatf("write request %0d with unknown address or length (0x%010x, %0h)", write_requests,
                             m_axi_awaddr, m_axi_awlen));
        end
        if (m_axi_awlen !== 8'd63) begin
            report($sformatf("write burst of %0d beats at 0x%010x", m_axi_awlen + 1, m_axi_awaddr));
        end
        if (m_axi_awaddr[9:0] !== 10'd0) begin
            report($sformatf("write address 0x%010x not on 1 KB", m_axi_awaddr));
        end
        if (crosses_4k(m_axi_awaddr, m_axi_awlen)) begin
            report($sformatf("write burst at 0x%010x crosses 4 KB", m_axi_awaddr));
        end
        if (m_axi_awaddr < RASTER_START || m_axi_awaddr + 40'd16 * (m_axi_awlen + 40'd1) > MEMORY_END) begin
            report($sformatf("write at 0x%010x outside the raster region", m_axi_awaddr));
        end

        for (int i = 0; i <= int'(m_axi_awlen); i++) begin
            beat_address = m_axi_awaddr + 40'd16 * i;
            if (write_request_beats + i >= expected_total) begin
                report($sformatf("write burst at 0x%010x beyond the %0d expected beats", m_axi_awaddr, expected_total));
                break;
            end
            if (expected_beat[write_request_beats + i][167:128] !== beat_address) begin
                report($sformatf("write burst %0d at 0x%010x, expected 0x%010x", write_requests,
                                 m_axi_awaddr, expected_beat[write_request_beats + i][167:128] - 40'd16 * i));
                break;
            end
        end

        write_request_beats = write_request_beats + int'(m_axi_awlen) + 1;
        write_requests      = write_requests + 1;
    endtask

    task automatic take_write_beat();
        int unsigned relative;
        int unsigned segments;
        int unsigned figure;

        if ($isunknown(m_axi_wstrb)) begin
            report($sformatf("write beat %0d with unknown strobes %b", write_beats, m_axi_wstrb));
        end else if (m_axi_wstrb !== 16'hffff) begin
            report($sformatf("write beat %0d with strobes %04x", write_beats, m_axi_wstrb));
        end
        if ($isunknown(m_axi_wlast)) begin
            report($sformatf("write beat %0d, beat %0d of its burst, has wlast unknown (%b)", write_beats, beat_in_burst,
                             m_axi_wlast));
        end else if (m_axi_wlast !== (beat_in_burst == 63)) begin
            report($sformatf("write beat %0d, beat %0d of its burst, has wlast %0d", write_beats, beat_in_burst, m_axi_wlast));
        end

        if (write_beats >= expected_total) begin
            report($sformatf("write beat beyond the %0d expected", expected_total));
        end else if ($isunknown(m_axi_wdata)) begin
            report($sformatf("frame %0d beat %0d (0x%010x) data unknown (%032x)", frame_writing, write_beats,
                             expected_beat[write_beats][167:128], m_axi_wdata));
        end else if (m_axi_wdata !== expected_beat[write_beats][127:0]) begin
            report($sformatf("frame %0d beat %0d (0x%010x) data %032x, expected %032x", frame_writing, write_beats,
                             expected_beat[write_beats][167:128], m_axi_wdata, expected_beat[write_beats][127:0]));
        end

        // Throughput between the first beats of the first and the last segment
        relative = write_beats - frame_write_start;
        if (relative == 0) begin
            segment_one_cycle = cycle;
            frames_writing    = frames_writing + 1;
        end
        if (frame_beats[frame_writing] >= 2 * SEGMENT_BEATS && relative == frame_beats[frame_writing] - SEGMENT_BEATS) begin
            segments = frame_beats[frame_writing] / SEGMENT_BEATS;
            figure   = int'((longint'(segments - 1) * SEGMENT_PIXELS * 1000) / (cycle - segment_one_cycle));
            if (figure_frames == 0 || figure < figure_minimum) begin
                figure_minimum = figure;
            end
            figure_frames = figure_frames + 1;
        end
        if (relative + 1 == frame_beats[frame_writing]) begin
            frame_write_start = write_beats + 1;
            frame_writing     = frame_writing + 1;
        end

        write_beats = write_beats + 1;
        if (beat_in_burst == 63) begin
            beat_in_burst = 0;
            write_bursts  = write_bursts + 1;
        end else begin
            beat_in_burst = beat_in_burst + 1;
        end
    endtask

    task automatic take_response();
        responses = responses + 1;
        if (responses * 64 == frame_response_end) begin
            frames_done        = frames_done + 1;
            frame_done_cycle   = cycle;
            frame_responding   = frame_responding + 1;
            frame_response_end = frame_response_end + frame_beats[frame_responding];
        end
    endtask

    // ------------------------------------------------------------------------
    // Stability of stalled requests
    // ------------------------------------------------------------------------

    task automatic check_stability();
        if (read_request_held && $isunknown({m_axi_arvalid, m_axi_araddr, m_axi_arlen})) begin
            report("read request unknown before arready");
        end else if (read_request_held && (m_axi_arvalid !== 1'b1 || {m_axi_araddr, m_axi_arlen} !== read_request_last)) begin
            report("read address changed or withdrawn before arready");
        end
        if (write_request_held && $isunknown({m_axi_awvalid, m_axi_awaddr, m_axi_awlen})) begin
            report("write request unknown before awready");
        end else if (write_request_held && (m_axi_awvalid !== 1'b1 || {m_axi_awaddr, m_axi_awlen} !== write_request_last)) begin
            report("write address changed or withdrawn before awready");
        end
        if (write_data_held && $isunknown({m_axi_wvalid, m_axi_wdata, m_axi_wstrb, m_axi_wlast})) begin
            report("write data unknown before wready");
        end else if (write_data_held && (m_axi_wvalid !== 1'b1
                                         || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} !== write_data_last)) begin
            report("write data changed or withdrawn before wready");
        end

        read_request_held  = m_axi_arvalid && !m_axi_arready;
        read_request_last  = {m_axi_araddr, m_axi_arlen};
        write_request_held = m_axi_awvalid && !m_axi_awready;
        write_request_last = {m_axi_awaddr, m_axi_awlen};
        write_data_held    = m_axi_wvalid && !m_axi_wready;
        write_data_last    = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    endtask

    // ------------------------------------------------------------------------
    // Next read beat and write response
    // ------------------------------------------------------------------------

    task automatic drive_read();
        logic [39:0] address;
        bit          error_beat;

        if (m_axi_rvalid && !m_axi_rready) begin
            return;
        end

        if (!read_active && read_due_queue.size() > 0 && read_due_queue[0] <= cycle + 1) begin
            read_address = read_address_queue.pop_front();
            read_length  = read_length_queue.pop_front();
            void'(read_due_queue.pop_front());
            read_beat    = 0;
            read_active  = 1'b1;
        end

        if (!read_active || stall()) begin
            next_rvalid = 1'b0;
            next_rlast  = 1'b0;
            return;
        end

        address    = read_address + 40'd16 * read_beat;
        error_beat = read_error_period != 0 && (read_beats % read_error_period) == read_error_period - 1;
        next_rvalid = 1'b1;
        next_rdata  = address < MEMORY_END ? memory_word[address[19:4]] : '0;
        next_rresp  = error_beat ? SLVERR : 2'b00;
        next_rlast  = read_beat == int'(read_length);
    endtask

    task automatic drive_response();
        bit error_response;

        while (responses_scheduled < write_requests && responses_scheduled < write_bursts) begin
            response_due_queue.push_back(cycle + longint'(response_delay));
            responses_scheduled = responses_scheduled + 1;
        end

        if (m_axi_bvalid && !m_axi_bready) begin
            return;
        end

        if (response_due_queue.size() > 0 && response_due_queue[0] <= cycle + 1 && !stall()) begin
            void'(response_due_queue.pop_front());
            error_response = write_error_period != 0 && (responses % write_error_period) == write_error_period - 1;
            next_bvalid = 1'b1;
            next_bresp  = error_response ? SLVERR : 2'b00;
        end else begin
            next_bvalid = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Clocked model
    // ------------------------------------------------------------------------

    always @(posedge sample) begin
        cycle = cycle + 1;

        if (!rst_n) begin
            release_edges = 0;
        end else if (release_edges < 8) begin
            release_edges = release_edges + 1;
        end
        reset_active = !rst_n || release_edges <= 2;

        // Control outputs at every strobe from the end of the first reset on,
        // through later core resets, and write data while it is offered
        if (reset_seen && rst_n) begin
            outputs_armed = 1'b1;
        end
        if (outputs_armed) begin
            expect_known("m_axi_arvalid", m_axi_arvalid);
            expect_known("m_axi_araddr", m_axi_araddr);
            expect_known("m_axi_arlen", m_axi_arlen);
            expect_known("m_axi_rready", m_axi_rready);
            expect_known("m_axi_awvalid", m_axi_awvalid);
            expect_known("m_axi_awaddr", m_axi_awaddr);
            expect_known("m_axi_awlen", m_axi_awlen);
            expect_known("m_axi_wvalid", m_axi_wvalid);
            expect_known("m_axi_wstrb", m_axi_wstrb);
            expect_known("m_axi_wlast", m_axi_wlast);
            expect_known("m_axi_bready", m_axi_bready);
            if (m_axi_wvalid === 1'b1) begin
                expect_known("m_axi_wdata", m_axi_wdata);
            end
        end

        // Handshake outputs are gated by the core reset level
        if (reset_seen && reset_active) begin
            if ($isunknown({m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready})) begin
                report($sformatf("handshake output unknown during core reset (ar %b aw %b w %b r %b b %b)",
                                 m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready));
            end else if ({m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready} !== 5'b0) begin
                report($sformatf("handshake output during core reset (ar %0d aw %0d w %0d r %0d b %0d)",
                                 m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready));
            end
        end

        // Space is reserved before every AR, so both readies stay high out of reset
        if (reset_seen && release_edges >= 6 && (m_axi_rready !== 1'b1 || m_axi_bready !== 1'b1)) begin
            report($sformatf("m_axi_rready %0d, m_axi_bready %0d out of reset", m_axi_rready, m_axi_bready));
        end

        if (reset_active) begin
            abort();
        end else begin
            if (reset_seen) begin
                check_stability();

                // Handshakes at this edge
                if (m_axi_arvalid && m_axi_arready) begin
                    take_read_request();
                    last_activity_cycle = cycle;
                end
                if (m_axi_rvalid && m_axi_rready) begin
                    read_beats = read_beats + 1;
                    if (m_axi_rresp != 2'b00) begin
                        read_errors_sent = read_errors_sent + 1;
                    end
                    if (read_beat == int'(read_length)) begin
                        read_active = 1'b0;
                    end
                    read_beat           = read_beat + 1;
                    last_activity_cycle = cycle;
                end
                if (m_axi_awvalid && m_axi_awready) begin
                    take_write_request();
                    last_activity_cycle = cycle;
                end
                if (m_axi_wvalid && m_axi_wready) begin
                    take_write_beat();
                    last_activity_cycle = cycle;
                end
                if (m_axi_bvalid && m_axi_bready) begin
                    if (m_axi_bresp != 2'b00) begin
                        write_errors_sent = write_errors_sent + 1;
                    end
                    take_response();
                    last_activity_cycle = cycle;
                end

                // Next beat and response
                drive_read();
                drive_response();
            end
        end

        if (!rst_n) begin
            reset_seen = 1'b1;
        end

        // Readies
        next_arready = !stall();
        next_awready = !stall();
        next_wready  = !stall() && !stall_at(write_stall_percent);
    end

endmodule
