// Accumulator bank: one register file macro with its read, update and write-back.
// The macro samples the read address on one edge, and its data is registered
// on the next. The update adds the merged contribution to that word, or to one
// of the two results that the macro could not yet return, saturates, and
// writes the sum back straight from the adder, or zero when the bin is final.
module frc_bank (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        read_valid,
    input  wire [5:0]  read_address,
    input  wire [18:0] addend_re,
    input  wire [18:0] addend_im,
    input  wire        addend_final,
    input  wire        sweep_active,
    input  wire [5:0]  sweep_address,
    output wire        busy,
    output wire        emit,
    output wire        clipped,
    output wire [5:0]  result_address,
    output wire [23:0] result_re,
    output wire [23:0] result_im
);

    wire        lookup_clk;
    wire        update_clk;
    wire        result_clk;
    wire        older_clk;
    wire [47:0] macro_read_data;

    reg         lookup_valid;
    reg         update_valid;
    reg         result_valid;
    reg  [5:0]  lookup_address;
    reg  [5:0]  update_address;
    reg  [47:0] stored_word;
    reg         select_stored;
    reg         select_recent;
    reg         select_older;
    reg  [5:0]  result_word_address;
    reg  [47:0] result_word;
    reg         result_final;
    reg  [47:0] older_word;
    reg         update_clipped;

    // Stage valids
    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            update_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            lookup_valid <= read_valid;
            update_valid <= lookup_valid;
            result_valid <= update_valid;
        end
    end

    // Lookup stage: the macro is reading this beat's word
    clock_gate u_lookup_gate (
        .clk         (gated_clk),
        .enable      (read_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        lookup_address <= read_address;
    end

    // Bypass compares, made one cycle ahead of the update
    // The macro samples a read address two edges before the update of that
    // beat writes its word back, so the read misses the writes of the two
    // updates before it: the one now in the update stage (the recent word
    // during this beat's update) and the one now in the result stage, whose
    // write lands on the same edge as this read (the older word). The bypass
    // is therefore two deep. A hit on a final update selects no word, so the
    // sum starts from zero.
    wire hit_update = update_valid && (update_address == lookup_address);
    wire hit_result = result_valid && (result_word_address == lookup_address);

    // Update stage inputs
    clock_gate u_update_gate (
        .clk         (gated_clk),
        .enable      (lookup_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (update_clk)
    );

    always @(posedge update_clk) begin
        update_address <= lookup_address;
        stored_word    <= macro_read_data;
        select_recent  <= hit_update && !addend_final;
        select_older   <= !hit_update && hit_result && !result_final;
        select_stored  <= !hit_update && !hit_result;
    end

    // Saturating update
    wire [47:0] base_word = (result_word & {48{select_recent}})
                          | (older_word  & {48{select_older}})
                          | (stored_word & {48{select_stored}});

    wire [24:0] sum_re = {base_word[23], base_word[23:0]} + {{6{addend_re[18]}}, addend_re};
    wire [24:0] sum_im = {base_word[47], base_word[47:24]} + {{6{addend_im[18]}}, addend_im};

    wire        overflow_re = sum_re[24] ^ sum_re[23];
    wire        overflow_im = sum_im[24] ^ sum_im[23];
    wire [23:0] limit_re    = {sum_re[24], {23{~sum_re[24]}}};
    wire [23:0] limit_im    = {sum_im[24], {23{~sum_im[24]}}};
    wire [23:0] updated_re  = overflow_re ? limit_re : sum_re[23:0];
    wire [23:0] updated_im  = overflow_im ? limit_im : sum_im[23:0];
    wire [47:0] updated     = {updated_im, updated_re};

    // Clip event, for STATUS
    // It is clocked with the stage valids and never from a stage gate, so that it
    // falls again in the cycle after the last update of a run.
    always @(posedge clk) begin
        if (!rst_n)
            update_clipped <= 1'b0;
        else
            update_clipped <= update_valid && (overflow_re || overflow_im);
    end

    // Write back: the sum, or zero on a final contribution and during the clear sweep
    wire        write_zero    = addend_final || sweep_active;
    wire        write_enable  = update_valid || sweep_active;
    wire [5:0]  write_address = sweep_active ? sweep_address : update_address;
    wire [47:0] write_data    = updated & {48{!write_zero}};

    acc_bank_ram u_ram (
        .clk           (gated_clk),
        .read_enable   (read_valid),
        .read_address  (read_address),
        .read_data     (macro_read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // Result stage: the saturated sum before clearing, for the output and the bypass
    clock_gate u_result_gate (
        .clk         (gated_clk),
        .enable      (update_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        result_word         <= updated;
        result_word_address <= update_address;
        result_final        <= addend_final;
    end

    // Older result, one cycle behind
    clock_gate u_older_gate (
        .clk         (gated_clk),
        .enable      (result_valid || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (older_clk)
    );

    always @(posedge older_clk) begin
        older_word <= result_word;
    end

    assign busy           = lookup_valid || update_valid || result_valid;
    assign emit           = result_valid && result_final;
    assign clipped        = update_clipped;
    assign result_address = result_word_address;
    assign result_re      = result_word[23:0];
    assign result_im      = result_word[47:24];

endmodule
