module yucay_gemv #(
    parameter LANE_COLUMNS = 4
) (
    input          core_clk,
    input          core_rst_n,

    input          scan_en,
    // the scan chains are stitched in the flow, which connects scan_in and scan_out
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0]   scan_out,

    input  [511:0] wgt_tdata,
    input  [0:0]   wgt_tuser,
    input          wgt_tlast,
    input          wgt_tvalid,
    output         wgt_tready,

    input  [127:0] olr_tdata,
    input  [1:0]   olr_tuser,
    input          olr_tlast,
    input          olr_tvalid,
    output         olr_tready,

    input  [255:0] act_tdata,
    input  [0:0]   act_tuser,
    input          act_tlast,
    input          act_tvalid,
    output         act_tready,

    output [255:0] res_tdata,
    output [3:0]   res_tuser,
    output         res_tlast,
    output         res_tvalid,
    input          res_tready
);

    reg reset_n;

    always @(posedge core_clk) begin
        reset_n <= core_rst_n;
    end

    assign scan_out = 8'b0;

    // ingress and configuration
    wire [11:0]  tile_rows;
    wire [13:0]  tile_columns;
    wire         record_valid;
    wire         record_ready;
    wire [127:0] record_data;
    wire [1:0]   record_user;
    wire         record_last;
    wire         act_write_valid;
    wire         act_write_half;
    wire [7:0]   act_write_address;
    wire [255:0] act_write_data;
    wire         dense_read_valid;
    wire [7:0]   dense_read_address;
    wire [2:0]   dense_read_bank;
    wire [4:0]   dense_read_exponent;
    wire         dense_read_busy;
    wire         dense_flush;
    wire         dense_activation_valid;
    wire [12*LANE_COLUMNS-1:0] dense_activations;
    wire [12*LANE_COLUMNS-1:0] dense_negated_activations;
    wire [4:0]   dense_activation_exponent;
    wire         dense_activation_pop;
    wire [511:0] weight_beat;
    wire         weight_load;
    wire [(LANE_COLUMNS == 8 ? 0 : 1):0] weight_slice;
    wire         slice_issue;
    wire         lane_accumulate;
    wire         lane_group_start;
    wire         lane_group_end;
    wire         group_valid;
    wire         group_ready;
    wire [183:0] group_sums;
    wire [127:0] group_scales;
    wire [4:0]   group_exponent;
    wire         group_special;
    wire         group_first;
    wire         group_last;
    wire [7:0]   group_row_block;
    wire         dense_idle;
    wire         dense_done;
    wire         sweep_busy;
    wire         drain_started;
    wire         weight_error;
    wire         activation_error;

    yucay_ingress #(
        .LANE_COLUMNS(LANE_COLUMNS)
    ) u_ingress (
        .clock(core_clk),
        .reset_n(reset_n),
        .port_reset_n(core_rst_n),
        .test_enable(scan_en),
        .wgt_tdata(wgt_tdata),
        .wgt_tuser(wgt_tuser[0]),
        .wgt_tlast(wgt_tlast),
        .wgt_tvalid(wgt_tvalid),
        .wgt_tready(wgt_tready),
        .olr_tdata(olr_tdata),
        .olr_tuser(olr_tuser),
        .olr_tlast(olr_tlast),
        .olr_tvalid(olr_tvalid),
        .olr_tready(olr_tready),
        .act_tdata(act_tdata),
        .act_tuser(act_tuser[0]),
        .act_tlast(act_tlast),
        .act_tvalid(act_tvalid),
        .act_tready(act_tready),
        .tile_rows(tile_rows),
        .tile_columns(tile_columns),
        .record_valid(record_valid),
        .record_ready(record_ready),
        .record_data(record_data),
        .record_user(record_user),
        .record_last(record_last),
        .act_write_valid(act_write_valid),
        .act_write_half(act_write_half),
        .act_write_address(act_write_address),
        .act_write_data(act_write_data),
        .dense_read_valid(dense_read_valid),
        .dense_read_address(dense_read_address),
        .dense_read_bank(dense_read_bank),
        .dense_read_exponent(dense_read_exponent),
        .dense_read_busy(dense_read_busy),
        .dense_flush(dense_flush),
        .dense_activation_valid(dense_activation_valid),
        .dense_activation_exponent(dense_activation_exponent),
        .dense_activation_pop(dense_activation_pop),
        .weight_beat(weight_beat),
        .weight_load(weight_load),
        .weight_slice(weight_slice),
        .slice_issue(slice_issue),
        .lane_accumulate(lane_accumulate),
        .lane_group_start(lane_group_start),
        .lane_group_end(lane_group_end),
        .group_valid(group_valid),
        .group_ready(group_ready),
        .group_scales(group_scales),
        .group_exponent(group_exponent),
        .group_special(group_special),
        .group_first(group_first),
        .group_last(group_last),
        .group_row_block(group_row_block),
        .dense_idle(dense_idle),
        .sweep_busy(sweep_busy),
        .drain_started(drain_started),
        .dense_done(dense_done),
        .weight_error(weight_error),
        .activation_error(activation_error)
    );

    // activation buffer
    wire [1:0]   gather_valid;
    wire [25:0]  gather_column;
    wire [1:0]   gather_ready;
    wire [1:0]   gather_response_valid;
    wire [127:0] gather_response_word;

    yucay_act_buffer #(
        .LANE_COLUMNS(LANE_COLUMNS)
    ) u_act_buffer (
        .clock(core_clk),
        .reset_n(reset_n),
        .test_enable(scan_en),
        .act_write_valid(act_write_valid),
        .act_write_half(act_write_half),
        .act_write_address(act_write_address),
        .act_write_data(act_write_data),
        .dense_read_valid(dense_read_valid),
        .dense_read_address(dense_read_address),
        .dense_read_bank(dense_read_bank),
        .dense_read_exponent(dense_read_exponent),
        .dense_read_busy(dense_read_busy),
        .dense_flush(dense_flush),
        .dense_activation_valid(dense_activation_valid),
        .dense_activations(dense_activations),
        .dense_negated_activations(dense_negated_activations),
        .dense_activation_exponent(dense_activation_exponent),
        .dense_activation_pop(dense_activation_pop),
        .gather_valid(gather_valid),
        .gather_column(gather_column),
        .gather_ready(gather_ready),
        .gather_response_valid(gather_response_valid),
        .gather_response_word(gather_response_word)
    );

    // dense lanes
    genvar lane;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            yucay_dense_lane #(
                .LANE_COLUMNS(LANE_COLUMNS)
            ) u_lane (
                .clock(core_clk),
                .test_enable(scan_en),
                .weight_load(weight_load),
                .weight_data(weight_beat[64*lane+63:64*lane]),
                .weight_slice(weight_slice),
                .slice_issue(slice_issue),
                .activations(dense_activations),
                .negated_activations(dense_negated_activations),
                .accumulate(lane_accumulate),
                .group_start(lane_group_start),
                .group_end(lane_group_end),
                .group_sum(group_sums[23*lane+22:23*lane])
            );
        end
    endgenerate

    // dense scale
    wire         dense_writeback_valid;
    wire         dense_writeback_ready;
    wire [7:0]   dense_writeback_address;
    wire [255:0] dense_writeback_data;

    yucay_dense_scale u_dense_scale (
        .clock(core_clk),
        .reset_n(reset_n),
        .test_enable(scan_en),
        .group_valid(group_valid),
        .group_ready(group_ready),
        .group_sums(group_sums),
        .group_scales(group_scales),
        .group_exponent(group_exponent),
        .group_special(group_special),
        .group_first(group_first),
        .group_last(group_last),
        .group_row_block(group_row_block),
        .dense_writeback_valid(dense_writeback_valid),
        .dense_writeback_ready(dense_writeback_ready),
        .dense_writeback_address(dense_writeback_address),
        .dense_writeback_data(dense_writeback_data),
        .dense_idle(dense_idle)
    );

    // outlier unit
    wire         record_error;
    wire [7:0]   queue_head_valid;
    wire [7:0]   queue_backlog;
    wire [63:0]  queue_head_address;
    wire [15:0]  lane_grant;
    wire [63:0]  lane_operand;
    wire [63:0]  lane_sum;
    wire         records_done;

    yucay_outlier u_outlier (
        .clock(core_clk),
        .reset_n(reset_n),
        .test_enable(scan_en),
        .record_valid(record_valid),
        .record_ready(record_ready),
        .record_data(record_data),
        .record_user(record_user),
        .record_last(record_last),
        .record_error(record_error),
        .tile_columns(tile_columns),
        .gather_valid(gather_valid),
        .gather_column(gather_column),
        .gather_ready(gather_ready),
        .gather_response_valid(gather_response_valid),
        .gather_response_word(gather_response_word),
        .queue_head_valid(queue_head_valid),
        .queue_head_address(queue_head_address),
        .queue_backlog(queue_backlog),
        .lane_grant(lane_grant),
        .lane_operand(lane_operand),
        .lane_sum(lane_sum),
        .drain_started(drain_started),
        .records_done(records_done)
    );

    // accumulator banks
    wire         drain_word_valid;
    wire [511:0] drain_word_data;
    wire         drain_word_last;
    wire         drain_ready;

    yucay_acc_banks u_acc_banks (
        .clock(core_clk),
        .reset_n(reset_n),
        .queue_head_valid(queue_head_valid),
        .queue_head_address(queue_head_address),
        .queue_backlog(queue_backlog),
        .lane_grant(lane_grant),
        .lane_operand(lane_operand),
        .lane_sum(lane_sum),
        .records_done(records_done),
        .dense_writeback_valid(dense_writeback_valid),
        .dense_writeback_ready(dense_writeback_ready),
        .dense_writeback_address(dense_writeback_address),
        .dense_writeback_data(dense_writeback_data),
        .dense_done(dense_done),
        .tile_rows(tile_rows),
        .sweep_busy(sweep_busy),
        .drain_started(drain_started),
        .drain_word_valid(drain_word_valid),
        .drain_word_data(drain_word_data),
        .drain_word_last(drain_word_last),
        .drain_ready(drain_ready)
    );

    // drain and result port
    yucay_drain u_drain (
        .clock(core_clk),
        .reset_n(reset_n),
        .port_reset_n(core_rst_n),
        .test_enable(scan_en),
        .drain_word_valid(drain_word_valid),
        .drain_word_data(drain_word_data),
        .drain_word_last(drain_word_last),
        .drain_ready(drain_ready),
        .weight_error(weight_error),
        .record_error(record_error),
        .activation_error(activation_error),
        .res_tdata(res_tdata),
        .res_tvalid(res_tvalid),
        .res_tready(res_tready),
        .res_tlast(res_tlast),
        .res_tuser(res_tuser)
    );

endmodule
