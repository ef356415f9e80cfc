module yucay_skid_buffer #(
    parameter WIDTH = 8
) (
    input              clock,
    input              reset_n,
    input              port_reset_n,
    input              test_enable,
    input              accept_enable,

    input              in_valid,
    output             in_ready,
    input  [WIDTH-1:0] in_data,

    output             out_valid,
    input              out_ready,
    output [WIDTH-1:0] out_data
);

    reg             head_valid;
    reg [WIDTH-1:0] head_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;
    reg             ready;

    wire in_fire = in_valid & ready;
    wire pop = out_ready & head_valid;

    // next occupancy
    reg head_valid_next;
    reg spare_valid_next;

    always @(*) begin
        head_valid_next = head_valid;
        spare_valid_next = spare_valid;
        if (pop) begin
            head_valid_next = spare_valid | in_fire;
            spare_valid_next = spare_valid & in_fire;
        end else if (in_fire) begin
            head_valid_next = 1'b1;
            spare_valid_next = head_valid;
        end
        if (!reset_n) begin
            head_valid_next = 1'b0;
            spare_valid_next = 1'b0;
        end
    end

    always @(posedge clock) begin
        head_valid <= head_valid_next;
        spare_valid <= spare_valid_next;
        ready <= port_reset_n & accept_enable & ~spare_valid_next;
    end

    // data registers
    // the spare loads whenever it may be needed next, valid or not, so that its clock
    // enable does not depend on the port's tvalid
    wire head_clock;
    wire spare_clock;
    wire head_load = pop | ~head_valid;
    wire spare_load = (head_valid & ~pop & ~spare_valid) | (spare_valid & pop);

    yucay_clock_gate u_head_gate (
        .clock(clock),
        .enable(head_load),
        .test_enable(test_enable),
        .gated_clock(head_clock)
    );

    yucay_clock_gate u_spare_gate (
        .clock(clock),
        .enable(spare_load),
        .test_enable(test_enable),
        .gated_clock(spare_clock)
    );

    always @(posedge head_clock) begin
        head_data <= spare_valid ? spare_data : in_data;
    end

    always @(posedge spare_clock) begin
        spare_data <= in_data;
    end

    assign in_ready = ready;
    assign out_valid = head_valid;
    assign out_data = head_data;

endmodule
