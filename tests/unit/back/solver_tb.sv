// Solver unit testbench

module solver_tb;

    localparam int CASES = 500;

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
    logic          update_zero;
    logic [15:0]   update_dv [6];

    logic [1079:0] sums_memory [CASES];
    logic [7:0]    control_memory [CASES];
    logic [319:0]  expected_memory [CASES];

    int errors;
    int cycles;
    int cycles_six;
    int cycles_four;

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

    // Run every case and compare theta and the update
    initial begin
        errors      = 0;
        cycles_six  = 0;
        cycles_four = 0;
        $readmemh("solver_sums.hex", sums_memory);
        $readmemh("solver_control.hex", control_memory);
        $readmemh("solver_expected.hex", expected_memory);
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
        for (int t = 0; t < CASES; t++) begin
            #1;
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
            if (t % 100 == 99) begin
                $display("solver: %0d cases done, %0d errors", t + 1, errors);
            end
            repeat (t % 3) @(posedge clk);
        end
        $display("solver: 6x6 %0d cycles, 4x4 %0d cycles from sums_valid to pass_done", cycles_six, cycles_four);
        if (errors == 0) begin
            $display("PASS solver %0d cases", CASES);
        end else begin
            $error("FAIL solver %0d errors", errors);
        end
        $finish;
    end

endmodule
