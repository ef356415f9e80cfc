module yucay_bank_queue #(
    parameter WIDTH = 40,
    parameter DEPTH = 4,
    parameter COUNT_WIDTH = 3
) (
    input              clock,
    input              data_clock,
    input              reset_n,
    input              push_first,
    input  [WIDTH-1:0] first_data,
    input              push_second,
    input  [WIDTH-1:0] second_data,
    input              pop,
    output [COUNT_WIDTH-1:0] occupancy,
    output             head_valid,
    output [WIDTH-1:0] head_data
);

    reg  [WIDTH*DEPTH-1:0] entries;
    wire [WIDTH*DEPTH-1:0] entries_next;
    reg  [COUNT_WIDTH-1:0] count;

    // The head is always entry 0, so that the scheduler sees it straight from a register.
    wire [COUNT_WIDTH-1:0] first_position = count - {{(COUNT_WIDTH - 1){1'b0}}, pop};
    wire [COUNT_WIDTH-1:0] second_position = first_position + 1'b1;

    genvar position;

    generate
        for (position = 0; position < DEPTH; position = position + 1) begin : g_entry
            wire [WIDTH-1:0] current = entries[WIDTH*position +: WIDTH];
            wire [WIDTH-1:0] shifted;
            wire             load_first = push_first & (first_position == position);
            wire             load_second = push_second & (second_position == position);

            if (position < DEPTH - 1) begin : g_shift
                assign shifted = entries[WIDTH*(position + 1) +: WIDTH];
            end else begin : g_tail
                assign shifted = current;
            end

            assign entries_next[WIDTH*position +: WIDTH] = load_first ? first_data :
                                                           load_second ? second_data :
                                                           pop ? shifted :
                                                           current;
        end
    endgenerate

    always @(posedge data_clock) begin
        entries <= entries_next;
    end

    // occupancy
    always @(posedge clock) begin
        if (!reset_n) begin
            count <= {COUNT_WIDTH{1'b0}};
        end else begin
            count <= first_position + {{(COUNT_WIDTH - 1){1'b0}}, push_first} + {{(COUNT_WIDTH - 1){1'b0}}, push_second};
        end
    end

    assign occupancy = count;
    assign head_valid = count != {COUNT_WIDTH{1'b0}};
    assign head_data = entries[WIDTH-1:0];

endmodule
