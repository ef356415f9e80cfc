module yucay_fp16_round (
    input  [31:0] value,
    output [15:0] result
);

    wire        sign = value[31];
    wire [7:0]  exponent = value[30:23];
    wire        nan = (exponent == 8'hff) & (value[22:0] != 23'd0);
    wire        overflow = exponent >= 8'd143;
    wire        underflow = exponent <= 8'd101;
    wire        normal = exponent >= 8'd113;

    // only exponents from 102 to 142 reach the shift and the rebias, and for those
    // the low bits alone give 112 - exponent and exponent - 112
    wire [3:0]  shift = 4'd0 - exponent[3:0];
    wire [4:0]  rebias = exponent[4:0] - 5'd16;

    // a value below 2^-14 is shifted into the subnormal range before rounding, so
    // that it is rounded once at its final position
    wire [33:0] subnormal = {1'b1, value[22:0], 10'd0} >> shift;
    wire [33:0] aligned = normal ? {value[22:0], 11'd0} : subnormal;
    wire [9:0]  fraction = aligned[33:24];
    wire        guard = aligned[23];
    wire        sticky = aligned[22:0] != 23'd0;
    wire [4:0]  short_exponent = normal ? rebias : 5'd0;
    wire        round_up = guard & (sticky | fraction[0]);

    // a carry out of the fraction steps the exponent, and from 30 it gives infinity
    wire [14:0] rounded = {short_exponent, fraction} + {14'd0, round_up};

    assign result = nan ? 16'h7e00 :
                    overflow ? {sign, 15'h7c00} :
                    underflow ? {sign, 15'd0} :
                    {sign, rounded};

endmodule
