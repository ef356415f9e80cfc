module yucay_outlier_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4
) (
    input              clock,
    input              data_clock,
    input              reset_n,
    input              push,
    input  [WIDTH-1:0] push_data,
    input              pop,
    output [WIDTH-1:0] head_data,
    output             not_empty,
    output             not_full
);

    localparam POINTER_WIDTH = $clog2(DEPTH);
    localparam [POINTER_WIDTH-1:0] LAST = DEPTH[POINTER_WIDTH-1:0] - 1'b1;

    reg [WIDTH-1:0]         entry [0:DEPTH-1];
    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [POINTER_WIDTH:0]   count;

    // pointers
    always @(posedge clock) begin
        if (!reset_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer <= {POINTER_WIDTH{1'b0}};
            count <= {(POINTER_WIDTH + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
            count <= count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
        end
    end

    // storage
    always @(posedge data_clock) begin
        if (push) begin
            entry[write_pointer] <= push_data;
        end
    end

    assign head_data = entry[read_pointer];
    assign not_empty = count != {(POINTER_WIDTH + 1){1'b0}};
    assign not_full = count != DEPTH[POINTER_WIDTH:0];

endmodule
