module yucay_act_buffer #(
    parameter LANE_COLUMNS = 8
) (
    input                       clock,
    input                       reset_n,
    input                       test_enable,

    input                       act_write_valid,
    input                       act_write_half,
    input  [7:0]                act_write_address,
    input  [255:0]              act_write_data,

    input                       dense_read_valid,
    input  [7:0]                dense_read_address,
    input  [2:0]                dense_read_bank,
    input  [4:0]                dense_read_exponent,
    output                      dense_read_busy,
    input                       dense_flush,

    output                      dense_activation_valid,
    output [12*LANE_COLUMNS-1:0] dense_activations,
    output [12*LANE_COLUMNS-1:0] dense_negated_activations,
    output [4:0]                dense_activation_exponent,
    input                       dense_activation_pop,

    input  [1:0]                gather_valid,
    // a gather returns the whole word, so the slot bits of each column go unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  [25:0]               gather_column,
    /* verilator lint_on UNUSEDSIGNAL */
    output [1:0]                gather_ready,
    output [1:0]                gather_response_valid,
    output [127:0]              gather_response_word
);

    localparam DEPTH = 6;
    localparam ENTRY = 12 * LANE_COLUMNS;
    localparam SELECT = (LANE_COLUMNS == 8) ? 2 : 3;

    // gather request buffers
    wire [1:0]  request_valid;
    wire [1:0]  request_grant;
    wire [21:0] request_word;

    genvar port;

    generate
        for (port = 0; port < 2; port = port + 1) begin : g_port
            yucay_skid_buffer #(
                .WIDTH(11)
            ) u_request (
                .clock(clock),
                .reset_n(reset_n),
                .port_reset_n(reset_n),
                .test_enable(test_enable),
                .accept_enable(1'b1),
                .in_valid(gather_valid[port]),
                .in_ready(gather_ready[port]),
                .in_data(gather_column[13*port+12:13*port+2]),
                .out_valid(request_valid[port]),
                .out_ready(request_grant[port]),
                .out_data(request_word[11*port+10:11*port])
            );
        end
    endgenerate

    wire [2:0]  bank_0 = request_word[2:0];
    wire [2:0]  bank_1 = request_word[13:11];
    wire [7:0]  address_0 = request_word[10:3];
    wire [7:0]  address_1 = request_word[21:14];

    // bank arbitration
    reg         prefer_second;

    wire [7:0]  write_banks = act_write_valid ? (act_write_half ? 8'hf0 : 8'h0f) : 8'h00;
    wire [7:0]  dense_pair = (LANE_COLUMNS == 8) ? (8'h03 << dense_read_bank) : (8'h01 << dense_read_bank);
    wire [7:0]  dense_banks = dense_read_valid ? dense_pair : 8'h00;
    wire        free_0 = request_valid[0] & ~act_write_valid & ~dense_banks[bank_0];
    wire        free_1 = request_valid[1] & ~act_write_valid & ~dense_banks[bank_1];
    wire        conflict = free_0 & free_1 & (bank_0 == bank_1) & (address_0 != address_1);

    assign request_grant[0] = free_0 & ~(conflict & prefer_second);
    assign request_grant[1] = free_1 & ~(conflict & ~prefer_second);

    always @(posedge clock) begin
        if (!reset_n) begin
            prefer_second <= 1'b0;
        end else if (conflict) begin
            prefer_second <= ~prefer_second;
        end
    end

    // macro pins
    reg  [7:0]   pin_enable;
    reg  [7:0]   pin_write;
    reg  [63:0]  pin_address;
    reg  [255:0] pin_data;
    reg  [7:0]   bank_read;

    wire [7:0]   grant_banks_0 = request_grant[0] ? (8'h01 << bank_0) : 8'h00;
    wire [7:0]   grant_banks_1 = request_grant[1] ? (8'h01 << bank_1) : 8'h00;

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_pin
            always @(posedge clock) begin
                if (write_banks[bank]) begin
                    pin_address[8*bank+7:8*bank] <= act_write_address;
                end else if (dense_banks[bank]) begin
                    pin_address[8*bank+7:8*bank] <= dense_read_address;
                end else if (grant_banks_0[bank]) begin
                    pin_address[8*bank+7:8*bank] <= address_0;
                end else begin
                    pin_address[8*bank+7:8*bank] <= address_1;
                end
            end
        end
    endgenerate

    wire data_clock;

    yucay_clock_gate u_data_gate (
        .clock(clock),
        .enable(act_write_valid),
        .test_enable(test_enable),
        .gated_clock(data_clock)
    );

    always @(posedge data_clock) begin
        pin_data <= act_write_data;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            pin_enable <= 8'h00;
            pin_write <= 8'h00;
            bank_read <= 8'h00;
        end else begin
            pin_enable <= write_banks | dense_banks | grant_banks_0 | grant_banks_1;
            pin_write <= write_banks;
            bank_read <= pin_enable & ~pin_write;
        end
    end

    // banks
    wire [511:0] read_data;
    wire [511:0] read_word;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire        capture_clock;
            reg  [63:0] captured;

            yucay_sram_256x64 u_sram (
                .clock(clock),
                .chip_enable(pin_enable[bank]),
                .write_enable(pin_write[bank]),
                .address(pin_address[8*bank+7:8*bank]),
                .write_data(pin_data[64*(bank%4)+63:64*(bank%4)]),
                .read_data(read_data[64*bank+63:64*bank])
            );

            yucay_clock_gate u_capture_gate (
                .clock(clock),
                .enable(bank_read[bank]),
                .test_enable(test_enable),
                .gated_clock(capture_clock)
            );

            always @(posedge capture_clock) begin
                captured <= read_data[64*bank+63:64*bank];
            end

            assign read_word[64*bank+63:64*bank] = captured;
        end
    endgenerate

    // read tags
    reg  [2:0]  dense_valid;
    reg  [4+SELECT:0] dense_tag_1;
    reg  [4+SELECT:0] dense_tag_2;
    reg  [4+SELECT:0] dense_tag_3;
    reg  [1:0]  gather_valid_1;
    reg  [1:0]  gather_valid_2;
    reg  [1:0]  gather_valid_3;
    reg  [5:0]  gather_bank_1;
    reg  [5:0]  gather_bank_2;
    reg  [5:0]  gather_bank_3;

    always @(posedge clock) begin
        if (!reset_n) begin
            dense_valid <= 3'b000;
            gather_valid_1 <= 2'b00;
            gather_valid_2 <= 2'b00;
            gather_valid_3 <= 2'b00;
        end else begin
            dense_valid <= {dense_valid[1:0], dense_read_valid};
            gather_valid_1 <= request_grant;
            gather_valid_2 <= gather_valid_1;
            gather_valid_3 <= gather_valid_2;
        end
        dense_tag_1 <= {dense_read_exponent, dense_read_bank[2:3-SELECT]};
        dense_tag_2 <= dense_tag_1;
        dense_tag_3 <= dense_tag_2;
        gather_bank_1 <= {bank_1, bank_0};
        gather_bank_2 <= gather_bank_1;
        gather_bank_3 <= gather_bank_2;
    end

    assign dense_read_busy = dense_read_valid | (|dense_valid);

    // gather responses
    reg  [1:0]   response_valid;
    reg  [127:0] response_word;

    always @(posedge clock) begin
        if (!reset_n) begin
            response_valid <= 2'b00;
        end else begin
            response_valid <= gather_valid_3;
        end
        response_word[63:0] <= read_word[64*gather_bank_3[2:0]+:64];
        response_word[127:64] <= read_word[64*gather_bank_3[5:3]+:64];
    end

    assign gather_response_valid = response_valid;
    assign gather_response_word = response_word;

    // alignment to the group exponent
    function [11:0] align;
        input [15:0] value;
        input [4:0]  group_exponent;
        reg   [4:0]  exponent;
        reg   [10:0] significand;
        reg   [4:0]  distance;
        begin
            exponent = (value[14:10] == 5'd0) ? 5'd1 : value[14:10];
            significand = {value[14:10] != 5'd0, value[9:0]};
            distance = group_exponent - exponent;
            align = {value[15], (distance > 5'd10) ? 11'd0 : (significand >> distance[3:0])};
        end
    endfunction

    wire [SELECT-1:0] aligned_select = dense_tag_3[SELECT-1:0];
    wire [4:0]   aligned_exponent = dense_tag_3[SELECT+4:SELECT];
    wire [16*LANE_COLUMNS-1:0] slice_word;
    wire [ENTRY-1:0] aligned;

    generate
        if (LANE_COLUMNS == 8) begin : g_pair
            assign slice_word = read_word[128*aligned_select+:128];
        end else begin : g_single
            assign slice_word = read_word[64*aligned_select+:64];
        end
    endgenerate

    genvar column;

    generate
        for (column = 0; column < LANE_COLUMNS; column = column + 1) begin : g_align
            assign aligned[12*column+11:12*column] = align(slice_word[16*column+15:16*column], aligned_exponent);
        end
    endgenerate

    // activation queue
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [2:0]   queue_count;
    reg          broadcast_valid;
    reg  [ENTRY-1:0] broadcast_value;
    reg  [ENTRY-1:0] broadcast_negated;
    reg  [4:0]   broadcast_exponent;
    wire [(ENTRY+5)*DEPTH-1:0] queue;

    wire         queue_push = dense_valid[2];
    wire         broadcast_load = (queue_count != 3'd0) & (~broadcast_valid | dense_activation_pop);

    genvar slot;

    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_queue
            wire               slot_clock;
            reg  [ENTRY+4:0]   slot_data;

            yucay_clock_gate u_slot_gate (
                .clock(clock),
                .enable(queue_push & (write_pointer == slot)),
                .test_enable(test_enable),
                .gated_clock(slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_data <= {aligned_exponent, aligned};
            end

            assign queue[(ENTRY+5)*slot+ENTRY+4:(ENTRY+5)*slot] = slot_data;
        end
    endgenerate

    always @(posedge clock) begin
        if (!reset_n | dense_flush) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            queue_count <= 3'd0;
            broadcast_valid <= 1'b0;
        end else begin
            if (queue_push) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
            end
            if (broadcast_load) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
            end
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, broadcast_load};
            if (broadcast_load) begin
                broadcast_valid <= 1'b1;
            end else if (dense_activation_pop) begin
                broadcast_valid <= 1'b0;
            end
        end
    end

    // signed mantissas for the lanes
    wire [ENTRY+4:0] head = queue[(ENTRY+5)*read_pointer+:ENTRY+5];
    wire         broadcast_clock;

    yucay_clock_gate u_broadcast_gate (
        .clock(clock),
        .enable(broadcast_load),
        .test_enable(test_enable),
        .gated_clock(broadcast_clock)
    );

    generate
        for (column = 0; column < LANE_COLUMNS; column = column + 1) begin : g_sign
            wire        sign = head[12*column+11];
            wire [11:0] magnitude = {1'b0, head[12*column+10:12*column]};
            wire [11:0] negated = ~magnitude + 12'd1;

            always @(posedge broadcast_clock) begin
                broadcast_value[12*column+11:12*column] <= sign ? negated : magnitude;
                broadcast_negated[12*column+11:12*column] <= sign ? magnitude : negated;
            end
        end
    endgenerate

    always @(posedge broadcast_clock) begin
        broadcast_exponent <= head[ENTRY+4:ENTRY];
    end

    assign dense_activation_valid = broadcast_valid;
    assign dense_activations = broadcast_value;
    assign dense_negated_activations = broadcast_negated;
    assign dense_activation_exponent = broadcast_exponent;

endmodule
