// Register port front end, on the configuration clock.
// A host request is taken into holding registers that no reset clears and is
// passed to the core as a level. The core's acknowledge comes back through a
// synchronizer, the read data is taken while it is high, and reg_ack follows
// it until the host drops reg_req and the core drops its acknowledge. No new
// request is taken while the core is in reset, or after a reset of this port
// until the core's acknowledge is seen low.
module frc_cfg_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        request,
    output wire        request_write,
    output wire [11:0] request_address,
    output wire [31:0] request_data,
    input  wire        acknowledge,
    input  wire [31:0] acknowledge_data,
    input  wire        core_reset_n
);

    wire        acknowledge_sync;
    wire        core_reset_n_sync;

    reg         request_level;
    reg         held_write;
    reg  [11:0] held_address;
    reg  [31:0] held_data;
    reg         port_ack;
    reg  [31:0] port_rdata;

    // Crossings from the core
    sync_2ff u_acknowledge_sync (
        .clk (clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // The core's synchronized reset crosses as it is, straight from its flop,
    // and is inverted only after the synchronizer.
    sync_2ff u_core_reset_sync (
        .clk (clk),
        .d   (core_reset_n),
        .q   (core_reset_n_sync)
    );

    wire core_reset_sync = !core_reset_n_sync;

    // Handshake steps
    wire take_request        = rst_n && reg_req && !request_level && !port_ack && !acknowledge_sync && !core_reset_sync;
    wire take_acknowledge    = request_level && !port_ack && acknowledge_sync && !core_reset_sync;
    wire release_request     = request_level && port_ack && !reg_req;
    wire release_acknowledge = !request_level && port_ack && !acknowledge_sync;

    // Held request
    // These registers have no reset, because a port reset in mid-transfer
    // must not change an address or data that the core may still copy.
    always @(posedge clk) begin
        if (take_request) begin
            held_write   <= reg_we;
            held_address <= reg_addr;
            held_data    <= reg_wdata;
        end
    end

    // Request level to the core
    always @(posedge clk) begin
        if (!rst_n)
            request_level <= 1'b0;
        else if (take_request)
            request_level <= 1'b1;
        else if (release_request)
            request_level <= 1'b0;
    end

    // Acknowledge to the host
    always @(posedge clk) begin
        if (!rst_n)
            port_ack <= 1'b0;
        else if (take_acknowledge)
            port_ack <= 1'b1;
        else if (release_acknowledge)
            port_ack <= 1'b0;
    end

    // Read data, qualified by the synchronized acknowledge
    always @(posedge clk) begin
        if (!rst_n)
            port_rdata <= 32'b0;
        else if (take_acknowledge)
            port_rdata <= acknowledge_data;
    end

    assign reg_ack         = port_ack;
    assign reg_rdata       = port_rdata;
    assign request         = request_level;
    assign request_write   = held_write;
    assign request_address = held_address;
    assign request_data    = held_data;

endmodule
