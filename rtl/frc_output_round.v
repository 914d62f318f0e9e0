// Output rounding of one accumulator: shift right by 0 to 7, round half up, saturate to 16 bits
module frc_output_round (
    input  wire [23:0] value,
    input  wire [7:0]  shift_select,
    output wire [15:0] saturated,
    output wire        clipped
);

    // floor((x + 2^(s-1)) / 2^s) equals (x >>> s) plus bit s-1 of x, so the
    // quotient and the round bit are both picked by the one-hot shift.
    wire signed [23:0] signed_value = value;
    wire        [23:0] picked [0:8];
    wire        [8:0]  round_bit;

    assign picked[0]    = 24'd0;
    assign round_bit[0] = 1'b0;

    genvar amount;
    generate
        for (amount = 0; amount < 8; amount = amount + 1) begin : g_amount
            wire [23:0] quotient_part = signed_value >>> amount;

            assign picked[amount + 1] = picked[amount] | (quotient_part & {24{shift_select[amount]}});

            if (amount == 0) begin : g_exact
                assign round_bit[1] = 1'b0;
            end else begin : g_rounded
                assign round_bit[amount + 1] = round_bit[amount] | (value[amount - 1] & shift_select[amount]);
            end
        end
    endgenerate

    wire [23:0] quotient = picked[8];
    wire        round_up = round_bit[8];

    // The increment can overflow only from 0x7FFF, so the limits are found from the quotient alone.
    wire        fits       = (quotient[23:15] == {9{quotient[23]}});
    wire        at_maximum = (quotient[15:0] == 16'h7FFF);
    wire        too_high   = !quotient[23] && (!fits || (at_maximum && round_up));
    wire        too_low    = quotient[23] && !fits;
    wire [15:0] rounded    = quotient[15:0] + {15'd0, round_up};

    assign saturated = too_high ? 16'h7FFF : (too_low ? 16'h8000 : rounded);

    // Clip event, for STATUS
    // The low test above is made before the round-up, so it takes in the one
    // quotient 0xFF7FFF whose round-up lands exactly on -0x8000. That value
    // fits, and it is taken out here from the full quotient beside the increment.
    wire        onto_minimum = (quotient[23:16] == 8'hFF) && at_maximum && round_up;

    assign clipped = too_high || (too_low && !onto_minimum);

endmodule
