// Output positions of each beat, folded modulo M into bank addresses.
// The fraction of the beat's first position advances by LANES x STEP per beat,
// and its carry moves the base bin (position mod M) one stage later. The lane
// positions relative to the base give the one-hot lane selects of the merge,
// and the base bin gives the rotation into bank order, each bank's read
// address and which banks the beat touches.
module frc_position #(
    parameter LANES = 8
) (
    input  wire               clk,
    input  wire               gated_clk,
    input  wire               rst_n,
    input  wire               test_enable,
    input  wire [15:0]        step,
    input  wire [6:0]         fold,
    input  wire               sweep_active,
    input  wire               beat_valid,
    input  wire               beat_first,
    input  wire [7:0]         beat_index,
    input  wire               tap_valid,
    input  wire               operand_valid,
    input  wire               partial_valid,
    output wire [7*LANES-1:0] lane_first,
    output wire [7*LANES-1:0] lane_second,
    output wire [2:0]         rotation,
    output reg  [7:0]         bank_read_valid,
    output wire [47:0]        bank_read_address,
    output wire               busy
);

    localparam FRAME_BEATS = (1024 + LANES - 1) / LANES;
    localparam LAST_ACTIVE = 1024 - (FRAME_BEATS - 1) * LANES;
    localparam integer LAST_BEAT = FRAME_BEATS - 1;
    localparam [3:0] LANE_COUNT = LANES;

    // Relative position range of a lane over the legal STEP range (0x8000 to 0xCCCD)
    function integer position_low;
        input integer lane;
        begin
            position_low = lane / 2;
        end
    endfunction

    function integer position_high;
        input integer lane;
        begin
            position_high = (65535 + lane * 52429) / 65536;
        end
    endfunction

    // Lane i is the first of its position when lane i - 1 sits one below,
    // and the second when lane i - 1 shares it.
    function can_be_first;
        input integer position;
        input integer lane;
        begin
            can_be_first = (position >= position_low(lane)) && (position <= position_high(lane))
                        && (position - 1 >= position_low(lane - 1)) && (position - 1 <= position_high(lane - 1));
        end
    endfunction

    function can_be_second;
        input integer position;
        input integer lane;
        begin
            can_be_second = (position >= position_low(lane)) && (position <= position_high(lane - 1));
        end
    endfunction

    wire config_clk;
    wire fraction_clk;
    wire base_clk;
    wire relative_clk;
    wire select_clk;

    reg  [15:0] step_copy;
    reg  [18:0] beat_advance;
    reg  [6:0]  fold_copy;
    reg  [15:0] next_fraction;
    reg  [15:0] fraction;
    reg  [2:0]  advance_carry;
    reg         fraction_first;
    reg  [8:0]  next_base;
    reg  [8:0]  base;
    reg  [15:0] base_fraction;
    reg  [8:0]  relative_base;
    reg  [2:0]  select_rotation;
    reg  [47:0] read_address;

    // Configuration copies
    // These load only while the clear sweep runs (or in reset). Every enable
    // runs a sweep before the first frame, and STEP and FOLD cannot change
    // while enabled, so the copies are always current when used. The lane
    // offsets are formed from the local STEP copy one cycle later.
    clock_gate u_config_gate (
        .clk         (gated_clk),
        .enable      (sweep_active || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        step_copy    <= step;
        beat_advance <= step_copy * LANE_COUNT;
        fold_copy    <= fold;
    end

    // Stage 2: fraction of the beat's first position
    clock_gate u_fraction_gate (
        .clk         (gated_clk),
        .enable      (beat_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (fraction_clk)
    );

    wire [15:0] fraction_start = next_fraction & {16{!beat_first}};
    wire [18:0] fraction_sum   = {3'd0, fraction_start} + beat_advance;

    always @(posedge fraction_clk) begin
        next_fraction  <= fraction_sum[15:0];
        advance_carry  <= fraction_sum[18:16];
        fraction       <= fraction_start;
        fraction_first <= beat_first;
    end

    // Stage 3: base bin, the beat's first position mod M
    clock_gate u_base_gate (
        .clk         (gated_clk),
        .enable      (tap_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (base_clk)
    );

    wire [9:0] modulus    = {fold_copy, 3'd0};
    wire [8:0] base_start = next_base & {9{!fraction_first}};
    wire [9:0] base_sum   = {1'b0, base_start} + {7'd0, advance_carry};
    wire [9:0] base_wrap  = base_sum - modulus;
    wire       wraps      = (base_sum >= modulus);

    always @(posedge base_clk) begin
        next_base     <= wraps ? base_wrap[8:0] : base_sum[8:0];
        base          <= base_start;
        base_fraction <= fraction;
    end

    // Stage 4: lane positions relative to the base
    clock_gate u_relative_gate (
        .clk         (gated_clk),
        .enable      (operand_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (relative_clk)
    );

    always @(posedge relative_clk) begin
        relative_base <= base;
    end

    wire [2:0] relative [0:LANES-1];

    assign relative[0] = 3'd0;

    genvar lane;
    generate
        for (lane = 1; lane < LANES; lane = lane + 1) begin : g_relative
            localparam [2:0] LANE_INDEX = lane;

            reg  [18:0] lane_offset;
            reg  [2:0]  lane_position;

            always @(posedge config_clk) begin
                lane_offset <= step_copy * LANE_INDEX;
            end

            wire [18:0] lane_sum = {3'd0, base_fraction} + lane_offset;

            always @(posedge relative_clk) begin
                lane_position <= lane_sum[18:16];
            end

            assign relative[lane] = lane_position;
        end
    endgenerate

    // Stage 5: lane selects, rotation, bank addresses and bank valids
    clock_gate u_select_gate (
        .clk         (gated_clk),
        .enable      (partial_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (select_clk)
    );

    // Position 0 always takes lane 0 first, which needs no register.
    genvar position;
    generate
        for (position = 0; position < 7; position = position + 1) begin : g_position
            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                if (lane == 0) begin : g_lane_zero
                    assign lane_first[LANES*position]  = (position == 0);
                    assign lane_second[LANES*position] = 1'b0;
                end else begin : g_lane_other
                    if (can_be_first(position, lane)) begin : g_first
                        reg select;
                        always @(posedge select_clk) begin
                            select <= (relative[lane] == position) && (relative[lane - 1] != position);
                        end
                        assign lane_first[LANES*position + lane] = select;
                    end else begin : g_no_first
                        assign lane_first[LANES*position + lane] = 1'b0;
                    end

                    if (can_be_second(position, lane)) begin : g_second
                        reg select;
                        always @(posedge select_clk) begin
                            select <= (relative[lane] == position) && (relative[lane - 1] == position);
                        end
                        assign lane_second[LANES*position + lane] = select;
                    end else begin : g_no_second
                        assign lane_second[LANES*position + lane] = 1'b0;
                    end
                end
            end
        end
    endgenerate

    // The beat covers relative positions 0 up to one past its last active
    // lane. Only when LANES does not divide 1024 does the last beat of a
    // frame have fewer active lanes, and only then is the last beat tracked.
    wire [2:0] last_relative;

    generate
        if (LAST_ACTIVE < LANES) begin : g_short_beat
            reg fraction_last;
            reg base_last;
            reg relative_last;

            always @(posedge fraction_clk) begin
                fraction_last <= (beat_index == LAST_BEAT[7:0]);
            end

            always @(posedge base_clk) begin
                base_last <= fraction_last;
            end

            always @(posedge relative_clk) begin
                relative_last <= base_last;
            end

            assign last_relative = relative_last ? relative[LAST_ACTIVE - 1] : relative[LANES - 1];
        end else begin : g_full_beat
            assign last_relative = relative[LANES - 1];
        end
    endgenerate

    wire [3:0] span = {1'b0, last_relative} + 4'd1;

    // Banks below the base bin's bank take the next address row, wrapped at M/8.
    wire [5:0] base_row      = relative_base[8:3];
    wire [2:0] base_bank     = relative_base[2:0];
    wire [6:0] row_after     = {1'b0, base_row} + 7'd1;
    wire [5:0] next_row      = (row_after == fold_copy) ? 6'd0 : row_after[5:0];

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam [2:0] BANK_INDEX = bank;
            wire [2:0] bank_position = BANK_INDEX - base_bank;
            wire       touched       = ({1'b0, bank_position} <= span);
            wire       same_row      = (BANK_INDEX >= base_bank);

            always @(posedge clk) begin
                if (!rst_n)
                    bank_read_valid[bank] <= 1'b0;
                else
                    bank_read_valid[bank] <= partial_valid && touched;
            end

            always @(posedge select_clk) begin
                read_address[6*bank +: 6] <= (base_row & {6{same_row}}) | (next_row & {6{!same_row}});
            end
        end
    endgenerate

    always @(posedge select_clk) begin
        select_rotation <= base_bank;
    end

    assign rotation          = select_rotation;
    assign bank_read_address = read_address;
    assign busy              = |bank_read_valid;

endmodule
