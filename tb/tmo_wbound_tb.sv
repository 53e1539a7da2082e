// ============================================================================
// tmo_wbound_tb.sv
// Write bursts ahead of their addresses under AW stalls
// ============================================================================

module tmo_wbound_tb;

    tmo_tb bench ();

    // ------------------------------------------------------------------------
    // Stall windows
    // ------------------------------------------------------------------------

    // Each window holds m_axi_awready low from the AW handshake of the given
    // count on (0 holds it from reset), for hold_cycles counted from the first
    // AW that it refuses. The workload case has four segments of four bursts
    // per frame, so the counts sit at every position in a segment and at both
    // sides of a frame boundary.
    localparam int WINDOWS = 9;

    int unsigned hold_after [WINDOWS] = '{0, 6, 13, 15, 16, 22, 30, 40, 43};

    int unsigned hold_cycles   = 10000;
    int unsigned w_ahead_limit = 6;
    int unsigned failures      = 0;

    // ------------------------------------------------------------------------
    // Handshake counts
    // ------------------------------------------------------------------------

    longint      cycle            = 0;
    int unsigned aw_count         = 0;
    int unsigned w_beats          = 0;
    int unsigned w_bursts         = 0;
    int          ahead            = 0;
    int          ahead_beats      = 0;
    int          ahead_max        = 0;
    int          ahead_max_beats  = 0;
    int unsigned ahead_max_window = 0;

    int unsigned window           = 0;
    bit          holding          = 1'b0;
    bit          refused          = 1'b0;
    longint      hold_end         = 0;
    longint      hold_start       = 0;
    longint      last_w_burst     = 0;
    int          window_max       = 0;

    initial begin
        void'($value$plusargs("hold_cycles=%d", hold_cycles));
        void'($value$plusargs("w_ahead_limit=%d", w_ahead_limit));
        holding = hold_after[0] == 0;
        if (holding) begin
            force bench.u_memory.m_axi_awready = 1'b0;
        end
    end

    function automatic string position(input int unsigned count);
        return $sformatf("segment %0d, AW %0d of 4", count / 4, count % 4);
    endfunction

    always @(posedge bench.core_sample) begin
        cycle = cycle + 1;

        if (bench.rst_core_n) begin
            if (bench.m_axi_awvalid === 1'b1 && bench.m_axi_awready === 1'b1) begin
                aw_count = aw_count + 1;
            end
            if (bench.m_axi_wvalid === 1'b1 && bench.m_axi_wready === 1'b1) begin
                w_beats = w_beats + 1;
                if (bench.m_axi_wlast === 1'b1) begin
                    w_bursts     = w_bursts + 1;
                    last_w_burst = cycle;
                end
            end
        end

        ahead       = int'(w_bursts) - int'(aw_count);
        ahead_beats = int'(w_beats) - 64 * int'(aw_count);
        if (ahead > ahead_max) begin
            ahead_max        = ahead;
            ahead_max_window = holding ? window : WINDOWS;
        end
        if (ahead_beats > ahead_max_beats) begin
            ahead_max_beats = ahead_beats;
        end
        if (ahead > int'(w_ahead_limit) && last_w_burst == cycle) begin
            failures = failures + 1;
            if (failures <= 5) begin
                $display("WBOUND FAIL at %0.3f ns: %0d W bursts, %0d AW, %0d ahead, limit %0d", $realtime,
                         w_bursts, aw_count, ahead, w_ahead_limit);
            end
        end

        // Window bookkeeping
        if (holding) begin
            if (ahead > window_max) begin
                window_max = ahead;
            end
            if (!refused && bench.m_axi_awvalid === 1'b1) begin
                refused    = 1'b1;
                hold_start = cycle;
                hold_end   = cycle + hold_cycles;
            end
        end

        // The hold changes just after the edge, clear of the handshake at it
        #(100ps);
        if (!holding && window < WINDOWS && aw_count == hold_after[window]) begin
            holding    = 1'b1;
            refused    = 1'b0;
            window_max = ahead;
            force bench.u_memory.m_axi_awready = 1'b0;
        end else if (holding && refused && cycle >= hold_end) begin
            release bench.u_memory.m_axi_awready;
            $display("window %0d after %0d AW (%s): held %0d cycles, %0d W bursts and %0d AW at the end, peak %0d ahead, W idle for the last %0d cycles",
                     window, hold_after[window], position(hold_after[window]), cycle - hold_start, w_bursts,
                     aw_count, window_max, cycle - last_w_burst);
            holding = 1'b0;
            window  = window + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    final begin
        if (holding) begin
            failures = failures + 1;
            $display("WBOUND FAIL: window %0d after %0d AW still open at the end", window, hold_after[window]);
        end else if (window != WINDOWS) begin
            failures = failures + 1;
            $display("WBOUND FAIL: window %0d after %0d AW never reached (%0d AW in the run)", window,
                     hold_after[window], aw_count);
        end
        $display("%0d AW, %0d W bursts, %0d W beats", aw_count, w_bursts, w_beats);
        $display("FIGURE w_ahead_bursts %0d", ahead_max);
        $display("FIGURE w_ahead_beats %0d", ahead_max_beats);
        if (ahead_max_window < WINDOWS) begin
            $display("first reached in window %0d, after %0d AW (%s)", ahead_max_window, hold_after[ahead_max_window],
                     position(hold_after[ahead_max_window]));
        end
        if (failures == 0) begin
            $display("WBOUND PASS limit %0d", w_ahead_limit);
        end else begin
            $display("WBOUND FAIL: %0d failed checks, limit %0d", failures, w_ahead_limit);
        end
    end

endmodule
