// Tap table: 64 rows of 256 bits in four 64x64 register-file slices.
// Slice s holds row bits 64s+63 to 64s, the table's slots 2s and 2s+1. Every
// slice reads on each enabled edge, a write included, and that old row is
// never captured. The write clock runs only for writes, which come only while
// the engine is disabled, so the slices' write ports draw no clock power in
// traffic.
module tap_table_ram (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         enable,
    input  wire         write,
    input  wire [5:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    wire write_clk;

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
            fakeregfile_64x64 u_macro (
                .rclk      (clk),
                .ren_in    (enable),
                .raddr_in  (address),
                .rdata_out (read_data[64*slice +: 64]),
                .wclk      (write_clk),
                .wen_in    (write),
                .waddr_in  (address),
                .wdata_in  (write_data[64*slice +: 64]),
                .wmask_in  ({64{1'b1}})
            );
        end
    endgenerate

endmodule
