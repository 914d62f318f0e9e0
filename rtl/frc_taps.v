// Tap tables, tap register and lane tap selection, plus register access to the tables.
// Each table is read at most once per beat, on the edge that registers the
// beat, and its row is registered straight from the macro outputs. Each lane
// then takes its slot from the table and slot of its bin, and lanes past bin
// 1023 take zero. A register access reads the row into the same tap register
// and, for a write, writes it back with one slot replaced.
module frc_taps #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                gated_clk,
    input  wire                rst_n,
    input  wire                test_enable,
    input  wire [1:0]          table_enable,
    input  wire [5:0]          table_row0,
    input  wire [5:0]          table_row1,
    input  wire                beat_valid,
    input  wire [7:0]          beat_index,
    input  wire                table_request,
    input  wire                table_write,
    input  wire                table_select,
    input  wire [8:0]          table_word,
    input  wire [31:0]         table_write_data,
    output wire                table_done,
    output wire [31:0]         table_read_data,
    output reg                 tap_valid,
    output wire [12*LANES-1:0] lane_tap_a,
    output wire [12*LANES-1:0] lane_tap_b,
    output wire [LANES-1:0]    lane_final_a,
    output wire [LANES-1:0]    lane_final_b,
    output wire                busy
);

    // Where LANES divides 1024 only the low beat bits choose the table and slot.
    localparam INDEX_BITS = (LANES == 8) ? 1 : ((LANES == 4) ? 2 : 8);
    localparam [10:0] LANE_COUNT = LANES;

    wire         request_clk;
    wire         finish_clk;
    wire         index_clk;
    wire [255:0] row_data0;
    wire [255:0] row_data1;

    reg  [1:0]                row_capture;
    reg                       access_read;
    reg                       access_capture;
    reg                       access_finish;
    reg                       access_done;
    reg                       access_table;
    reg                       access_write;
    reg  [5:0]                access_row;
    reg  [2:0]                access_slot;
    reg  [25:0]               access_data;
    reg  [25:0]               read_slot;
    reg  [INDEX_BITS-1:0]     tap_beat;
    reg  [207:0]              tap_row0;
    reg  [207:0]              tap_row1;

    // Access sequence: read the row, capture it, then write it back or return the slot
    always @(posedge clk) begin
        if (!rst_n) begin
            access_read    <= 1'b0;
            access_capture <= 1'b0;
            access_finish  <= 1'b0;
            access_done    <= 1'b0;
        end else begin
            access_read    <= table_request;
            access_capture <= access_read;
            access_finish  <= access_capture;
            access_done    <= access_finish;
        end
    end

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (table_request || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        access_table <= table_select;
        access_write <= table_write;
        access_row   <= table_word[8:3];
        access_slot  <= table_word[2:0];
        access_data  <= {table_write_data[28:16], table_write_data[12:0]};
    end

    // Table pins
    // The data path and the register port never use a table in the same
    // cycle, because register accesses are refused while enabled or draining.
    // The data path row is zero whenever no frame is open, so the two rows
    // can simply be ORed. No row is written in a core reset, since the
    // tables keep their contents through it and the access state is unknown
    // at the first reset edge after power-up.
    wire       access_on0   = !access_table && (access_read || (access_finish && access_write));
    wire       access_on1   =  access_table && (access_read || (access_finish && access_write));
    wire       write_row0   = !access_table && access_finish && access_write && rst_n;
    wire       write_row1   =  access_table && access_finish && access_write && rst_n;
    wire [5:0] address0     = table_row0 | (access_row & {6{access_on0}});
    wire [5:0] address1     = table_row1 | (access_row & {6{access_on1}});

    // Row written back by an access: the captured row with one slot replaced
    wire [255:0] write_data0;
    wire [255:0] write_data1;

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire        replace = (access_slot == slot);
            wire [25:0] value0  = replace ? access_data : tap_row0[26*slot +: 26];
            wire [25:0] value1  = replace ? access_data : tap_row1[26*slot +: 26];

            assign write_data0[32*slot +: 32] = {3'd0, value0[25:13], 3'd0, value0[12:0]};
            assign write_data1[32*slot +: 32] = {3'd0, value1[25:13], 3'd0, value1[12:0]};
        end
    endgenerate

    tap_table_ram u_table0 (
        .clk        (gated_clk),
        .test_enable (test_enable),
        .enable     (table_enable[0] || access_on0),
        .write      (write_row0),
        .address    (address0),
        .write_data (write_data0),
        .read_data  (row_data0)
    );

    tap_table_ram u_table1 (
        .clk        (gated_clk),
        .test_enable (test_enable),
        .enable     (table_enable[1] || access_on1),
        .write      (write_row1),
        .address    (address1),
        .write_data (write_data1),
        .read_data  (row_data1)
    );

    // Tap register, straight from the macro outputs, stored bits only
    always @(posedge clk) begin
        if (!rst_n)
            row_capture <= 2'b00;
        else
            row_capture <= table_enable;
    end

    wire row_clk0;
    wire row_clk1;

    clock_gate u_row_gate0 (
        .clk         (gated_clk),
        .enable      (row_capture[0] || (access_capture && !access_table) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (row_clk0)
    );

    clock_gate u_row_gate1 (
        .clk         (gated_clk),
        .enable      (row_capture[1] || (access_capture && access_table) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (row_clk1)
    );

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_capture
            always @(posedge row_clk0) begin
                tap_row0[26*slot +: 26] <= {row_data0[32*slot + 16 +: 13], row_data0[32*slot +: 13]};
            end

            always @(posedge row_clk1) begin
                tap_row1[26*slot +: 26] <= {row_data1[32*slot + 16 +: 13], row_data1[32*slot +: 13]};
            end
        end
    endgenerate

    // Register read result
    clock_gate u_finish_gate (
        .clk         (gated_clk),
        .enable      (access_finish || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (finish_clk)
    );

    wire [207:0] access_row_data = access_table ? tap_row1 : tap_row0;

    always @(posedge finish_clk) begin
        read_slot <= access_row_data[26*access_slot +: 26];
    end

    assign table_done      = access_done;
    assign table_read_data = {3'd0, read_slot[25:13], 3'd0, read_slot[12:0]};

    // Beat index for the lane selection
    always @(posedge clk) begin
        if (!rst_n)
            tap_valid <= 1'b0;
        else
            tap_valid <= beat_valid;
    end

    clock_gate u_index_gate (
        .clk         (gated_clk),
        .enable      (beat_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (index_clk)
    );

    always @(posedge index_clk) begin
        tap_beat <= beat_index[INDEX_BITS-1:0];
    end

    assign busy = tap_valid;

    // Lane selection: bin k takes table (k div 8) mod 2, slot k mod 8
    wire [10:0] bin_base = tap_beat * LANE_COUNT;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            localparam [10:0] LANE_INDEX = lane;
            wire [10:0] bin        = bin_base + LANE_INDEX;
            wire [25:0] from_row0  = tap_row0[26*bin[2:0] +: 26];
            wire [25:0] from_row1  = tap_row1[26*bin[2:0] +: 26];
            wire [25:0] lane_slot  = bin[3] ? from_row1 : from_row0;
            wire [25:0] lane_taps  = lane_slot & {26{!bin[10]}};

            assign lane_tap_a[12*lane +: 12] = lane_taps[11:0];
            assign lane_final_a[lane]        = lane_taps[12];
            assign lane_tap_b[12*lane +: 12] = lane_taps[24:13];
            assign lane_final_b[lane]        = lane_taps[25];
        end
    endgenerate

endmodule
