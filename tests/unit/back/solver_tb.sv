// Solver unit testbench

module solver_tb;

    localparam int MAXIMUM_CASES = 1024;

    logic          clk;
    logic          rst_n;
    logic          clock_enable;
    logic          enable_latch;
    logic          gated_clk;
    logic [1:0]    cu_width_code;
    logic [1:0]    cu_height_code;
    logic          cu_model6;
    logic          cu_solve;
    logic          sums_valid;
    logic [1079:0] sums;
    logic          pass_done;
    logic          saturation;
    logic          update_zero;
    logic [15:0]   update_dv [6];

    logic [1079:0] sums_memory [MAXIMUM_CASES];
    logic [7:0]    control_memory [MAXIMUM_CASES];
    logic [319:0]  expected_memory [MAXIMUM_CASES];
    logic [31:0]   coverage_memory [MAXIMUM_CASES];
    logic [15:0]   count_memory [1];

    int cases;
    int errors;
    int cycles;
    int cycles_six;
    int cycles_four;

    // Saturation and skip flags of the running case, in the generator's layout
    logic [5:0] eliminate_positive;
    logic [5:0] eliminate_negative;
    logic [5:0] scale_positive;
    logic [5:0] scale_negative;
    logic [5:0] pivot_skipped;
    logic [29:0] observed;
    int counts [5][6];
    string count_names [5] = '{"eliminate +    ", "eliminate -    ", "scale +        ", "scale -        ", "pivot skipped  "};
    int empty_counts;

    // Saturation output of the running solve, and the solves counted by kind
    logic solve_open;
    logic saturation_seen;
    logic saturation_expected;
    int stray_saturations;
    int scale_solves;
    int scale_only_solves;
    int eliminate_solves;
    int eliminate_only_solves;

    ame_solver dut (
        .clk           (gated_clk),
        .rst_n         (rst_n),
        .clock_enable  (clock_enable),
        .cu_width_code (cu_width_code),
        .cu_height_code(cu_height_code),
        .cu_model6     (cu_model6),
        .cu_solve      (cu_solve),
        .sums_valid    (sums_valid),
        .sums          (sums),
        .pass_done     (pass_done),
        .saturation    (saturation),
        .update_zero   (update_zero),
        .update_dv0x   (update_dv[0]),
        .update_dv0y   (update_dv[1]),
        .update_dv1x   (update_dv[2]),
        .update_dv1y   (update_dv[3]),
        .update_dv2x   (update_dv[4]),
        .update_dv2y   (update_dv[5])
    );

    // Gate the clock as the stage clock gate does
    always_latch begin
        if (!clk) begin
            enable_latch = clock_enable || !rst_n;
        end
    end

    assign gated_clk = clk && enable_latch;

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    // Watch the solver's saturation and pivot skips
    // Sampling on the falling edge reads each stage's value in the cycle before the rising edge writes it.
    always @(negedge clk) begin
        if (dut.eliminate2_valid) begin
            for (int i = 0; i < 6; i++) begin
                if (i != int'(dut.eliminate2_pivot)) begin
                    if (!dut.eliminate2_shifted[i][49] && dut.eliminate2_shifted[i][49:31] != '0) eliminate_positive[i] = 1'b1;
                    if (dut.eliminate2_shifted[i][49] && dut.eliminate2_shifted[i][49:31] != '1) eliminate_negative[i] = 1'b1;
                end
            end
        end
        if (dut.scale2_valid) begin
            if (!dut.scale2_shifted[49] && dut.scale2_shifted[49:31] != '0) scale_positive[dut.scale2_pivot] = 1'b1;
            if (dut.scale2_shifted[49] && dut.scale2_shifted[49:31] != '1) scale_negative[dut.scale2_pivot] = 1'b1;
        end
        if (dut.reciprocal_valid && dut.reciprocal_skip) begin
            pivot_skipped[dut.reciprocal_index] = 1'b1;
        end
    end

    // Watch the saturation output in every cycle after reset
    always @(negedge clk) begin
        if (rst_n && saturation !== 1'b0) begin
            if (solve_open && saturation === 1'b1) begin
                saturation_seen = 1'b1;
            end else begin
                stray_saturations++;
                errors++;
                if (stray_saturations <= 10) $display("FAIL solver: saturation %b outside a solve at %0t", saturation, $time);
            end
        end
    end

    // Run every case and compare theta and the update
    initial begin
        errors      = 0;
        cycles_six  = 0;
        cycles_four = 0;
        solve_open            = 1'b0;
        saturation_seen       = 1'b0;
        stray_saturations     = 0;
        scale_solves          = 0;
        scale_only_solves     = 0;
        eliminate_solves      = 0;
        eliminate_only_solves = 0;
        $readmemh("solver_sums.hex", sums_memory);
        $readmemh("solver_control.hex", control_memory);
        $readmemh("solver_expected.hex", expected_memory);
        $readmemh("solver_coverage.hex", coverage_memory);
        $readmemh("solver_count.hex", count_memory);
        cases = int'(count_memory[0]);
        if (cases < 1 || cases > MAXIMUM_CASES) begin
            $error("FAIL solver: case count %0d unreadable or out of range", cases);
            $finish;
        end
        foreach (counts[group, row]) counts[group][row] = 0;
        rst_n          = 1'b0;
        sums_valid     = 1'b0;
        sums           = '0;
        cu_width_code  = 2'd0;
        cu_height_code = 2'd0;
        cu_model6      = 1'b0;
        cu_solve       = 1'b0;
        repeat (4) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (2) @(posedge clk);
        for (int t = 0; t < cases; t++) begin
            #1;
            eliminate_positive = '0;
            eliminate_negative = '0;
            scale_positive     = '0;
            scale_negative     = '0;
            pivot_skipped      = '0;
            saturation_seen    = 1'b0;
            solve_open         = 1'b1;
            sums           = sums_memory[t];
            cu_width_code  = control_memory[t][1:0];
            cu_height_code = control_memory[t][3:2];
            cu_model6      = control_memory[t][4];
            cu_solve       = control_memory[t][5];
            sums_valid     = 1'b1;
            @(posedge clk);
            #1 sums_valid = 1'b0;
            cycles = 1;
            while (!pass_done) begin
                @(posedge clk);
                #1;
                cycles++;
                if (cycles > 200) begin
                    $display("FAIL case %0d: no pass_done", t);
                    $finish;
                end
            end
            if (cu_solve) begin
                if (cu_model6 && cycles > cycles_six) cycles_six = cycles;
                if (!cu_model6 && cycles > cycles_four) cycles_four = cycles;
                for (int i = 0; i < 6; i++) begin
                    if (dut.theta[i] !== expected_memory[t][32*i +: 32]) begin
                        errors++;
                        $display("FAIL case %0d theta%0d %0d expected %0d", t, i, $signed(dut.theta[i]), $signed(expected_memory[t][32*i +: 32]));
                    end
                end
            end
            for (int i = 0; i < 6; i++) begin
                if (update_dv[i] !== expected_memory[t][192 + 16*i +: 16]) begin
                    errors++;
                    $display("FAIL case %0d dv%0d %0d expected %0d", t, i, $signed(update_dv[i]), $signed(expected_memory[t][192 + 16*i +: 16]));
                end
            end
            if (update_zero !== expected_memory[t][288]) begin
                errors++;
                $display("FAIL case %0d update_zero %0b", t, update_zero);
            end
            solve_open = 1'b0;

            // Compare the saturation output with the model's own rows
            saturation_expected = |coverage_memory[t][31:30];
            if (saturation_seen !== saturation_expected) begin
                errors++;
                $display("FAIL case %0d saturation output %0b, the model gives %0b (scaling %0b, elimination %0b)", t,
                         saturation_seen, saturation_expected, coverage_memory[t][30], coverage_memory[t][31]);
            end
            if (saturation_seen) begin
                scale_solves          += coverage_memory[t][30];
                scale_only_solves     += coverage_memory[t][30] && !coverage_memory[t][31];
                eliminate_solves      += coverage_memory[t][31];
                eliminate_only_solves += coverage_memory[t][31] && !coverage_memory[t][30];
            end

            observed = {pivot_skipped, scale_negative, scale_positive, eliminate_negative, eliminate_positive};
            if (observed !== coverage_memory[t][29:0]) begin
                errors++;
                $display("FAIL case %0d saturation and skip flags %07x, the model gives %07x", t, observed, coverage_memory[t][29:0]);
            end
            for (int group = 0; group < 5; group++) begin
                for (int row = 0; row < 6; row++) begin
                    counts[group][row] += observed[6*group + row];
                end
            end
            if (t % 100 == 99) begin
                $display("solver: %0d cases done, %0d errors", t + 1, errors);
            end
            repeat (t % 3) @(posedge clk);
        end
        $display("solver: 6x6 %0d cycles, 4x4 %0d cycles from sums_valid to pass_done", cycles_six, cycles_four);

        // Report the cases per row and fail on any row that no case reached
        $display("solver: cases per row   row 0 row 1 row 2 row 3 row 4 row 5");
        empty_counts = 0;
        for (int group = 0; group < 5; group++) begin
            $display("solver: %s %6d%6d%6d%6d%6d%6d", count_names[group], counts[group][0], counts[group][1], counts[group][2], counts[group][3], counts[group][4], counts[group][5]);
            for (int row = 0; row < 6; row++) begin
                if (counts[group][row] == 0) empty_counts++;
            end
        end
        if (empty_counts != 0) begin
            $display("FAIL solver: %0d of the 30 counts are zero", empty_counts);
        end

        // Report the flagged solves by kind and fail on a kind that no solve reached
        // A solve that saturates in both kinds cannot show a missing test of either, so each kind also needs a solve of
        // its own.
        $display("solver: saturation flagged in %0d solves in scaling (%0d only there), %0d in elimination (%0d only there)",
                 scale_solves, scale_only_solves, eliminate_solves, eliminate_only_solves);
        if (scale_solves == 0 || scale_only_solves == 0 || eliminate_solves == 0 || eliminate_only_solves == 0) begin
            $display("FAIL solver: a saturation count by kind is zero");
            empty_counts++;
        end

        if (errors == 0 && empty_counts == 0) begin
            $display("PASS solver %0d cases", cases);
        end else begin
            $error("FAIL solver %0d errors, %0d empty counts", errors, empty_counts);
        end
        $finish;
    end

endmodule
