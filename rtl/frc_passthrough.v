// Equalizer coefficient bus, two register stages from the south edge to the north edge
module frc_passthrough (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire [319:0] eq_in_coef,
    input  wire         eq_in_valid,
    output wire [319:0] eq_out_coef,
    output wire         eq_out_valid
);

    wire         stage1_clk;
    wire         stage2_clk;

    reg          stage1_valid;
    reg          stage2_valid;
    reg  [319:0] stage1_coef;
    reg  [319:0] stage2_coef;

    // Valid stages
    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            stage1_valid <= eq_in_valid;
            stage2_valid <= stage1_valid;
        end
    end

    // Stage 1 data, south strip
    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (eq_in_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        stage1_coef <= eq_in_coef;
    end

    // Stage 2 data, north strip
    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        stage2_coef <= stage1_coef;
    end

    assign eq_out_coef  = stage2_coef;
    assign eq_out_valid = stage2_valid;

endmodule
