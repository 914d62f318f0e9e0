// Input registers, frame tracking and tap table row addresses.
// Beats are counted on in_valid within an open frame, and a frame opens on
// in_sof with in_valid while the engine is enabled and ready. The table rows
// of the next beat are kept in registers, so the tables can sample them on
// the same edge that registers the beat, with in_sof at the pins forcing row 0.
module frc_input #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                gated_clk,
    input  wire                rst_n,
    input  wire                test_enable,
    input  wire                in_valid,
    input  wire                in_sof,
    input  wire [12*LANES-1:0] in_re,
    input  wire [12*LANES-1:0] in_im,
    input  wire                enable,
    input  wire                ready,
    output reg                 frame_start,
    output reg                 frame_error,
    output reg                 frame_drop,
    output wire [1:0]          table_enable,
    output wire [5:0]          table_row0,
    output wire [5:0]          table_row1,
    output reg                 beat_valid,
    output reg                 beat_first,
    output wire [7:0]          beat_index,
    output reg  [12*LANES-1:0] sample_re,
    output reg  [12*LANES-1:0] sample_im,
    output wire                busy
);

    localparam FRAME_BEATS = (1024 + LANES - 1) / LANES;
    localparam BEAT_BITS   = (LANES == 8) ? 7 : 8;
    localparam INDEX_BITS  = (LANES == 8) ? 1 : ((LANES == 4) ? 2 : 8);
    localparam integer LAST_BEAT = FRAME_BEATS - 1;
    localparam [10:0] LANE_COUNT = LANES;
    localparam [3:0]  LANE_SPAN  = LANES;

    // Rows and table use of one beat: {need1, need0, row1, row0}
    // A beat starts at row-space index R = (beat * LANES) div 8 and may run
    // into R + 1. Table 0 holds the even index of the two and table 1 the odd
    // one. Index 128 does not exist, and lanes that would use it are masked.
    function [13:0] row_plan;
        input [BEAT_BITS-1:0] beat;
        reg   [10:0]          bin_base;
        reg   [7:0]           row_space;
        reg   [7:0]           row_space_next;
        reg   [3:0]           span_end;
        reg                   crosses;
        begin
            bin_base       = beat * LANE_COUNT;
            row_space      = bin_base[10:3];
            row_space_next = row_space + 8'd1;
            span_end       = {1'b0, bin_base[2:0]} + LANE_SPAN;
            crosses        = (span_end > 4'd8);
            row_plan       = {row_space[0] | crosses,
                              !row_space[0] | (crosses & !row_space_next[7]),
                              row_space[6:1],
                              row_space_next[6:1]};
        end
    endfunction

    localparam [13:0] SECOND_BEAT_PLAN = row_plan(1);

    wire input_clk;

    reg                  frame_open;
    reg [BEAT_BITS-1:0]  beat_count;
    reg [5:0]            next_row0;
    reg [5:0]            next_row1;
    reg                  next_need0;
    reg                  next_need1;
    reg [INDEX_BITS-1:0] beat_number;

    // Frame tracking
    wire accepting = enable && ready;
    wire starting  = in_valid && in_sof && accepting;
    wire taking    = in_valid && accepting && (in_sof || frame_open);
    wire at_last   = (beat_count == LAST_BEAT[BEAT_BITS-1:0]);

    wire [BEAT_BITS-1:0] following_beat = beat_count + 1'b1;
    wire [13:0]          following_plan = row_plan(following_beat);

    always @(posedge clk) begin
        if (!rst_n || !accepting) begin
            frame_open <= 1'b0;
            beat_count <= {BEAT_BITS{1'b0}};
            next_row0  <= 6'd0;
            next_row1  <= 6'd0;
            next_need0 <= 1'b0;
            next_need1 <= 1'b0;
        end else if (taking) begin
            if (in_sof) begin
                frame_open <= 1'b1;
                beat_count <= {{(BEAT_BITS - 1){1'b0}}, 1'b1};
                {next_need1, next_need0, next_row1, next_row0} <= SECOND_BEAT_PLAN;
            end else if (at_last) begin
                frame_open <= 1'b0;
                beat_count <= {BEAT_BITS{1'b0}};
                {next_need1, next_need0, next_row1, next_row0} <= 14'd0;
            end else begin
                beat_count <= following_beat;
                {next_need1, next_need0, next_row1, next_row0} <= following_plan;
            end
        end
    end

    // Frame events, one cycle after the beat
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            frame_error <= 1'b0;
            frame_drop  <= 1'b0;
        end else begin
            frame_start <= starting;
            frame_error <= starting && frame_open;
            frame_drop  <= in_valid && in_sof && enable && !ready;
        end
    end

    // Table rows for the beat at the pins
    // Beat 0 always uses row 0 of table 0 only.
    assign table_enable[0] = taking && (in_sof || next_need0);
    assign table_enable[1] = taking && !in_sof && next_need1;
    assign table_row0      = next_row0 & {6{!in_sof}};
    assign table_row1      = next_row1 & {6{!in_sof}};

    // Input register
    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= taking;
    end

    clock_gate u_input_gate (
        .clk         (gated_clk),
        .enable      (in_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        beat_first  <= in_sof;
        beat_number <= beat_count[INDEX_BITS-1:0] & {INDEX_BITS{!in_sof}};
        sample_re   <= in_re;
        sample_im   <= in_im;
    end

    // Where LANES divides 1024 the pipeline needs only the beat bits that
    // pick the table and slot, and no lane is ever masked.
    generate
        if (INDEX_BITS == 8) begin : g_full_index
            assign beat_index = beat_number;
        end else begin : g_short_index
            assign beat_index = {{(8 - INDEX_BITS){1'b0}}, beat_number};
        end
    endgenerate

    assign busy = beat_valid;

endmodule
