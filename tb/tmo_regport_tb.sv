// ============================================================================
// tmo_regport_tb.sv
// Register crossing under a register reset
// ============================================================================

`timescale 1ns/1ps

module tmo_regport_tb;

    localparam int CORE_HIGH_PS      = 455;
    localparam int CORE_LOW_PS       = 454;
    localparam int CORE_PERIOD_PS    = 909;
    localparam int REG_HALF_PS       = 2500;
    localparam int REG_PERIOD_PS     = 5000;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int REG_RESET_CYCLES  = 8;
    localparam int ACCESS_LIMIT      = 200;

    // Crossing skew, inside the one core period that the constraints allow
    localparam int SKEW_MIN_PS = 100;
    localparam int SKEW_MAX_PS = 800;

    // Register reset fall times after the core reset fall
    localparam int FALL_FIRST_PS = 26000;
    localparam int FALL_STEP_PS  = 2500;
    localparam int FALL_COUNT    = 6;

    localparam logic [9:0]  MATRIX0       = 10'h010;
    localparam logic [9:0]  MATRIX7       = 10'h017;
    localparam logic [27:0] MATRIX7_VALUE = 28'h000_1234;

    // Reset matrix by register, K_ij at 0x010 + 3i + j
    localparam logic [15:0] MATRIX_RESET [9] = '{
        16'd13603, -16'sd4814, -16'sd596,
        -16'sd1021, 16'd9281, -16'sd68,
        -16'sd149, -16'sd824, 16'd9164
    };

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic clk_core       = 1'b0;
    logic clk_reg        = 1'b0;
    logic rst_core_n     = 1'b0;
    logic rst_reg_n      = 1'b0;
    int   reg_stretch_ps = 0;

    always begin
        #(CORE_LOW_PS / 1000.0) clk_core = 1'b1;
        #(CORE_HIGH_PS / 1000.0) clk_core = 1'b0;
    end

    // A stretched low phase sets the register clock's phase for each step
    initial begin
        #1.3;
        forever begin
            clk_reg = 1'b1;
            #(REG_HALF_PS / 1000.0) clk_reg = 1'b0;
            #((REG_HALF_PS + reg_stretch_ps) / 1000.0);
            reg_stretch_ps = 0;
        end
    end

    function automatic longint now_ps();
        return longint'($realtime * 1000.0 + 0.5);
    endfunction

    task automatic wait_until_ps(input longint time_ps);
        if (time_ps > now_ps()) begin
            #((time_ps - now_ps()) / 1000.0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    wire core_rst_n;
    wire reg_rst_n;
    wire regport_rst_n;

    tmo_rst_sync #(
        .ASYNC_ASSERT (0)
    ) u_core_rst_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    tmo_rst_sync #(
        .ASYNC_ASSERT (0)
    ) u_reg_rst_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (1'b0),
        .rst_out_n (reg_rst_n)
    );

    tmo_rst_sync u_regport_rst_sync (
        .clk       (clk_reg),
        .rst_in_n  (rst_reg_n),
        .test_mode (1'b0),
        .rst_out_n (regport_rst_n)
    );

    logic         reg_req   = 1'b0;
    logic         reg_we    = 1'b0;
    logic [9:0]   reg_addr  = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;

    wire          xfer_req;
    wire          front_we;
    wire  [9:0]   front_addr;
    wire  [27:0]  front_wdata;
    wire          core_we;
    wire  [9:0]   core_addr;
    wire  [27:0]  core_wdata;
    wire          xfer_ack;
    wire          xfer_busy;
    wire  [31:0]  xfer_rdata;

    tmo_regport u_regport (
        .clk        (clk_reg),
        .rst_n      (reg_rst_n),
        .port_rst_n (regport_rst_n),
        .test_en    (1'b0),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .xfer_req   (xfer_req),
        .xfer_we    (front_we),
        .xfer_addr  (front_addr),
        .xfer_wdata (front_wdata),
        .xfer_ack   (xfer_ack),
        .xfer_busy  (xfer_busy),
        .xfer_rdata (xfer_rdata)
    );

    // Crossing fields with a transport delay per bit
    localparam int CROSSING_BITS = 39;

    wire  [CROSSING_BITS-1:0] crossing_sent = {front_we, front_addr, front_wdata};
    logic [CROSSING_BITS-1:0] crossing_seen;
    int                       skew_ps [CROSSING_BITS];

    for (genvar i = 0; i < CROSSING_BITS; i++) begin : g_crossing
        always @(crossing_sent[i]) begin
            crossing_seen[i] <= #(skew_ps[i] / 1000.0) crossing_sent[i];
        end
    end

    assign {core_we, core_addr, core_wdata} = crossing_seen;

    wire          ctrl_enable;
    wire          table_update;
    wire          irq_frame_done;
    wire  [143:0] mtx_shadow;
    wire          mtx_pending;
    wire          pq_req;
    wire          pq_we;
    wire  [1:0]   pq_sel;
    wire  [5:0]   pq_index;
    wire  [27:0]  pq_wdata;
    logic         pq_ack = 1'b0;

    tmo_regs u_regs (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .test_en        (1'b0),
        .xfer_req       (xfer_req),
        .xfer_we        (core_we),
        .xfer_addr      (core_addr),
        .xfer_wdata     (core_wdata),
        .xfer_ack       (xfer_ack),
        .xfer_busy      (xfer_busy),
        .xfer_rdata     (xfer_rdata),
        .ctrl_enable    (ctrl_enable),
        .table_update   (table_update),
        .irq_frame_done (irq_frame_done),
        .hold           (1'b1),
        .frame_active   (1'b0),
        .init_done      (1'b1),
        .pq_frames      (8'd0),
        .frame_done     (1'b0),
        .rd_error       (1'b0),
        .wr_error       (1'b0),
        .mtx_shadow     (mtx_shadow),
        .mtx_pending    (mtx_pending),
        .mtx_loaded     (1'b0),
        .pq_req         (pq_req),
        .pq_we          (pq_we),
        .pq_sel         (pq_sel),
        .pq_index       (pq_index),
        .pq_wdata       (pq_wdata),
        .pq_ack         (pq_ack),
        .pq_rdata       (28'd0)
    );

    // PQ tables answer in one cycle
    always @(posedge clk_core) begin
        pq_ack <= pq_req & ~pq_ack;
    end

    // ------------------------------------------------------------------------
    // Writes performed by the core
    // ------------------------------------------------------------------------

    int unsigned failures          = 0;
    int unsigned writes_performed  = 0;
    int unsigned writes_not_issued = 0;
    int unsigned step_writes_7     = 0;
    bit          monitor_armed     = 1'b0;

    // Writes of the current step that the master has issued
    logic [9:0]  allowed_addr [$];
    logic [27:0] allowed_data [$];

    task automatic fail(input string message);
        failures = failures + 1;
        if (failures <= 20) begin
            $display("REGPORT FAIL at %0.3f ns: %s", $realtime, message);
        end
    endtask

    task automatic check_write(input logic [9:0] address, input logic [27:0] data);
        bit issued = 1'b0;
        writes_performed = writes_performed + 1;
        foreach (allowed_addr[k]) begin
            if (allowed_addr[k] === address && allowed_data[k] === data) begin
                issued = 1'b1;
            end
        end
        if (address === MATRIX7 && data === MATRIX7_VALUE) begin
            step_writes_7 = step_writes_7 + 1;
        end
        if (!issued) begin
            writes_not_issued = writes_not_issued + 1;
            fail($sformatf("write of 0x%07x to 0x%03x was never issued", data, address));
        end
    endtask

    // The register file writes at the strobe of its execute state, and a PQ
    // word with the table's acknowledge
    always @(posedge clk_core) begin
        if (monitor_armed) begin
            if ($isunknown(u_regs.write_now) || $isunknown(pq_req)) begin
                fail("write strobe unknown");
            end else if (u_regs.write_now) begin
                check_write(u_regs.copy_addr, u_regs.copy_wdata);
            end else if (pq_req && pq_ack && pq_we) begin
                check_write({2'b01, pq_sel, pq_index}, pq_wdata);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register master
    // ------------------------------------------------------------------------

    // The bus bridge shares rst_reg_n, so a reset abandons its request at once
    always @(negedge rst_reg_n) begin
        reg_req = 1'b0;
    end

    task automatic access(input logic write, input logic [9:0] address,
                          input logic [31:0] data, output logic [31:0] read_data);
        int cycles = 0;
        @(negedge clk_reg);
        if (write) begin
            allowed_addr.push_back(address);
            allowed_data.push_back(data[27:0]);
        end
        reg_req   = 1'b1;
        reg_we    = write;
        reg_addr  = address;
        reg_wdata = data;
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

    task automatic expect_read(input logic [9:0] address, input logic [31:0] expected);
        logic [31:0] value;
        access(1'b0, address, 32'd0, value);
        if (value !== expected) begin
            fail($sformatf("0x%03x read 0x%08x, expected 0x%08x", address, value, expected));
        end
    endtask

    // ------------------------------------------------------------------------
    // One step: register reset while the core waits after its own reset
    // ------------------------------------------------------------------------

    int unsigned steps          = 0;
    int unsigned failed_steps   = 0;
    int unsigned performed_7    = 0;
    int unsigned acknowledged_7 = 0;

    task automatic run_step(input int fall_ps, input int phase_ps, input logic [15:0] probe);
        longint      start_ps;
        longint      core_fall_ps;
        longint      next_reg_ps;
        longint      core_edges;
        logic [15:0] coefficient;
        int          interrupted_writes;
        logic [31:0] unused;
        bit          acknowledged    = 1'b0;
        int unsigned failures_before = failures;

        steps = steps + 1;
        allowed_addr.delete();
        allowed_data.delete();
        step_writes_7 = 0;

        // Crossing skew of this step
        foreach (skew_ps[i]) begin
            skew_ps[i] = $urandom_range(SKEW_MAX_PS, SKEW_MIN_PS);
        end

        // Core reset 300 ps after a core edge, register clock edges at the
        // step's phase from it
        @(posedge clk_reg);
        start_ps = now_ps();
        core_edges = (start_ps + 20000 - CORE_LOW_PS) / CORE_PERIOD_PS + 1;
        core_fall_ps = CORE_LOW_PS + core_edges * CORE_PERIOD_PS + 300;
        next_reg_ps = start_ps + REG_PERIOD_PS;
        reg_stretch_ps = int'(((core_fall_ps + phase_ps - next_reg_ps) % REG_PERIOD_PS + REG_PERIOD_PS)
                              % REG_PERIOD_PS);

        allowed_addr.push_back(MATRIX7);
        allowed_data.push_back(MATRIX7_VALUE);

        fork
            begin
                wait_until_ps(core_fall_ps);
                rst_core_n = 1'b0;
                wait_until_ps(core_fall_ps + CORE_RESET_CYCLES * CORE_PERIOD_PS);
                rst_core_n = 1'b1;
            end
            begin
                wait_until_ps(core_fall_ps + fall_ps);
                rst_reg_n = 1'b0;
                wait_until_ps(core_fall_ps + fall_ps + REG_RESET_CYCLES * REG_PERIOD_PS);
                rst_reg_n = 1'b1;
            end
            begin
                wait_until_ps(core_fall_ps + 1000);
                reg_req   = 1'b1;
                reg_we    = 1'b1;
                reg_addr  = MATRIX7;
                reg_wdata = {4'd0, MATRIX7_VALUE};
                while (reg_req && !acknowledged) begin
                    @(posedge clk_reg);
                    acknowledged = reg_ack === 1'b1 && reg_req;
                end
                if (acknowledged) begin
                    @(negedge clk_reg);
                    reg_req = 1'b0;
                end
            end
        join

        // The master can't tell whether the core copied the write, so it
        // issues it again in the first cycle after the register reset
        if (!acknowledged) begin
            access(1'b1, MATRIX7, {4'd0, MATRIX7_VALUE}, unused);
        end
        access(1'b1, MATRIX0, {16'hffff, probe}, unused);
        expect_read(MATRIX0, {16'd0, probe});
        expect_read(MATRIX7, {16'd0, MATRIX7_VALUE[15:0]});

        // The interrupted write, performed once or abandoned
        interrupted_writes = int'(step_writes_7) - (acknowledged ? 0 : 1);
        if (interrupted_writes < 0 || interrupted_writes > 1 || (acknowledged && interrupted_writes == 0)) begin
            fail($sformatf("MATRIX7 written %0d times for %0d requests, %0d acknowledged before the reset",
                           step_writes_7, acknowledged ? 1 : 2, acknowledged));
        end

        // Register contents
        for (int k = 0; k < 9; k++) begin
            coefficient = mtx_shadow[16 * k +: 16];
            if (k == 0 && coefficient !== probe) begin
                fail($sformatf("MATRIX0 holds 0x%04x, expected 0x%04x", coefficient, probe));
            end
            if (k == 7 && coefficient !== MATRIX7_VALUE[15:0]) begin
                fail($sformatf("MATRIX7 holds 0x%04x, expected 0x%04x", coefficient, MATRIX7_VALUE[15:0]));
            end
            if (k != 0 && k != 7 && coefficient !== MATRIX_RESET[k]) begin
                fail($sformatf("MATRIX%0d holds 0x%04x after its reset", k, coefficient));
            end
        end
        if ({ctrl_enable, table_update, irq_frame_done, mtx_pending} !== 4'b0000) begin
            fail($sformatf("control outputs %b after reset without a write",
                           {ctrl_enable, table_update, irq_frame_done, mtx_pending}));
        end

        performed_7 = performed_7 + (interrupted_writes == 1);
        acknowledged_7 = acknowledged_7 + acknowledged;
        if (failures > failures_before) begin
            failed_steps = failed_steps + 1;
            if (failures_before < 20) begin
                $display("REGPORT step %0d failed: rst_reg_n fall %0d ps, clk_reg phase %0d ps",
                         steps, fall_ps, phase_ps);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int unsigned phases = 1000;
    int          phase_ps;

    initial begin
        void'($value$plusargs("phases=%d", phases));

        // Both domains out of reset and idle
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #0.1;
        rst_core_n = 1'b1;
        rst_reg_n  = 1'b1;
        repeat (40) @(posedge clk_core);
        repeat (2) @(posedge clk_reg);
        monitor_armed = 1'b1;

        // Phases avoid the 500 ps grid of the reset and request times
        for (int fall = 0; fall < FALL_COUNT; fall++) begin
            for (int phase = 0; phase < phases; phase++) begin
                phase_ps = phase * REG_PERIOD_PS / phases;
                if (phase_ps % 500 == 0) begin
                    phase_ps = phase_ps + 1;
                end
                run_step(FALL_FIRST_PS + fall * FALL_STEP_PS, phase_ps, 16'h8000 | 16'(steps * 16'h0a53));
            end
        end
        repeat (10) @(posedge clk_reg);

        // Verdict
        $display("FIGURE regport_steps %0d", steps);
        $display("FIGURE regport_writes_performed %0d", writes_performed);
        $display("FIGURE regport_writes_not_issued %0d", writes_not_issued);
        $display("FIGURE regport_interrupted_performed %0d", performed_7);
        $display("FIGURE regport_interrupted_acknowledged %0d", acknowledged_7);
        $display("FIGURE regport_failed_steps %0d", failed_steps);
        if (failures == 0 && steps == FALL_COUNT * phases) begin
            $display("REGPORT PASS: %0d steps, %0d writes performed, none not issued", steps, writes_performed);
        end else begin
            $error("REGPORT FAIL: %0d errors, %0d writes not issued in %0d steps",
                   failures, writes_not_issued, steps);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20ms;
        $error("REGPORT FAIL: watchdog");
        $finish;
    end

endmodule
