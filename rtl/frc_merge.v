// Merge of the lane products onto the beat's relative output positions.
// Tap A of lane i lands on the lane's relative position and tap B on the one
// after it. The first stage picks, for each of the 8 positions, at most two
// tap A and two tap B contributions with one-hot lane selects from the
// position unit and adds them. The second stage rotates the positions into
// bank order by the base bin of the beat.
module frc_merge #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                gated_clk,
    input  wire                rst_n,
    input  wire                test_enable,
    input  wire                product_valid,
    input  wire [17*LANES-1:0] product_a_re,
    input  wire [17*LANES-1:0] product_a_im,
    input  wire [17*LANES-1:0] product_b_re,
    input  wire [17*LANES-1:0] product_b_im,
    input  wire [LANES-1:0]    final_a,
    input  wire [LANES-1:0]    final_b,
    input  wire [7*LANES-1:0]  lane_first,
    input  wire [7*LANES-1:0]  lane_second,
    input  wire [2:0]          rotation,
    output wire                busy,
    output wire [8*19-1:0]     addend_re,
    output wire [8*19-1:0]     addend_im,
    output wire [7:0]          addend_final
);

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
            if (lane == 0)
                can_be_first = (position == 0);
            else
                can_be_first = (position >= position_low(lane)) && (position <= position_high(lane))
                            && (position - 1 >= position_low(lane - 1)) && (position - 1 <= position_high(lane - 1));
        end
    endfunction

    function can_be_second;
        input integer position;
        input integer lane;
        begin
            can_be_second = (lane > 0) && (position >= position_low(lane)) && (position <= position_high(lane - 1));
        end
    endfunction

    wire         sum_clk;
    wire         addend_clk;
    wire [311:0] position_sum;

    reg          sum_valid;
    reg  [311:0] sum_word;
    reg  [2:0]   sum_rotation;
    reg  [311:0] addend_word;

    always @(posedge clk) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else
            sum_valid <= product_valid;
    end

    // Per position pick and add
    // Each pick is an OR of the lanes that can land there at any legal STEP,
    // and the selects are one-hot, so no lane reaches a position it cannot hit.
    wire [34:0] contribution_a [0:LANES-1];
    wire [34:0] contribution_b [0:LANES-1];

    genvar position;
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_contribution
            assign contribution_a[lane] = {final_a[lane], product_a_im[17*lane +: 17], product_a_re[17*lane +: 17]};
            assign contribution_b[lane] = {final_b[lane], product_b_im[17*lane +: 17], product_b_re[17*lane +: 17]};
        end

        for (position = 0; position < 8; position = position + 1) begin : g_position
            wire [34:0] first_a  [0:LANES];
            wire [34:0] second_a [0:LANES];
            wire [34:0] first_b  [0:LANES];
            wire [34:0] second_b [0:LANES];

            assign first_a[0]  = 35'd0;
            assign second_a[0] = 35'd0;
            assign first_b[0]  = 35'd0;
            assign second_b[0] = 35'd0;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
                // tap A on this position
                if (position < 7 && can_be_first(position, lane)) begin : g_first_a
                    assign first_a[lane + 1] = first_a[lane] | (contribution_a[lane] & {35{lane_first[LANES*position + lane]}});
                end else begin : g_no_first_a
                    assign first_a[lane + 1] = first_a[lane];
                end

                if (position < 7 && can_be_second(position, lane)) begin : g_second_a
                    assign second_a[lane + 1] = second_a[lane] | (contribution_a[lane] & {35{lane_second[LANES*position + lane]}});
                end else begin : g_no_second_a
                    assign second_a[lane + 1] = second_a[lane];
                end

                // tap B on this position, from lanes one position below
                if (position >= 1 && can_be_first(position - 1, lane)) begin : g_first_b
                    assign first_b[lane + 1] = first_b[lane] | (contribution_b[lane] & {35{lane_first[LANES*(position - 1) + lane]}});
                end else begin : g_no_first_b
                    assign first_b[lane + 1] = first_b[lane];
                end

                if (position >= 1 && can_be_second(position - 1, lane)) begin : g_second_b
                    assign second_b[lane + 1] = second_b[lane] | (contribution_b[lane] & {35{lane_second[LANES*(position - 1) + lane]}});
                end else begin : g_no_second_b
                    assign second_b[lane + 1] = second_b[lane];
                end
            end

            wire [34:0] pick_first_a  = first_a[LANES];
            wire [34:0] pick_second_a = second_a[LANES];
            wire [34:0] pick_first_b  = first_b[LANES];
            wire [34:0] pick_second_b = second_b[LANES];

            wire [18:0] sum_re = {{2{pick_first_a[16]}}, pick_first_a[16:0]}
                               + {{2{pick_second_a[16]}}, pick_second_a[16:0]}
                               + {{2{pick_first_b[16]}}, pick_first_b[16:0]}
                               + {{2{pick_second_b[16]}}, pick_second_b[16:0]};
            wire [18:0] sum_im = {{2{pick_first_a[33]}}, pick_first_a[33:17]}
                               + {{2{pick_second_a[33]}}, pick_second_a[33:17]}
                               + {{2{pick_first_b[33]}}, pick_first_b[33:17]}
                               + {{2{pick_second_b[33]}}, pick_second_b[33:17]};
            wire        sum_final = pick_first_a[34] | pick_second_a[34] | pick_first_b[34] | pick_second_b[34];

            assign position_sum[39*position +: 39] = {sum_final, sum_im, sum_re};
        end
    endgenerate

    // Stage 1 register
    clock_gate u_sum_gate (
        .clk         (gated_clk),
        .enable      (product_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_word     <= position_sum;
        sum_rotation <= rotation;
    end

    // Rotation into bank order: bank j takes relative position (j - rotation) mod 8
    wire [311:0] bank_sum;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam [2:0] BANK_INDEX = bank;
            wire [2:0] source = BANK_INDEX - sum_rotation;
            assign bank_sum[39*bank +: 39] = sum_word[39*source +: 39];
        end
    endgenerate

    always @(posedge addend_clk) begin
        addend_word <= bank_sum;
    end

    clock_gate u_addend_gate (
        .clk         (gated_clk),
        .enable      (sum_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (addend_clk)
    );

    assign busy = sum_valid;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_output
            assign addend_re[19*bank +: 19] = addend_word[39*bank +: 19];
            assign addend_im[19*bank +: 19] = addend_word[39*bank + 19 +: 19];
            assign addend_final[bank]       = addend_word[39*bank + 38];
        end
    endgenerate

endmodule
