// ============================================================================
// tmo_scan_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module tmo_scan_tb;

    localparam int  CHAINS       = 8;
    localparam int  LENGTH_LIMIT = 8192;
    localparam real PERIOD       = 5.0;

    // ------------------------------------------------------------------------
    // Chain figures from the netlist
    // ------------------------------------------------------------------------

    int  expected_length [CHAINS];
    int  inverting       [CHAINS];
    int  longest = 0;
    int  failures = 0;

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 20) begin
            $display("SCAN FAIL at %0.1f ns: %s", $realtime, message);
        end
    endtask

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected_length[chain]) ||
                !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), inverting[chain]) ||
                expected_length[chain] < 1 || expected_length[chain] > LENGTH_LIMIT) begin
                $error("SCAN FAIL: no length or polarity given for chain %0d", chain);
                $finish;
            end
            if (expected_length[chain] > longest) begin
                longest = expected_length[chain];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Shift mode
    // ------------------------------------------------------------------------

    logic clk_core = 1'b0;
    logic clk_reg  = 1'b0;
    logic [7:0] scan_in = '0;
    wire  [7:0] scan_out;

    always #(PERIOD / 2) clk_core = ~clk_core;

    // The register clock runs off the core clock's phase
    initial begin
        #1.1;
        forever #(PERIOD / 2) clk_reg = ~clk_reg;
    end

    tmo dut (
        .clk_core       (clk_core),
        .rst_core_n     (1'b1),
        .clk_reg        (clk_reg),
        .rst_reg_n      (1'b1),
        .m_axi_arvalid  (),
        .m_axi_arready  (1'b0),
        .m_axi_araddr   (),
        .m_axi_arlen    (),
        .m_axi_rvalid   (1'b0),
        .m_axi_rready   (),
        .m_axi_rdata    (128'd0),
        .m_axi_rresp    (2'd0),
        .m_axi_rlast    (1'b0),
        .m_axi_awvalid  (),
        .m_axi_awready  (1'b0),
        .m_axi_awaddr   (),
        .m_axi_awlen    (),
        .m_axi_wvalid   (),
        .m_axi_wready   (1'b0),
        .m_axi_wdata    (),
        .m_axi_wstrb    (),
        .m_axi_wlast    (),
        .m_axi_bvalid   (1'b0),
        .m_axi_bready   (),
        .m_axi_bresp    (2'd0),
        .desc_valid     (1'b0),
        .desc_ready     (),
        .desc_data      (128'd0),
        .irq_frame_done (),
        .reg_req        (1'b0),
        .reg_we         (1'b0),
        .reg_addr       (10'd0),
        .reg_wdata      (32'd0),
        .reg_ack        (),
        .reg_rdata      (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Shift and compare, chain by chain on its own clock
    // ------------------------------------------------------------------------

    // Every flop starts unknown, so the first known bit at a scan output
    // measures the chain's length in the simulation itself.
    int measured_length [CHAINS];
    int checked         [CHAINS];
    int wrong           [CHAINS];
    bit done            [CHAINS];

    for (genvar chain = 0; chain < CHAINS; chain++) begin : shifter
        wire clock = (chain == CHAINS - 1) ? clk_reg : clk_core;
        bit  sent [$];
        int  edges = 0;
        logic [31:0] lfsr = 32'h1 + 32'h9e37_79b9 * (chain + 1);

        // The first edge takes the input's starting value
        initial begin
            measured_length[chain] = -1;
            checked[chain] = 0;
            wrong[chain] = 0;
            done[chain] = 1'b0;
            sent.push_back(1'b0);
        end

        always @(negedge clock) begin
            if (!done[chain] && longest > 0) begin

                // Output bit of the pattern sent one chain length ago
                if (measured_length[chain] < 0 && !$isunknown(scan_out[chain])) begin
                    measured_length[chain] = edges;
                end
                if (edges >= expected_length[chain]) begin
                    if (scan_out[chain] !== (sent[edges - expected_length[chain]] ^ inverting[chain][0])) begin
                        fail($sformatf("chain %0d bit %0d: scan_out %b, sent %b", chain,
                                       edges - expected_length[chain], scan_out[chain],
                                       sent[edges - expected_length[chain]]));
                        wrong[chain] = wrong[chain] + 1;
                    end
                    checked[chain] = checked[chain] + 1;
                end

                if (edges == 2 * longest + 64) begin
                    done[chain] = 1'b1;
                end else begin
                    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                    scan_in[chain] = lfsr[0];
                    sent.push_back(lfsr[0]);
                end
            end
        end

        always @(posedge clock) begin
            edges = edges + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    initial begin
        wait (longest > 0);
        wait (done.and());
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (measured_length[chain] != expected_length[chain]) begin
                fail($sformatf("chain %0d: first known output after %0d shifts, netlist length %0d",
                               chain, measured_length[chain], expected_length[chain]));
            end
            $display("SCAN chain %0d: %0d flops, first known bit after %0d shifts, %0s, %0d bits checked, %0d wrong",
                     chain, expected_length[chain], measured_length[chain],
                     inverting[chain] ? "inverting" : "same polarity", checked[chain], wrong[chain]);
        end
        if (failures == 0) begin
            $display("SCAN PASS: every chain flushed, %0d shifts", 2 * longest + 64);
        end else begin
            $error("SCAN FAIL: %0d mismatches", failures);
        end
        $finish;
    end

    // Watchdog, past the longest chain allowed
    initial begin
        #((2 * LENGTH_LIMIT + 128) * PERIOD);
        $error("SCAN FAIL: watchdog");
        $finish;
    end

endmodule
