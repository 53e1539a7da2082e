// ============================================================================
// tmo_divider.v
// Sequential radix-4 divider with saturated 16-bit quotient
// ============================================================================

module tmo_divider (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           test_en,
    input  wire           start,
    input  wire [41:0]    dividend,
    input  wire [25:0]    divisor,
    output reg            done,
    output wire [15:0]    quotient
);

    reg  [25:0] remainder;
    reg  [15:0] low_bits;
    reg  [25:0] divisor_single;
    reg  [27:0] divisor_triple;
    reg  [15:0] quotient_bits;
    reg         overflow;
    reg         running;
    reg  [2:0]  step;

    wire        operand_clk;
    wire        iterate_clk;
    wire        control_clk;
    wire [27:0] partial;
    wire        single_borrow;
    wire        double_borrow;
    wire        triple_borrow;
    wire [25:0] single_remainder;
    wire [25:0] double_remainder;
    wire [25:0] triple_remainder;
    wire [1:0]  single_high_unused;
    wire [1:0]  double_high_unused;
    wire [1:0]  triple_high_unused;
    reg  [1:0]  digit;
    reg  [25:0] remainder_next;

    // Clock gates
    tmo_clkgate u_operand_gate (
        .clk     (clk),
        .en      (start | ~rst_n),
        .test_en (test_en),
        .gclk    (operand_clk)
    );

    tmo_clkgate u_iterate_gate (
        .clk     (clk),
        .en      (start | running | ~rst_n),
        .test_en (test_en),
        .gclk    (iterate_clk)
    );

    // Operands
    // A quotient of 2^16 or more shows as a top part not below the divisor; it
    // saturates, which also covers a zero divisor.
    always @(posedge operand_clk) begin
        divisor_single <= divisor;
        divisor_triple <= {1'b0, divisor, 1'b0} + {2'b00, divisor};
        overflow <= dividend[41:16] >= divisor;
    end

    // Two quotient bits a step
    assign partial = {remainder, low_bits[15:14]};
    // The remainder stays below the divisor, so the top bits of a difference
    // that is kept are zero.
    assign {single_borrow, single_high_unused, single_remainder} = {1'b0, partial} - {3'b000, divisor_single};
    assign {double_borrow, double_high_unused, double_remainder} = {1'b0, partial} - {2'b00, divisor_single, 1'b0};
    assign {triple_borrow, triple_high_unused, triple_remainder} = {1'b0, partial} - {1'b0, divisor_triple};

    always @(*) begin
        if (!triple_borrow) begin
            digit = 2'd3;
            remainder_next = triple_remainder;
        end else if (!double_borrow) begin
            digit = 2'd2;
            remainder_next = double_remainder;
        end else if (!single_borrow) begin
            digit = 2'd1;
            remainder_next = single_remainder;
        end else begin
            digit = 2'd0;
            remainder_next = partial[25:0];
        end
    end

    // Iteration registers
    always @(posedge iterate_clk) begin
        if (start) begin
            remainder <= dividend[41:16];
            low_bits <= dividend[15:0];
            quotient_bits <= 16'd0;
        end else begin
            remainder <= remainder_next;
            low_bits <= {low_bits[13:0], 2'b00};
            quotient_bits <= {quotient_bits[13:0], digit};
        end
    end

    // Step control
    tmo_clkgate u_control_gate (
        .clk     (clk),
        .en      (start | running | done | ~rst_n),
        .test_en (test_en),
        .gclk    (control_clk)
    );

    always @(posedge control_clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 3'd0;
            done <= 1'b0;
        end else begin
            done <= running && step == 3'd7;
            if (start) begin
                running <= 1'b1;
                step <= 3'd0;
            end else if (running) begin
                running <= step != 3'd7;
                step <= step + 3'd1;
            end
        end
    end

    assign quotient = overflow ? 16'hFFFF : quotient_bits;

endmodule
