// ============================================================================
// tmo_reg_master.sv
// Register port master with protocol checks
// ============================================================================

module tmo_reg_master (
    input  logic        clk,
    input  logic        sample,
    input  logic        rst_n,
    output logic        reg_req,
    output logic        reg_we,
    output logic [9:0]  reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ack,
    input  logic [31:0] reg_rdata
);

    localparam time DRIVE_DELAY = 60ps;

    // Longest wait for one acknowledge, in clk_reg cycles
    localparam int ACCESS_LIMIT = 60000;

    int unsigned errors         = 0;
    int unsigned next_ticket    = 0;
    int unsigned serving_ticket = 0;
    int unsigned accesses       = 0;
    int unsigned abandoned      = 0;
    int unsigned release_edges  = 0;
    int unsigned reset_pulses   = 0;
    bit          reset_seen     = 1'b0;
    bit          reset_active   = 1'b1;
    bit          outputs_armed  = 1'b0;
    longint      cycle          = 0;
    longint      request_cycle  = 0;
    longint      last_length    = 0;

    initial begin
        reg_req   = 1'b0;
        reg_we    = 1'b0;
        reg_addr  = '0;
        reg_wdata = '0;
    end

    // The bus bridge shares rst_reg_n, so a reset abandons the request at once
    always @(negedge rst_n) begin
        reg_req      = 1'b0;
        reset_pulses = reset_pulses + 1;
    end

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 10) begin
            $display("BENCH FAIL register port at %0.3f ns: %s", $realtime, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Port checks
    // ------------------------------------------------------------------------

    // The domain counts as in reset until its synchronizer has seen two edges
    always @(posedge sample) begin
        cycle = cycle + 1;

        if (!rst_n) begin
            release_edges = 0;
        end else if (release_edges < 3) begin
            release_edges = release_edges + 1;
        end
        reset_active = !rst_n || release_edges <= 2;

        // The acknowledge at every strobe from the end of the first reset on,
        // and the read data with every acknowledge
        if (reset_seen && rst_n) begin
            outputs_armed = 1'b1;
        end
        if (outputs_armed && $isunknown(reg_ack)) begin
            report($sformatf("reg_ack unknown (%b)", reg_ack));
        end
        if (outputs_armed && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
            report($sformatf("reg_rdata unknown with reg_ack (%h) for address 0x%03x", reg_rdata, reg_addr));
        end

        if (reset_seen && reset_active && $isunknown(reg_ack)) begin
            report($sformatf("reg_ack unknown during register reset (%b)", reg_ack));
        end else if (reset_seen && reset_active && reg_ack !== 1'b0) begin
            report("reg_ack during register reset");
        end

        if (reset_seen && !reset_active && reg_ack && !reg_req) begin
            report("reg_ack without a request");
        end

        if (!rst_n) begin
            reset_seen = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Accesses
    // ------------------------------------------------------------------------

    // Tickets keep callers from separate processes in order. The request rises
    // just after a clk_reg edge and is judged at the strobe before each edge.
    task automatic access(
        input  bit          write,
        input  logic [9:0]  address,
        input  logic [31:0] data_in,
        output logic [31:0] data_out,
        output bit          completed
    );
        int unsigned ticket;
        int unsigned waited;
        int unsigned pulses;

        ticket      = next_ticket;
        next_ticket = next_ticket + 1;
        while (serving_ticket != ticket) begin
            @(posedge sample);
        end

        data_out  = '0;
        completed = 1'b0;

        @(posedge clk);
        while (!rst_n) begin
            @(posedge clk);
        end
        #(DRIVE_DELAY);

        reg_req       = 1'b1;
        reg_we        = write;
        reg_addr      = address;
        reg_wdata     = data_in;
        request_cycle = cycle;
        waited        = 0;
        pulses        = reset_pulses;

        forever begin
            @(posedge sample);
            if (!rst_n || reset_pulses != pulses) begin
                abandoned = abandoned + 1;
                break;
            end
            if (reg_ack && reg_req) begin
                data_out  = reg_rdata;
                completed = 1'b1;
                @(posedge clk);
                #(DRIVE_DELAY);
                reg_req = 1'b0;
                break;
            end
            waited = waited + 1;
            if (waited > ACCESS_LIMIT) begin
                report($sformatf("no acknowledge for address 0x%03x", address));
                reg_req = 1'b0;
                break;
            end
        end

        last_length    = cycle - request_cycle;
        accesses       = accesses + 1;
        serving_ticket = serving_ticket + 1;
    endtask

endmodule
