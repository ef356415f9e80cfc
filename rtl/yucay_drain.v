module yucay_drain (
    input              clock,
    input              reset_n,
    input              port_reset_n,
    input              test_enable,

    input              drain_word_valid,
    input      [511:0] drain_word_data,
    input              drain_word_last,
    output reg         drain_ready,

    input              weight_error,
    input              record_error,
    input              activation_error,

    output reg [255:0] res_tdata,
    output reg         res_tvalid,
    input              res_tready,
    output reg         res_tlast,
    output reg [3:0]   res_tuser
);

    // the accumulator banks return the first word of a pair three cycles after a
    // cycle with drain_ready high, and the second word two cycles later
    localparam [1:0] READ_LATENCY = 2'd3;

    // beats that can wait past the arithmetic, in the bus stages and the output buffer
    localparam [2:0] BEAT_SLOTS = 3'd4;

    reg          word_odd;
    reg          high_pending;
    reg          high_odd;
    reg          high_last;
    reg          tag_valid_1;
    reg  [1:0]   tag_quarter_1;
    reg          tag_last_1;
    reg          tag_valid_2;
    reg  [1:0]   tag_quarter_2;
    reg          tag_last_2;
    reg          assembly_full;
    reg          assembly_last;
    reg          bus_valid_1;
    reg          bus_last_1;
    reg          bus_valid_2;
    reg          bus_last_2;
    reg          skid_valid;
    reg          skid_last;
    reg  [2:0]   outstanding;
    reg  [1:0]   ready_hold;
    reg          transfer_seen;
    reg  [2:0]   error_sticky;

    // drain clock
    wire drain_clock;
    wire drain_busy = drain_word_valid | high_pending | tag_valid_1 | tag_valid_2 | ~reset_n;

    yucay_clock_gate u_drain_gate (
        .clock(clock),
        .enable(drain_busy),
        .test_enable(test_enable),
        .gated_clock(drain_clock)
    );

    // word intake
    // a word is added in two halves on four adders, the low half straight from the
    // bank registers and the high half a cycle later, so words must arrive at least
    // two cycles apart
    wire         high_clock;
    reg  [255:0] word_high;

    yucay_clock_gate u_high_gate (
        .clock(clock),
        .enable(drain_word_valid),
        .test_enable(test_enable),
        .gated_clock(high_clock)
    );

    always @(posedge high_clock) begin
        word_high <= drain_word_data[511:256];
    end

    wire [255:0] half_word = high_pending ? word_high : drain_word_data[255:0];
    wire [1:0]   half_quarter = high_pending ? {high_odd, 1'b1} : {word_odd, 1'b0};
    wire         half_last = high_pending ? high_last : drain_word_last;

    always @(posedge drain_clock) begin
        if (!reset_n) begin
            word_odd <= 1'b0;
            high_pending <= 1'b0;
            tag_valid_1 <= 1'b0;
            tag_valid_2 <= 1'b0;
        end else begin
            if (drain_word_valid) begin
                word_odd <= ~word_odd & ~drain_word_last;
            end
            high_pending <= drain_word_valid;
            tag_valid_1 <= drain_word_valid | high_pending;
            tag_valid_2 <= tag_valid_1;
        end
    end

    always @(posedge drain_clock) begin
        high_odd <= word_odd;
        high_last <= drain_word_last;
        tag_quarter_1 <= half_quarter;
        tag_last_1 <= half_last;
        tag_quarter_2 <= tag_quarter_1;
        tag_last_2 <= tag_last_1;
    end

    // dense plus outlier sum and rounding
    wire [63:0] rounded;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_row
            wire [31:0] sum;
            reg  [31:0] sum_register;

            yucay_fp32_add u_add (
                .clock(drain_clock),
                .enable(1'b1),
                .a(half_word[64*i+63:64*i+32]),
                .b(half_word[64*i+31:64*i]),
                .sum(sum)
            );

            always @(posedge drain_clock) begin
                sum_register <= sum;
            end

            yucay_fp16_round u_round (
                .value(sum_register),
                .result(rounded[16*i+15:16*i])
            );
        end
    endgenerate

    // beat assembly
    wire [255:0] assembly;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quarter
            wire       quarter_clock;
            reg [63:0] quarter;

            yucay_clock_gate u_quarter_gate (
                .clock(clock),
                .enable(tag_valid_2 & (tag_quarter_2 == q)),
                .test_enable(test_enable),
                .gated_clock(quarter_clock)
            );

            always @(posedge quarter_clock) begin
                quarter <= rounded;
            end

            assign assembly[64*q+63:64*q] = quarter;
        end
    endgenerate

    // result bus stages
    // a stage moves on only when the next one is empty by its register, and no
    // handshake crosses the whole bus in one cycle
    wire beat_done = tag_valid_2 & (tag_quarter_2 == 2'd3);
    wire move_assembly = assembly_full & ~bus_valid_1;
    wire move_bus_1 = bus_valid_1 & ~bus_valid_2;
    wire move_bus_2 = bus_valid_2 & ~(res_tvalid & skid_valid);

    wire         bus_clock_1;
    wire         bus_clock_2;
    wire         skid_clock;
    reg  [255:0] bus_data_1;
    reg  [255:0] bus_data_2;
    reg  [255:0] skid_data;

    yucay_clock_gate u_bus_gate_1 (
        .clock(clock),
        .enable(move_assembly),
        .test_enable(test_enable),
        .gated_clock(bus_clock_1)
    );

    yucay_clock_gate u_bus_gate_2 (
        .clock(clock),
        .enable(move_bus_1),
        .test_enable(test_enable),
        .gated_clock(bus_clock_2)
    );

    yucay_clock_gate u_skid_gate (
        .clock(clock),
        .enable(move_bus_2),
        .test_enable(test_enable),
        .gated_clock(skid_clock)
    );

    always @(posedge bus_clock_1) begin
        bus_data_1 <= assembly;
        bus_last_1 <= assembly_last;
    end

    always @(posedge bus_clock_2) begin
        bus_data_2 <= bus_data_1;
        bus_last_2 <= bus_last_1;
    end

    always @(posedge skid_clock) begin
        skid_data <= bus_data_2;
        skid_last <= bus_last_2;
    end

    always @(posedge clock) begin
        if (beat_done) begin
            assembly_last <= tag_last_2;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            assembly_full <= 1'b0;
            bus_valid_1 <= 1'b0;
            bus_valid_2 <= 1'b0;
        end else begin
            assembly_full <= beat_done | (assembly_full & ~move_assembly);
            bus_valid_1 <= move_assembly | (bus_valid_1 & ~move_bus_1);
            bus_valid_2 <= move_bus_1 | (bus_valid_2 & ~move_bus_2);
        end
    end

    // output buffer
    // res_tready is used unregistered here and nowhere else
    wire transfer = res_tvalid & res_tready;
    wire output_load = (~res_tvalid & move_bus_2) | (transfer & (skid_valid | move_bus_2));
    wire [2:0] error_now = error_sticky | {activation_error, record_error, weight_error};

    always @(posedge clock) begin
        if (!reset_n | !port_reset_n) begin
            res_tvalid <= 1'b0;
        end else begin
            res_tvalid <= move_bus_2 | skid_valid | (res_tvalid & ~res_tready);
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_valid ? ~transfer : (move_bus_2 & res_tvalid & ~res_tready);
        end
    end

    always @(posedge clock) begin
        if (output_load) begin
            res_tdata <= skid_valid ? skid_data : bus_data_2;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            res_tlast <= 1'b0;
        end else if (output_load) begin
            res_tlast <= skid_valid ? skid_last : bus_last_2;
        end
    end

    // sticky errors
    always @(posedge clock) begin
        if (!reset_n) begin
            error_sticky <= 3'd0;
            res_tuser <= 4'd0;
        end else begin
            error_sticky <= error_now;
            if (!res_tvalid | res_tready) begin
                res_tuser <= {error_now[2], 1'b0, error_now[1:0]};
            end
        end
    end

    // word credit
    // a beat counts from its first word until its transfer has been seen, and ready
    // stays low after each high cycle until that pair's first word would be here
    wire       first_word = drain_word_valid & ~word_odd;
    wire [2:0] outstanding_next = outstanding + {2'd0, first_word} - {2'd0, transfer_seen};
    wire [1:0] ready_hold_next = drain_ready ? READ_LATENCY : ready_hold - {1'b0, ready_hold != 2'd0};

    always @(posedge clock) begin
        if (!reset_n) begin
            outstanding <= 3'd0;
            ready_hold <= 2'd0;
            transfer_seen <= 1'b0;
            drain_ready <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            ready_hold <= ready_hold_next;
            transfer_seen <= transfer;
            drain_ready <= (ready_hold_next == 2'd0) & (outstanding_next < BEAT_SLOTS);
        end
    end

endmodule
