module yucay_fp16_mul (
    input         clock,
    input         enable,
    input  [15:0] a,
    input  [15:0] b,
    output [31:0] product
);

    // operand fields
    wire        a_sign = a[15];
    wire        b_sign = b[15];
    wire [4:0]  a_exponent = a[14:10];
    wire [4:0]  b_exponent = b[14:10];
    wire        a_normal = a_exponent != 5'd0;
    wire        b_normal = b_exponent != 5'd0;
    wire [10:0] a_significand = {a_normal, a[9:0]};
    wire [10:0] b_significand = {b_normal, b[9:0]};
    wire [4:0]  a_effective = a_normal ? a_exponent : 5'd1;
    wire [4:0]  b_effective = b_normal ? b_exponent : 5'd1;

    // special operands
    wire        a_all_ones = a_exponent == 5'd31;
    wire        b_all_ones = b_exponent == 5'd31;
    wire        a_nan = a_all_ones & (a[9:0] != 10'd0);
    wire        b_nan = b_all_ones & (b[9:0] != 10'd0);
    wire        a_infinite = a_all_ones & (a[9:0] == 10'd0);
    wire        b_infinite = b_all_ones & (b[9:0] == 10'd0);
    wire        a_zero = a[14:0] == 15'd0;
    wire        b_zero = b[14:0] == 15'd0;
    wire        result_nan = a_nan | b_nan | (a_infinite & b_zero) | (b_infinite & a_zero);
    wire        result_infinite = a_infinite | b_infinite;

    // stage register
    reg  [21:0] stage_significand;
    reg  [5:0]  stage_exponent;
    reg         stage_sign;
    reg         stage_nan;
    reg         stage_infinite;
    reg         stage_zero;

    always @(posedge clock) begin
        if (enable) begin
            stage_significand <= a_significand * b_significand;
            stage_exponent <= a_effective + b_effective;
            stage_sign <= a_sign ^ b_sign;
            stage_nan <= result_nan;
            stage_infinite <= result_infinite;
            stage_zero <= a_zero | b_zero;
        end
    end

    // normalise
    wire        shift_16 = stage_significand[21:6] == 16'd0;
    wire [21:0] step_16 = shift_16 ? {stage_significand[5:0], 16'd0} : stage_significand;
    wire        shift_8 = step_16[21:14] == 8'd0;
    wire [21:0] step_8 = shift_8 ? {step_16[13:0], 8'd0} : step_16;
    wire        shift_4 = step_8[21:18] == 4'd0;
    wire [21:0] step_4 = shift_4 ? {step_8[17:0], 4'd0} : step_8;
    wire        shift_2 = step_4[21:20] == 2'd0;
    wire [21:0] step_2 = shift_2 ? {step_4[19:0], 2'd0} : step_4;
    wire        shift_1 = ~step_2[21];
    wire [20:0] fraction = shift_1 ? {step_2[19:0], 1'b0} : step_2[20:0];
    wire [4:0]  leading_zeros = {shift_16, shift_8, shift_4, shift_2, shift_1};

    // each significand carries a scale of 2^-25, so the exponent field is
    // Ea + Eb + 98 - leading_zeros, from 79 to 158, and never subnormal
    wire [7:0]  exponent = {2'b00, stage_exponent} + 8'd98 - {3'b000, leading_zeros};

    // result select
    assign product = stage_nan ? 32'h7fc00000 :
                     stage_infinite ? {stage_sign, 8'hff, 23'd0} :
                     stage_zero ? {stage_sign, 31'd0} :
                     {stage_sign, exponent, fraction, 2'b00};

endmodule
