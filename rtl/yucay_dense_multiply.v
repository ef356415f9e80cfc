module yucay_dense_multiply (
    input  [21:0] magnitude,
    input  [10:0] significand,
    output [32:0] product
);

    function [65:0] compress;
        input [32:0] x;
        input [32:0] y;
        input [32:0] z;
        begin
            compress[32:0] = x ^ y ^ z;
            compress[65:33] = {(x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]), 1'b0};
        end
    endfunction

    // partial products
    wire [32:0] partial [0:10];

    genvar j;
    generate
        for (j = 0; j < 11; j = j + 1) begin : g_partial
            assign partial[j] = significand[j] ? {11'd0, magnitude} << j : 33'd0;
        end
    endgenerate

    // carry-save tree, eleven rows down to two
    wire [65:0] level_1a = compress(partial[0], partial[1], partial[2]);
    wire [65:0] level_1b = compress(partial[3], partial[4], partial[5]);
    wire [65:0] level_1c = compress(partial[6], partial[7], partial[8]);
    wire [65:0] level_2a = compress(level_1a[32:0], level_1a[65:33], level_1b[32:0]);
    wire [65:0] level_2b = compress(level_1b[65:33], level_1c[32:0], level_1c[65:33]);
    wire [65:0] level_3a = compress(level_2a[32:0], level_2a[65:33], level_2b[32:0]);
    wire [65:0] level_3b = compress(level_2b[65:33], partial[9], partial[10]);
    wire [65:0] level_4 = compress(level_3a[32:0], level_3a[65:33], level_3b[32:0]);
    wire [65:0] level_5 = compress(level_4[32:0], level_4[65:33], level_3b[65:33]);

    assign product = level_5[32:0] + level_5[65:33];

endmodule
