// ============================================================================
// tmo_stats_tb.sv
// Histogram counts and sums at the count limit
// ============================================================================

`timescale 1ns/1ps

module tmo_stats_tb;

    localparam int CORE_HIGH_PS = 455;
    localparam int CORE_LOW_PS  = 454;
    localparam int BINS         = 128;

    localparam longint COUNT_LIMIT = (64'd1 << 24) - 1;
    localparam longint SUM_LIMIT   = (64'd1 << 40) - 1;

    // ------------------------------------------------------------------------
    // Clock and design
    // ------------------------------------------------------------------------

    logic clk = 1'b0;

    always begin
        #(CORE_LOW_PS / 1000.0) clk = 1'b1;
        #(CORE_HIGH_PS / 1000.0) clk = 1'b0;
    end

    logic         rst_n      = 1'b0;
    logic         in_valid   = 1'b0;
    logic [15:0]  in_r       = '0;
    logic [15:0]  in_g       = '0;
    logic [15:0]  in_b       = '0;
    logic         in_sof     = 1'b0;
    logic         in_eof     = 1'b0;
    logic         out_ready  = 1'b1;
    logic         curve_busy = 1'b1;
    logic         build_done = 1'b0;
    logic         hist_ren   = 1'b0;
    logic [6:0]   hist_raddr = '0;
    logic         hist_wen   = 1'b0;
    logic [6:0]   hist_waddr = '0;

    wire          in_ready;
    wire          out_valid;
    wire  [15:0]  out_r;
    wire  [15:0]  out_g;
    wire  [15:0]  out_b;
    wire          out_sof;
    wire          out_eof;
    wire  [63:0]  hist_rdata;
    wire          stats_eof;

    tmo_stats u_stats (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_en    (1'b0),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_r       (in_r),
        .in_g       (in_g),
        .in_b       (in_b),
        .in_sof     (in_sof),
        .in_eof     (in_eof),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_r      (out_r),
        .out_g      (out_g),
        .out_b      (out_b),
        .out_sof    (out_sof),
        .out_eof    (out_eof),
        .curve_busy (curve_busy),
        .build_done (build_done),
        .hist_ren   (hist_ren),
        .hist_raddr (hist_raddr),
        .hist_wen   (hist_wen),
        .hist_waddr (hist_waddr),
        .hist_rdata (hist_rdata),
        .stats_eof  (stats_eof)
    );

    // ------------------------------------------------------------------------
    // Histogram model
    // ------------------------------------------------------------------------

    longint      model_count [BINS];
    longint      model_sum   [BINS];
    int unsigned failures    = 0;
    int unsigned pixels      = 0;
    int unsigned saturated   = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 20) begin
            $display("STATS FAIL at %0.3f ns: %s", $realtime, message);
        end
    endtask

    function automatic int bin_of(input logic [15:0] r, input logic [15:0] g, input logic [15:0] b);
        logic [15:0] m;
        int          e;
        m = r;
        if (g > m) begin
            m = g;
        end
        if (b > m) begin
            m = b;
        end
        e = 0;
        for (int k = 1; k < 16; k++) begin
            if (m >> k) begin
                e = k;
            end
        end
        return 8 * e + ((32'(m) << 3) >> e & 7);
    endfunction

    function automatic longint lum_of(input logic [15:0] r, input logic [15:0] g, input logic [15:0] b);
        return (64'd17216 * r + 64'd44433 * g + 64'd3886 * b + 64'd32768) >> 16;
    endfunction

    // A pixel of the bin, whose largest component moves between R, G and B
    function automatic logic [47:0] pixel_in(input int bin, input int variant);
        int          e = bin / 8;
        logic [15:0] peak;
        logic [15:0] second;
        logic [15:0] third;
        peak = 16'((8 + bin % 8) << (e - 3)) + 16'((longint'(variant) * 2963) % (1 << (e - 3)));
        second = peak - 16'((longint'(variant) * 1171) % (peak / 4 + 1));
        third = peak - 16'((longint'(variant) * 4099) % (peak / 2 + 1));
        case (variant % 3)
            0: return {peak, second, third};
            1: return {third, peak, second};
            default: return {second, third, peak};
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Pixel source
    // ------------------------------------------------------------------------

    bit first_pixel = 1'b1;

    task automatic send(input logic [47:0] pixel, input bit last = 1'b0);
        longint lum = lum_of(pixel[47:32], pixel[31:16], pixel[15:0]);
        int     bin = bin_of(pixel[47:32], pixel[31:16], pixel[15:0]);

        @(negedge clk);
        in_valid = 1'b1;
        {in_r, in_g, in_b} = pixel;
        in_sof = first_pixel;
        in_eof = last;
        do begin
            @(posedge clk);
        end while (in_ready !== 1'b1);
        first_pixel = 1'b0;
        pixels = pixels + 1;

        if (model_count[bin] == COUNT_LIMIT) begin
            saturated = saturated + 1;
        end
        model_count[bin] = model_count[bin] + 1;
        if (model_count[bin] > COUNT_LIMIT) begin
            model_count[bin] = COUNT_LIMIT;
        end
        model_sum[bin] = model_sum[bin] + lum;
    endtask

    task automatic send_in(input int bin, input int variant);
        logic [47:0] pixel = pixel_in(bin, variant);
        if (bin_of(pixel[47:32], pixel[31:16], pixel[15:0]) != bin) begin
            fail($sformatf("pixel %h is not in bin %0d", pixel, bin));
        end
        send(pixel);
    endtask

    task automatic gap(input int cycles);
        @(negedge clk);
        in_valid = 1'b0;
        repeat (cycles - 1) @(negedge clk);
    endtask

    // Count and sum just below the limit, written into the macro's array
    task automatic preload(input int bin, input longint below, input longint mean);
        model_count[bin] = COUNT_LIMIT - below;
        model_sum[bin] = model_count[bin] * mean;
        u_stats.u_hist.u_macro.memory[bin] = {model_sum[bin][39:0], model_count[bin][23:0]};
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    localparam int RUN_BIN        = 127;
    localparam int PAIR_BIN_X     = 126;
    localparam int PAIR_BIN_Y     = 125;
    localparam int TRIO_BIN_X     = 120;
    localparam int TRIO_BIN_Y     = 119;
    localparam int TRIO_BIN_Z     = 118;
    localparam int READ_BIN       = 100;
    localparam int BROKEN_BIN     = 110;
    localparam int BREAK_BIN      = 111;
    localparam int FULL_BIN       = 96;

    logic [63:0] word;
    logic [23:0] run_count;
    int unsigned wrong_bins = 0;
    bit          eof_seen   = 1'b0;

    always @(posedge clk) begin
        if (rst_n && stats_eof === 1'b1) begin
            eof_seen <= 1'b1;
        end
    end

    initial begin
        foreach (model_count[k]) begin
            model_count[k] = 0;
            model_sum[k] = 0;
        end

        // Reset, then empty bins as the curve build leaves them
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        for (int k = 0; k < BINS; k++) begin
            @(negedge clk);
            hist_wen = 1'b1;
            hist_waddr = 7'(k);
        end
        @(negedge clk);
        hist_wen = 1'b0;
        repeat (2) @(negedge clk);

        preload(RUN_BIN, 3, 65000);
        preload(PAIR_BIN_X, 3, 61000);
        preload(PAIR_BIN_Y, 2, 57000);
        preload(TRIO_BIN_X, 2, 33000);
        preload(TRIO_BIN_Y, 3, 31000);
        preload(TRIO_BIN_Z, 4, 29000);
        preload(READ_BIN, 2, 3000);
        preload(BROKEN_BIN, 4, 13000);
        preload(FULL_BIN, 0, 2100);

        // Curve written, input open
        @(negedge clk);
        curve_busy = 1'b0;
        build_done = 1'b1;
        @(negedge clk);
        build_done = 1'b0;

        // Back to back in one bin (x, x, x)
        for (int k = 0; k < 8; k++) begin
            send_in(RUN_BIN, k);
        end

        // Two bins in turn (x, y, x)
        for (int k = 0; k < 7; k++) begin
            send_in(PAIR_BIN_X, k);
            send_in(PAIR_BIN_Y, k);
        end

        // Three bins in turn
        for (int k = 0; k < 6; k++) begin
            send_in(TRIO_BIN_X, k);
            send_in(TRIO_BIN_Y, k);
            send_in(TRIO_BIN_Z, k);
        end

        // Read data only
        for (int k = 0; k < 5; k++) begin
            send_in(READ_BIN, k);
            gap(4);
        end

        // Runs broken by one other bin
        for (int k = 0; k < 12; k++) begin
            send_in((k % 4 == 3) ? BREAK_BIN : BROKEN_BIN, k);
        end

        // A bin already at the limit, through each path
        send_in(FULL_BIN, 0);
        gap(4);
        send_in(FULL_BIN, 1);
        send_in(FULL_BIN, 2);
        send_in(PAIR_BIN_Y, 9);
        send_in(FULL_BIN, 3);
        send_in(PAIR_BIN_Y, 10);
        send_in(BREAK_BIN, 11);
        send_in(FULL_BIN, 4);

        // Low bins, with the output stalled for a few cycles
        send({16'd0, 16'd0, 16'd0});
        send({16'd1, 16'd0, 16'd0});
        fork
            begin
                @(negedge clk);
                out_ready = 1'b0;
                repeat (3) @(negedge clk);
                out_ready = 1'b1;
            end
            begin
                send({16'd3, 16'd2, 16'd1});
                send({16'd5, 16'd5, 16'd5});
                send({16'd200, 16'd900, 16'd17});
                send({16'd4095, 16'd4096, 16'd0});
            end
        join
        send({16'hffff, 16'hffff, 16'hffff});
        send({16'hffff, 16'hffff, 16'hffff}, 1'b1);
        @(negedge clk);
        in_valid = 1'b0;
        in_eof = 1'b0;

        // End of frame, then every bin read as the curve build reads it
        repeat (20) @(negedge clk);
        if (!eof_seen) begin
            fail("no end of frame from the histogram");
        end
        curve_busy = 1'b1;
        for (int k = 0; k < BINS; k++) begin
            @(negedge clk);
            hist_ren = 1'b1;
            hist_raddr = 7'(k);
            @(negedge clk);
            hist_ren = 1'b0;
            word = hist_rdata;
            if (k == RUN_BIN) begin
                run_count = word[23:0];
            end
            if (model_sum[k] > SUM_LIMIT) begin
                fail($sformatf("bin %0d: the pixels chosen overflow the sum", k));
            end
            if (word[23:0] !== 24'(model_count[k]) || word[63:24] !== 40'(model_sum[k])) begin
                wrong_bins = wrong_bins + 1;
                fail($sformatf("bin %0d: count %0d sum %0d, expected count %0d sum %0d",
                               k, word[23:0], word[63:24], model_count[k], model_sum[k]));
            end
        end

        // Verdict
        $display("FIGURE stats_pixels %0d", pixels);
        $display("FIGURE stats_pixels_at_limit %0d", saturated);
        $display("FIGURE stats_run_bin_count %0d", run_count);
        $display("FIGURE stats_wrong_bins %0d", wrong_bins);
        if (failures == 0) begin
            $display("STATS PASS: %0d pixels, %0d of them into a bin at its limit", pixels, saturated);
        end else begin
            $error("STATS FAIL: %0d errors, %0d of %0d bins wrong", failures, wrong_bins, BINS);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #100us;
        $error("STATS FAIL: watchdog");
        $finish;
    end

endmodule
