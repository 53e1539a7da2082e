// ============================================================================
// tmo_regport.v
// Register port front end in the register clock domain
// ============================================================================

module tmo_regport (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        port_rst_n,
    input  wire        test_en,

    // Register port
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // Crossing to the core
    output reg         xfer_req,
    output reg         xfer_we,
    output reg  [9:0]  xfer_addr,
    output reg  [27:0] xfer_wdata,
    input  wire        xfer_ack,
    input  wire        xfer_busy,
    input  wire [31:0] xfer_rdata
);

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] LATCH = 3'd1;
    localparam [2:0] WAIT  = 3'd2;
    localparam [2:0] SENT  = 3'd3;
    localparam [2:0] DONE  = 3'd4;

    reg  [2:0]  state;
    reg         ack_pulse;
    reg  [31:0] rdata_hold;
    wire        ack_sync;
    wire        busy_sync;

    // Core handshake synchronizers
    tmo_sync2 #(.RESET_VALUE(1'b0)) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_ack),
        .q     (ack_sync)
    );

    // Busy resets high so that a request abandoned by this reset finishes first
    tmo_sync2 #(.RESET_VALUE(1'b1)) u_busy_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (xfer_busy),
        .q     (busy_sync)
    );

    // Handshake
    always @(posedge clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            xfer_req  <= 1'b0;
            ack_pulse <= 1'b0;
        end else begin
            ack_pulse <= 1'b0;
            case (state)
                IDLE: begin
                    if (reg_req) begin
                        state <= LATCH;
                    end
                end
                LATCH: begin
                    state <= WAIT;
                end
                WAIT: begin
                    if (!busy_sync && !ack_sync) begin
                        xfer_req <= 1'b1;
                        state    <= SENT;
                    end
                end
                SENT: begin
                    if (ack_sync) begin
                        xfer_req  <= 1'b0;
                        ack_pulse <= 1'b1;
                        state     <= DONE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Request fields
    // The port holds them stable until the acknowledge, so they are taken one
    // cycle after the request is seen and the gate enable stays off the port.
    // They have no reset and their gate stays closed in reset, so a register
    // reset leaves them as they are while the core can still copy them.
    wire latch_en = (state == LATCH);
    wire field_clk;

    tmo_clkgate u_field_gate (
        .clk     (clk),
        .en      (latch_en & rst_n),
        .test_en (test_en),
        .gclk    (field_clk)
    );

    always @(posedge field_clk) begin
        xfer_we    <= reg_we;
        xfer_addr  <= reg_addr;
        xfer_wdata <= reg_wdata[27:0];
    end

    // Read data
    wire rdata_en = (state == SENT) & ack_sync & ~xfer_we;
    wire rdata_clk;

    tmo_clkgate u_rdata_gate (
        .clk     (clk),
        .en      (rdata_en | ~rst_n),
        .test_en (test_en),
        .gclk    (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        if (!rst_n) begin
            rdata_hold <= 32'd0;
        end else begin
            rdata_hold <= xfer_rdata;
        end
    end

    // Port outputs
    assign reg_ack   = ack_pulse & port_rst_n;
    assign reg_rdata = rdata_hold;

endmodule
