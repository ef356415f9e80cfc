`timescale 1ns/1ps

module fourstate_tb;

    parameter RESET_CYCLES = 4;
    parameter IDLE_CYCLES = 400;
    parameter QUIET_CYCLES = 100;
    parameter TILE_LIMIT = 20000;
    parameter LINES = 4096;

    reg          core_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          scan_en = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;

    wire         wgt_tready;
    wire         olr_tready;
    wire         act_tready;
    wire [255:0] res_tdata;
    wire [3:0]   res_tuser;
    wire         res_tlast;
    wire         res_tvalid;
    reg          res_tready = 1'b0;

    reg          streaming = 1'b0;
    integer      act_index = 0;
    integer      wgt_index = 0;
    integer      olr_index = 0;
    integer      res_index = 0;
    integer      act_end = 0;
    integer      wgt_end = 0;
    integer      olr_end = 0;
    integer      res_end = 0;

    reg [259:0]  act_lines [0:LINES-1];
    reg [515:0]  wgt_lines [0:LINES-1];
    reg [131:0]  olr_lines [0:LINES-1];
    reg [263:0]  res_lines [0:LINES-1];
    reg [31:0]   case_counts [0:3];

    wire         act_tvalid = streaming && act_index < act_end;
    wire         wgt_tvalid = streaming && wgt_index < wgt_end;
    wire         olr_tvalid = streaming && olr_index < olr_end;
    wire [259:0] act_line = act_tvalid ? act_lines[act_index] : 260'd0;
    wire [515:0] wgt_line = wgt_tvalid ? wgt_lines[wgt_index] : 516'd0;
    wire [131:0] olr_line = olr_tvalid ? olr_lines[olr_index] : 132'd0;
    wire [263:0] res_line = res_lines[res_index];

    yucay_gemv dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .wgt_tdata  (wgt_line[511:0]),
        .wgt_tuser  (wgt_line[512]),
        .wgt_tlast  (wgt_line[513]),
        .wgt_tvalid (wgt_tvalid),
        .wgt_tready (wgt_tready),
        .olr_tdata  (olr_line[127:0]),
        .olr_tuser  (olr_line[129:128]),
        .olr_tlast  (olr_line[130]),
        .olr_tvalid (olr_tvalid),
        .olr_tready (olr_tready),
        .act_tdata  (act_line[255:0]),
        .act_tuser  (act_line[256]),
        .act_tlast  (act_line[257]),
        .act_tvalid (act_tvalid),
        .act_tready (act_tready),
        .res_tdata  (res_tdata),
        .res_tuser  (res_tuser),
        .res_tlast  (res_tlast),
        .res_tvalid (res_tvalid),
        .res_tready (res_tready)
    );

    always #0.625 core_clk = ~core_clk;

    // stream sources and result sink
    always @(posedge core_clk) begin
        if (act_tvalid && act_tready) act_index <= act_index + 1;
        if (wgt_tvalid && wgt_tready) wgt_index <= wgt_index + 1;
        if (olr_tvalid && olr_tready) olr_index <= olr_index + 1;
    end

    always @(posedge core_clk) begin
        if (res_tvalid === 1'b1 && res_tready) begin
            if (res_index >= res_end) begin
                fail("result beat beyond the tile");
            end
            if (res_tlast !== res_line[260]) begin
                fail("res_tlast differs from the model");
            end
            if (res_line[261] && res_tdata !== res_line[255:0]) begin
                fail("res_tdata differs from the model");
            end
            if (res_line[262] && res_tuser !== res_line[259:256]) begin
                fail("res_tuser differs from the model");
            end
            res_index <= res_index + 1;
        end
    end

    // unknown control outputs
    reg checking = 1'b0;
    reg [63:0] phase = "reset";
    integer cycle = 0;

    always @(negedge core_clk) begin
        cycle = cycle + 1;
        if (checking && ^{wgt_tready, olr_tready, act_tready, res_tvalid, res_tlast, res_tuser, scan_out} === 1'bx) begin
            $display("fourstate: %0s cycle %0d: wgt_tready %b olr_tready %b act_tready %b res_tvalid %b res_tlast %b res_tuser %b scan_out %b",
                     phase, cycle, wgt_tready, olr_tready, act_tready, res_tvalid, res_tlast, res_tuser, scan_out);
            fail("control output unknown");
        end
    end

    task fail(input [8*40-1:0] message);
        begin
            $display("fourstate: FAIL %0s in %0s, cycle %0d", message, phase, cycle);
            $finish(0);
        end
    endtask

    // the first tile of a case
    function integer tile_end(input integer count, input integer stream);
        integer i;
        reg last;
        begin
            tile_end = 0;
            for (i = 0; i < count && tile_end == 0; i = i + 1) begin
                case (stream)
                    0: last = act_lines[i][257] && !act_lines[i][256];
                    1: last = wgt_lines[i][513];
                    2: last = olr_lines[i][130];
                    default: last = res_lines[i][260];
                endcase
                if (last) tile_end = i + 1;
            end
        end
    endfunction

    task reset_engine(input [63:0] next_phase);
        begin
            checking = 1'b0;
            phase = "reset";
            @(negedge core_clk);
            core_rst_n = 1'b0;
            repeat (RESET_CYCLES) @(negedge core_clk);
            core_rst_n = 1'b1;
            @(posedge core_clk);
            phase = next_phase;
            @(negedge core_clk);
            checking = 1'b1;
        end
    endtask

    reg [8*200-1:0] case_folder;
    integer i;

    initial begin
        if (!$value$plusargs("case=%s", case_folder)) case_folder = "tests/cases/reset_post";
        for (i = 0; i < 4; i = i + 1) case_counts[i] = 32'd0;
        $readmemh({case_folder, "/counts.hex"}, case_counts);
        if (case_counts[0] == 0 || case_counts[1] == 0 || case_counts[2] == 0 || case_counts[3] == 0) begin
            fail("case has no lines");
        end
        $readmemh({case_folder, "/act.hex"}, act_lines, 0, case_counts[0] > LINES ? LINES - 1 : case_counts[0] - 1);
        $readmemh({case_folder, "/wgt.hex"}, wgt_lines, 0, case_counts[1] > LINES ? LINES - 1 : case_counts[1] - 1);
        $readmemh({case_folder, "/olr.hex"}, olr_lines, 0, case_counts[2] > LINES ? LINES - 1 : case_counts[2] - 1);
        $readmemh({case_folder, "/res.hex"}, res_lines, 0, case_counts[3] > LINES ? LINES - 1 : case_counts[3] - 1);
        act_end = tile_end(case_counts[0] > LINES ? LINES : case_counts[0], 0);
        wgt_end = tile_end(case_counts[1] > LINES ? LINES : case_counts[1], 1);
        olr_end = tile_end(case_counts[2] > LINES ? LINES : case_counts[2], 2);
        res_end = tile_end(case_counts[3] > LINES ? LINES : case_counts[3], 3);
        if (act_end == 0 || wgt_end == 0 || olr_end == 0 || res_end == 0) begin
            fail("no complete first tile");
        end

        // idle inputs
        reset_engine("idle");
        repeat (IDLE_CYCLES) @(negedge core_clk);
        $display("fourstate: idle, %0d cycles after reset with no unknown control output", IDLE_CYCLES);

        // short legal tile, offered from the first cycle after reset
        reset_engine("tile");
        streaming = 1'b1;
        res_tready = 1'b1;
        i = 0;
        while (res_index < res_end && i < TILE_LIMIT) begin
            @(negedge core_clk);
            i = i + 1;
        end
        if (res_index < res_end) begin
            fail("tile did not finish");
        end
        repeat (QUIET_CYCLES) @(negedge core_clk);
        $display("fourstate: tile, %0d activation, %0d weight, %0d outlier and %0d result beats in %0d cycles with no unknown control output",
                 act_end, wgt_end, olr_end, res_end, i + QUIET_CYCLES);
        $display("fourstate: PASS");
        $finish(0);
    end

endmodule
