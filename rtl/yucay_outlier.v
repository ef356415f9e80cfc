module yucay_outlier (
    input          clock,
    input          reset_n,
    input          test_enable,

    input          record_valid,
    output         record_ready,
    // bits [63:48] of a record are zero and ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  [127:0] record_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [1:0]   record_user,
    input          record_last,
    output reg     record_error,

    input  [13:0]  tile_columns,

    output [1:0]   gather_valid,
    output [25:0]  gather_column,
    input  [1:0]   gather_ready,
    input  [1:0]   gather_response_valid,
    input  [127:0] gather_response_word,

    output [7:0]   queue_head_valid,
    output [7:0]   queue_backlog,
    output [63:0]  queue_head_address,
    input  [15:0]  lane_grant,
    input  [63:0]  lane_operand,
    output [63:0]  lane_sum,

    input          drain_started,
    output         records_done
);

    localparam WAIT_DEPTH = 12;
    localparam REQUEST_DEPTH = 2;
    localparam RESPONSE_DEPTH = 4;
    localparam QUEUE_DEPTH = 4;

    genvar pipe;
    genvar bank;
    genvar lane;

    // pipe clock
    wire       pipe_clock;
    wire       pipe_enable;
    reg        drop_valid;
    reg        lookup_valid;
    wire       wait_not_empty;
    reg  [2:0] lane_valid_0;
    reg  [2:0] lane_valid_1;

    // data registers run on the gated clock and carry no reset, so the enable must cover
    // every cycle in which one of them loads, including the cycle a beat is offered
    assign pipe_enable = record_valid | drop_valid | lookup_valid | wait_not_empty |
                         (|queue_head_valid) | (|lane_valid_0) | (|lane_valid_1);

    yucay_clock_gate u_pipe_gate (
        .clock(clock),
        .enable(pipe_enable),
        .test_enable(test_enable),
        .gated_clock(pipe_clock)
    );

    // drop stage
    reg  [95:0]  drop_data;
    reg  [1:0]   drop_user;
    reg          drop_last;
    wire         drop_advance;
    wire [1:0]   drop_keep;
    wire [1:0]   drop_error;
    wire         record_take = record_valid & record_ready;

    assign record_ready = ~drop_valid | drop_advance;

    always @(posedge clock) begin
        if (!reset_n) begin
            drop_valid <= 1'b0;
            drop_user <= 2'b00;
            drop_last <= 1'b0;
        end else if (record_ready) begin
            drop_valid <= record_valid;
            drop_user <= record_user;
            drop_last <= record_last;
        end
    end

    always @(posedge pipe_clock) begin
        if (record_take) begin
            drop_data <= {record_data[111:64], record_data[47:0]};
        end
    end

    generate
        for (pipe = 0; pipe < 2; pipe = pipe + 1) begin : g_drop
            wire [15:0] column = drop_data[48*pipe+31:48*pipe+16];
            wire [15:0] row = drop_data[48*pipe+47:48*pipe+32];
            wire        column_outside = column >= {2'b00, tile_columns};
            wire        row_outside = row >= 16'd2048;

            assign drop_keep[pipe] = drop_user[pipe] & ~column_outside & ~row_outside;
            assign drop_error[pipe] = drop_user[pipe] & (column_outside | row_outside);
        end
    endgenerate

    always @(posedge clock) begin
        if (!reset_n) begin
            record_error <= 1'b0;
        end else begin
            record_error <= drop_valid & drop_advance & (|drop_error);
        end
    end

    // lookup stage
    reg  [1:0]  lookup_keep;
    reg         lookup_last;
    reg  [25:0] lookup_column;
    reg  [21:0] lookup_row;
    reg  [31:0] lookup_value;
    wire        lookup_advance;

    assign drop_advance = ~lookup_valid | lookup_advance;

    always @(posedge clock) begin
        if (!reset_n) begin
            lookup_valid <= 1'b0;
            lookup_keep <= 2'b00;
            lookup_last <= 1'b0;
        end else if (drop_advance) begin
            lookup_valid <= drop_valid;
            lookup_keep <= drop_valid ? drop_keep : 2'b00;
            lookup_last <= drop_last;
        end
    end

    always @(posedge pipe_clock) begin
        if (drop_valid & drop_advance) begin
            lookup_column <= {drop_data[76:64], drop_data[28:16]};
            lookup_row <= {drop_data[90:80], drop_data[42:32]};
            lookup_value <= {drop_data[63:48], drop_data[15:0]};
        end
    end

    // word cache tag
    reg         tag_valid;
    reg  [10:0] tag_word;
    wire [10:0] lookup_word_0 = lookup_column[12:2];
    wire [10:0] lookup_word_1 = lookup_column[25:15];
    wire        hit_0 = tag_valid & (lookup_word_0 == tag_word);
    wire [10:0] tag_after_0 = lookup_keep[0] ? lookup_word_0 : tag_word;
    wire        tag_valid_after_0 = lookup_keep[0] | tag_valid;
    wire        hit_1 = tag_valid_after_0 & (lookup_word_1 == tag_after_0);
    wire [1:0]  lookup_need = lookup_keep & ~{hit_1, hit_0};

    // issue
    wire        wait_not_full;
    wire [1:0]  request_not_full;
    reg  [2:0]  outstanding_0;
    reg  [2:0]  outstanding_1;
    wire [1:0]  port_room = request_not_full & {outstanding_1 != RESPONSE_DEPTH, outstanding_0 != RESPONSE_DEPTH};

    assign lookup_advance = ~(|lookup_keep) |
                            (wait_not_full & (~lookup_need[0] | port_room[0]) & (~lookup_need[1] | port_room[1]));

    wire        lookup_fire = lookup_valid & lookup_advance;
    wire        wait_push = lookup_fire & (|lookup_keep);
    wire [1:0]  request_push = {2{lookup_fire}} & lookup_need;

    // the tag is dropped after the last beat of a tile, because the activations are
    // reloaded before the next tile's records arrive
    always @(posedge clock) begin
        if (!reset_n) begin
            tag_valid <= 1'b0;
        end else if (lookup_fire) begin
            tag_valid <= ~lookup_last & (lookup_keep[1] | tag_valid_after_0);
        end
    end

    always @(posedge pipe_clock) begin
        if (lookup_fire) begin
            tag_word <= lookup_keep[1] ? lookup_word_1 : tag_after_0;
        end
    end

    // wait queue
    wire [61:0] wait_entry = {lookup_keep[1], lookup_need[1], lookup_column[14:13], lookup_row[21:11], lookup_value[31:16],
                              lookup_keep[0], lookup_need[0], lookup_column[1:0], lookup_row[10:0], lookup_value[15:0]};
    wire [61:0] wait_head;
    wire        head_advance;

    yucay_outlier_fifo #(
        .WIDTH(62),
        .DEPTH(WAIT_DEPTH)
    ) u_wait (
        .clock(clock),
        .data_clock(pipe_clock),
        .reset_n(reset_n),
        .push(wait_push),
        .push_data(wait_entry),
        .pop(head_advance),
        .head_data(wait_head),
        .not_empty(wait_not_empty),
        .not_full(wait_not_full)
    );

    wire [1:0]  head_keep = {wait_head[61], wait_head[30]};
    wire [1:0]  head_need = {wait_head[60], wait_head[29]};
    wire [1:0]  head_slot_0 = wait_head[28:27];
    wire [1:0]  head_slot_1 = wait_head[59:58];
    wire [10:0] head_row_0 = wait_head[26:16];
    wire [10:0] head_row_1 = wait_head[57:47];
    wire [15:0] head_value_0 = wait_head[15:0];
    wire [15:0] head_value_1 = wait_head[46:31];
    wire [1:0]  response_pop = {2{head_advance}} & head_need;
    wire [1:0]  response_not_empty;
    wire [127:0] response_head;

    // gather ports
    generate
        for (pipe = 0; pipe < 2; pipe = pipe + 1) begin : g_port
            yucay_outlier_fifo #(
                .WIDTH(13),
                .DEPTH(REQUEST_DEPTH)
            ) u_request (
                .clock(clock),
                .data_clock(pipe_clock),
                .reset_n(reset_n),
                .push(request_push[pipe]),
                .push_data(lookup_column[13*pipe+12:13*pipe]),
                .pop(gather_valid[pipe] & gather_ready[pipe]),
                .head_data(gather_column[13*pipe+12:13*pipe]),
                .not_empty(gather_valid[pipe]),
                .not_full(request_not_full[pipe])
            );

            // responses cannot be held off, so a request is issued only against a free
            // response entry, which returns when the head consumes it
            /* verilator lint_off PINCONNECTEMPTY */
            yucay_outlier_fifo #(
                .WIDTH(64),
                .DEPTH(RESPONSE_DEPTH)
            ) u_response (
                .clock(clock),
                .data_clock(pipe_clock),
                .reset_n(reset_n),
                .push(gather_response_valid[pipe]),
                .push_data(gather_response_word[64*pipe+63:64*pipe]),
                .pop(response_pop[pipe]),
                .head_data(response_head[64*pipe+63:64*pipe]),
                .not_empty(response_not_empty[pipe]),
                .not_full()
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    always @(posedge clock) begin
        if (!reset_n) begin
            outstanding_0 <= 3'd0;
            outstanding_1 <= 3'd0;
        end else begin
            outstanding_0 <= outstanding_0 + {2'b00, request_push[0]} - {2'b00, response_pop[0]};
            outstanding_1 <= outstanding_1 + {2'b00, request_push[1]} - {2'b00, response_pop[1]};
        end
    end

    // head stage
    reg  [63:0] cache_word;
    wire [7:0]  queue_pop = lane_grant[7:0] | lane_grant[15:8];
    wire [7:0]  free_one;
    wire [7:0]  free_two;
    wire [2:0]  head_bank_0 = head_row_0[2:0];
    wire [2:0]  head_bank_1 = head_row_1[2:0];
    wire        same_bank = head_keep[0] & (head_bank_0 == head_bank_1);
    wire        bank_ok_0 = ~head_keep[0] | free_one[head_bank_0];
    wire        bank_ok_1 = ~head_keep[1] | (same_bank ? free_two[head_bank_1] : free_one[head_bank_1]);

    assign head_advance = wait_not_empty &
                          (~head_need[0] | response_not_empty[0]) &
                          (~head_need[1] | response_not_empty[1]) &
                          bank_ok_0 & bank_ok_1;

    // the cache is written in beat order at the head, so a record that hit the tag
    // finds the word that the tag named when it was looked up
    wire [63:0] head_word_0 = head_need[0] ? response_head[63:0] : cache_word;
    wire [63:0] cache_after_0 = head_keep[0] ? head_word_0 : cache_word;
    wire [63:0] head_word_1 = head_need[1] ? response_head[127:64] : cache_after_0;
    wire [63:0] cache_after_1 = head_keep[1] ? head_word_1 : cache_after_0;
    wire [15:0] head_activation_0 = head_word_0[16*head_slot_0 +: 16];
    wire [15:0] head_activation_1 = head_word_1[16*head_slot_1 +: 16];

    always @(posedge pipe_clock) begin
        if (head_advance) begin
            cache_word <= cache_after_1;
        end
    end

    // bank queues
    wire [39:0]  head_entry_0 = {head_row_0[10:3], head_value_0, head_activation_0};
    wire [39:0]  head_entry_1 = {head_row_1[10:3], head_value_1, head_activation_1};
    wire [255:0] queue_head_operands;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_queue
            wire       from_0 = head_advance & head_keep[0] & (head_bank_0 == bank);
            wire       from_1 = head_advance & head_keep[1] & (head_bank_1 == bank);
            wire [2:0] occupancy;

            yucay_bank_queue #(
                .WIDTH(40),
                .DEPTH(QUEUE_DEPTH)
            ) u_queue (
                .clock(clock),
                .data_clock(pipe_clock),
                .reset_n(reset_n),
                .push_first(from_0 | from_1),
                .first_data(from_0 ? head_entry_0 : head_entry_1),
                .push_second(from_0 & from_1),
                .second_data(head_entry_1),
                .pop(queue_pop[bank]),
                .occupancy(occupancy),
                .head_valid(queue_head_valid[bank]),
                .head_data({queue_head_address[8*bank+7:8*bank], queue_head_operands[32*bank+31:32*bank]})
            );

            assign free_one[bank] = occupancy < QUEUE_DEPTH;
            assign free_two[bank] = occupancy < QUEUE_DEPTH - 1;
            assign queue_backlog[bank] = occupancy >= QUEUE_DEPTH / 2;
        end
    endgenerate

    // adder lanes
    always @(posedge clock) begin
        if (!reset_n) begin
            lane_valid_0 <= 3'd0;
            lane_valid_1 <= 3'd0;
        end else begin
            lane_valid_0 <= {lane_valid_0[1:0], |lane_grant[7:0]};
            lane_valid_1 <= {lane_valid_1[1:0], |lane_grant[15:8]};
        end
    end

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            wire [7:0]  grant = lane_grant[8*lane+7:8*lane];
            reg  [31:0] selected;
            reg  [31:0] operands;
            reg  [31:0] product;
            wire [31:0] product_next;
            wire [2:0]  valid = (lane == 0) ? lane_valid_0 : lane_valid_1;
            integer     index;

            always @(*) begin
                selected = 32'd0;
                for (index = 0; index < 8; index = index + 1) begin
                    selected = selected | ({32{grant[index]}} & queue_head_operands[32*index +: 32]);
                end
            end

            // the product is formed while its accumulator word is read
            always @(posedge pipe_clock) begin
                if (|grant) begin
                    operands <= selected;
                end
                if (valid[1]) begin
                    product <= product_next;
                end
            end

            yucay_fp16_mul u_multiply (
                .clock(pipe_clock),
                .enable(valid[0]),
                .a(operands[31:16]),
                .b(operands[15:0]),
                .product(product_next)
            );

            yucay_fp32_add u_add (
                .clock(pipe_clock),
                .enable(valid[2]),
                .a(lane_operand[32*lane+31:32*lane]),
                .b(product),
                .sum(lane_sum[32*lane+31:32*lane])
            );
        end
    endgenerate

    // end of the tile's records
    reg last_seen;

    always @(posedge clock) begin
        if (!reset_n) begin
            last_seen <= 1'b0;
        end else if (drain_started) begin
            last_seen <= 1'b0;
        end else if (record_take & record_last) begin
            last_seen <= 1'b1;
        end
    end

    assign records_done = last_seen & ~drop_valid & ~lookup_valid & ~wait_not_empty & ~(|queue_head_valid);

endmodule
