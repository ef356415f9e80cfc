module yucay_fp32_add (
    input         clock,
    input         enable,
    input  [31:0] a,
    input  [31:0] b,
    output [31:0] sum
);

    // operand fields
    wire        a_sign = a[31];
    wire        b_sign = b[31];
    wire [7:0]  a_exponent = a[30:23];
    wire [7:0]  b_exponent = b[30:23];
    wire [23:0] a_significand = {a_exponent != 8'd0, a[22:0]};
    wire [23:0] b_significand = {b_exponent != 8'd0, b[22:0]};
    wire        a_all_ones = a_exponent == 8'hff;
    wire        b_all_ones = b_exponent == 8'hff;
    wire        a_nan = a_all_ones & (a[22:0] != 23'd0);
    wire        b_nan = b_all_ones & (b[22:0] != 23'd0);
    wire        a_infinite = a_all_ones & (a[22:0] == 23'd0);
    wire        b_infinite = b_all_ones & (b[22:0] == 23'd0);
    wire        subtract = a_sign ^ b_sign;

    // magnitude compare
    wire [7:0]  a_minus_b = a_exponent - b_exponent;
    wire [8:0]  b_minus_a = {1'b0, b_exponent} - {1'b0, a_exponent};
    wire        a_exponent_greater = b_minus_a[8];
    wire        exponents_equal = a_exponent == b_exponent;
    wire        a_fraction_not_less = a[22:0] >= b[22:0];
    wire        a_larger = a_exponent_greater | (exponents_equal & a_fraction_not_less);

    // alignment of the smaller operand
    wire [23:0] shift_source = a_larger ? b_significand : a_significand;
    wire [7:0]  shift_distance = a_exponent_greater ? a_minus_b : b_minus_a[7:0];
    wire        shift_beyond = (shift_distance[7:5] != 3'd0) | (shift_distance[4:0] > 5'd26);
    wire [49:0] shift_wide = {shift_source, 26'd0} >> shift_distance[4:0];
    wire [26:0] aligned = shift_beyond ? {26'd0, shift_source != 24'd0} : {shift_wide[49:24], shift_wide[23:0] != 24'd0};

    // larger operand
    wire        big_sign = a_larger ? a_sign : b_sign;
    wire [7:0]  big_exponent = a_larger ? a_exponent : b_exponent;
    wire [23:0] big_significand = a_larger ? a_significand : b_significand;

    // special results
    wire        result_nan = a_nan | b_nan | (a_infinite & b_infinite & subtract);
    wire        result_infinite = a_infinite | b_infinite;
    wire        infinite_sign = a_infinite ? a_sign : b_sign;
    wire        zero_sign = a_sign & ~subtract;

    // stage register
    reg         stage_sign;
    reg  [7:0]  stage_exponent;
    reg  [23:0] stage_big;
    reg  [26:0] stage_small;
    reg         stage_subtract;
    reg         stage_nan;
    reg         stage_infinite;
    reg         stage_infinite_sign;
    reg         stage_zero_sign;

    always @(posedge clock) begin
        if (enable) begin
            stage_sign <= big_sign;
            stage_exponent <= big_exponent;
            stage_big <= big_significand;
            stage_small <= aligned;
            stage_subtract <= subtract;
            stage_nan <= result_nan;
            stage_infinite <= result_infinite;
            stage_infinite_sign <= infinite_sign;
            stage_zero_sign <= zero_sign;
        end
    end

    // add or subtract
    wire [27:0] big_operand = {1'b0, stage_big, 3'b000};
    wire [27:0] small_operand = {1'b0, stage_small};
    wire [27:0] raw = stage_subtract ? big_operand - small_operand : big_operand + small_operand;
    wire        zero = raw == 28'd0;
    wire [7:0]  exponent_up = stage_exponent + 8'd1;
    wire [7:0]  exponent_down = stage_exponent - 8'd1;

    // far path, at most one place of normalization
    wire [22:0] far_fraction = raw[27] ? raw[26:4] : (raw[26] ? raw[25:3] : raw[24:2]);
    wire        far_guard = raw[27] ? raw[3] : (raw[26] ? raw[2] : raw[1]);
    wire        far_sticky = raw[27] ? (raw[2:0] != 3'd0) : (raw[26] ? (raw[1:0] != 2'd0) : raw[0]);
    wire [7:0]  far_exponent = raw[27] ? exponent_up : (raw[26] ? stage_exponent : exponent_down);
    wire        round_up = far_guard & (far_sticky | far_fraction[0]);

    // a carry out of the fraction steps the exponent field, which is the right
    // result when rounding reaches the next power of two
    wire [30:0] far_result = {far_exponent, far_fraction} + {30'd0, round_up};

    // near path, exact cancellation of two or more places
    wire        near = raw[27:25] == 3'd0;
    wire [22:0] near_value = raw[24:2];
    wire        near_shift_16 = near_value[22:7] == 16'd0;
    wire [22:0] near_step_16 = near_shift_16 ? {near_value[6:0], 16'd0} : near_value;
    wire        near_shift_8 = near_step_16[22:15] == 8'd0;
    wire [22:0] near_step_8 = near_shift_8 ? {near_step_16[14:0], 8'd0} : near_step_16;
    wire        near_shift_4 = near_step_8[22:19] == 4'd0;
    wire [22:0] near_step_4 = near_shift_4 ? {near_step_8[18:0], 4'd0} : near_step_8;
    wire        near_shift_2 = near_step_4[22:21] == 2'd0;
    wire [22:0] near_step_2 = near_shift_2 ? {near_step_4[20:0], 2'd0} : near_step_4;
    wire        near_shift_1 = ~near_step_2[22];
    wire [21:0] near_fraction = near_shift_1 ? {near_step_2[20:0], 1'b0} : near_step_2[21:0];
    wire [4:0]  near_count = {near_shift_16, near_shift_8, near_shift_4, near_shift_2, near_shift_1};
    wire [7:0]  near_exponent = stage_exponent - 8'd2 - {3'd0, near_count};
    wire [30:0] near_result = {near_exponent, near_fraction, 1'b0};

    // result select
    assign sum = stage_nan ? 32'h7fc00000 :
                 stage_infinite ? {stage_infinite_sign, 8'hff, 23'd0} :
                 zero ? {stage_zero_sign, 31'd0} :
                 near ? {stage_sign, near_result} :
                 {stage_sign, far_result};

endmodule
