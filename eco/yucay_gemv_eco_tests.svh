    // eco design runs

    // res_tuser follows the error register while no beat waits, so bit 2 is seen
    // there before any result beat
    task automatic expect_row_error_rise();
        int taken;

        forever begin
            @(negedge core_clk);
            if (beginning >= 0 && res_tuser != 4'd0) begin
                fail($sformatf("res_tuser %b in cycle %0d, before the first outlier beat was taken", res_tuser, beginning));
            end
            if (first_outlier_cycle >= 0) break;
            if (beginning > IDLE_LIMIT) fail_now($sformatf("no outlier beat taken by cycle %0d: %s", beginning, progress()));
        end

        taken = first_outlier_cycle;
        while (beginning < taken + 4) begin
            if (res_tuser[2]) fail($sformatf("res_tuser[2] high in cycle %0d, the outlier beat was taken in cycle %0d", beginning, taken));
            @(negedge core_clk);
        end
        if (!res_tuser[2]) fail($sformatf("res_tuser[2] low in cycle %0d, 4 cycles after the dropped records were taken", beginning));
        $display("eco: first outlier beat taken in cycle %0d, res_tuser %b in cycle %0d", taken, res_tuser, beginning);
    endtask

    task automatic expect_clear_after_reset(input int cycles);
        do @(negedge core_clk); while (beginning < 0);
        repeat (cycles) begin
            if (res_tuser != 4'd0) fail($sformatf("res_tuser %b in cycle %0d after reset", res_tuser, beginning));
            @(negedge core_clk);
        end
    endtask

    task automatic expect_full_rate();
        real rate;

        rate = real'(records_taken) / real'(last_outlier_cycle - first_outlier_cycle + 1);
        $display("eco: %0d records in cycles %0d to %0d, %0.3f a cycle", records_taken, first_outlier_cycle, last_outlier_cycle, rate);
        if (rate < 1.8) fail($sformatf("dropped records taken at %0.3f a cycle, below 1.8", rate));
    endtask

    task automatic run_eco();
        string cases [9] = '{"eco_overwrite", "eco_row_16_at_16", "eco_row_2047_at_16", "eco_row_2048_at_16",
                             "eco_row_65535_at_16", "eco_row_2048_at_2048", "eco_row_65535_at_2048", "eco_both",
                             "eco_order"};

        random_gaps();
        foreach (cases[i]) begin
            start_case(cases[i], 8);
            play_to_end();
        end

        // dropped records in the first outlier beat, offered from cycle 0
        for (int length = 1; length <= 3; length += 2) begin
            start_case("eco_first", length);
            expect_row_error_rise();
            play_to_end();
        end

        // dropped records take no bank, so the port runs at two records a cycle
        act_offer_percent = 100;
        wgt_offer_percent = 100;
        olr_offer_percent = 100;
        res_ready_percent = 100;
        start_case("eco_flood", 8);
        play_to_end();
        expect_full_rate();

        // reset in mid-tile with bit 2 set, then a tile that sets no bit
        random_gaps();
        start_case("eco_first", 8);
        expect_row_error_rise();
        repeat (20) @(negedge core_clk);
        if (res_index != 0 || wgt_index >= wgt_count) fail_now($sformatf("eco_first is not in mid-tile: %s", progress()));
        start_case("reset_post", 1);
        expect_clear_after_reset(300);
        play_to_end();
    endtask

