// Back-end unit testbench

module back_tb;

    localparam int CASES = 13;
    localparam int SIDE  = 64;

    logic          clk;
    logic          rst_n;

    logic [1:0]    cu_width_code;
    logic [1:0]    cu_height_code;
    logic          cu_model6;
    logic [7:0]    cu_base_slot;
    logic          cu_solve;
    logic          pass_start;
    logic          sb_written;

    logic [3:0]    pred_read_valid;
    logic [31:0]   pred_read_slot;
    logic [3:0]    pred_read_grant;
    logic [223:0]  pred_read_data;
    logic          orig_read_valid;
    logic [7:0]    orig_read_addr;
    logic [255:0]  orig_read_data;

    logic          sample_valid;
    logic          sample_last;
    logic [167:0]  sample_phi;
    logic [27:0]   sample_error;
    logic [27:0]   sample_magnitude;
    logic          sums_valid;
    logic [1079:0] sums;
    logic [26:0]   pass_cost;
    logic          pass_done;
    logic          update_zero;
    logic [15:0]   update_dv [6];

    logic [2:0]    clock_enable;
    logic [2:0]    enable_latch;
    logic [2:0]    gated_clk;

    // Behavioural stores
    logic [55:0]   prediction_store [4][256];
    logic          write_valid;
    logic [1:0]    write_row;
    logic [7:0]    write_slot;
    logic [55:0]   write_data;
    logic [3:0]    write_macro;
    logic [55:0]   read_stage [4][2];
    logic [255:0]  orig_stage [3];
    logic [3:0]    deny;

    logic [15:0]   control_memory [CASES];
    logic [15:0]   pred_memory [CASES*SIDE*SIDE];
    logic [11:0]   orig_memory [CASES*SIDE*SIDE];
    logic [43:0]   gradient_memory [CASES*SIDE*SIDE];
    logic [1079:0] sums_memory [CASES];
    logic [315:0]  result_memory [CASES];

    int            current_case;
    int            width;
    int            height;
    int            errors;
    int            seen;
    int            cycle;
    int            last_written_cycle;
    int            sums_cycle;
    int            done_cycle;
    int            pace;
    bit            seen_map [SIDE*SIDE];

    ame_gradient u_gradient (
        .clk             (gated_clk[0]),
        .rst_n           (rst_n),
        .clock_enable    (clock_enable[0]),
        .cu_width_code   (cu_width_code),
        .cu_height_code  (cu_height_code),
        .cu_model6       (cu_model6),
        .cu_base_slot    (cu_base_slot),
        .pass_start      (pass_start),
        .sb_written      (sb_written),
        .pred_read_valid (pred_read_valid),
        .pred_read_slot  (pred_read_slot),
        .pred_read_grant (pred_read_grant),
        .pred_read_data  (pred_read_data),
        .orig_read_valid (orig_read_valid),
        .orig_read_addr  (orig_read_addr),
        .orig_read_data  (orig_read_data),
        .sample_valid    (sample_valid),
        .sample_last     (sample_last),
        .sample_phi      (sample_phi),
        .sample_error    (sample_error),
        .sample_magnitude(sample_magnitude)
    );

    ame_accumulator u_accumulator (
        .clk             (gated_clk[1]),
        .rst_n           (rst_n),
        .clock_enable    (clock_enable[1]),
        .pass_start      (pass_start),
        .sample_valid    (sample_valid),
        .sample_last     (sample_last),
        .sample_phi      (sample_phi),
        .sample_error    (sample_error),
        .sample_magnitude(sample_magnitude),
        .sums_valid      (sums_valid),
        .sums            (sums),
        .pass_cost       (pass_cost)
    );

    ame_solver u_solver (
        .clk           (gated_clk[2]),
        .rst_n         (rst_n),
        .clock_enable  (clock_enable[2]),
        .cu_width_code (cu_width_code),
        .cu_height_code(cu_height_code),
        .cu_model6     (cu_model6),
        .cu_solve      (cu_solve),
        .sums_valid    (sums_valid),
        .sums          (sums),
        .pass_done     (pass_done),
        .saturation    (),
        .update_zero   (update_zero),
        .update_dv0x   (update_dv[0]),
        .update_dv0y   (update_dv[1]),
        .update_dv1x   (update_dv[2]),
        .update_dv1y   (update_dv[3]),
        .update_dv2x   (update_dv[4]),
        .update_dv2y   (update_dv[5])
    );

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    // Gate each unit's clock as the stage clock gates do
    always_latch begin
        if (!clk) begin
            enable_latch = clock_enable | {3{!rst_n}};
        end
    end

    assign gated_clk = {3{clk}} & enable_latch;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Grant reads on macros that are not written, and deny a few more at random
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            write_macro[m] = write_valid && (write_row == m[1:0]);
        end
    end

    assign pred_read_grant = pred_read_valid & ~write_macro & ~deny;

    always @(posedge clk) begin
        deny <= 4'($urandom) & 4'($urandom) & {4{current_case % 3 == 2}};
        for (int m = 0; m < 4; m++) begin
            if (write_macro[m]) begin
                prediction_store[m][write_slot] <= write_data;
            end
            read_stage[m][0] <= pred_read_grant[m] ? prediction_store[m][pred_read_slot[8*m +: 8]] : 56'hdead_beef_dead_be;
            read_stage[m][1] <= read_stage[m][0];
            pred_read_data[56*m +: 56] <= read_stage[m][1];
        end
        orig_stage[0] <= orig_read_valid ? orig_word(orig_read_addr) : {8{32'hdeadbeef}};
        orig_stage[1] <= orig_stage[0];
        orig_stage[2] <= orig_stage[1];
        orig_read_data <= orig_stage[2];
    end

    // Read four original rows of a subblock
    function automatic logic [255:0] orig_word(input logic [7:0] index);
        int sx;
        int sy;
        sx = int'(index) % (width / 4);
        sy = int'(index) / (width / 4);
        orig_word = '0;
        for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 4; c++) begin
                orig_word[64*r + 16*c +: 16] = {6'd0, orig_memory[current_case*SIDE*SIDE + (4*sy + r)*SIDE + 4*sx + c][9:0]};
            end
        end
    endfunction

    // Check every gradient sample and the sums
    always @(negedge clk) begin
        if (rst_n && u_gradient.gradient_valid) begin
            for (int l = 0; l < 2; l++) begin
                int x;
                int y;
                logic [43:0] expected;
                x = int'(u_gradient.gradient_column);
                y = int'(u_gradient.gradient_row[l]);
                expected = gradient_memory[current_case*SIDE*SIDE + y*SIDE + x];
                if (x >= width || y >= height || seen_map[y*SIDE + x]) begin
                    errors++;
                    $display("FAIL case %0d sample (%0d, %0d) outside or repeated", current_case, x, y);
                end else begin
                    seen_map[y*SIDE + x] = 1'b1;
                    seen++;
                    if ({u_gradient.gradient_error[l], u_gradient.gradient_y[l], u_gradient.gradient_x[l]} !== expected[41:0]) begin
                        errors++;
                        if (errors < 20) begin
                            $display("FAIL case %0d sample (%0d, %0d) Gx %0d Gy %0d E %0d expected %0d %0d %0d", current_case, x, y,
                                     $signed(u_gradient.gradient_x[l]), $signed(u_gradient.gradient_y[l]), $signed(u_gradient.gradient_error[l]),
                                     $signed(expected[13:0]), $signed(expected[27:14]), $signed(expected[41:28]));
                        end
                    end
                end
            end
        end
        if (rst_n && sums_valid) begin
            sums_cycle = cycle;
            for (int p = 0; p < 27; p++) begin
                if (sums[40*p +: 40] !== sums_memory[current_case][40*p +: 40]) begin
                    errors++;
                    $display("FAIL case %0d sum %0d %0d expected %0d", current_case, p, $signed(sums[40*p +: 40]),
                             $signed(sums_memory[current_case][40*p +: 40]));
                end
            end
        end
    end

    // Write the prediction subblock by subblock as the interpolator does
    task automatic write_prediction();
        int subblocks;
        subblocks = (width / 4) * (height / 4);
        repeat (16) @(posedge clk);
        for (int b = 0; b < subblocks; b++) begin
            int sx;
            int sy;
            sx = b % (width / 4);
            sy = b / (width / 4);
            for (int r = 0; r < 4; r++) begin
                #1;
                write_valid = 1'b1;
                write_row   = 2'(r);
                write_slot  = cu_base_slot + 8'(b);
                for (int c = 0; c < 4; c++) begin
                    write_data[14*c +: 14] = pred_memory[current_case*SIDE*SIDE + (4*sy + r)*SIDE + 4*sx + c][13:0];
                end
                @(posedge clk);
            end
            #1;
            write_valid = 1'b0;
            sb_written  = 1'b1;
            last_written_cycle = cycle;
            @(posedge clk);
            #1 sb_written = 1'b0;
            repeat (pace == 0 ? $urandom % 12 : 3) @(posedge clk);
        end
    endtask

    // Run the passes
    initial begin
        errors         = 0;
        cycle          = 0;
        current_case   = 0;
        rst_n          = 1'b0;
        pass_start     = 1'b0;
        sb_written     = 1'b0;
        write_valid    = 1'b0;
        write_row      = 2'd0;
        write_slot     = 8'd0;
        write_data     = '0;
        cu_width_code  = 2'd0;
        cu_height_code = 2'd0;
        cu_model6      = 1'b0;
        cu_base_slot   = 8'd0;
        cu_solve       = 1'b0;
        $readmemh("back_control.hex", control_memory);
        $readmemh("back_pred.hex", pred_memory);
        $readmemh("back_orig.hex", orig_memory);
        $readmemh("back_gradient.hex", gradient_memory);
        $readmemh("back_sums.hex", sums_memory);
        $readmemh("back_result.hex", result_memory);
        repeat (5) @(posedge clk);
        #1 rst_n = 1'b1;
        repeat (3) @(posedge clk);
        for (int t = 0; t < CASES; t++) begin
            #1;
            current_case   = t;
            cu_width_code  = control_memory[t][1:0];
            cu_height_code = control_memory[t][3:2];
            cu_model6      = control_memory[t][4];
            cu_base_slot   = control_memory[t][12:5];
            cu_solve       = control_memory[t][13];
            width          = 16 << cu_width_code;
            height         = 16 << cu_height_code;
            pace           = (t % 3 == 1) ? 0 : 1;
            seen           = 0;
            for (int i = 0; i < SIDE*SIDE; i++) seen_map[i] = 1'b0;
            pass_start = 1'b1;
            @(posedge clk);
            #1 pass_start = 1'b0;
            fork
                write_prediction();
            join_none
            while (!pass_done) begin
                @(posedge clk);
                #1;
                if (cycle > 200000) begin
                    $error("FAIL case %0d: no pass_done", t);
                    $finish;
                end
            end
            done_cycle = cycle;
            wait fork;
            if (seen != width * height) begin
                errors++;
                $display("FAIL case %0d: %0d samples of %0d", t, seen, width * height);
            end
            if (pass_cost !== result_memory[t][26:0]) begin
                errors++;
                $display("FAIL case %0d cost %0d expected %0d", t, pass_cost, result_memory[t][26:0]);
            end
            if (update_zero !== result_memory[t][27]) begin
                errors++;
                $display("FAIL case %0d update_zero %0b", t, update_zero);
            end
            for (int i = 0; i < 6; i++) begin
                if (update_dv[i] !== result_memory[t][28 + 16*i +: 16]) begin
                    errors++;
                    $display("FAIL case %0d dv%0d %0d expected %0d", t, i, $signed(update_dv[i]), $signed(result_memory[t][28 + 16*i +: 16]));
                end
                if (cu_solve && u_solver.theta[i] !== result_memory[t][124 + 32*i +: 32]) begin
                    errors++;
                    $display("FAIL case %0d theta%0d %0d expected %0d", t, i, $signed(u_solver.theta[i]), $signed(result_memory[t][124 + 32*i +: 32]));
                end
            end
            $display("back: case %0d %0dx%0d %0s done, tail %0d cycles to sums, %0d to pass_done, %0d errors so far",
                     t, width, height, pace == 0 ? "random pace" : (t % 3 == 2 ? "paced, reads denied at random" : "paced"), sums_cycle - last_written_cycle,
                     done_cycle - last_written_cycle, errors);
            repeat (3) @(posedge clk);
        end
        if (errors == 0) begin
            $display("PASS back end %0d cases", CASES);
        end else begin
            $error("FAIL back end %0d errors", errors);
        end
        $finish;
    end

endmodule
