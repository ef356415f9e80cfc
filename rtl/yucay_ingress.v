module yucay_ingress #(
    parameter LANE_COLUMNS = 8
) (
    input          clock,
    input          reset_n,
    input          port_reset_n,
    input          test_enable,

    input  [511:0] wgt_tdata,
    input          wgt_tuser,
    input          wgt_tlast,
    input          wgt_tvalid,
    output         wgt_tready,

    input  [127:0] olr_tdata,
    input  [1:0]   olr_tuser,
    input          olr_tlast,
    input          olr_tvalid,
    output         olr_tready,

    input  [255:0] act_tdata,
    input          act_tuser,
    input          act_tlast,
    input          act_tvalid,
    output         act_tready,

    output [11:0]  tile_rows,
    output [13:0]  tile_columns,

    output         record_valid,
    input          record_ready,
    output [127:0] record_data,
    output [1:0]   record_user,
    output         record_last,

    output         act_write_valid,
    output         act_write_half,
    output [7:0]   act_write_address,
    output [255:0] act_write_data,

    output         dense_read_valid,
    output [7:0]   dense_read_address,
    output [2:0]   dense_read_bank,
    output [4:0]   dense_read_exponent,
    input          dense_read_busy,
    output         dense_flush,
    input          dense_activation_valid,
    input  [4:0]   dense_activation_exponent,
    output         dense_activation_pop,

    output [511:0] weight_beat,
    output         weight_load,
    output [(LANE_COLUMNS == 8 ? 0 : 1):0] weight_slice,
    output         slice_issue,
    output         lane_accumulate,
    output         lane_group_start,
    output         lane_group_end,

    output         group_valid,
    input          group_ready,
    output [127:0] group_scales,
    output [4:0]   group_exponent,
    output         group_special,
    output         group_first,
    output         group_last,
    output [7:0]   group_row_block,

    input          dense_idle,
    input          sweep_busy,
    input          drain_started,
    output         dense_done,

    output         weight_error,
    output         activation_error
);

    localparam [1:0] LAST_SLICE = (LANE_COLUMNS == 8) ? 2'd1 : 2'd3;
    // seven reads may be outstanding because a read takes seven cycles from its issue to
    // the lane issue that frees its queue slot, which keeps the sweep at a slice a cycle
    localparam [3:0] CREDITS = 4'd7;

    localparam [2:0] TILE_IDLE = 3'd0;
    localparam [2:0] TILE_LOAD = 3'd1;
    localparam [2:0] TILE_SETTLE = 3'd2;
    localparam [2:0] TILE_WAIT = 3'd3;
    localparam [2:0] TILE_RUN = 3'd4;
    localparam [2:0] TILE_REJECT = 3'd5;

    localparam [1:0] PORT_OPEN = 2'd0;
    localparam [1:0] PORT_CONFIG = 2'd1;
    localparam [1:0] PORT_LOADING = 2'd2;
    localparam [1:0] PORT_LOADED = 2'd3;

    localparam [1:0] STREAM_CLOSED = 2'd0;
    localparam [1:0] STREAM_ACTIVE = 2'd1;
    localparam [1:0] STREAM_LATE = 2'd2;
    localparam [1:0] STREAM_DISCARD = 2'd3;

    // skid buffers
    wire         wgt_head_valid;
    wire         wgt_head_pop;
    wire [513:0] wgt_head;
    wire         wgt_port_enable;

    yucay_skid_buffer #(
        .WIDTH(514)
    ) u_wgt_skid (
        .clock(clock),
        .reset_n(reset_n),
        .port_reset_n(port_reset_n),
        .test_enable(test_enable),
        .accept_enable(wgt_port_enable),
        .in_valid(wgt_tvalid),
        .in_ready(wgt_tready),
        .in_data({wgt_tlast, wgt_tuser, wgt_tdata}),
        .out_valid(wgt_head_valid),
        .out_ready(wgt_head_pop),
        .out_data(wgt_head)
    );

    wire         olr_head_valid;
    wire         olr_head_pop;
    wire [130:0] olr_head;
    wire         olr_port_enable;

    yucay_skid_buffer #(
        .WIDTH(131)
    ) u_olr_skid (
        .clock(clock),
        .reset_n(reset_n),
        .port_reset_n(port_reset_n),
        .test_enable(test_enable),
        .accept_enable(olr_port_enable),
        .in_valid(olr_tvalid),
        .in_ready(olr_tready),
        .in_data({olr_tlast, olr_tuser, olr_tdata}),
        .out_valid(olr_head_valid),
        .out_ready(olr_head_pop),
        .out_data(olr_head)
    );

    wire         act_head_valid;
    wire         act_head_pop;
    wire [257:0] act_head;
    wire         act_port_enable;

    yucay_skid_buffer #(
        .WIDTH(258)
    ) u_act_skid (
        .clock(clock),
        .reset_n(reset_n),
        .port_reset_n(port_reset_n),
        .test_enable(test_enable),
        .accept_enable(act_port_enable),
        .in_valid(act_tvalid),
        .in_ready(act_tready),
        .in_data({act_tlast, act_tuser, act_tdata}),
        .out_valid(act_head_valid),
        .out_ready(act_head_pop),
        .out_data(act_head)
    );

    wire         wgt_head_last = wgt_head[513];
    wire         wgt_head_scale = wgt_head[512];
    wire         olr_head_last = olr_head[130];
    wire         act_head_last = act_head[257];
    wire         act_head_config = act_head[256];

    // state
    reg  [2:0]   tile_state;
    reg  [1:0]   settle_count;
    reg          reject_open;
    reg  [1:0]   wgt_mode;
    reg  [1:0]   olr_mode;
    reg          wgt_ended;
    reg          olr_ended;
    reg          done;
    reg  [1:0]   act_port_mode;
    reg  [8:0]   act_port_count;
    reg          wgt_port_open;
    reg          olr_port_open;

    // configuration decode
    wire [15:0]  config_rows = act_head[15:0];
    wire [15:0]  config_columns = act_head[31:16];
    wire [15:0]  config_group = act_head[47:32];

    wire         rows_legal = (config_rows[3:0] == 4'd0) & (config_rows != 16'd0) & (config_rows[15:12] == 4'd0) & (~config_rows[11] | (config_rows[10:0] == 11'd0));
    wire         group_64 = config_group == 16'd64;
    wire         group_128 = config_group == 16'd128;
    wire         group_256 = config_group == 16'd256;
    wire         columns_aligned = (config_columns[5:0] == 6'd0) & (~config_columns[6] | ~(group_128 | group_256)) & (~config_columns[7] | ~group_256);
    wire         columns_legal = columns_aligned & (config_columns != 16'd0) & (config_columns[15:14] == 2'd0) & (~config_columns[13] | (config_columns[12:0] == 13'd0));
    wire         config_legal = rows_legal & columns_legal & (group_64 | group_128 | group_256);

    reg  [11:0]  rows;
    reg  [13:0]  columns;
    reg  [1:0]   group_code;
    reg  [8:0]   last_beat;
    reg  [7:0]   last_block;

    // beat position helpers
    function [6:0] group_of;
        input [6:0] beat;
        input [1:0] code;
        begin
            case (code)
                2'd0: group_of = beat;
                2'd1: group_of = {1'b0, beat[6:1]};
                default: group_of = {2'b00, beat[6:2]};
            endcase
        end
    endfunction

    function group_begins;
        input [3:0] beat;
        input [1:0] code;
        begin
            case (code)
                2'd0: group_begins = beat[1:0] == 2'd0;
                2'd1: group_begins = beat[2:0] == 3'd0;
                default: group_begins = beat == 4'd0;
            endcase
        end
    endfunction

    function group_ends;
        input [3:0] beat;
        input [1:0] code;
        begin
            case (code)
                2'd0: group_ends = beat[1:0] == 2'b11;
                2'd1: group_ends = beat[2:0] == 3'b111;
                default: group_ends = beat == 4'b1111;
            endcase
        end
    endfunction

    // activation stream
    reg  [8:0]   load_count;
    wire         act_accept = act_tvalid & act_tready;
    wire         load_last = act_head_last | (load_count == last_beat);

    wire         config_take = act_head_valid & act_head_config & ((tile_state == TILE_IDLE) | ((tile_state == TILE_REJECT) & reject_open & wgt_ended & olr_ended));
    wire         config_accept = config_take & config_legal;
    wire         act_discard = act_head_valid & ~act_head_config & ((tile_state == TILE_IDLE) | (tile_state == TILE_REJECT));
    wire         act_load = act_head_valid & (tile_state == TILE_LOAD);
    wire         drain_accept = drain_started & (tile_state == TILE_RUN) & done;

    assign act_head_pop = config_take | act_discard | act_load;

    // port side of the activation stream
    // act_tready drops for the cycles after a configuration beat until it is decoded, so
    // that the port can count the load and close exactly after its last beat.
    reg  [1:0]   act_port_mode_next;

    always @(*) begin
        act_port_mode_next = act_port_mode;
        case (act_port_mode)
            PORT_OPEN: begin
                if (act_accept & act_tuser) begin
                    act_port_mode_next = PORT_CONFIG;
                end
            end
            PORT_CONFIG: begin
                if (config_take) begin
                    act_port_mode_next = config_legal ? PORT_LOADING : PORT_OPEN;
                end
            end
            PORT_LOADING: begin
                if (act_accept & (act_tlast | (act_port_count == last_beat))) begin
                    act_port_mode_next = PORT_LOADED;
                end
            end
            default: begin
                if (drain_accept) begin
                    act_port_mode_next = PORT_OPEN;
                end
            end
        endcase
    end

    assign act_port_enable = ~reset_n | (act_port_mode_next == PORT_OPEN) | (act_port_mode_next == PORT_LOADING);

    always @(posedge clock) begin
        if (!reset_n) begin
            act_port_mode <= PORT_OPEN;
        end else begin
            act_port_mode <= act_port_mode_next;
        end
        if (config_take) begin
            act_port_count <= 9'd0;
        end else if (act_accept) begin
            act_port_count <= act_port_count + 9'd1;
        end
    end

    // configuration register
    always @(posedge clock) begin
        if (config_accept) begin
            rows <= config_rows[11:0];
            columns <= config_columns[13:0];
            group_code <= {group_256, group_128};
            last_beat <= config_columns[12:4] - 9'd1;
            last_block <= config_rows[10:3] - 8'd1;
        end
    end

    // stream opening
    wire         run_open = (tile_state == TILE_WAIT) & ~sweep_busy;
    wire         reject_open_now = (tile_state == TILE_REJECT) & ~reject_open & ~sweep_busy;
    wire         stream_open = run_open | reject_open_now;

    wire         wgt_accept = wgt_tvalid & wgt_tready;
    wire         olr_accept = olr_tvalid & olr_tready;
    wire         wgt_port_open_next = stream_open | (wgt_port_open & ~(wgt_accept & wgt_tlast));
    wire         olr_port_open_next = stream_open | (olr_port_open & ~(olr_accept & olr_tlast));

    assign wgt_port_enable = reset_n & wgt_port_open_next;
    assign olr_port_enable = reset_n & olr_port_open_next;

    always @(posedge clock) begin
        if (!reset_n) begin
            wgt_port_open <= 1'b0;
            olr_port_open <= 1'b0;
        end else begin
            wgt_port_open <= wgt_port_open_next;
            olr_port_open <= olr_port_open_next;
        end
    end

    // activation load
    reg          activation_error_pulse;

    always @(posedge clock) begin
        if (config_take) begin
            load_count <= 9'd0;
        end else if (act_load) begin
            load_count <= load_count + 9'd1;
        end
    end

    assign act_write_valid = act_load;
    assign act_write_half = load_count[0];
    assign act_write_address = load_count[8:1];
    assign act_write_data = act_head[255:0];

    // group exponent table
    reg  [19:0]  quad_exponent;
    reg          table_write;
    reg  [6:0]   table_group;
    reg          table_group_begins;
    reg  [4:0]   running_exponent;
    wire [639:0] exponent_table;

    function [4:0] effective_exponent;
        input [4:0] field;
        begin
            effective_exponent = (field == 5'd0) ? 5'd1 : field;
        end
    endfunction

    function [4:0] larger;
        input [4:0] first;
        input [4:0] second;
        begin
            larger = (first > second) ? first : second;
        end
    endfunction

    integer quad;

    always @(posedge clock) begin
        for (quad = 0; quad < 4; quad = quad + 1) begin
            quad_exponent[5*quad+:5] <= larger(larger(effective_exponent(act_head[64*quad+14 -: 5]), effective_exponent(act_head[64*quad+30 -: 5])), larger(effective_exponent(act_head[64*quad+46 -: 5]), effective_exponent(act_head[64*quad+62 -: 5])));
        end
        table_group <= group_of(load_count[8:2], group_code);
        table_group_begins <= group_begins(load_count[3:0], group_code);
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            table_write <= 1'b0;
        end else begin
            table_write <= act_load;
        end
    end

    wire [4:0]   beat_exponent = larger(larger(quad_exponent[4:0], quad_exponent[9:5]), larger(quad_exponent[14:10], quad_exponent[19:15]));
    wire [4:0]   running_exponent_next = table_group_begins ? beat_exponent : larger(running_exponent, beat_exponent);

    always @(posedge clock) begin
        if (table_write) begin
            running_exponent <= running_exponent_next;
        end
    end

    // an exponent of 31 only comes from an infinity or a NaN, so the table keeps no
    // separate flag for them
    genvar entry;

    generate
        for (entry = 0; entry < 128; entry = entry + 1) begin : g_entry
            wire       entry_clock;
            reg  [4:0] entry_exponent;

            yucay_clock_gate u_entry_gate (
                .clock(clock),
                .enable(table_write & (table_group == entry)),
                .test_enable(test_enable),
                .gated_clock(entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_exponent <= running_exponent_next;
            end

            assign exponent_table[5*entry+4:5*entry] = entry_exponent;
        end
    endgenerate

    // weight stream position
    reg  [8:0]   position_beat;
    reg  [7:0]   position_block;
    reg          expect_scale;

    reg          weight_valid;
    reg  [1:0]   slice;
    reg  [7:0]   weight_block;
    reg          weight_group_begins;
    reg          weight_group_ends;
    reg          weight_first_group;
    reg          weight_last_group;
    reg  [1:0]   weight_scale_slot;

    reg          stage_valid;
    reg          stage_first;
    reg          stage_last;
    reg          output_valid;

    wire         stall = stage_valid & stage_last & output_valid & ~group_ready;
    wire         issue = weight_valid & dense_activation_valid & ~stall;
    wire         issue_last_slice = issue & (slice == LAST_SLICE);
    wire         weight_free = ~weight_valid | issue_last_slice;

    wire         wgt_active = wgt_mode == STREAM_ACTIVE;
    wire         wgt_dropping = (wgt_mode == STREAM_LATE) | (wgt_mode == STREAM_DISCARD);
    wire         final_position = ~expect_scale & (position_beat == last_beat) & (position_block == last_block);
    wire         wgt_take = wgt_head_valid & wgt_active & (expect_scale | weight_free);
    wire         wgt_early = wgt_take & wgt_head_last & ~final_position;
    wire         wgt_late = wgt_take & ~wgt_head_last & final_position;
    wire         wgt_misplaced = wgt_take & (wgt_head_scale != expect_scale);
    wire         wgt_drop = wgt_head_valid & wgt_dropping;
    wire         scale_load = wgt_take & expect_scale;

    assign weight_load = wgt_take & ~expect_scale & ~wgt_early;
    assign wgt_head_pop = wgt_take | wgt_drop;

    wire [6:0]   position_group = group_of(position_beat[8:2], group_code);
    wire [6:0]   final_group = group_of(last_beat[8:2], group_code);

    always @(posedge clock) begin
        if (stream_open) begin
            position_beat <= 9'd0;
            position_block <= 8'd0;
            expect_scale <= 1'b1;
        end else if (wgt_take) begin
            if (expect_scale) begin
                expect_scale <= 1'b0;
            end else if (position_beat == last_beat) begin
                position_beat <= 9'd0;
                position_block <= position_block + 8'd1;
                expect_scale <= 1'b1;
            end else begin
                position_beat <= position_beat + 9'd1;
                expect_scale <= group_ends(position_beat[3:0], group_code) & (position_group[1:0] == 2'b11);
            end
        end
    end

    always @(posedge clock) begin
        if (weight_load) begin
            weight_block <= position_block;
            weight_group_begins <= group_begins(position_beat[3:0], group_code);
            weight_group_ends <= group_ends(position_beat[3:0], group_code);
            weight_first_group <= position_group == 7'd0;
            weight_last_group <= position_group == final_group;
            weight_scale_slot <= position_group[1:0];
        end
    end

    // slice issue
    always @(posedge clock) begin
        if (!reset_n) begin
            weight_valid <= 1'b0;
            slice <= 2'd0;
            stage_valid <= 1'b0;
        end else begin
            if (config_take | wgt_early) begin
                weight_valid <= 1'b0;
            end else if (weight_load) begin
                weight_valid <= 1'b1;
            end else if (issue_last_slice) begin
                weight_valid <= 1'b0;
            end
            if (weight_load) begin
                slice <= 2'd0;
            end else if (issue) begin
                slice <= slice + 2'd1;
            end
            if (issue) begin
                stage_valid <= 1'b1;
            end else if (!stall) begin
                stage_valid <= 1'b0;
            end
        end
    end

    always @(posedge clock) begin
        if (issue) begin
            stage_first <= weight_group_begins & (slice == 2'd0);
            stage_last <= weight_group_ends & (slice == LAST_SLICE);
        end
    end

    assign weight_beat = wgt_head[511:0];
    assign weight_slice = slice[(LANE_COLUMNS == 8 ? 0 : 1):0];
    assign slice_issue = issue;
    assign dense_activation_pop = issue;
    assign lane_accumulate = stage_valid & ~stall;
    assign lane_group_start = stage_first;
    assign lane_group_end = stage_valid & stage_last & ~stall;

    // scale register
    wire         scale_clock;
    reg  [511:0] scale_register;

    yucay_clock_gate u_scale_gate (
        .clock(clock),
        .enable(scale_load),
        .test_enable(test_enable),
        .gated_clock(scale_clock)
    );

    always @(posedge scale_clock) begin
        scale_register <= wgt_head[511:0];
    end

    // group metadata
    wire         group_begin_issue = issue & weight_group_begins & (slice == 2'd0);
    wire         current_clock;
    reg  [127:0] current_scales;
    reg  [4:0]   current_exponent;
    reg          current_special;
    reg          current_first;
    reg          current_last;
    reg  [7:0]   current_block;
    wire [127:0] slot_scales;

    genvar row;

    generate
        for (row = 0; row < 8; row = row + 1) begin : g_slot
            assign slot_scales[16*row+15:16*row] = scale_register[64*row+16*weight_scale_slot+:16];
        end
    endgenerate

    yucay_clock_gate u_current_gate (
        .clock(clock),
        .enable(group_begin_issue),
        .test_enable(test_enable),
        .gated_clock(current_clock)
    );

    always @(posedge current_clock) begin
        current_scales <= slot_scales;
        current_exponent <= dense_activation_exponent;
        current_special <= dense_activation_exponent == 5'd31;
        current_first <= weight_first_group;
        current_last <= weight_last_group;
        current_block <= weight_block;
    end

    wire         output_clock;
    reg  [127:0] output_scales;
    reg  [4:0]   output_exponent;
    reg          output_special;
    reg          output_first;
    reg          output_last;
    reg  [7:0]   output_block;

    yucay_clock_gate u_output_gate (
        .clock(clock),
        .enable(lane_group_end),
        .test_enable(test_enable),
        .gated_clock(output_clock)
    );

    always @(posedge output_clock) begin
        output_scales <= current_scales;
        output_exponent <= current_exponent;
        output_special <= current_special;
        output_first <= current_first;
        output_last <= current_last;
        output_block <= current_block;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            output_valid <= 1'b0;
        end else if (lane_group_end) begin
            output_valid <= 1'b1;
        end else if (group_ready) begin
            output_valid <= 1'b0;
        end
    end

    assign group_valid = output_valid;
    assign group_scales = output_scales;
    assign group_exponent = output_exponent;
    assign group_special = output_special;
    assign group_first = output_first;
    assign group_last = output_last;
    assign group_row_block = output_block;

    // dense read sequencer
    reg          read_active;
    reg  [8:0]   read_beat;
    reg  [7:0]   read_block;
    reg  [1:0]   read_slice;
    reg  [3:0]   outstanding;
    reg          read_valid;
    reg  [7:0]   read_address;
    reg  [2:0]   read_bank;
    reg  [4:0]   read_exponent;
    reg          flush;

    wire         read_issue = read_active & (outstanding < CREDITS);
    wire         read_final = (read_slice == LAST_SLICE) & (read_beat == last_beat) & (read_block == last_block);
    wire [8:0]   read_beat_next = (read_beat == last_beat) ? 9'd0 : read_beat + 9'd1;
    reg  [6:0]   read_group;

    always @(posedge clock) begin
        if (!reset_n) begin
            read_active <= 1'b0;
            outstanding <= 4'd0;
            read_valid <= 1'b0;
            flush <= 1'b0;
        end else begin
            if ((tile_state == TILE_SETTLE) & (settle_count == 2'd0)) begin
                read_active <= 1'b1;
            end else if ((read_issue & read_final) | wgt_early) begin
                read_active <= 1'b0;
            end
            if (config_take) begin
                outstanding <= 4'd0;
            end else begin
                outstanding <= outstanding + {3'd0, read_issue} - {3'd0, issue};
            end
            read_valid <= read_issue;
            flush <= config_take;
        end
    end

    always @(posedge clock) begin
        if (config_take) begin
            read_beat <= 9'd0;
            read_block <= 8'd0;
            read_slice <= 2'd0;
            read_group <= 7'd0;
        end else if (read_issue) begin
            if (read_slice != LAST_SLICE) begin
                read_slice <= read_slice + 2'd1;
            end else begin
                read_slice <= 2'd0;
                read_beat <= read_beat_next;
                read_group <= group_of(read_beat_next[8:2], group_code);
                if (read_beat == last_beat) begin
                    read_block <= read_block + 8'd1;
                end
            end
        end
    end

    always @(posedge clock) begin
        if (read_issue) begin
            read_address <= read_beat[8:1];
            read_exponent <= exponent_table[5*read_group+:5];
            if (LANE_COLUMNS == 8) begin
                read_bank <= {read_beat[0], read_slice[0], 1'b0};
            end else begin
                read_bank <= {read_beat[0], read_slice[1:0]};
            end
        end
    end

    assign dense_read_valid = read_valid;
    assign dense_read_address = read_address;
    assign dense_read_bank = read_bank;
    assign dense_read_exponent = read_exponent;
    assign dense_flush = flush;

    // outlier records
    wire         olr_active = olr_mode == STREAM_ACTIVE;
    wire         olr_take = olr_head_valid & olr_active & record_ready;
    wire         olr_drop = olr_head_valid & (olr_mode == STREAM_DISCARD);

    assign olr_head_pop = olr_take | olr_drop;
    assign record_valid = olr_head_valid & olr_active;
    assign record_data = olr_head[127:0];
    assign record_user = olr_head[129:128];
    assign record_last = olr_head_last;

    // tile sequence
    wire         lanes_empty = ~weight_valid & ~stage_valid & ~output_valid;

    always @(posedge clock) begin
        if (!reset_n) begin
            tile_state <= TILE_IDLE;
            settle_count <= 2'd0;
            reject_open <= 1'b0;
            wgt_mode <= STREAM_CLOSED;
            olr_mode <= STREAM_CLOSED;
            wgt_ended <= 1'b0;
            olr_ended <= 1'b0;
            done <= 1'b0;
        end else begin
            case (tile_state)
                TILE_IDLE, TILE_REJECT: begin
                    if (config_take) begin
                        tile_state <= config_legal ? TILE_LOAD : TILE_REJECT;
                        reject_open <= 1'b0;
                    end
                end
                TILE_LOAD: begin
                    if (act_load & load_last) begin
                        tile_state <= TILE_SETTLE;
                        settle_count <= 2'd1;
                    end
                end
                TILE_SETTLE: begin
                    if (settle_count == 2'd0) begin
                        tile_state <= TILE_WAIT;
                    end else begin
                        settle_count <= settle_count - 2'd1;
                    end
                end
                TILE_WAIT: begin
                    if (run_open) begin
                        tile_state <= TILE_RUN;
                    end
                end
                default: begin
                    if (drain_accept) begin
                        tile_state <= TILE_IDLE;
                    end
                end
            endcase

            if (reject_open_now) begin
                reject_open <= 1'b1;
            end

            if (stream_open) begin
                wgt_mode <= run_open ? STREAM_ACTIVE : STREAM_DISCARD;
                wgt_ended <= 1'b0;
            end else if ((wgt_take & wgt_head_last) | (wgt_drop & wgt_head_last)) begin
                wgt_mode <= STREAM_CLOSED;
                wgt_ended <= 1'b1;
            end else if (wgt_late) begin
                wgt_mode <= STREAM_LATE;
            end

            if (stream_open) begin
                olr_mode <= run_open ? STREAM_ACTIVE : STREAM_DISCARD;
                olr_ended <= 1'b0;
            end else if ((olr_take | olr_drop) & olr_head_last) begin
                olr_mode <= STREAM_CLOSED;
                olr_ended <= 1'b1;
            end

            if (stream_open) begin
                done <= 1'b0;
            end else if ((tile_state == TILE_RUN) & wgt_ended & lanes_empty & dense_idle & ~dense_read_busy) begin
                done <= 1'b1;
            end
        end
    end

    assign dense_done = done;

    // errors
    reg          weight_error_pulse;

    always @(posedge clock) begin
        if (!reset_n) begin
            weight_error_pulse <= 1'b0;
            activation_error_pulse <= 1'b0;
        end else begin
            weight_error_pulse <= wgt_early | wgt_late | wgt_misplaced;
            activation_error_pulse <= (config_take & ~config_legal) | (act_discard & (tile_state == TILE_IDLE)) | (act_load & (act_head_config | (act_head_last ^ (load_count == last_beat))));
        end
    end

    assign weight_error = weight_error_pulse;
    assign activation_error = activation_error_pulse;

    assign tile_rows = rows;
    assign tile_columns = columns;

endmodule
