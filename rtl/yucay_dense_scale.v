module yucay_dense_scale (
    input          clock,
    input          reset_n,
    input          test_enable,

    input          group_valid,
    output reg     group_ready,
    input  [183:0] group_sums,
    input  [127:0] group_scales,
    input  [4:0]   group_exponent,
    input          group_special,
    input          group_first,
    input          group_last,
    input  [7:0]   group_row_block,

    output         dense_writeback_valid,
    input          dense_writeback_ready,
    output [7:0]   dense_writeback_address,
    output [255:0] dense_writeback_data,

    output         dense_idle
);

    // group entry
    reg  [183:0] entry_sums;
    reg  [127:0] entry_scales;
    reg  [4:0]   entry_exponent;
    reg          entry_special;
    reg          entry_first;
    reg          entry_last;
    reg  [7:0]   entry_row_block;
    reg          entry_valid;
    reg  [2:0]   row;

    // pipeline state
    reg  [4:0]   stage_valid;
    reg  [1:0]   blocks_in_flight;
    reg          block_complete;
    reg          holding_valid;
    reg  [7:0]   holding_address;
    reg  [7:0]   block_address;
    reg  [14:0]  stage_row;
    reg  [4:0]   stage_last;
    reg  [2:0]   stage_first;

    // issue control
    // rows cannot stop once issued, so a group starts only when no finished block
    // waits for the holding register and a block still in flight will find it free
    wire         group_take = group_valid & group_ready;
    wire         holding_free = ~holding_valid | dense_writeback_ready;
    wire         start_allowed = ~block_complete & ((blocks_in_flight == 2'd0) | holding_free);
    wire         issue = entry_valid & ((row != 3'd0) | start_allowed);
    wire         issue_end = issue & (row == 3'd7);
    wire         block_start = issue & (row == 3'd0) & entry_last;
    wire         entry_valid_next = group_take | (entry_valid & ~issue_end);
    wire [2:0]   row_next = issue ? row + 3'd1 : row;

    // copy to holding register
    wire         row_done = stage_valid[4];
    wire         block_done = row_done & stage_last[4] & (stage_row[14:12] == 3'd7);
    wire         holding_copy = block_complete & holding_free;
    wire         holding_take = holding_valid & dense_writeback_ready;

    always @(posedge clock) begin
        if (!reset_n) begin
            entry_valid <= 1'b0;
            row <= 3'd0;
            group_ready <= 1'b0;
            stage_valid <= 5'd0;
            blocks_in_flight <= 2'd0;
            block_complete <= 1'b0;
            holding_valid <= 1'b0;
        end else begin
            entry_valid <= entry_valid_next;
            row <= row_next;
            group_ready <= ~entry_valid_next | (row_next == 3'd7);
            stage_valid <= {stage_valid[3:0], issue};
            blocks_in_flight <= blocks_in_flight + {1'b0, block_start} - {1'b0, block_done};
            block_complete <= block_done | (block_complete & ~holding_copy);
            holding_valid <= holding_copy | (holding_valid & ~holding_take);
        end
    end

    // entry register
    wire entry_clock;

    yucay_clock_gate u_entry_gate (
        .clock(clock),
        .enable(group_take),
        .test_enable(test_enable),
        .gated_clock(entry_clock)
    );

    always @(posedge entry_clock) begin
        entry_sums <= group_sums;
        entry_scales <= group_scales;
        entry_exponent <= group_exponent;
        entry_special <= group_special;
        entry_first <= group_first;
        entry_last <= group_last;
        entry_row_block <= group_row_block;
    end

    // the address is taken as the block's last row issues, and the next block gets
    // there only after this one has been copied
    always @(posedge clock) begin
        if (issue_end & entry_last) begin
            block_address <= entry_row_block;
        end
        if (holding_copy) begin
            holding_address <= block_address;
        end
    end

    // row tags
    always @(posedge clock) begin
        stage_row <= {stage_row[11:0], row};
        stage_last <= {stage_last[3:0], entry_last};
        stage_first <= {stage_first[1:0], entry_first};
    end

    // row select, magnitude and scale decode
    wire [22:0] row_sum = entry_sums[23*row +: 23];
    wire [15:0] row_scale = entry_scales[16*row +: 16];
    wire [4:0]  scale_exponent = row_scale[14:10];
    wire        scale_normal = scale_exponent != 5'd0;
    wire [4:0]  scale_effective = scale_normal ? scale_exponent : 5'd1;

    reg  [21:0] select_magnitude;
    reg  [10:0] select_significand;
    reg  [5:0]  select_exponent;
    reg         select_sign;
    reg         select_nan;

    always @(posedge clock) begin
        select_magnitude <= row_sum[22] ? 22'd0 - row_sum[21:0] : row_sum[21:0];
        select_significand <= {scale_normal, row_scale[9:0]};
        select_exponent <= {1'b0, entry_exponent} + {1'b0, scale_effective};
        select_sign <= row_sum[22] ^ row_scale[15];
        select_nan <= entry_special | (scale_exponent == 5'd31);
    end

    // multiply
    wire [32:0] product;

    yucay_dense_multiply u_multiply (
        .magnitude(select_magnitude),
        .significand(select_significand),
        .product(product)
    );

    reg  [32:0] multiply_product;
    reg  [5:0]  multiply_exponent;
    reg         multiply_sign;
    reg         multiply_nan;

    always @(posedge clock) begin
        multiply_product <= product;
        multiply_exponent <= select_exponent;
        multiply_sign <= select_sign;
        multiply_nan <= select_nan;
    end

    // normalize
    wire        shift_32 = multiply_product[32:1] == 32'd0;
    wire [32:0] step_32 = shift_32 ? {multiply_product[0], 32'd0} : multiply_product;
    wire        shift_16 = step_32[32:17] == 16'd0;
    wire [32:0] step_16 = shift_16 ? {step_32[16:0], 16'd0} : step_32;
    wire        shift_8 = step_16[32:25] == 8'd0;
    wire [32:0] step_8 = shift_8 ? {step_16[24:0], 8'd0} : step_16;
    wire        shift_4 = step_8[32:29] == 4'd0;
    wire [32:0] step_4 = shift_4 ? {step_8[28:0], 4'd0} : step_8;
    wire        shift_2 = step_4[32:31] == 2'd0;
    wire [32:0] step_2 = shift_2 ? {step_4[30:0], 2'd0} : step_4;
    wire        shift_1 = ~step_2[32];
    wire [31:0] step_1 = shift_1 ? {step_2[30:0], 1'b0} : step_2[31:0];

    reg  [22:0] normal_fraction;
    reg         normal_guard;
    reg         normal_sticky;
    reg  [7:0]  normal_exponent;
    reg         normal_sign;
    reg         normal_nan;
    reg         normal_zero;

    // the biased exponent is Eg + Es - 50 + 127 + 32 less the leading zeros of the
    // 33-bit product
    always @(posedge clock) begin
        normal_fraction <= step_1[31:9];
        normal_guard <= step_1[8];
        normal_sticky <= step_1[7:0] != 8'd0;
        normal_exponent <= {2'b00, multiply_exponent} + 8'd109 - {2'b00, shift_32, shift_16, shift_8, shift_4, shift_2, shift_1};
        normal_sign <= multiply_sign;
        normal_nan <= multiply_nan;
        normal_zero <= multiply_product == 33'd0;
    end

    // round and select the running sum
    wire        round_up = normal_guard & (normal_sticky | normal_fraction[0]);
    wire [30:0] rounded = {normal_exponent, normal_fraction} + {30'd0, round_up};

    reg  [31:0] scaled;
    reg  [31:0] running;
    wire [255:0] row_sums;

    always @(posedge clock) begin
        scaled <= normal_nan ? 32'h7fc00000 : (normal_zero ? 32'd0 : {normal_sign, rounded});
        running <= stage_first[2] ? 32'd0 : row_sums[32*stage_row[8:6] +: 32];
    end

    // accumulate
    wire [31:0] sum;

    yucay_fp32_add u_add (
        .clock(clock),
        .enable(1'b1),
        .a(running),
        .b(scaled),
        .sum(sum)
    );

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row
            wire row_clock;
            reg  [31:0] value;

            yucay_clock_gate u_row_gate (
                .clock(clock),
                .enable(row_done & (stage_row[14:12] == r)),
                .test_enable(test_enable),
                .gated_clock(row_clock)
            );

            always @(posedge row_clock) begin
                value <= sum;
            end

            assign row_sums[32*r+31:32*r] = value;
        end
    endgenerate

    // holding register
    wire holding_clock;
    reg  [255:0] holding;

    yucay_clock_gate u_holding_gate (
        .clock(clock),
        .enable(holding_copy),
        .test_enable(test_enable),
        .gated_clock(holding_clock)
    );

    always @(posedge holding_clock) begin
        holding <= row_sums;
    end

    assign dense_writeback_valid = holding_valid;
    assign dense_writeback_address = holding_address;
    assign dense_writeback_data = holding;
    assign dense_idle = ~entry_valid & (stage_valid == 5'd0) & ~block_complete & ~holding_valid;

endmodule
