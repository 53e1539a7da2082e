// ============================================================================
// tmo_desc_source.sv
// Frame descriptor source with port checks
// ============================================================================

module tmo_desc_source (
    input  logic         clk,
    input  logic         sample,
    input  logic         rst_n,
    input  logic         enable_requested,
    output logic         desc_valid,
    output logic [127:0] desc_data,
    input  logic         desc_ready
);

    localparam time DRIVE_DELAY = 60ps;

    int unsigned  errors        = 0;
    int unsigned  accepted      = 0;
    int unsigned  release_edges = 0;
    bit           reset_seen    = 1'b0;
    bit           reset_active  = 1'b1;
    bit           outputs_armed = 1'b0;
    logic         next_valid    = 1'b0;
    logic [127:0] next_data     = '0;
    logic [127:0] waiting [$];

    initial begin
        desc_valid = 1'b0;
        desc_data  = '0;
    end

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 10) begin
            $display("BENCH FAIL descriptor port at %0.3f ns: %s", $realtime, message);
        end
    endtask

    task automatic push(input logic [127:0] descriptor);
        waiting.push_back(descriptor);
    endtask

    // Withdraws the offered descriptor too, after this cycle's handshake
    task automatic flush();
        @(posedge sample);
        #1ps;
        waiting.delete();
        next_valid = 1'b0;
        next_data  = '0;
    endtask

    always @(posedge sample) begin
        if (!rst_n) begin
            release_edges = 0;
        end else if (release_edges < 3) begin
            release_edges = release_edges + 1;
        end
        reset_active = !rst_n || release_edges <= 2;

        // Known at every strobe from the end of the first reset on
        if (reset_seen && rst_n) begin
            outputs_armed = 1'b1;
        end
        if (outputs_armed && $isunknown(desc_ready)) begin
            report($sformatf("desc_ready unknown (%b)", desc_ready));
        end

        // Handshake outputs are gated by the core reset level
        if (reset_seen && reset_active && $isunknown(desc_ready)) begin
            report($sformatf("desc_ready unknown during core reset (%b)", desc_ready));
        end else if (reset_seen && reset_active && desc_ready !== 1'b0) begin
            report("desc_ready during core reset");
        end

        if (reset_seen && !reset_active && desc_valid && desc_ready && !enable_requested) begin
            report("descriptor accepted while ENABLE is clear");
        end

        if (!rst_n) begin
            reset_seen = 1'b1;
        end

        if (desc_valid && desc_ready && !reset_active && waiting.size() > 0) begin
            accepted = accepted + 1;
            void'(waiting.pop_front());
        end

        // The picture manager is not reset with the block, so an offer stays up
        if (waiting.size() > 0) begin
            next_valid = 1'b1;
            next_data  = waiting[0];
        end else begin
            next_valid = 1'b0;
            next_data  = '0;
        end
    end

    always @(posedge clk) begin
        #(DRIVE_DELAY);
        desc_valid = next_valid;
        desc_data  = next_data;
    end

endmodule
