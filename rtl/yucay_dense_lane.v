module yucay_dense_lane #(
    parameter LANE_COLUMNS = 8
) (
    input                        clock,
    input                        test_enable,

    input                        weight_load,
    input  [63:0]                weight_data,
    input  [(LANE_COLUMNS == 8 ? 0 : 1):0] weight_slice,
    input                        slice_issue,
    input  [12*LANE_COLUMNS-1:0] activations,
    input  [12*LANE_COLUMNS-1:0] negated_activations,

    input                        accumulate,
    input                        group_start,
    input                        group_end,
    output [22:0]                group_sum
);

    localparam WIDTH = 23;
    localparam VECTORS = 2 * LANE_COLUMNS;

    function integer tree_count;
        input integer vectors;
        input integer level;
        integer n;
        integer l;
        begin
            n = vectors;
            for (l = 0; l < level; l = l + 1) begin
                n = (n / 3) * 2 + (n % 3);
            end
            tree_count = n;
        end
    endfunction

    function integer tree_offset;
        input integer vectors;
        input integer level;
        integer total;
        integer l;
        begin
            total = 0;
            for (l = 0; l < level; l = l + 1) begin
                total = total + tree_count(vectors, l);
            end
            tree_offset = total;
        end
    endfunction

    function integer tree_depth;
        input integer vectors;
        integer levels;
        begin
            levels = 0;
            while (tree_count(vectors, levels) > 2) begin
                levels = levels + 1;
            end
            tree_depth = levels;
        end
    endfunction

    localparam DEPTH = tree_depth(VECTORS);
    localparam TOTAL = tree_offset(VECTORS, DEPTH + 1);
    localparam FINAL = tree_offset(VECTORS, DEPTH);

    // weight beat register
    wire        weight_clock;
    reg  [63:0] weight_register;

    yucay_clock_gate u_weight_gate (
        .clock(clock),
        .enable(weight_load),
        .test_enable(test_enable),
        .gated_clock(weight_clock)
    );

    always @(posedge weight_clock) begin
        weight_register <= weight_data;
    end

    wire [4*LANE_COLUMNS-1:0] weights;

    generate
        if (LANE_COLUMNS == 8) begin : g_half
            assign weights = weight_slice ? weight_register[63:32] : weight_register[31:0];
        end else begin : g_quarter
            assign weights = weight_register[16*weight_slice+:16];
        end
    endgenerate

    // booth partial products
    wire [WIDTH*TOTAL-1:0] tree;

    genvar column;

    generate
        for (column = 0; column < LANE_COLUMNS; column = column + 1) begin : g_product
            wire [3:0]       weight = weights[4*column+3:4*column];
            wire [11:0]      value = activations[12*column+11:12*column];
            wire [11:0]      negated = negated_activations[12*column+11:12*column];
            wire [WIDTH-1:0] single = {{(WIDTH-12){value[11]}}, value};
            wire [WIDTH-3:0] twice = {{(WIDTH-15){value[11]}}, value, 1'b0};
            wire [WIDTH-1:0] single_negated = {{(WIDTH-12){negated[11]}}, negated};
            wire [WIDTH-1:0] twice_negated = {{(WIDTH-13){negated[11]}}, negated, 1'b0};
            reg  [WIDTH-1:0] low;
            reg  [WIDTH-3:0] high;

            always @(*) begin
                case (weight[1:0])
                    2'b01: low = single;
                    2'b10: low = twice_negated;
                    2'b11: low = single_negated;
                    default: low = {WIDTH{1'b0}};
                endcase
                case (weight[3:1])
                    3'b001: high = single[WIDTH-3:0];
                    3'b010: high = single[WIDTH-3:0];
                    3'b011: high = twice;
                    3'b100: high = twice_negated[WIDTH-3:0];
                    3'b101: high = single_negated[WIDTH-3:0];
                    3'b110: high = single_negated[WIDTH-3:0];
                    default: high = {(WIDTH-2){1'b0}};
                endcase
            end

            assign tree[WIDTH*(2*column)+:WIDTH] = low;
            assign tree[WIDTH*(2*column+1)+:WIDTH] = {high, 2'b00};
        end
    endgenerate

    // carry-save tree
    genvar level;
    genvar i;

    generate
        for (level = 0; level < DEPTH; level = level + 1) begin : g_level
            localparam COUNT = tree_count(VECTORS, level);
            localparam BASE = tree_offset(VECTORS, level);
            localparam NEXT = tree_offset(VECTORS, level + 1);
            localparam ADDERS = COUNT / 3;

            for (i = 0; i < ADDERS; i = i + 1) begin : g_adder
                wire [WIDTH-1:0] a = tree[WIDTH*(BASE+3*i)+:WIDTH];
                wire [WIDTH-1:0] b = tree[WIDTH*(BASE+3*i+1)+:WIDTH];
                wire [WIDTH-1:0] c = tree[WIDTH*(BASE+3*i+2)+:WIDTH];

                assign tree[WIDTH*(NEXT+2*i)+:WIDTH] = a ^ b ^ c;
                assign tree[WIDTH*(NEXT+2*i+1)+:WIDTH] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
            end

            for (i = 0; i < COUNT % 3; i = i + 1) begin : g_pass
                assign tree[WIDTH*(NEXT+2*ADDERS+i)+:WIDTH] = tree[WIDTH*(BASE+3*ADDERS+i)+:WIDTH];
            end
        end
    endgenerate

    // stage one register
    wire             stage_clock;
    reg  [WIDTH-1:0] stage_sum;
    reg  [WIDTH-1:0] stage_carry;

    yucay_clock_gate u_stage_gate (
        .clock(clock),
        .enable(slice_issue),
        .test_enable(test_enable),
        .gated_clock(stage_clock)
    );

    always @(posedge stage_clock) begin
        stage_sum <= tree[WIDTH*FINAL+:WIDTH];
        stage_carry <= tree[WIDTH*(FINAL+1)+:WIDTH];
    end

    // group sum
    wire             sum_clock;
    reg  [WIDTH-1:0] running_sum;
    wire [WIDTH-1:0] base = group_start ? {WIDTH{1'b0}} : running_sum;
    wire [WIDTH-1:0] partial = base ^ stage_sum ^ stage_carry;
    wire [WIDTH-1:0] carries = {(base[WIDTH-2:0] & stage_sum[WIDTH-2:0]) | (base[WIDTH-2:0] & stage_carry[WIDTH-2:0]) | (stage_sum[WIDTH-2:0] & stage_carry[WIDTH-2:0]), 1'b0};
    wire [WIDTH-1:0] sum_next = partial + carries;

    yucay_clock_gate u_sum_gate (
        .clock(clock),
        .enable(accumulate),
        .test_enable(test_enable),
        .gated_clock(sum_clock)
    );

    always @(posedge sum_clock) begin
        running_sum <= sum_next;
    end

    // finished group
    wire             result_clock;
    reg  [WIDTH-1:0] result;

    yucay_clock_gate u_result_gate (
        .clock(clock),
        .enable(group_end),
        .test_enable(test_enable),
        .gated_clock(result_clock)
    );

    always @(posedge result_clock) begin
        result <= sum_next;
    end

    assign group_sum = result;

endmodule
