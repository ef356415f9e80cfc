module yucay_gemv_tb;

    localparam int ACT_LINES = 8192;
    localparam int WGT_LINES = 16384;
    localparam int OLR_LINES = 8192;
    localparam int RES_LINES = 2048;

    localparam int IDLE_LIMIT = 4000;
    localparam int QUIET_CYCLES = 1024;
    localparam int FAILURE_WINDOW = 200;
    localparam int CLEAR_SWEEP_CYCLES = 256;

    // ports
    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 8'd0;
    logic [7:0]   scan_out;

    logic [511:0] wgt_tdata = '0;
    logic         wgt_tuser = 1'b0;
    logic         wgt_tlast = 1'b0;
    logic         wgt_tvalid = 1'b0;
    logic         wgt_tready;

    logic [127:0] olr_tdata = '0;
    logic [1:0]   olr_tuser = 2'd0;
    logic         olr_tlast = 1'b0;
    logic         olr_tvalid = 1'b0;
    logic         olr_tready;

    logic [255:0] act_tdata = '0;
    logic         act_tuser = 1'b0;
    logic         act_tlast = 1'b0;
    logic         act_tvalid = 1'b0;
    logic         act_tready;

    logic [255:0] res_tdata;
    logic [3:0]   res_tuser;
    logic         res_tlast;
    logic         res_tvalid;
    logic         res_tready = 1'b0;

    yucay_gemv dut (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .wgt_tdata  (wgt_tdata),
        .wgt_tuser  (wgt_tuser),
        .wgt_tlast  (wgt_tlast),
        .wgt_tvalid (wgt_tvalid),
        .wgt_tready (wgt_tready),
        .olr_tdata  (olr_tdata),
        .olr_tuser  (olr_tuser),
        .olr_tlast  (olr_tlast),
        .olr_tvalid (olr_tvalid),
        .olr_tready (olr_tready),
        .act_tdata  (act_tdata),
        .act_tuser  (act_tuser),
        .act_tlast  (act_tlast),
        .act_tvalid (act_tvalid),
        .act_tready (act_tready),
        .res_tdata  (res_tdata),
        .res_tuser  (res_tuser),
        .res_tlast  (res_tlast),
        .res_tvalid (res_tvalid),
        .res_tready (res_tready)
    );

    // case contents
    logic [259:0] act_lines [ACT_LINES];
    logic [515:0] wgt_lines [WGT_LINES];
    logic [131:0] olr_lines [OLR_LINES];
    logic [263:0] res_lines [RES_LINES];
    logic [31:0]  case_counts [4];

    int act_count = 0;
    int wgt_count = 0;
    int olr_count = 0;
    int res_count = 0;

    int act_tile [ACT_LINES];
    int act_position [ACT_LINES];
    int wgt_tile [WGT_LINES];
    int wgt_position [WGT_LINES];
    int olr_tile [OLR_LINES];
    int olr_position [OLR_LINES];
    int res_tile [RES_LINES];
    int res_first_row [RES_LINES];
    int res_tiles = 0;
    int first_tile_weights = 0;

    // run settings
    string test_name = "";
    string case_root = "tests/cases";
    string case_name = "";
    int    seed = 1;
    real   period_ns = 1.25;

    int act_offer_percent = 100;
    int wgt_offer_percent = 100;
    int wgt_pace = 1;
    int wgt_pace_wait = 0;
    int olr_offer_percent = 100;
    int res_ready_percent = 100;
    bit order_checks = 1'b1;
    bit act_hold = 1'b0;
    bit res_hold = 1'b0;
    bit olr_last_with_wgt = 1'b0;
    bit restart_request = 1'b0;
    bit restart_with_reset = 1'b0;
    bit from_reset = 1'b0;
    int hold_allowance = 0;

    // rate_sweep with +rate_only: each stream ends after its last outlier beat, with no result beats
    bit rate_only = 1'b0;

    logic [31:0] act_random = 32'd1;
    logic [31:0] wgt_random = 32'd1;
    logic [31:0] olr_random = 32'd1;
    logic [31:0] res_random = 32'd1;

    // progress of the current case
    int beginning = -1;
    int ending = -1;
    int edges = 0;
    int act_index = 0;
    int wgt_index = 0;
    int olr_index = 0;
    int res_index = 0;
    int act_tiles_done = 0;
    int wgt_tiles_done = 0;
    int olr_tiles_done = 0;
    int idle_cycles = 0;

    // measurements of the current case
    int  first_weight_cycle = -1;
    int  last_weight_cycle = -1;
    int  weights_taken = 0;
    int  weight_beats_only = 0;
    int  first_outlier_cycle = -1;
    int  last_outlier_cycle = -1;
    int  records_taken = 0;
    int  first_result_cycle = -1;
    real first_weight_ns = 0.0;
    real first_result_ns = 0.0;

    // run totals
    int failures = 0;
    int first_failure_edge = 0;
    int total_act = 0;
    int total_wgt = 0;
    int total_olr = 0;
    int total_res = 0;
    int total_tiles = 0;
    int resets = 0;

    function automatic logic [31:0] step_random(input logic [31:0] state);
        logic [31:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic logic [31:0] seed_random(input int stream);
        logic [31:0] x;
        x = 32'h9e3779b9 * (seed + 1) + 32'h7f4a7c15 * (stream + 1);
        if (x == 32'd0) x = 32'd1;
        repeat (4) x = step_random(x);
        return x;
    endfunction

    function automatic string progress();
        return $sformatf("activation %0d of %0d, weight %0d of %0d, outlier %0d of %0d, result %0d of %0d beats taken",
                         act_index, act_count, wgt_index, wgt_count, olr_index, olr_count, res_index, res_count);
    endfunction

    task automatic finish_run();
        $display("summary test=%s seed=%0d offer %0d %0d %0d ready %0d: %0d failures, %0d result beats of %0d tiles checked, %0d activation, %0d weight and %0d outlier beats taken, %0d resets, %0d cycles",
                 test_name, seed, act_offer_percent, wgt_offer_percent, olr_offer_percent, res_ready_percent, failures, total_res, total_tiles, total_act, total_wgt, total_olr, resets, edges);
        if (failures > 0) begin
            $display("BENCH FAIL test=%s with %0d failures", test_name, failures);
        end else begin
            $display("BENCH PASS");
        end
        $finish;

        // the calling process must stop here, because $finish only takes effect at the end of the time step
        forever @(posedge core_clk);
    endtask

    task automatic fail(input string message);
        if (failures == 0) first_failure_edge = edges;
        failures++;
        $display("BENCH FAIL test=%s case %s cycle %0d: %s", test_name, case_name, ending, message);
    endtask

    task automatic fail_now(input string message);
        fail(message);
        finish_run();
    endtask

    // case loading
    task automatic load_case(input string name);
        string folder;
        int tiles;
        int position;

        folder = {case_root, "/", name};
        case_name = name;
        foreach (case_counts[i]) case_counts[i] = 32'd0;
        $readmemh({folder, "/counts.hex"}, case_counts);
        act_count = case_counts[0];
        wgt_count = case_counts[1];
        olr_count = case_counts[2];
        res_count = case_counts[3];
        if (act_count == 0 || wgt_count == 0 || olr_count == 0 || (res_count == 0 && !rate_only)) begin
            fail_now($sformatf("case %s is missing or empty (counts %0d %0d %0d %0d)", folder,
                               act_count, wgt_count, olr_count, res_count));
        end
        if (act_count > ACT_LINES || wgt_count > WGT_LINES || olr_count > OLR_LINES || res_count > RES_LINES) begin
            fail_now($sformatf("case %s exceeds the bench arrays (counts %0d %0d %0d %0d)", folder,
                               act_count, wgt_count, olr_count, res_count));
        end

        $readmemh({folder, "/act.hex"}, act_lines, 0, act_count - 1);
        $readmemh({folder, "/wgt.hex"}, wgt_lines, 0, wgt_count - 1);
        $readmemh({folder, "/olr.hex"}, olr_lines, 0, olr_count - 1);
        if (res_count > 0) $readmemh({folder, "/res.hex"}, res_lines, 0, res_count - 1);

        // tile of every line
        tiles = 0;
        position = 0;
        for (int i = 0; i < act_count; i++) begin
            act_tile[i] = tiles;
            act_position[i] = position;
            position++;
            if (act_lines[i][257] && !act_lines[i][256]) begin
                tiles++;
                position = 0;
            end
        end

        tiles = 0;
        position = 0;
        for (int i = 0; i < wgt_count; i++) begin
            wgt_tile[i] = tiles;
            wgt_position[i] = position;
            position++;
            if (wgt_lines[i][513]) begin
                tiles++;
                position = 0;
            end
        end

        first_tile_weights = 0;
        for (int i = 0; i < wgt_count; i++) begin
            if (wgt_tile[i] == 0) first_tile_weights++;
        end

        tiles = 0;
        position = 0;
        for (int i = 0; i < olr_count; i++) begin
            olr_tile[i] = tiles;
            olr_position[i] = position;
            position++;
            if (olr_lines[i][130]) begin
                tiles++;
                position = 0;
            end
        end

        tiles = 0;
        position = 0;
        for (int i = 0; i < res_count; i++) begin
            res_tile[i] = tiles;
            res_first_row[i] = 16 * position;
            position++;
            if (res_lines[i][260]) begin
                tiles++;
                position = 0;
            end
        end
        res_tiles = tiles;
    endtask

    // protocol assertions
    assert property (@(posedge core_clk) core_rst_n && res_tvalid && !res_tready
                     |=> res_tvalid && $stable(res_tdata) && $stable(res_tuser) && $stable(res_tlast))
        else fail($sformatf("result beat %0d changed or was withdrawn while res_tready was low", res_index));

    assert property (@(posedge core_clk) !core_rst_n |=> !act_tready && !wgt_tready && !olr_tready && !res_tvalid)
        else fail($sformatf("tready or res_tvalid high after an edge with core_rst_n low (act %b wgt %b olr %b res_tvalid %b)",
                            act_tready, wgt_tready, olr_tready, res_tvalid));

    // The flow times scan_en as a multicycle path, which holds only while it
    // stays low through functional operation.
    assert property (@(posedge core_clk) !scan_en)
        else fail("scan_en high during functional operation");

    // clock
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
        forever #(period_ns * 0.5 * 1ns) core_clk = ~core_clk;
    end

    // streams and checks
    always @(posedge core_clk) begin
        bit take_act;
        bit take_wgt;
        bit take_olr;
        bit take_res;
        bit hold_act;
        bit hold_wgt;
        bit hold_olr;
        bit wgt_last_next;
        bit olr_last_wait;
        bit restarted;
        logic [263:0] expected;
        string text;
        int differing;

        // cycle 0 begins at the first edge that samples core_rst_n high
        edges++;
        ending = beginning;
        beginning = core_rst_n ? beginning + 1 : -1;

        take_act = core_rst_n && act_tvalid && act_tready;
        take_wgt = core_rst_n && wgt_tvalid && wgt_tready;
        take_olr = core_rst_n && olr_tvalid && olr_tready;
        take_res = core_rst_n && res_tvalid && res_tready;
        restarted = restart_request;

        if (restart_request) begin
            restart_request = 1'b0;
            from_reset = restart_with_reset;
            act_index = 0;
            wgt_index = 0;
            olr_index = 0;
            res_index = 0;
            act_tiles_done = 0;
            wgt_tiles_done = 0;
            olr_tiles_done = 0;
            idle_cycles = 0;
            first_weight_cycle = -1;
            last_weight_cycle = -1;
            weights_taken = 0;
            weight_beats_only = 0;
            first_outlier_cycle = -1;
            last_outlier_cycle = -1;
            records_taken = 0;
            first_result_cycle = -1;
            take_act = 1'b0;
            take_wgt = 1'b0;
            take_olr = 1'b0;
            take_res = 1'b0;
        end else begin

            // opening after reset
            if (ending == 0 && !act_tready) begin
                fail("act_tready low in cycle 0 after reset, so the activation beat offered then was not taken");
            end
            if (ending >= 0 && ending < CLEAR_SWEEP_CYCLES && (wgt_tready || olr_tready)) begin
                fail($sformatf("wgt_tready %b olr_tready %b during the clear sweep", wgt_tready, olr_tready));
            end

            // stream order
            // the first three beats of a tile can sit in a skid buffer before tready falls, and only later
            // beats are held to the order. the first tile after a reset is held from its first beat.
            if (take_act && order_checks && act_tile[act_index] > 0 && act_position[act_index] >= 3
                && (wgt_tiles_done < act_tile[act_index] || olr_tiles_done < act_tile[act_index])) begin
                fail($sformatf("activation beat %0d (tile %0d) taken before the weight and outlier streams of tile %0d ended",
                               act_index, act_tile[act_index], act_tile[act_index] - 1));
            end
            if (take_wgt && order_checks && act_tiles_done <= wgt_tile[wgt_index]
                && (wgt_position[wgt_index] >= 3 || (from_reset && wgt_tile[wgt_index] == 0))) begin
                fail($sformatf("weight beat %0d (tile %0d) taken before the activations of its tile were loaded",
                               wgt_index, wgt_tile[wgt_index]));
            end
            if (take_olr && order_checks && act_tiles_done <= olr_tile[olr_index]
                && (olr_position[olr_index] >= 3 || (from_reset && olr_tile[olr_index] == 0))) begin
                fail($sformatf("outlier beat %0d (tile %0d) taken before the activations of its tile were loaded",
                               olr_index, olr_tile[olr_index]));
            end

            // result beats
            if (res_tvalid && ending >= 0) begin
                if (first_result_cycle < 0) begin
                    first_result_cycle = ending;
                    first_result_ns = $realtime / 1ns;
                end
                if (res_index >= res_count) begin
                    fail_now($sformatf("extra result beat after the %0d expected (tuser %h tlast %b)",
                                       res_count, res_tuser, res_tlast));
                end else if (order_checks && (wgt_tiles_done <= res_tile[res_index] || olr_tiles_done <= res_tile[res_index])) begin
                    fail($sformatf("result beat %0d (tile %0d) valid before the weight and outlier streams of its tile ended",
                                   res_index, res_tile[res_index]));
                end
            end

            if (take_res && res_index < res_count) begin
                expected = res_lines[res_index];
                if (res_tlast != expected[260]) begin
                    fail($sformatf("result beat %0d (tile %0d, rows %0d to %0d): res_tlast expected %b got %b",
                                   res_index, res_tile[res_index], res_first_row[res_index],
                                   res_first_row[res_index] + 15, expected[260], res_tlast));
                end
                if (expected[262] && res_tuser != expected[259:256]) begin
                    fail($sformatf("result beat %0d (tile %0d, rows %0d to %0d): res_tuser expected %b got %b",
                                   res_index, res_tile[res_index], res_first_row[res_index],
                                   res_first_row[res_index] + 15, expected[259:256], res_tuser));
                end
                if (expected[261] && res_tdata != expected[255:0]) begin
                    text = "";
                    differing = 0;
                    for (int j = 0; j < 16; j++) begin
                        if (res_tdata[16 * j +: 16] != expected[16 * j +: 16]) begin
                            if (differing < 4) begin
                                text = {text, $sformatf(" row %0d expected %h got %h;", res_first_row[res_index] + j,
                                                        expected[16 * j +: 16], res_tdata[16 * j +: 16])};
                            end
                            differing++;
                        end
                    end
                    fail($sformatf("result beat %0d (tile %0d, rows %0d to %0d): %0d of 16 rows differ:%s",
                                   res_index, res_tile[res_index], res_first_row[res_index],
                                   res_first_row[res_index] + 15, differing, text));
                end
                res_index++;
                total_res++;
            end

            // input transfers
            if (take_act) begin
                if (act_lines[act_index][257] && !act_lines[act_index][256]) act_tiles_done++;
                act_index++;
                total_act++;
            end
            if (take_wgt) begin
                if (first_weight_cycle < 0) begin
                    first_weight_cycle = ending;
                    first_weight_ns = $realtime / 1ns;
                end
                if (!wgt_lines[wgt_index][512]) weight_beats_only++;
                last_weight_cycle = ending;
                weights_taken++;
                if (wgt_lines[wgt_index][513]) wgt_tiles_done++;
                wgt_index++;
                total_wgt++;
            end
            if (take_olr) begin
                if (first_outlier_cycle < 0) first_outlier_cycle = ending;
                last_outlier_cycle = ending;
                records_taken += int'(olr_lines[olr_index][128]) + int'(olr_lines[olr_index][129]);
                if (olr_lines[olr_index][130]) olr_tiles_done++;
                olr_index++;
                total_olr++;
            end

            // idle watchdog
            if (take_act || take_wgt || take_olr || take_res || !core_rst_n || act_hold || res_hold
                || (act_index == act_count && wgt_index == wgt_count && olr_index == olr_count && res_index == res_count)) begin
                idle_cycles = 0;
            end else begin
                idle_cycles++;
                if (idle_cycles > IDLE_LIMIT) begin
                    fail_now($sformatf("no transfer on any port for %0d cycles: %s", IDLE_LIMIT, progress()));
                end
            end
        end

        if (failures > 0 && edges - first_failure_edge >= FAILURE_WINDOW) finish_run();

        // sources offer without gaps through reset and in cycle 0, so that a beat is taken in cycle 0

        // activation source
        hold_act = act_tvalid && !take_act && !restarted;
        if (!hold_act) begin
            act_random = step_random(act_random);
            if (act_index < act_count && !act_hold && (beginning <= 0 || act_random % 100 < act_offer_percent)) begin
                act_tvalid <= 1'b1;
                act_tlast <= act_lines[act_index][257];
                act_tuser <= act_lines[act_index][256];
                act_tdata <= act_lines[act_index][255:0];
            end else begin
                act_tvalid <= 1'b0;
            end
        end

        // weight source
        hold_wgt = wgt_tvalid && !take_wgt && !restarted;
        wgt_last_next = hold_wgt && wgt_tlast;
        if (take_wgt) wgt_pace_wait = wgt_pace - 1;
        if (!hold_wgt && wgt_pace_wait > 0) begin
            wgt_pace_wait--;
            wgt_tvalid <= 1'b0;
        end else if (!hold_wgt) begin
            wgt_random = step_random(wgt_random);
            if (wgt_index < wgt_count && (beginning <= 0 || wgt_random % 100 < wgt_offer_percent)) begin
                wgt_tvalid <= 1'b1;
                wgt_tlast <= wgt_lines[wgt_index][513];
                wgt_tuser <= wgt_lines[wgt_index][512];
                wgt_tdata <= wgt_lines[wgt_index][511:0];
                wgt_last_next = wgt_lines[wgt_index][513];
            end else begin
                wgt_tvalid <= 1'b0;
            end
        end

        // outlier source
        // with olr_last_with_wgt, the last outlier beat of a tile goes out in the cycle
        // that the weight port first shows that tile's last beat
        hold_olr = olr_tvalid && !take_olr && !restarted;
        olr_last_wait = olr_last_with_wgt && olr_index < olr_count && olr_lines[olr_index][130]
                        && wgt_tiles_done <= olr_tile[olr_index]
                        && !(wgt_tiles_done == olr_tile[olr_index] && wgt_last_next);
        if (!hold_olr) begin
            olr_random = step_random(olr_random);
            if (olr_index < olr_count && !olr_last_wait && (beginning <= 0 || olr_random % 100 < olr_offer_percent)) begin
                olr_tvalid <= 1'b1;
                olr_tlast <= olr_lines[olr_index][130];
                olr_tuser <= olr_lines[olr_index][129:128];
                olr_tdata <= olr_lines[olr_index][127:0];
            end else begin
                olr_tvalid <= 1'b0;
            end
        end

        // result sink
        res_random = step_random(res_random);
        res_tready <= !res_hold && res_random % 100 < res_ready_percent;
    end

    // run control
    function automatic bit case_done();
        return act_index == act_count && wgt_index == wgt_count && olr_index == olr_count && res_index == res_count;
    endfunction

    task automatic start_case(input string name, input int reset_cycles);
        @(negedge core_clk);
        if (reset_cycles > 0) begin
            core_rst_n = 1'b0;
            resets++;
        end
        load_case(name);
        restart_with_reset = reset_cycles > 0;
        restart_request = 1'b1;
        if (reset_cycles > 0) begin
            repeat (reset_cycles) @(negedge core_clk);
            core_rst_n = 1'b1;
        end
    endtask

    task automatic play_to_end();
        int limit;
        int waited;

        limit = 16 * wgt_count + 8 * (act_count + olr_count) + 32 * res_count + 20000 + hold_allowance;
        waited = 0;
        @(negedge core_clk);
        while (!case_done()) begin
            @(negedge core_clk);
            waited++;
            if (waited > limit) fail_now($sformatf("watchdog after %0d cycles: %s", limit, progress()));
        end

        // quiet window
        repeat (QUIET_CYCLES) @(negedge core_clk);
        if (!act_tready || wgt_tready || olr_tready) begin
            fail($sformatf("after the last tile act_tready %b wgt_tready %b olr_tready %b, expected 1 0 0",
                           act_tready, wgt_tready, olr_tready));
        end
        total_tiles += res_tiles;
        if (failures > 0) finish_run();
    endtask

    // a drain is caught between two beats of a tile, or on the only beat of a one-beat tile
    function automatic bit inside_drain();
        if (res_index >= res_count) return 1'b0;
        if (res_index > 0 && res_tile[res_index] == res_tile[res_index - 1]) return 1'b1;
        return res_tvalid && res_lines[res_index][260];
    endfunction

    task automatic reach_reset_point(input int point);
        int waited;

        waited = 0;
        @(negedge core_clk);
        forever begin
            if (point == 0 && act_index >= 3) break;
            if (point == 1 && wgt_index >= first_tile_weights / 2) break;
            if (point == 2 && inside_drain()) break;
            if (case_done()) fail_now($sformatf("case %s ended before reset point %0d", case_name, point));
            @(negedge core_clk);
            waited++;
            if (waited > 16 * wgt_count + 20000) fail_now($sformatf("watchdog before reset point %0d: %s", point, progress()));
        end
        if (point == 0 && act_tiles_done != 0) fail_now("activation load of the first tile ended before the reset");
        $display("reset %0d in cycle %0d: %s", point, ending, progress());
    endtask

    task automatic pause_activations(input int after_beats, input int cycles);
        @(negedge core_clk);
        wait (act_index >= after_beats);
        @(negedge core_clk);
        act_hold = 1'b1;
        repeat (cycles) @(negedge core_clk);
        act_hold = 1'b0;
    endtask

    task automatic stall_results(input int after_beats, input int cycles);
        @(negedge core_clk);
        wait (res_index >= after_beats);
        @(negedge core_clk);
        res_hold = 1'b1;
        repeat (cycles) @(negedge core_clk);
        res_hold = 1'b0;
    endtask

    // seed 1 keeps the usual gap density, other seeds draw it
    task automatic random_gaps();
        logic [31:0] x;

        act_offer_percent = 70;
        wgt_offer_percent = 80;
        olr_offer_percent = 70;
        res_ready_percent = 75;
        if (seed != 1) begin
            x = seed_random(4);
            act_offer_percent = 30 + int'(x[7:0]) % 70;
            wgt_offer_percent = 30 + int'(x[15:8]) % 70;
            olr_offer_percent = 30 + int'(x[23:16]) % 70;
            res_ready_percent = 30 + int'(x[31:24]) % 70;
        end
    endtask

    task automatic report_workload();
        real cycles_per_beat;
        int lane_columns;

        if (weight_beats_only == 0 || first_result_cycle < 0) fail_now("workload took no weight stream or gave no result");

        // the span is divided by weight beats alone, so the figure holds whether or not a scale beat costs time
        cycles_per_beat = real'(last_weight_cycle - first_weight_cycle) / real'(weight_beats_only);
        lane_columns = int'(16.0 / cycles_per_beat);
        $display("FIGURE tile_cycles %0d", first_result_cycle - first_weight_cycle);
        $display("FIGURE lane_columns %0d", lane_columns);
        $display("FIGURE tile_start_ns %0.3f", first_weight_ns);
        $display("FIGURE tile_end_ns %0.3f", first_result_ns);
        $display("workload: %0d weight and %0d scale beats in cycles %0d to %0d, %0.4f cycles a weight beat",
                 weight_beats_only, weights_taken - weight_beats_only, first_weight_cycle, last_weight_cycle, cycles_per_beat);
        if (lane_columns != 8 && lane_columns != 4) begin
            fail($sformatf("weight beats taken every %0.3f cycles, neither 2 nor 4", cycles_per_beat));
        end
    endtask

    task automatic measure_outlier_rate(output real rate);
        if (records_taken == 0) fail_now("burst took no outlier record");
        rate = real'(records_taken) / real'(last_outlier_cycle - first_outlier_cycle + 1);
        $display("%s: %0d records in cycles %0d to %0d, weight beats to cycle %0d, %0.3f records a cycle",
                 case_name, records_taken, first_outlier_cycle, last_outlier_cycle, last_weight_cycle, rate);
        if (last_weight_cycle < last_outlier_cycle) begin
            fail($sformatf("burst %s outlasted the dense sweep, so its rate is not measured with the sweep running", case_name));
        end
    endtask

    task automatic report_burst(input string figure);
        real rate;

        measure_outlier_rate(rate);
        $display("FIGURE %s %0.3f", figure, rate);
        if (rate < 1.8) fail($sformatf("outlier path sustained %0.3f records a cycle, below 1.8", rate));
    endtask

    task automatic play_bursts();
        start_case("burst", 8);
        play_to_end();
        report_burst("outlier_records_per_cycle");

        // a second burst on 64 rows at g = 64
        start_case("burst_64_rows", 8);
        play_to_end();
        report_burst("outlier_records_per_cycle_64_rows");
    endtask

    // a rate-only stream runs until its last outlier beat is taken and then one weight beat more, or
    // to the end of the weight stream, so that measure_outlier_rate still sees whether the dense sweep
    // outlasted the records; the next stream's reset ends the tile
    task automatic play_to_last_record();
        int limit;
        int waited;

        limit = 16 * wgt_count + 8 * (act_count + olr_count) + 20000;
        waited = 0;
        @(negedge core_clk);
        while (olr_index < olr_count || (last_weight_cycle <= last_outlier_cycle && wgt_index < wgt_count)) begin
            @(negedge core_clk);
            waited++;
            if (waited > limit) fail_now($sformatf("watchdog after %0d cycles: %s", limit, progress()));
        end
        if (failures > 0) finish_run();
    endtask

    task automatic play_rate_size(input int rows, input int columns, input int first, input int streams, output real lowest);
        real rate;

        lowest = 2.0;
        for (int number = first; number < first + streams; number++) begin
            wgt_pace = 2;
            start_case($sformatf("outlier_rate/rows_%0d_columns_%0d_seed_%0d", rows, columns, number), 8);
            if (rate_only) begin
                play_to_last_record();
            end else begin
                play_to_end();
            end
            measure_outlier_rate(rate);
            if (rate < lowest) lowest = rate;
        end
    endtask

    // each size is held to the lowest rate that make outlier-rate measured at it at LANE_COLUMNS = 4,
    // rounded down to 0.01: of 4,096 streams from R = 160 on and of 64 below
    localparam int RATE_SIZES = 14;
    int  rate_rows [RATE_SIZES] = '{16, 32, 48, 64, 80, 96, 112, 128, 144, 160, 160, 208, 384, 320};
    int  rate_columns [RATE_SIZES] = '{1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024, 512, 512, 256, 128};
    int  rate_streams [RATE_SIZES] = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 4, 24, 8, 8, 8};
    real rate_floor [RATE_SIZES] = '{0.95, 1.05, 1.16, 1.27, 1.39, 1.50, 1.55, 1.65, 1.73, 1.73, 1.68, 1.79, 1.84, 1.75};

    // a stream of R = 336 and C = 128 outside the sweeps' draws, listed in tests/gen_cases.py, held to
    // its own rate of 1.734 rounded down, which is below 1.8 as the interface states for that size
    localparam real LISTED_FLOOR = 1.73;

    task automatic play_rate_table();
        real lowest;
        real rate;

        for (int size = 0; size < RATE_SIZES; size++) begin
            play_rate_size(rate_rows[size], rate_columns[size], 1, rate_streams[size], lowest);
            $display("FIGURE outlier_rate_%0d_rows_%0d_columns %0.3f", rate_rows[size], rate_columns[size], lowest);
            if (lowest < rate_floor[size]) begin
                fail_now($sformatf("outlier path sustained %0.3f records a cycle at R = %0d and C = %0d, below its floor of %g",
                                   lowest, rate_rows[size], rate_columns[size], rate_floor[size]));
            end
        end

        wgt_pace = 2;
        start_case("outlier_rate/rows_336_columns_128_listed", 8);
        play_to_end();
        measure_outlier_rate(rate);
        $display("FIGURE outlier_rate_336_rows_128_columns_listed %0.3f", rate);
        if (rate < LISTED_FLOOR) begin
            fail_now($sformatf("outlier path sustained %0.3f records a cycle on the listed stream of R = 336 and C = 128, below its floor of %g",
                               rate, LISTED_FLOOR));
        end
    endtask

    initial begin
        int reset_lengths [3];
        int rows;
        int columns;
        int first;
        int streams;
        real lowest;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cases=%s", case_root));
        act_random = seed_random(0);
        wgt_random = seed_random(1);
        olr_random = seed_random(2);
        res_random = seed_random(3);

        if (test_name == "workload") begin

            // the workload's weights come at the pseudo-channel rate, one beat every two cycles
            wgt_pace = 2;
            start_case("workload", 8);
            play_to_end();
            report_workload();
        end else if (test_name == "burst" || test_name == "outlier_rate") begin
            play_bursts();
            if (test_name == "outlier_rate") play_rate_table();
        end else if (test_name == "rate_sweep") begin

            // one size's streams, for measurement outside the bench list
            rows = 0;
            columns = 0;
            first = 1;
            streams = 0;
            void'($value$plusargs("rows=%d", rows));
            void'($value$plusargs("columns=%d", columns));
            void'($value$plusargs("first=%d", first));
            void'($value$plusargs("streams=%d", streams));
            rate_only = $test$plusargs("rate_only");
            if (rows == 0 || columns == 0 || streams == 0 || first < 1) begin
                fail_now("rate_sweep needs +rows, +columns and +streams, and +first of at least 1");
            end
            play_rate_size(rows, columns, first, streams, lowest);
            $display("FIGURE outlier_rate_lowest %0.3f", lowest);
        end else if (test_name == "hazards" || test_name == "dimensions" || test_name == "special"
                     || test_name == "overwrite" || test_name == "errors") begin
            random_gaps();
            order_checks = test_name != "errors";
            start_case(test_name, 8);
            play_to_end();
        end else if (test_name == "sequence") begin
            act_offer_percent = 60;
            res_ready_percent = 75;
            hold_allowance = 2400;

            // weights and records wait 40 cycles for the configuration
            act_hold = 1'b1;
            olr_last_with_wgt = 1'b1;
            start_case("sequence", 8);
            fork
                play_to_end();
                begin
                    repeat (40) @(negedge core_clk);
                    act_hold = 1'b0;
                    pause_activations(4, 300);
                end
                stall_results(3, 2000);
            join
        end else if (test_name == "reset") begin

            // resets in mid-traffic
            random_gaps();
            reset_lengths = '{1, 3, 12};
            start_case("reset_pre", 8);
            for (int point = 0; point < 3; point++) begin
                if (point > 0) start_case("reset_pre", 0);
                reach_reset_point(point);
                start_case("reset_post", reset_lengths[point]);
                play_to_end();
            end

            // one-cycle resets inside a drain, one at each cycle of a result beat. res_tready
            // stays high there, so that the drain runs at one beat every 4 cycles.
            res_ready_percent = 100;
            for (int phase = 0; phase < 4; phase++) begin
                start_case("reset_pre", 0);
                reach_reset_point(2);
                repeat (phase) @(negedge core_clk);
                start_case("reset_post", 1);
                play_to_end();
            end
        end else begin
            fail_now($sformatf("unknown run +test=%s", test_name));
        end

        $display("FIGURE cycles %0d", edges);
        finish_run();
    end

endmodule
