module yucay_acc_banks (
    input          clock,
    input          reset_n,

    input  [7:0]   queue_head_valid,
    input  [7:0]   queue_backlog,
    input  [63:0]  queue_head_address,
    output [15:0]  lane_grant,
    output [63:0]  lane_operand,
    input  [63:0]  lane_sum,
    input          records_done,

    input          dense_writeback_valid,
    output reg     dense_writeback_ready,
    input  [7:0]   dense_writeback_address,
    input  [255:0] dense_writeback_data,
    input          dense_done,

    // R is a multiple of 16, so its low bits carry nothing
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0]  tile_rows,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg     sweep_busy,
    output reg     drain_started,

    output         drain_word_valid,
    output [511:0] drain_word_data,
    output         drain_word_last,
    input          drain_ready
);

    localparam KIND_LANE_0 = 2'd0;
    localparam KIND_LANE_1 = 2'd1;
    localparam KIND_DENSE = 2'd2;

    genvar bank;

    // sweep state
    reg        clear_active;
    reg        drain_active;
    reg        drain_phase;
    reg  [7:0] sweep_address;
    reg  [8:0] drain_blocks;
    wire [7:0] bank_busy;
    wire [7:0] dense_held;

    wire       banks_idle = ~(|bank_busy) & ~(|dense_held);
    wire       drain_start = ~clear_active & ~drain_active & ~sweep_busy & dense_done & records_done & banks_idle;
    wire       drain_run = drain_active | drain_start;
    wire [8:0] blocks_now = drain_active ? drain_blocks : tile_rows[11:3];
    wire       read_region = {1'b0, sweep_address} < blocks_now;

    wire       pair_wait = ~drain_phase & ~sweep_address[0] & ~drain_ready;
    wire       drain_read = drain_run & read_region & ~drain_phase & ~pair_wait;
    wire       drain_write = drain_run & (~read_region | drain_phase);
    wire       sweep_write = clear_active | drain_write;
    wire       sweep_op = sweep_write | drain_read;
    wire       sweep_end = sweep_write & (sweep_address == 8'd255);
    wire       drain_last_read = drain_read & ({1'b0, sweep_address} == blocks_now - 9'd1);

    // sweep_address names the next operation and resets to 1, because the pins leave
    // reset already holding the clear of address 0
    always @(posedge clock) begin
        if (!reset_n) begin
            clear_active <= 1'b1;
            drain_active <= 1'b0;
            drain_phase <= 1'b0;
            sweep_address <= 8'd1;
            sweep_busy <= 1'b1;
            drain_started <= 1'b0;
        end else begin
            if (sweep_end) begin
                clear_active <= 1'b0;
            end
            drain_active <= drain_run & ~(drain_write & sweep_end);
            if (drain_read) begin
                drain_phase <= 1'b1;
            end else if (drain_write) begin
                drain_phase <= 1'b0;
            end
            if (sweep_write) begin
                sweep_address <= sweep_address + 8'd1;
            end
            sweep_busy <= sweep_op | (drain_run & ~(drain_write & sweep_end));
            drain_started <= drain_start;
        end
    end

    always @(posedge clock) begin
        if (drain_start) begin
            drain_blocks <= tile_rows[11:3];
        end
    end

    // drain read pipeline
    reg [1:0] drain_read_stage;
    reg [1:0] drain_last_stage;
    reg       drain_word_valid_stage;
    reg       drain_word_last_stage;

    always @(posedge clock) begin
        if (!reset_n) begin
            drain_read_stage <= 2'b00;
            drain_last_stage <= 2'b00;
            drain_word_valid_stage <= 1'b0;
            drain_word_last_stage <= 1'b0;
        end else begin
            drain_read_stage <= {drain_read_stage[0], drain_read};
            drain_last_stage <= {drain_last_stage[0], drain_last_read};
            drain_word_valid_stage <= drain_read_stage[1];
            drain_word_last_stage <= drain_last_stage[1];
        end
    end

    assign drain_word_valid = drain_word_valid_stage;
    assign drain_word_last = drain_word_last_stage;

    // dense write-back holding
    reg  [7:0] dense_address;
    wire       dense_take = dense_writeback_valid & dense_writeback_ready;
    wire [7:0] dense_held_next;

    always @(posedge clock) begin
        if (dense_take) begin
            dense_address <= dense_writeback_address;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            dense_writeback_ready <= 1'b0;
        end else begin
            dense_writeback_ready <= ~(|dense_held_next);
        end
    end

    // outlier grant, two banks a cycle
    wire [7:0]  head_eligible;
    wire [7:0]  backlog_eligible = head_eligible & queue_backlog;

    // banks with a backlog go first, then the lowest bank. a full queue stalls both record
    // pipes, so serving it early keeps the other queues supplied and bounds the wait of a
    // high bank behind a low one
    wire [7:0]  first_class = (|backlog_eligible) ? backlog_eligible : head_eligible;
    wire [7:0]  first_grant = first_class & (~first_class + 8'd1);
    wire [7:0]  rest_backlog = backlog_eligible & ~first_grant;
    wire [7:0]  rest_eligible = head_eligible & ~first_grant;
    wire [7:0]  second_class = (|rest_backlog) ? rest_backlog : rest_eligible;
    wire [7:0]  second_grant = second_class & (~second_class + 8'd1);

    assign lane_grant = {second_grant, first_grant};

    // lane operands
    wire [255:0] read_low;
    wire [7:0]   lane_0_stage_2;
    wire [7:0]   lane_1_stage_2;
    reg  [31:0]  lane_operand_0;
    reg  [31:0]  lane_operand_1;
    integer      index;

    always @(*) begin
        lane_operand_0 = 32'd0;
        lane_operand_1 = 32'd0;
        for (index = 0; index < 8; index = index + 1) begin
            lane_operand_0 = lane_operand_0 | ({32{lane_0_stage_2[index]}} & read_low[32*index +: 32]);
            lane_operand_1 = lane_operand_1 | ({32{lane_1_stage_2[index]}} & read_low[32*index +: 32]);
        end
    end

    assign lane_operand = {lane_operand_1, lane_operand_0};

    // banks
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            reg         pin_enable;
            reg         pin_write;
            reg  [7:0]  pin_address;
            reg  [63:0] pin_data;
            wire [63:0] macro_data;

            yucay_sram_256x64 u_sram (
                .clock(clock),
                .chip_enable(pin_enable),
                .write_enable(pin_write),
                .address(pin_address),
                .write_data(pin_data),
                .read_data(macro_data)
            );

            // stage s holds the update whose read was on the pins s cycles ago, and stage 3
            // loads its write, so the port is reserved in the next cycle
            reg  [3:0]  stage_valid;
            reg  [7:0]  stage_address_0;
            reg  [7:0]  stage_address_1;
            reg  [7:0]  stage_address_2;
            reg  [7:0]  stage_address_3;
            reg  [1:0]  stage_kind_0;
            reg  [1:0]  stage_kind_1;
            reg  [1:0]  stage_kind_2;
            reg  [63:0] read_data;
            reg  [31:0] keep_data;
            reg         dense_pending;
            reg         dense_holding;
            reg  [31:0] dense_value;

            // row check
            wire [7:0]  head_address = queue_head_address[8*bank+7:8*bank];
            wire        head_match = (stage_valid[0] & (stage_address_0 == head_address)) |
                                     (stage_valid[1] & (stage_address_1 == head_address)) |
                                     (stage_valid[2] & (stage_address_2 == head_address));
            wire        dense_match = (stage_valid[0] & (stage_address_0 == dense_address)) |
                                      (stage_valid[1] & (stage_address_1 == dense_address)) |
                                      (stage_valid[2] & (stage_address_2 == dense_address));
            wire        write_next = stage_valid[3];
            wire        port_open = ~write_next & ~clear_active & ~drain_active;

            // grant
            wire        dense_go = dense_pending & port_open & ~dense_match;
            wire        grant_0 = lane_grant[bank];
            wire        grant_1 = lane_grant[8+bank];
            wire        issue = dense_go | grant_0 | grant_1;
            wire [1:0]  issue_kind = dense_go ? KIND_DENSE : (grant_1 ? KIND_LANE_1 : KIND_LANE_0);
            wire [7:0]  issue_address = dense_go ? dense_address : head_address;

            assign head_eligible[bank] = queue_head_valid[bank] & ~dense_pending & port_open & ~head_match;

            // write data
            reg         write_lane_0;
            reg         write_lane_1;
            reg         write_dense;

            // the sum arrives late from the adder, so the selects are decoded a cycle early
            // and the write data is a single and-or
            always @(posedge clock) begin
                if (!reset_n) begin
                    write_lane_0 <= 1'b0;
                    write_lane_1 <= 1'b0;
                    write_dense <= 1'b0;
                end else begin
                    write_lane_0 <= stage_valid[2] & (stage_kind_2 == KIND_LANE_0);
                    write_lane_1 <= stage_valid[2] & (stage_kind_2 == KIND_LANE_1);
                    write_dense <= stage_valid[2] & (stage_kind_2 == KIND_DENSE);
                end
            end

            wire        keep_high = reset_n & (write_lane_0 | write_lane_1);
            wire        keep_low = reset_n & write_dense;
            wire [63:0] write_data = {({32{keep_high}} & keep_data) | ({32{keep_low}} & dense_value),
                                      ({32{reset_n & write_lane_0}} & lane_sum[31:0]) |
                                      ({32{reset_n & write_lane_1}} & lane_sum[63:32]) |
                                      ({32{keep_low}} & keep_data)};

            // the pins leave reset holding the clear of address 0, the first write of the
            // clear sweep. write data is zero whenever no update is written, which also
            // serves both sweeps
            always @(posedge clock) begin
                if (!reset_n) begin
                    pin_enable <= 1'b1;
                    pin_write <= 1'b1;
                    pin_address <= 8'd0;
                end else if (sweep_op) begin
                    pin_enable <= 1'b1;
                    pin_write <= sweep_write;
                    pin_address <= sweep_address;
                end else if (write_next) begin
                    pin_enable <= 1'b1;
                    pin_write <= 1'b1;
                    pin_address <= stage_address_3;
                end else begin
                    pin_enable <= issue;
                    pin_write <= 1'b0;
                    if (issue) begin
                        pin_address <= issue_address;
                    end
                end
            end

            always @(posedge clock) begin
                pin_data <= write_data;
            end

            // update pipeline
            always @(posedge clock) begin
                if (!reset_n) begin
                    stage_valid <= 4'd0;
                end else begin
                    stage_valid <= {stage_valid[2:0], issue};
                end
            end

            always @(posedge clock) begin
                stage_address_0 <= issue_address;
                stage_address_1 <= stage_address_0;
                stage_address_2 <= stage_address_1;
                stage_address_3 <= stage_address_2;
                stage_kind_0 <= issue_kind;
                stage_kind_1 <= stage_kind_0;
                stage_kind_2 <= stage_kind_1;
            end

            // read and kept half
            always @(posedge clock) begin
                read_data <= macro_data;
                keep_data <= (stage_kind_2 == KIND_DENSE) ? read_data[31:0] : read_data[63:32];
            end

            assign read_low[32*bank+31:32*bank] = read_data[31:0];
            assign lane_0_stage_2[bank] = stage_valid[2] & (stage_kind_2 == KIND_LANE_0);
            assign lane_1_stage_2[bank] = stage_valid[2] & (stage_kind_2 == KIND_LANE_1);
            assign drain_word_data[64*bank+63:64*bank] = read_data;

            // dense holding register
            always @(posedge clock) begin
                if (!reset_n) begin
                    dense_pending <= 1'b0;
                    dense_holding <= 1'b0;
                end else if (dense_take) begin
                    dense_pending <= 1'b1;
                    dense_holding <= 1'b1;
                end else begin
                    if (dense_go) begin
                        dense_pending <= 1'b0;
                    end
                    if (write_dense) begin
                        dense_holding <= 1'b0;
                    end
                end
            end

            always @(posedge clock) begin
                if (dense_take) begin
                    dense_value <= dense_writeback_data[32*bank+31:32*bank];
                end
            end

            assign dense_held[bank] = dense_holding;
            assign dense_held_next[bank] = dense_take | (dense_holding & ~write_dense);
            assign bank_busy[bank] = |stage_valid;
        end
    endgenerate

endmodule
