// Output lanes: shift, round half up and saturate each finished bin into the output registers.
// A lane's data registers load only when a bin leaves on it, so they hold the
// last bin while out_valid is low.
module frc_output (
    input  wire         clk,
    input  wire         gated_clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [2:0]   shift,
    input  wire         sweep_active,
    input  wire [7:0]   emit,
    input  wire [47:0]  result_address,
    input  wire [191:0] result_re,
    input  wire [191:0] result_im,
    output reg  [7:0]   out_valid,
    output wire [71:0]  out_index,
    output wire [127:0] out_re,
    output wire [127:0] out_im,
    output wire         busy,
    output reg          clipped
);

    wire [7:0] lane_clipped;

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 8'd0;
        else
            out_valid <= emit;
    end

    assign busy = |out_valid;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            localparam [2:0] LANE_INDEX = lane;

            wire config_clk;
            wire lane_clk;

            reg  [7:0]  shift_re;
            reg  [7:0]  shift_im;
            reg  [5:0]  lane_address;
            reg  [15:0] lane_re;
            reg  [15:0] lane_im;

            // Shift copies, one-hot and one for each of I and Q to keep the select fan-out low.
            // They load during the clear sweep like the other configuration copies.
            clock_gate u_config_gate (
                .clk         (gated_clk),
                .enable      (sweep_active || !rst_n),
                .test_enable (test_enable),
                .gated_clk   (config_clk)
            );

            always @(posedge config_clk) begin
                shift_re <= 8'd1 << shift;
                shift_im <= 8'd1 << shift;
            end

            wire [15:0] saturated_re;
            wire [15:0] saturated_im;
            wire        clipped_re;
            wire        clipped_im;

            frc_output_round u_round_re (
                .value        (result_re[24*lane +: 24]),
                .shift_select (shift_re),
                .saturated    (saturated_re),
                .clipped      (clipped_re)
            );

            frc_output_round u_round_im (
                .value        (result_im[24*lane +: 24]),
                .shift_select (shift_im),
                .saturated    (saturated_im),
                .clipped      (clipped_im)
            );

            assign lane_clipped[lane] = clipped_re || clipped_im;

            clock_gate u_lane_gate (
                .clk         (gated_clk),
                .enable      (emit[lane] || !rst_n),
                .test_enable (test_enable),
                .gated_clk   (lane_clk)
            );

            always @(posedge lane_clk) begin
                lane_address <= result_address[6*lane +: 6];
                lane_re      <= saturated_re;
                lane_im      <= saturated_im;
            end

            // Bank j holds only bins j mod 8, so the low index bits are the lane number.
            assign out_index[9*lane +: 9]  = {lane_address, LANE_INDEX};
            assign out_re[16*lane +: 16]   = lane_re;
            assign out_im[16*lane +: 16]   = lane_im;
        end
    endgenerate

    // Clipped bins that leave, for STATUS
    // Like out_valid, this loads on every edge, so it never holds a clip
    // after the last bin of a run.
    always @(posedge clk) begin
        if (!rst_n)
            clipped <= 1'b0;
        else
            clipped <= |(emit & lane_clipped);
    end

endmodule
