module yucay_bank_queue #(
    parameter WIDTH = 40,
    parameter DEPTH = 4,
    parameter COUNT_WIDTH = 3
) (
    input                    clock,
    input                    data_clock,
    input                    reset_n,
    input                    push_first,
    input  [WIDTH-1:0]       first_data,
    input                    push_second,
    input  [WIDTH-1:0]       second_data,
    input                    pop,
    output [COUNT_WIDTH-1:0] occupancy,
    output                   head_valid,
    output [WIDTH-1:0]       head_data
);

    localparam POINTER_WIDTH = $clog2(DEPTH);

    reg [WIDTH-1:0]         entry [0:DEPTH-1];
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [COUNT_WIDTH-1:0]   count;

    // a pop moves only the read pointer, because it comes from the late grant
    wire [POINTER_WIDTH-1:0] second_pointer = write_pointer + 1'b1;

    always @(posedge clock) begin
        if (!reset_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer <= {POINTER_WIDTH{1'b0}};
            count <= {COUNT_WIDTH{1'b0}};
        end else begin
            write_pointer <= write_pointer + {{(POINTER_WIDTH - 1){1'b0}}, push_first} + {{(POINTER_WIDTH - 1){1'b0}}, push_second};
            read_pointer <= read_pointer + {{(POINTER_WIDTH - 1){1'b0}}, pop};
            count <= count + {{(COUNT_WIDTH - 1){1'b0}}, push_first} + {{(COUNT_WIDTH - 1){1'b0}}, push_second} -
                     {{(COUNT_WIDTH - 1){1'b0}}, pop};
        end
    end

    always @(posedge data_clock) begin
        if (push_first) begin
            entry[write_pointer] <= first_data;
        end
        if (push_second) begin
            entry[second_pointer] <= second_data;
        end
    end

    assign occupancy = count;
    assign head_valid = count != {COUNT_WIDTH{1'b0}};
    assign head_data = entry[read_pointer];

endmodule
