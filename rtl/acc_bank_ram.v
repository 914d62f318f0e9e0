// Accumulator bank: one 64x64 1R1W macro holding 48-bit I/Q words
module acc_bank_ram (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [47:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [47:0] write_data
);

    wire [63:0] macro_read_data;

    assign read_data = macro_read_data[47:0];

    // upper 16 bits unused, mask tied to all ones
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (macro_read_data),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  ({16'd0, write_data}),
        .wmask_in  ({64{1'b1}})
    );

endmodule
