// ============================================================================
// tmo_lane.v
// Tile decode lane with double-buffered samples
// ============================================================================

module tmo_lane (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           test_en,

    // Tile load from the fetch unit
    output reg            tile_ready,
    input  wire           tile_load,
    input  wire           tile_end,
    input  wire [1:0]     tile_beat_index,
    input  wire [127:0]   tile_beat,
    input  wire [3:0]     tile_width_y,
    input  wire [3:0]     tile_width_cb,
    input  wire [3:0]     tile_width_cr,
    input  wire           tile_first,
    input  wire           tile_last,

    // Decoded tile read by the merge unit
    output wire           rd_valid,
    input  wire [4:0]     rd_index,
    input  wire           rd_release,
    output reg  [9:0]     rd_y,
    output reg  [9:0]     rd_cb,
    output reg  [9:0]     rd_cr,
    output reg            rd_first,
    output reg            rd_last,

    output reg            busy
);

    localparam [1:0] MODE_RAW    = 2'd0;
    localparam [1:0] MODE_LEFT   = 2'd1;
    localparam [1:0] MODE_ABOVE  = 2'd2;
    localparam [1:0] MODE_MEDIAN = 2'd3;

    // ------------------------------------------------------------------------
    // Payload register
    // ------------------------------------------------------------------------

    reg  [127:0] beat0;
    reg  [127:0] beat1;
    reg  [127:0] beat2;
    reg  [95:0]  beat3;
    reg  [3:0]   width_y;
    reg  [3:0]   width_cb;
    reg  [3:0]   width_cr;
    reg          first_flag;
    reg          last_flag;

    wire beat0_clk;
    wire beat1_clk;
    wire beat2_clk;
    wire beat3_clk;
    wire header_clk;

    tmo_clkgate u_beat0_gate (
        .clk     (clk),
        .en      (tile_load & (tile_beat_index == 2'd0) | ~rst_n),
        .test_en (test_en),
        .gclk    (beat0_clk)
    );

    tmo_clkgate u_beat1_gate (
        .clk     (clk),
        .en      (tile_load & (tile_beat_index == 2'd1) | ~rst_n),
        .test_en (test_en),
        .gclk    (beat1_clk)
    );

    tmo_clkgate u_beat2_gate (
        .clk     (clk),
        .en      (tile_load & (tile_beat_index == 2'd2) | ~rst_n),
        .test_en (test_en),
        .gclk    (beat2_clk)
    );

    tmo_clkgate u_beat3_gate (
        .clk     (clk),
        .en      (tile_load & (tile_beat_index == 2'd3) | ~rst_n),
        .test_en (test_en),
        .gclk    (beat3_clk)
    );

    tmo_clkgate u_header_gate (
        .clk     (clk),
        .en      (tile_load & tile_end | ~rst_n),
        .test_en (test_en),
        .gclk    (header_clk)
    );

    always @(posedge beat0_clk) begin
        beat0 <= tile_beat;
    end

    always @(posedge beat1_clk) begin
        beat1 <= tile_beat;
    end

    always @(posedge beat2_clk) begin
        beat2 <= tile_beat;
    end

    // Payload bits 480 and up are never part of a field
    always @(posedge beat3_clk) begin
        beat3 <= tile_beat[95:0];
    end

    always @(posedge header_clk) begin
        width_y    <= tile_width_y;
        width_cb   <= tile_width_cb;
        width_cr   <= tile_width_cr;
        first_flag <= tile_first;
        last_flag  <= tile_last;
    end

    // ------------------------------------------------------------------------
    // Tile sequencing
    // ------------------------------------------------------------------------

    reg        loaded;
    reg        extracting;
    reg        write_bank;
    reg        read_bank;
    reg  [1:0] bank_full;
    reg  [1:0] bank_first;
    reg  [1:0] bank_last;

    reg  [1:0] component;
    reg  [4:0] position;
    reg  [8:0] bit_pointer;
    reg  [3:0] field_width;

    reg        shift_valid;
    reg        shift_bank;
    reg        shift_last;
    reg        write_bank_full;

    wire start = loaded & ~extracting & ~write_bank_full;

    wire component_end = (component == 2'd0) ? (position == 5'd31) : (position == 5'd7);
    wire extract_end = extracting & (component == 2'd2) & (position == 5'd7);

    reg  [3:0] residual_width;

    always @(*) begin
        case (component)
            2'd0:    residual_width = width_y;
            2'd1:    residual_width = width_cb;
            default: residual_width = width_cr;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            loaded     <= 1'b0;
            tile_ready <= 1'b0;
            extracting <= 1'b0;
            write_bank <= 1'b0;
            bank_first <= 2'b00;
            bank_last  <= 2'b00;
        end else begin
            if (tile_load & tile_end) begin
                loaded <= 1'b1;
            end else if (extract_end) begin
                loaded <= 1'b0;
            end

            tile_ready <= ~(loaded & ~extract_end) & ~(tile_load & tile_end);

            if (start) begin
                extracting             <= 1'b1;
                write_bank             <= ~write_bank;
                bank_first[write_bank] <= first_flag;
                bank_last[write_bank]  <= last_flag;
            end else if (extract_end) begin
                extracting <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bit unpacker
    // ------------------------------------------------------------------------

    wire extract_clk;

    tmo_clkgate u_extract_gate (
        .clk     (clk),
        .en      (start | extracting | ~rst_n),
        .test_en (test_en),
        .gclk    (extract_clk)
    );

    always @(posedge extract_clk) begin
        if (start) begin
            component   <= 2'd0;
            position    <= 5'd0;
            bit_pointer <= 9'd0;
            field_width <= 4'd10;
        end else begin
            bit_pointer <= bit_pointer + {5'd0, field_width};
            if (component_end) begin
                component   <= component + 2'd1;
                position    <= 5'd0;
                field_width <= 4'd10;
            end else begin
                position    <= position + 5'd1;
                field_width <= residual_width;
            end
        end
    end

    // The field is cut out in two steps: a 26-bit window on a 16-bit
    // boundary here, and the shift inside the window in the next stage.
    wire [527:0] payload = {48'd0, beat3, beat2, beat1, beat0};
    wire [25:0]  window_next = payload[{1'b0, bit_pointer[8:4], 4'd0} +: 26];

    // Sample position inside its component
    wire       chroma = (component != 2'd0);
    wire [1:0] row = chroma ? {1'b0, position[2]} : position[4:3];
    wire [2:0] column = chroma ? {1'b0, position[1:0]} : position[2:0];

    reg  [1:0] sample_mode;

    always @(*) begin
        if (position == 5'd0) begin
            sample_mode = MODE_RAW;
        end else if (row == 2'd0) begin
            sample_mode = MODE_LEFT;
        end else if (column == 3'd0) begin
            sample_mode = MODE_ABOVE;
        end else begin
            sample_mode = MODE_MEDIAN;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 0: payload window
    // ------------------------------------------------------------------------

    reg         valid0;
    reg  [25:0] window;
    reg  [3:0]  window_shift;
    reg  [3:0]  width0;
    reg  [1:0]  mode0;
    reg         chroma0;
    reg         target0;
    reg         last0;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid0 <= 1'b0;
        end else begin
            valid0 <= extracting;
        end
    end

    always @(posedge extract_clk) begin
        window       <= window_next;
        window_shift <= bit_pointer[3:0];
        width0       <= field_width;
        mode0        <= sample_mode;
        chroma0      <= chroma;
        target0      <= ~write_bank;
        last0        <= extract_end;
    end

    // ------------------------------------------------------------------------
    // Stage 1: residual and neighbours
    // ------------------------------------------------------------------------

    reg        valid1;
    reg  [9:0] field1;
    reg  [3:0] width1;
    reg  [1:0] mode1;
    reg        chroma1;
    reg        target1;
    reg        last1;

    wire [9:0] window_field = window[{1'b0, window_shift} +: 10];

    wire stage1_clk;

    tmo_clkgate u_stage1_gate (
        .clk     (clk),
        .en      (valid0 | ~rst_n),
        .test_en (test_en),
        .gclk    (stage1_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= valid0;
        end
    end

    always @(posedge stage1_clk) begin
        field1  <= window_field;
        width1  <= width0;
        mode1   <= mode0;
        chroma1 <= chroma0;
        target1 <= target0;
        last1   <= last0;
    end

    // Sign extension by width (width 0 gives 0)
    wire [9:0] width_mask = ~(10'h3ff << width1);
    wire [9:0] sign_mask = width_mask & ~{1'b0, width_mask[9:1]};
    wire       sign = |(field1 & sign_mask);
    wire [9:0] residual = sign ? (field1 | ~width_mask) : (field1 & width_mask);

    // The bank holds the newest sample at index 47, and stage 1 of sample i
    // sees sample i-4 there, because the loop and the shift take two cycles.
    reg  [9:0] bank0 [0:47];
    reg  [9:0] bank1 [0:47];

    wire [9:0] above_luma = target1 ? bank1[43] : bank0[43];
    wire [9:0] corner_luma = target1 ? bank1[42] : bank0[42];
    wire [9:0] above_chroma = target1 ? bank1[47] : bank0[47];
    wire [9:0] corner_chroma = target1 ? bank1[46] : bank0[46];

    // ------------------------------------------------------------------------
    // Stage 2: predictor terms ahead of the loop
    // ------------------------------------------------------------------------

    reg        valid2;
    reg  [9:0] residual2;
    reg  [9:0] above2;
    reg  [9:0] corner2;
    reg  [1:0] mode2;
    reg        target2;
    reg        last2;

    wire stage2_clk;

    tmo_clkgate u_stage2_gate (
        .clk     (clk),
        .en      (valid1 | ~rst_n),
        .test_en (test_en),
        .gclk    (stage2_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    always @(posedge stage2_clk) begin
        residual2 <= residual;
        above2    <= chroma1 ? above_chroma : above_luma;
        corner2   <= chroma1 ? corner_chroma : corner_luma;
        mode2     <= mode1;
        target2   <= target1;
        last2     <= last1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: reconstruction loop
    // ------------------------------------------------------------------------

    reg        valid3;
    reg  [9:0] residual3;
    reg  [9:0] above_sum3;
    reg  [9:0] gradient3;
    reg  [9:0] above3;
    reg  [9:0] corner3;
    reg        corner_ge_above3;
    reg        corner_le_above3;
    reg  [1:0] mode3;
    reg        target3;
    reg        last3;

    wire stage3_clk;

    tmo_clkgate u_stage3_gate (
        .clk     (clk),
        .en      (valid2 | ~rst_n),
        .test_en (test_en),
        .gclk    (stage3_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            valid3 <= 1'b0;
        end else begin
            valid3 <= valid2;
        end
    end

    always @(posedge stage3_clk) begin
        residual3        <= residual2;
        above_sum3       <= above2 + residual2;
        gradient3        <= above2 - corner2 + residual2;
        above3           <= above2;
        corner3          <= corner2;
        corner_ge_above3 <= (corner2 >= above2);
        corner_le_above3 <= (corner2 <= above2);
        mode3            <= mode2;
        target3          <= target2;
        last3            <= last2;
    end

    // Only the comparisons with the left sample and the final select wait for
    // the previous sample. The two sums with it are formed in parallel from
    // their own copies of the sample register, so that synthesis cannot
    // share one adder behind the select.
    reg  [9:0] sample;
    reg  [9:0] sample_left;
    reg  [9:0] sample_gradient;
    reg  [9:0] reconstructed;

    wire [9:0] left = sample;
    wire       left_ge_above = (left >= above3);
    wire       use_min = (corner3 >= left) & corner_ge_above3;
    wire       use_max = (corner3 <= left) & corner_le_above3;
    wire       take_above = use_min ? left_ge_above : (use_max & ~left_ge_above);
    wire       take_left = use_min ? ~left_ge_above : (use_max & left_ge_above);
    wire [9:0] left_sum = sample_left + residual3;
    wire [9:0] gradient_sum = sample_gradient + gradient3;

    always @(*) begin
        case (mode3)
            MODE_RAW:   reconstructed = residual3;
            MODE_LEFT:  reconstructed = left_sum;
            MODE_ABOVE: reconstructed = above_sum3;
            default: begin
                if (take_above) begin
                    reconstructed = above_sum3;
                end else if (take_left) begin
                    reconstructed = left_sum;
                end else begin
                    reconstructed = gradient_sum;
                end
            end
        endcase
    end

    wire sample_clk;

    tmo_clkgate u_sample_gate (
        .clk     (clk),
        .en      (valid3 | ~rst_n),
        .test_en (test_en),
        .gclk    (sample_clk)
    );

    always @(posedge sample_clk) begin
        sample          <= reconstructed;
        sample_left     <= reconstructed;
        sample_gradient <= reconstructed;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
        end else begin
            shift_valid <= valid3;
        end
    end

    always @(posedge sample_clk) begin
        shift_bank <= target3;
        shift_last <= last3;
    end

    // ------------------------------------------------------------------------
    // Sample banks
    // ------------------------------------------------------------------------

    wire bank0_clk;
    wire bank1_clk;

    tmo_clkgate u_bank0_gate (
        .clk     (clk),
        .en      (shift_valid & ~shift_bank | ~rst_n),
        .test_en (test_en),
        .gclk    (bank0_clk)
    );

    tmo_clkgate u_bank1_gate (
        .clk     (clk),
        .en      (shift_valid & shift_bank | ~rst_n),
        .test_en (test_en),
        .gclk    (bank1_clk)
    );

    integer i;

    always @(posedge bank0_clk) begin
        for (i = 0; i < 47; i = i + 1) begin
            bank0[i] <= bank0[i + 1];
        end
        bank0[47] <= sample;
    end

    always @(posedge bank1_clk) begin
        for (i = 0; i < 47; i = i + 1) begin
            bank1[i] <= bank1[i + 1];
        end
        bank1[47] <= sample;
    end

    // The full flag of the next write bank is kept in its own flip-flop, so
    // the unpacker gate enable stays two gates from registers.
    wire       bank_done = shift_valid & shift_last;
    wire [1:0] bank_fill = {bank_done & shift_bank, bank_done & ~shift_bank};
    wire [1:0] bank_free = {rd_release & read_bank, rd_release & ~read_bank};
    wire [1:0] bank_full_next = (bank_full | bank_fill) & ~bank_free;
    wire       write_bank_next = write_bank ^ start;

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_full       <= 2'b00;
            write_bank_full <= 1'b0;
            read_bank       <= 1'b0;
        end else begin
            bank_full       <= bank_full_next;
            write_bank_full <= bank_full_next[write_bank_next];
            read_bank       <= read_bank ^ rd_release;
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // The index arrives one cycle ahead and is held in a register of each
    // lane, so that no single flip-flop drives the multiplexers of all lanes.
    reg  [4:0] read_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_index <= 5'd0;
        end else begin
            read_index <= rd_index;
        end
    end

    wire [2:0] chroma_index = {read_index[4], read_index[2:1]};
    wire [5:0] cb_index = {3'b100, chroma_index};
    wire [5:0] cr_index = {3'b101, chroma_index};

    assign rd_valid = bank_full[read_bank];

    // Read data follows its index by one cycle
    wire read_clk;

    tmo_clkgate u_read_gate (
        .clk     (clk),
        .en      (rd_valid | ~rst_n),
        .test_en (test_en),
        .gclk    (read_clk)
    );

    always @(posedge read_clk) begin
        rd_y     <= read_bank ? bank1[{1'b0, read_index}] : bank0[{1'b0, read_index}];
        rd_cb    <= read_bank ? bank1[cb_index] : bank0[cb_index];
        rd_cr    <= read_bank ? bank1[cr_index] : bank0[cr_index];
        rd_first <= bank_first[read_bank];
        rd_last  <= bank_last[read_bank];
    end

    // ------------------------------------------------------------------------
    // Activity
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= loaded | extracting | valid0 | valid1 | valid2 | valid3 | shift_valid | (|bank_full);
        end
    end

endmodule
