// Control and status registers of the engine, in the core clock domain.
// A register request arrives as a synchronized level, and its write flag,
// address and data are copied once when it is first seen. The access is then
// served against the registers in one cycle, or against a tap table through
// the tap unit, and the acknowledge with its data is held until the request
// falls, even through a core reset. Raising enable starts the 64-cycle bank
// clear sweep as soon as the pipeline is empty, and ready rises when it ends.
module frc_csr #(
    parameter LANES = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        request,
    input  wire        request_write,
    input  wire [11:0] request_address,
    input  wire [31:0] request_data,
    output wire        acknowledge,
    output wire [31:0] acknowledge_data,
    output wire        enable,
    output wire        ready,
    output wire [15:0] step,
    output wire [6:0]  fold,
    output wire [2:0]  shift,
    output wire        sweep_active,
    output wire [5:0]  sweep_address,
    output wire        table_request,
    output wire        table_write,
    output wire        table_select,
    output wire [8:0]  table_word,
    output wire [31:0] table_write_data,
    input  wire        table_done,
    input  wire [31:0] table_read_data,
    input  wire        pipe_empty,
    input  wire        frame_start,
    input  wire        frame_error,
    input  wire        frame_drop,
    input  wire [7:0]  bank_clipped,
    input  wire        output_clipped,
    output wire        datapath_clock_enable
);

    // Register map
    localparam [11:0] ADDRESS_CTRL   = 12'h000;
    localparam [11:0] ADDRESS_STATUS = 12'h001;
    localparam [11:0] ADDRESS_STEP   = 12'h002;
    localparam [11:0] ADDRESS_FOLD   = 12'h003;
    localparam [11:0] ADDRESS_SHIFT  = 12'h004;
    localparam [11:0] ADDRESS_INFO   = 12'h005;
    localparam [11:0] ADDRESS_FRAMES = 12'h006;

    // Legal values and reset values
    localparam [31:0] STEP_MIN     = 32'h0000_8000;
    localparam [31:0] STEP_MAX     = 32'h0000_CCCD;
    localparam [31:0] FOLD_MIN     = 32'd16;
    localparam [31:0] FOLD_MAX     = 32'd64;
    localparam [31:0] SHIFT_MAX    = 32'd7;
    localparam [14:0] STEP_RESET   = 15'h0000;
    localparam [6:0]  FOLD_RESET   = 7'd64;
    localparam [2:0]  SHIFT_RESET  = 3'd0;
    localparam [3:0]  REVISION     = 4'd2;
    localparam [3:0]  LANES_FIELD  = LANES;
    localparam [31:0] INFO_VALUE   = {24'b0, REVISION, LANES_FIELD};
    localparam [31:0] TABLE_BITS   = 32'h1FFF_1FFF;

    // Serve states
    localparam [1:0] SERVE_IDLE      = 2'b00;
    localparam [1:0] SERVE_DECODE    = 2'b01;
    localparam [1:0] SERVE_TABLE     = 2'b10;
    localparam [1:0] SERVE_TABLE_END = 2'b11;

    wire        request_sync;
    wire        copy_clk;
    wire        acknowledge_clk;
    wire        config_clk;
    wire        frame_clk;

    reg         copy_write;
    reg  [11:0] copy_address;
    reg  [31:0] copy_data;
    reg  [1:0]  serve_state;
    reg         request_withdrawn;
    reg         table_request_pulse;
    reg         acknowledge_level;
    reg  [31:0] acknowledge_value;

    reg         ctrl_enable;
    reg         status_ready;
    reg         sweep_pending;
    reg         sweep_running;
    reg  [5:0]  sweep_counter;
    reg  [14:0] step_value;
    reg  [6:0]  fold_value;
    reg  [2:0]  shift_value;
    reg         access_error_flag;
    reg         range_error_flag;
    reg         frame_error_flag;
    reg         drop_error_flag;
    reg         acc_saturated_flag;
    reg         out_saturated_flag;
    reg  [31:0] frame_count;
    reg  [31:0] read_value;

    // Request crossing
    sync_2ff u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    wire serve_start = rst_n && request_sync && !acknowledge_level && (serve_state == SERVE_IDLE);

    // Request copy
    // No reset is needed, because every access starts from a fresh copy.
    clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (serve_start),
        .test_enable (test_enable),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk) begin
        copy_write   <= request_write;
        copy_address <= request_address;
        copy_data    <= request_data;
    end

    // Address decode
    wire address_ctrl   = (copy_address == ADDRESS_CTRL);
    wire address_status = (copy_address == ADDRESS_STATUS);
    wire address_step   = (copy_address == ADDRESS_STEP);
    wire address_fold   = (copy_address == ADDRESS_FOLD);
    wire address_shift  = (copy_address == ADDRESS_SHIFT);
    wire address_table  = (copy_address[11:10] == 2'b10);

    // Refusals
    wire engine_busy  = ctrl_enable || !pipe_empty;
    wire config_write = copy_write && (address_step || address_fold || address_shift);
    wire step_legal   = (copy_data >= STEP_MIN) && (copy_data <= STEP_MAX);
    wire fold_legal   = (copy_data >= FOLD_MIN) && (copy_data <= FOLD_MAX);
    wire shift_legal  = (copy_data <= SHIFT_MAX);
    wire value_legal  = (address_step && step_legal) || (address_fold && fold_legal) || (address_shift && shift_legal);

    wire decode         = (serve_state == SERVE_DECODE);
    wire access_refused = decode && (address_table || config_write) && engine_busy;
    wire range_refused  = decode && config_write && !engine_busy && !value_legal;

    // Write strobes
    wire write_strobe  = decode && copy_write;
    wire ctrl_write    = write_strobe && address_ctrl;
    wire status_write  = write_strobe && address_status;
    wire step_write    = write_strobe && address_step && !engine_busy && step_legal;
    wire fold_write    = write_strobe && address_fold && !engine_busy && fold_legal;
    wire shift_write   = write_strobe && address_shift && !engine_busy && shift_legal;
    wire enable_rise   = ctrl_write && copy_data[0] && !ctrl_enable;
    wire enable_clear  = ctrl_write && !copy_data[0];

    // Serve sequence
    wire table_start   = decode && address_table && !engine_busy;
    wire table_finish  = (serve_state == SERVE_TABLE) && table_done;
    wire register_done = decode && !table_start;
    wire serve_done    = register_done || table_finish;

    always @(posedge clk) begin
        if (!rst_n) begin
            serve_state <= SERVE_IDLE;
        end else begin
            case (serve_state)
                SERVE_IDLE:
                    if (serve_start)
                        serve_state <= SERVE_DECODE;
                SERVE_DECODE:
                    if (table_start)
                        serve_state <= SERVE_TABLE;
                    else
                        serve_state <= SERVE_IDLE;
                SERVE_TABLE:
                    if (table_done)
                        serve_state <= SERVE_TABLE_END;
                SERVE_TABLE_END:
                    serve_state <= SERVE_IDLE;
            endcase
        end
    end

    // Withdrawn request
    // A request that falls while it is being served (a port reset) is
    // completed without an acknowledge, even if a new request has risen by
    // the time the access ends. The new one is then served from a new copy.
    always @(posedge clk) begin
        if (serve_start)
            request_withdrawn <= 1'b0;
        else if (!request_sync)
            request_withdrawn <= 1'b1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            table_request_pulse <= 1'b0;
        else
            table_request_pulse <= table_start;
    end

    // Read mux
    always @(*) begin
        case (copy_address)
            ADDRESS_CTRL:   read_value = {31'b0, ctrl_enable};
            ADDRESS_STATUS: read_value = {18'b0, out_saturated_flag, acc_saturated_flag, drop_error_flag, frame_error_flag, range_error_flag, access_error_flag, 6'b0, pipe_empty, status_ready};
            ADDRESS_STEP:   read_value = {16'b0, 1'b1, step_value};
            ADDRESS_FOLD:   read_value = {25'b0, fold_value};
            ADDRESS_SHIFT:  read_value = {29'b0, shift_value};
            ADDRESS_INFO:   read_value = INFO_VALUE;
            ADDRESS_FRAMES: read_value = frame_count;
            default:        read_value = 32'b0;
        endcase
    end

    wire [31:0] register_result = copy_write ? 32'b0 : read_value;
    wire [31:0] table_result    = copy_write ? 32'b0 : (table_read_data & TABLE_BITS);

    // Acknowledge
    // The acknowledge falls only when the synchronized request falls, so a
    // core reset cannot take back an acknowledge that was already given.
    wire acknowledge_load = rst_n && request_sync && !request_withdrawn && serve_done;

    always @(posedge clk) begin
        if (!request_sync)
            acknowledge_level <= 1'b0;
        else if (acknowledge_load)
            acknowledge_level <= 1'b1;
    end

    clock_gate u_acknowledge_gate (
        .clk         (clk),
        .enable      (acknowledge_load),
        .test_enable (test_enable),
        .gated_clk   (acknowledge_clk)
    );

    always @(posedge acknowledge_clk) begin
        if (table_finish)
            acknowledge_value <= table_result;
        else
            acknowledge_value <= register_result;
    end

    // CTRL
    always @(posedge clk) begin
        if (!rst_n)
            ctrl_enable <= 1'b0;
        else if (ctrl_write)
            ctrl_enable <= copy_data[0];
    end

    // Clear sweep
    wire sweep_start = sweep_pending && pipe_empty;
    wire sweep_end   = sweep_running && (sweep_counter == 6'd63);

    always @(posedge clk) begin
        if (!rst_n)
            sweep_pending <= 1'b0;
        else if (enable_clear)
            sweep_pending <= 1'b0;
        else if (enable_rise)
            sweep_pending <= 1'b1;
        else if (sweep_start)
            sweep_pending <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            sweep_running <= 1'b0;
        else if (enable_clear)
            sweep_running <= 1'b0;
        else if (sweep_start)
            sweep_running <= 1'b1;
        else if (sweep_end)
            sweep_running <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            sweep_counter <= 6'd0;
        else if (enable_clear)
            sweep_counter <= 6'd0;
        else if (sweep_running)
            sweep_counter <= sweep_counter + 6'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            status_ready <= 1'b0;
        else if (enable_clear)
            status_ready <= 1'b0;
        else if (sweep_end)
            status_ready <= 1'b1;
    end

    // Configuration
    // Bit 15 of every legal STEP is 1, so only bits 14:0 are stored.
    wire config_load = step_write || fold_write || shift_write;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_load || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        if (!rst_n)
            step_value <= STEP_RESET;
        else if (step_write)
            step_value <= copy_data[14:0];
    end

    always @(posedge config_clk) begin
        if (!rst_n)
            fold_value <= FOLD_RESET;
        else if (fold_write)
            fold_value <= copy_data[6:0];
    end

    always @(posedge config_clk) begin
        if (!rst_n)
            shift_value <= SHIFT_RESET;
        else if (shift_write)
            shift_value <= copy_data[2:0];
    end

    // Sticky flags
    // A flag set in the same cycle as a write that clears it stays set, so
    // that no event is lost.
    always @(posedge clk) begin
        if (!rst_n)
            access_error_flag <= 1'b0;
        else if (access_refused)
            access_error_flag <= 1'b1;
        else if (status_write && copy_data[8])
            access_error_flag <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            range_error_flag <= 1'b0;
        else if (range_refused)
            range_error_flag <= 1'b1;
        else if (status_write && copy_data[9])
            range_error_flag <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            frame_error_flag <= 1'b0;
        else if (frame_error)
            frame_error_flag <= 1'b1;
        else if (status_write && copy_data[10])
            frame_error_flag <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            drop_error_flag <= 1'b0;
        else if (frame_drop)
            drop_error_flag <= 1'b1;
        else if (status_write && copy_data[11])
            drop_error_flag <= 1'b0;
    end

    // Saturation flags
    // A clip seen in the decode cycle of a clearing write wins, so no clip is lost.
    always @(posedge clk) begin
        if (!rst_n)
            acc_saturated_flag <= 1'b0;
        else if (|bank_clipped)
            acc_saturated_flag <= 1'b1;
        else if (status_write && copy_data[12])
            acc_saturated_flag <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n)
            out_saturated_flag <= 1'b0;
        else if (output_clipped)
            out_saturated_flag <= 1'b1;
        else if (status_write && copy_data[13])
            out_saturated_flag <= 1'b0;
    end

    // Frame counter
    // The gate opens on the frame start itself, so no start can be missed.
    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (frame_start || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (frame_clk)
    );

    always @(posedge frame_clk) begin
        if (!rst_n)
            frame_count <= 32'd0;
        else
            frame_count <= frame_count + 32'd1;
    end

    // Outputs
    assign acknowledge      = acknowledge_level;
    assign acknowledge_data = acknowledge_value;
    assign enable           = ctrl_enable;
    assign ready            = status_ready;
    assign step             = {1'b1, step_value};
    assign fold             = fold_value;
    assign shift            = shift_value;
    assign sweep_active     = sweep_running;
    assign sweep_address    = sweep_counter;
    assign table_request    = table_request_pulse;
    assign table_write      = copy_write;
    assign table_select     = copy_address[9];
    assign table_word       = copy_address[8:0];
    assign table_write_data = copy_data & TABLE_BITS;

    // The table access term is serve_state[1], which covers the cycle of
    // table_request through the cycle after table_done.
    assign datapath_clock_enable = ctrl_enable || sweep_pending || sweep_running || !pipe_empty || serve_state[1] || !rst_n;

endmodule
