// ============================================================================
// tmo_desc.v
// Frame descriptor queue and frame sequencing
// ============================================================================

module tmo_desc (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         test_en,

    // Descriptor port
    input  wire         desc_valid,
    output wire         desc_ready,
    input  wire [127:0] desc_data,

    // Control and status
    input  wire         enable,
    input  wire         init_done,
    input  wire         fe_busy,
    input  wire         wr_busy,
    output reg          port_open,
    output reg          frame_active,

    // Front end
    output wire         fd_valid,
    input  wire         fd_ready,
    output wire [31:0]  fd_hdr_base,
    output wire [31:0]  fd_pay_base,
    output wire [3:0]   fd_width,
    output wire [9:0]   fd_height,

    // Raster writer
    output wire         bd_valid,
    input  wire         bd_ready,
    output wire [29:0]  bd_ras_base,
    output wire [11:0]  bd_ras_stride,
    output wire [3:0]   bd_width,
    output wire [9:0]   bd_height
);

    // ------------------------------------------------------------------------
    // Queue state
    // ------------------------------------------------------------------------

    reg  [1:0]   entry_valid;
    reg  [1:0]   front_taken;
    reg  [1:0]   back_taken;
    reg          write_pointer;
    reg          front_pointer;
    reg          back_pointer;
    reg          ready;
    reg  [119:0] entry0;
    reg  [119:0] entry1;

    wire         accept     = desc_valid & ready;
    wire         front_move = fd_valid & fd_ready;
    wire         back_move  = bd_valid & bd_ready;

    // An entry is freed once both the front end and the writer have taken it
    wire [1:0]   front_now;
    wire [1:0]   back_now;
    wire [1:0]   release_now;
    wire [1:0]   valid_next;
    wire [1:0]   accept_now;

    assign front_now   = {front_move & front_pointer, front_move & ~front_pointer};
    assign back_now    = {back_move & back_pointer, back_move & ~back_pointer};
    assign release_now = entry_valid & (front_taken | front_now) & (back_taken | back_now);
    assign accept_now  = {accept & write_pointer, accept & ~write_pointer};
    assign valid_next  = (entry_valid & ~release_now) | accept_now;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid   <= 2'b00;
            front_taken   <= 2'b00;
            back_taken    <= 2'b00;
            write_pointer <= 1'b0;
            front_pointer <= 1'b0;
            back_pointer  <= 1'b0;
            ready         <= 1'b0;
        end else begin
            entry_valid   <= valid_next;
            front_taken   <= (front_taken | front_now) & ~release_now;
            back_taken    <= (back_taken | back_now) & ~release_now;
            write_pointer <= write_pointer ^ accept;
            front_pointer <= front_pointer ^ front_move;
            back_pointer  <= back_pointer ^ back_move;
            ready         <= enable & init_done & ~(valid_next[0] & valid_next[1]);
        end
    end

    assign desc_ready = ready & port_rst_n;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // Reserved bits 127:120 are not kept
    wire entry0_clk;
    wire entry1_clk;

    // An entry clocks only on the edge that accepts into it, so an enabled
    // but empty port holds the entries still. desc_valid reaches the gate
    // through two gates, well inside the gate's setup after the port budget.
    tmo_clkgate u_entry0_gate (
        .clk     (clk),
        .en      (accept_now[0] | ~rst_n),
        .test_en (test_en),
        .gclk    (entry0_clk)
    );

    tmo_clkgate u_entry1_gate (
        .clk     (clk),
        .en      (accept_now[1] | ~rst_n),
        .test_en (test_en),
        .gclk    (entry1_clk)
    );

    always @(posedge entry0_clk) begin
        if (!rst_n) begin
            entry0 <= 120'd0;
        end else begin
            entry0 <= desc_data[119:0];
        end
    end

    always @(posedge entry1_clk) begin
        if (!rst_n) begin
            entry1 <= 120'd0;
        end else begin
            entry1 <= desc_data[119:0];
        end
    end

    // ------------------------------------------------------------------------
    // Front end and writer views
    // ------------------------------------------------------------------------

    wire [119:0] front_entry = front_pointer ? entry1 : entry0;
    wire [119:0] back_entry  = back_pointer ? entry1 : entry0;

    assign fd_valid      = front_pointer ? (entry_valid[1] & ~front_taken[1]) : (entry_valid[0] & ~front_taken[0]);
    assign fd_hdr_base   = front_entry[31:0];
    assign fd_pay_base   = front_entry[63:32];
    assign fd_width      = front_entry[109:106];
    assign fd_height     = front_entry[119:110];

    assign bd_valid      = back_pointer ? (entry_valid[1] & ~back_taken[1]) : (entry_valid[0] & ~back_taken[0]);
    assign bd_ras_base   = back_entry[93:64];
    assign bd_ras_stride = back_entry[105:94];
    assign bd_width      = back_entry[109:106];
    assign bd_height     = back_entry[119:110];

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    // Frame activity rises with the accepting edge and stays up across the
    // writer's take, so it can open the units' coarse gates ahead of work.
    always @(posedge clk) begin
        if (!rst_n) begin
            port_open    <= 1'b1;
            frame_active <= 1'b0;
        end else begin
            port_open    <= enable | (|entry_valid) | fe_busy | wr_busy;
            frame_active <= (|valid_next) | wr_busy | back_move;
        end
    end

endmodule
