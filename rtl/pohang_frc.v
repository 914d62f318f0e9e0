// Pohang-FRC engine: FFT bins in on the west, finished output bins out on the east.
// The data path runs under one top clock gate that the control unit opens
// while the engine is enabled, sweeping, draining, serving a table access or
// in reset. Each pipeline stage below it has its own gate on its valid.
module pohang_frc #(
    parameter LANES = 8
) (
    input  wire                core_clk,
    input  wire                cfg_clk,
    input  wire                core_rst_n,
    input  wire                cfg_rst_n,
    input  wire                in_valid,
    input  wire                in_sof,
    input  wire [12*LANES-1:0] in_re,
    input  wire [12*LANES-1:0] in_im,
    output wire [7:0]          out_valid,
    output wire [71:0]         out_index,
    output wire [127:0]        out_re,
    output wire [127:0]        out_im,
    input  wire                reg_req,
    input  wire                reg_we,
    input  wire [11:0]         reg_addr,
    input  wire [31:0]         reg_wdata,
    output wire                reg_ack,
    output wire [31:0]         reg_rdata,
    input  wire [319:0]        eq_in_coef,
    input  wire                eq_in_valid,
    output wire [319:0]        eq_out_coef,
    output wire                eq_out_valid,
    input  wire                scan_en,
    input  wire [15:0]         scan_in,
    output wire [15:0]         scan_out
);

    // Resets
    wire core_reset_n;
    wire cfg_reset_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .rst_n_out (cfg_reset_n)
    );

    // Register port
    wire        request;
    wire        request_write;
    wire [11:0] request_address;
    wire [31:0] request_data;
    wire        acknowledge;
    wire [31:0] acknowledge_data;

    frc_cfg_port u_cfg_port (
        .clk               (cfg_clk),
        .rst_n             (cfg_reset_n),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .request           (request),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_data      (request_data),
        .acknowledge       (acknowledge),
        .acknowledge_data  (acknowledge_data),
        .core_reset_n      (core_reset_n)
    );

    // Control and status
    wire        enable;
    wire        ready;
    wire [15:0] step;
    wire [6:0]  fold;
    wire [2:0]  shift;
    wire        sweep_active;
    wire [5:0]  sweep_address;
    wire        table_request;
    wire        table_write;
    wire        table_select;
    wire [8:0]  table_word;
    wire [31:0] table_write_data;
    wire        table_done;
    wire [31:0] table_read_data;
    wire        pipe_empty;
    wire        frame_start;
    wire        frame_error;
    wire        frame_drop;
    wire        datapath_clock_enable;
    wire [7:0]  bank_clipped;
    wire        output_clipped;

    frc_csr #(
        .LANES (LANES)
    ) u_csr (
        .clk                   (core_clk),
        .rst_n                 (core_reset_n),
        .test_enable           (scan_en),
        .request               (request),
        .request_write         (request_write),
        .request_address       (request_address),
        .request_data          (request_data),
        .acknowledge           (acknowledge),
        .acknowledge_data      (acknowledge_data),
        .enable                (enable),
        .ready                 (ready),
        .step                  (step),
        .fold                  (fold),
        .shift                 (shift),
        .sweep_active          (sweep_active),
        .sweep_address         (sweep_address),
        .table_request         (table_request),
        .table_write           (table_write),
        .table_select          (table_select),
        .table_word            (table_word),
        .table_write_data      (table_write_data),
        .table_done            (table_done),
        .table_read_data       (table_read_data),
        .pipe_empty            (pipe_empty),
        .frame_start           (frame_start),
        .frame_error           (frame_error),
        .frame_drop            (frame_drop),
        .bank_clipped          (bank_clipped),
        .output_clipped        (output_clipped),
        .datapath_clock_enable (datapath_clock_enable)
    );

    // Top clock gate of the data path
    wire datapath_clk;

    clock_gate u_datapath_gate (
        .clk         (core_clk),
        .enable      (datapath_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // Input and frame tracking
    wire [1:0]          table_enable;
    wire [5:0]          table_row0;
    wire [5:0]          table_row1;
    wire                beat_valid;
    wire                beat_first;
    wire [7:0]          beat_index;
    wire [12*LANES-1:0] sample_re;
    wire [12*LANES-1:0] sample_im;
    wire                input_busy;

    frc_input #(
        .LANES (LANES)
    ) u_input (
        .clk          (core_clk),
        .gated_clk    (datapath_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .in_valid     (in_valid),
        .in_sof       (in_sof),
        .in_re        (in_re),
        .in_im        (in_im),
        .enable       (enable),
        .ready        (ready),
        .frame_start  (frame_start),
        .frame_error  (frame_error),
        .frame_drop   (frame_drop),
        .table_enable (table_enable),
        .table_row0   (table_row0),
        .table_row1   (table_row1),
        .beat_valid   (beat_valid),
        .beat_first   (beat_first),
        .beat_index   (beat_index),
        .sample_re    (sample_re),
        .sample_im    (sample_im),
        .busy         (input_busy)
    );

    // Tap tables
    wire                tap_valid;
    wire [12*LANES-1:0] lane_tap_a;
    wire [12*LANES-1:0] lane_tap_b;
    wire [LANES-1:0]    lane_final_a;
    wire [LANES-1:0]    lane_final_b;
    wire                taps_busy;

    frc_taps #(
        .LANES (LANES)
    ) u_taps (
        .clk              (core_clk),
        .gated_clk        (datapath_clk),
        .rst_n            (core_reset_n),
        .test_enable      (scan_en),
        .table_enable     (table_enable),
        .table_row0       (table_row0),
        .table_row1       (table_row1),
        .beat_valid       (beat_valid),
        .beat_index       (beat_index),
        .table_request    (table_request),
        .table_write      (table_write),
        .table_select     (table_select),
        .table_word       (table_word),
        .table_write_data (table_write_data),
        .table_done       (table_done),
        .table_read_data  (table_read_data),
        .tap_valid        (tap_valid),
        .lane_tap_a       (lane_tap_a),
        .lane_tap_b       (lane_tap_b),
        .lane_final_a     (lane_final_a),
        .lane_final_b     (lane_final_b),
        .busy             (taps_busy)
    );

    // Multipliers
    wire                operand_valid;
    wire                partial_valid;
    wire                product_valid;
    wire [17*LANES-1:0] product_a_re;
    wire [17*LANES-1:0] product_a_im;
    wire [17*LANES-1:0] product_b_re;
    wire [17*LANES-1:0] product_b_im;
    wire [LANES-1:0]    final_a;
    wire [LANES-1:0]    final_b;
    wire                kernel_busy;

    frc_kernel #(
        .LANES (LANES)
    ) u_kernel (
        .clk           (core_clk),
        .gated_clk     (datapath_clk),
        .rst_n         (core_reset_n),
        .test_enable   (scan_en),
        .beat_valid    (beat_valid),
        .sample_re     (sample_re),
        .sample_im     (sample_im),
        .tap_valid     (tap_valid),
        .lane_tap_a    (lane_tap_a),
        .lane_tap_b    (lane_tap_b),
        .lane_final_a  (lane_final_a),
        .lane_final_b  (lane_final_b),
        .operand_valid (operand_valid),
        .partial_valid (partial_valid),
        .product_valid (product_valid),
        .product_a_re  (product_a_re),
        .product_a_im  (product_a_im),
        .product_b_re  (product_b_re),
        .product_b_im  (product_b_im),
        .final_a       (final_a),
        .final_b       (final_b),
        .busy          (kernel_busy)
    );

    // Positions and bank addresses
    wire [7*LANES-1:0] lane_first;
    wire [7*LANES-1:0] lane_second;
    wire [2:0]         rotation;
    wire [7:0]         bank_read_valid;
    wire [47:0]        bank_read_address;
    wire               position_busy;

    frc_position #(
        .LANES (LANES)
    ) u_position (
        .clk               (core_clk),
        .gated_clk         (datapath_clk),
        .rst_n             (core_reset_n),
        .test_enable       (scan_en),
        .step              (step),
        .fold              (fold),
        .sweep_active      (sweep_active),
        .beat_valid        (beat_valid),
        .beat_first        (beat_first),
        .beat_index        (beat_index),
        .tap_valid         (tap_valid),
        .operand_valid     (operand_valid),
        .partial_valid     (partial_valid),
        .lane_first        (lane_first),
        .lane_second       (lane_second),
        .rotation          (rotation),
        .bank_read_valid   (bank_read_valid),
        .bank_read_address (bank_read_address),
        .busy              (position_busy)
    );

    // Merge
    wire [151:0] addend_re;
    wire [151:0] addend_im;
    wire [7:0]   addend_final;
    wire         merge_busy;

    frc_merge #(
        .LANES (LANES)
    ) u_merge (
        .clk           (core_clk),
        .gated_clk     (datapath_clk),
        .rst_n         (core_reset_n),
        .test_enable   (scan_en),
        .product_valid (product_valid),
        .product_a_re  (product_a_re),
        .product_a_im  (product_a_im),
        .product_b_re  (product_b_re),
        .product_b_im  (product_b_im),
        .final_a       (final_a),
        .final_b       (final_b),
        .lane_first    (lane_first),
        .lane_second   (lane_second),
        .rotation      (rotation),
        .busy          (merge_busy),
        .addend_re     (addend_re),
        .addend_im     (addend_im),
        .addend_final  (addend_final)
    );

    // Accumulator banks
    wire [7:0]   bank_busy;
    wire [7:0]   emit;
    wire [47:0]  result_address;
    wire [191:0] result_re;
    wire [191:0] result_im;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            frc_bank u_bank (
                .clk            (core_clk),
                .gated_clk      (datapath_clk),
                .rst_n          (core_reset_n),
                .test_enable    (scan_en),
                .read_valid     (bank_read_valid[bank]),
                .read_address   (bank_read_address[6*bank +: 6]),
                .addend_re      (addend_re[19*bank +: 19]),
                .addend_im      (addend_im[19*bank +: 19]),
                .addend_final   (addend_final[bank]),
                .sweep_active   (sweep_active),
                .sweep_address  (sweep_address),
                .busy           (bank_busy[bank]),
                .emit           (emit[bank]),
                .clipped        (bank_clipped[bank]),
                .result_address (result_address[6*bank +: 6]),
                .result_re      (result_re[24*bank +: 24]),
                .result_im      (result_im[24*bank +: 24])
            );
        end
    endgenerate

    // Output lanes
    wire output_busy;

    frc_output u_output (
        .clk            (core_clk),
        .gated_clk      (datapath_clk),
        .rst_n          (core_reset_n),
        .test_enable    (scan_en),
        .shift          (shift),
        .sweep_active   (sweep_active),
        .emit           (emit),
        .result_address (result_address),
        .result_re      (result_re),
        .result_im      (result_im),
        .out_valid      (out_valid),
        .out_index      (out_index),
        .out_re         (out_re),
        .out_im         (out_im),
        .busy           (output_busy),
        .clipped        (output_clipped)
    );

    // Pipeline empty: no stage valid from the input register to the output register
    assign pipe_empty = !(input_busy || taps_busy || kernel_busy || position_busy
                       || merge_busy || (|bank_busy) || output_busy);

    // Equalizer bus
    frc_passthrough u_passthrough (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_enable  (scan_en),
        .eq_in_coef   (eq_in_coef),
        .eq_in_valid  (eq_in_valid),
        .eq_out_coef  (eq_out_coef),
        .eq_out_valid (eq_out_valid)
    );

    // Scan chains are stitched in the layout; the RTL has none.
    assign scan_out = 16'd0;

endmodule
