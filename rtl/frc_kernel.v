// Lane multipliers: I and Q of each bin times its tap A and tap B.
// The operands wait one stage for the tap rows and are then held in the
// multiplier input registers, whose clock gate is the operand isolation. The
// first stage reduces the partial products to carry-save form, and the second
// adds the two rows and keeps 4 fractional bits (floor), a 17-bit result.
module frc_kernel #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                gated_clk,
    input  wire                rst_n,
    input  wire                test_enable,
    input  wire                beat_valid,
    input  wire [12*LANES-1:0] sample_re,
    input  wire [12*LANES-1:0] sample_im,
    input  wire                tap_valid,
    input  wire [12*LANES-1:0] lane_tap_a,
    input  wire [12*LANES-1:0] lane_tap_b,
    input  wire [LANES-1:0]    lane_final_a,
    input  wire [LANES-1:0]    lane_final_b,
    output reg                 operand_valid,
    output reg                 partial_valid,
    output reg                 product_valid,
    output wire [17*LANES-1:0] product_a_re,
    output wire [17*LANES-1:0] product_a_im,
    output wire [17*LANES-1:0] product_b_re,
    output wire [17*LANES-1:0] product_b_im,
    output wire [LANES-1:0]    final_a,
    output wire [LANES-1:0]    final_b,
    output wire                busy
);

    // Full adders across three rows: {carry, sum}
    function [47:0] compress;
        input [23:0] first;
        input [23:0] second;
        input [23:0] third;
        begin
            compress[23:0]  = first ^ second ^ third;
            compress[47:24] = {(first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]), 1'b0};
        end
    endfunction

    // Signed sample times unsigned tap in carry-save form: {low carry, carry[23:7], sum[23:7]}
    // Row j is the sample masked by tap bit j, with its sign bit inverted
    // (Baugh-Wooley), and the last row is the constant that the inversions
    // owe, 2^23 + 2^11 modulo 2^24. Thirteen rows reduce to two in five levels
    // of full adders. Only bits 23:7 are kept, so the carry out of the low
    // seven bits is resolved here as well.
    function [34:0] carry_save_product;
        input [11:0] sample;
        input [11:0] tap;
        reg   [311:0] rows;
        reg   [47:0]  level1_a;
        reg   [47:0]  level1_b;
        reg   [47:0]  level1_c;
        reg   [47:0]  level1_d;
        reg   [47:0]  level2_a;
        reg   [47:0]  level2_b;
        reg   [47:0]  level2_c;
        reg   [47:0]  level3_a;
        reg   [47:0]  level3_b;
        reg   [47:0]  level4;
        reg   [47:0]  level5;
        reg   [7:0]   low_sum;
        integer       row;
        begin
            for (row = 0; row < 12; row = row + 1) begin
                rows[24*row +: 24] = {12'd0, !(tap[row] && sample[11]), sample[10:0] & {11{tap[row]}}} << row;
            end
            rows[24*12 +: 24] = 24'h800800;

            level1_a = compress(rows[0 +: 24], rows[24 +: 24], rows[48 +: 24]);
            level1_b = compress(rows[72 +: 24], rows[96 +: 24], rows[120 +: 24]);
            level1_c = compress(rows[144 +: 24], rows[168 +: 24], rows[192 +: 24]);
            level1_d = compress(rows[216 +: 24], rows[240 +: 24], rows[264 +: 24]);

            level2_a = compress(level1_a[23:0], level1_a[47:24], level1_b[23:0]);
            level2_b = compress(level1_b[47:24], level1_c[23:0], level1_c[47:24]);
            level2_c = compress(level1_d[23:0], level1_d[47:24], rows[288 +: 24]);

            level3_a = compress(level2_a[23:0], level2_a[47:24], level2_b[23:0]);
            level3_b = compress(level2_b[47:24], level2_c[23:0], level2_c[47:24]);

            level4 = compress(level3_a[23:0], level3_a[47:24], level3_b[23:0]);
            level5 = compress(level4[23:0], level4[47:24], level3_b[47:24]);

            low_sum = {1'b0, level5[6:0]} + {1'b0, level5[30:24]};

            carry_save_product = {low_sum[7], level5[47:31], level5[23:7]};
        end
    endfunction

    // Stage valids
    always @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            operand_valid <= tap_valid;
            partial_valid <= operand_valid;
            product_valid <= partial_valid;
        end
    end

    assign busy = operand_valid || partial_valid || product_valid;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire delay_clk;
            wire operand_clk;
            wire partial_clk;
            wire product_clk;

            reg  [11:0] delay_re;
            reg  [11:0] delay_im;
            reg  [11:0] operand_re;
            reg  [11:0] operand_im;
            reg  [11:0] operand_tap_a;
            reg  [11:0] operand_tap_b;
            reg         operand_final_a;
            reg         operand_final_b;
            reg  [34:0] partial_a_re;
            reg  [34:0] partial_a_im;
            reg  [34:0] partial_b_re;
            reg  [34:0] partial_b_im;
            reg         partial_final_a;
            reg         partial_final_b;
            reg  [16:0] lane_a_re;
            reg  [16:0] lane_a_im;
            reg  [16:0] lane_b_re;
            reg  [16:0] lane_b_im;
            reg         lane_final_a_q;
            reg         lane_final_b_q;

            // Sample delay, waiting for the tap row
            clock_gate u_delay_gate (
                .clk         (gated_clk),
                .enable      (beat_valid || !rst_n),
                .test_enable (test_enable),
                .gated_clk   (delay_clk)
            );

            always @(posedge delay_clk) begin
                delay_re <= sample_re[12*lane +: 12];
                delay_im <= sample_im[12*lane +: 12];
            end

            // Multiplier input registers
            clock_gate u_operand_gate (
                .clk         (gated_clk),
                .enable      (tap_valid || !rst_n),
                .test_enable (test_enable),
                .gated_clk   (operand_clk)
            );

            always @(posedge operand_clk) begin
                operand_re      <= delay_re;
                operand_im      <= delay_im;
                operand_tap_a   <= lane_tap_a[12*lane +: 12];
                operand_tap_b   <= lane_tap_b[12*lane +: 12];
                operand_final_a <= lane_final_a[lane];
                operand_final_b <= lane_final_b[lane];
            end

            // Stage 1: carry-save products
            wire [34:0] product_tree_a_re = carry_save_product(operand_re, operand_tap_a);
            wire [34:0] product_tree_a_im = carry_save_product(operand_im, operand_tap_a);
            wire [34:0] product_tree_b_re = carry_save_product(operand_re, operand_tap_b);
            wire [34:0] product_tree_b_im = carry_save_product(operand_im, operand_tap_b);

            clock_gate u_partial_gate (
                .clk         (gated_clk),
                .enable      (operand_valid || !rst_n),
                .test_enable (test_enable),
                .gated_clk   (partial_clk)
            );

            always @(posedge partial_clk) begin
                partial_a_re      <= product_tree_a_re;
                partial_a_im      <= product_tree_a_im;
                partial_b_re      <= product_tree_b_re;
                partial_b_im      <= product_tree_b_im;
                partial_final_a   <= operand_final_a;
                partial_final_b   <= operand_final_b;
            end

            // Stage 2: carry-propagate add, bits 23:7 of the product
            // The low carry enters as the carry-in of one 18-bit adder: a copy
            // of it appended to both rows carries into bit 1 and drops out.
            wire [17:0] a_re_sum = {partial_a_re[16:0], partial_a_re[34]} + {partial_a_re[33:17], partial_a_re[34]};
            wire [17:0] a_im_sum = {partial_a_im[16:0], partial_a_im[34]} + {partial_a_im[33:17], partial_a_im[34]};
            wire [17:0] b_re_sum = {partial_b_re[16:0], partial_b_re[34]} + {partial_b_re[33:17], partial_b_re[34]};
            wire [17:0] b_im_sum = {partial_b_im[16:0], partial_b_im[34]} + {partial_b_im[33:17], partial_b_im[34]};

            clock_gate u_product_gate (
                .clk         (gated_clk),
                .enable      (partial_valid || !rst_n),
                .test_enable (test_enable),
                .gated_clk   (product_clk)
            );

            always @(posedge product_clk) begin
                lane_a_re      <= a_re_sum[17:1];
                lane_a_im      <= a_im_sum[17:1];
                lane_b_re      <= b_re_sum[17:1];
                lane_b_im      <= b_im_sum[17:1];
                lane_final_a_q <= partial_final_a;
                lane_final_b_q <= partial_final_b;
            end

            assign product_a_re[17*lane +: 17] = lane_a_re;
            assign product_a_im[17*lane +: 17] = lane_a_im;
            assign product_b_re[17*lane +: 17] = lane_b_re;
            assign product_b_im[17*lane +: 17] = lane_b_im;
            assign final_a[lane]               = lane_final_a_q;
            assign final_b[lane]               = lane_final_b_q;
        end
    endgenerate

endmodule
