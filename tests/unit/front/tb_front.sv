// Front end unit testbench

`timescale 1ns / 1ps

module tb_front;

    localparam int MAX_PASSES = 512;
    localparam int MAX_CUS    = 128;
    localparam int MAX_WRITES = 1 << 18;
    localparam int TIMEOUT    = 20000;

    logic clk = 1'b0;
    logic rst_n;

    always #0.5 clk = ~clk;

    // Case data
    logic [31:0]  info [4];
    logic [127:0] passes [MAX_PASSES];
    logic [119:0] image [MAX_CUS * 1024];
    logic [67:0]  expected [MAX_WRITES];
    logic [119:0] store [2][4][256];

    // Pass parameters
    logic         pass_start;
    logic [1:0]   cu_width_code;
    logic [1:0]   cu_height_code;
    logic         cu_model6;
    logic [7:0]   cu_base_slot;
    logic         cu_bank;
    logic         cu_first_pass;
    logic [15:0]  cu_v0x;
    logic [15:0]  cu_v0y;
    logic [15:0]  cu_v1x;
    logic [15:0]  cu_v1y;
    logic [15:0]  cu_v2x;
    logic [15:0]  cu_v2y;
    logic [1:0]   stall_mode;

    // Front end signals
    logic [7:0]   next_slot;
    logic         issue_enable;
    logic         subblock_issue;
    logic signed [13:0] subblock_column;
    logic signed [13:0] subblock_row;
    logic [3:0]   subblock_fx;
    logic [3:0]   subblock_fy;
    logic         subblock_last;
    logic         ref_read_valid;
    logic [31:0]  ref_read_addr;
    logic [479:0] ref_read_data;
    logic         taps_valid;
    logic [2:0]   taps_pair;
    logic [89:0]  taps_even;
    logic [89:0]  taps_odd;
    logic [3:0]   taps_fx;
    logic [3:0]   taps_fy;
    logic         taps_parity;
    logic [7:0]   taps_slot;
    logic         taps_last;
    logic         pred_write_valid;
    logic [1:0]   pred_write_row;
    logic [7:0]   pred_write_slot;
    logic [55:0]  pred_write_data;
    logic         sb_written;
    logic         front_idle;

    // Gated clocks as the top drives them
    logic vector_enable;
    logic fetch_enable;
    logic interpolator_enable;
    logic vector_latch;
    logic fetch_latch;
    logic interpolator_latch;
    logic vector_clk;
    logic fetch_clk;
    logic interpolator_clk;

    always_latch begin
        if (!clk) begin
            vector_latch       = vector_enable || !rst_n;
            fetch_latch        = fetch_enable || !rst_n;
            interpolator_latch = interpolator_enable || !rst_n;
        end
    end

    assign vector_clk       = clk && vector_latch;
    assign fetch_clk        = clk && fetch_latch;
    assign interpolator_clk = clk && interpolator_latch;

    ame_vector_stage u_vector (
        .clk            (vector_clk),
        .rst_n          (rst_n),
        .pass_start     (pass_start),
        .cu_width_code  (cu_width_code),
        .cu_height_code (cu_height_code),
        .cu_model6      (cu_model6),
        .cu_base_slot   (cu_base_slot),
        .cu_first_pass  (cu_first_pass),
        .cu_v0x         (cu_v0x),
        .cu_v0y         (cu_v0y),
        .cu_v1x         (cu_v1x),
        .cu_v1y         (cu_v1y),
        .cu_v2x         (cu_v2x),
        .cu_v2y         (cu_v2y),
        .next_slot      (next_slot),
        .issue_enable   (issue_enable),
        .subblock_issue (subblock_issue),
        .subblock_column(subblock_column),
        .subblock_row   (subblock_row),
        .subblock_fx    (subblock_fx),
        .subblock_fy    (subblock_fy),
        .subblock_last  (subblock_last),
        .clock_enable   (vector_enable)
    );

    ame_reference_fetch u_fetch (
        .clk            (fetch_clk),
        .rst_n          (rst_n),
        .cu_width_code  (cu_width_code),
        .cu_height_code (cu_height_code),
        .subblock_issue (subblock_issue),
        .subblock_column(subblock_column),
        .subblock_row   (subblock_row),
        .subblock_fx    (subblock_fx),
        .subblock_fy    (subblock_fy),
        .subblock_slot  (next_slot),
        .subblock_last  (subblock_last),
        .ref_read_valid (ref_read_valid),
        .ref_read_addr  (ref_read_addr),
        .ref_read_data  (ref_read_data),
        .taps_valid     (taps_valid),
        .taps_pair      (taps_pair),
        .taps_even      (taps_even),
        .taps_odd       (taps_odd),
        .taps_fx        (taps_fx),
        .taps_fy        (taps_fy),
        .taps_parity    (taps_parity),
        .taps_slot      (taps_slot),
        .taps_last      (taps_last),
        .clock_enable   (fetch_enable)
    );

    ame_interpolator u_interpolator (
        .clk             (interpolator_clk),
        .rst_n           (rst_n),
        .pass_start      (pass_start),
        .taps_valid      (taps_valid),
        .taps_pair       (taps_pair),
        .taps_even       (taps_even),
        .taps_odd        (taps_odd),
        .taps_fx         (taps_fx),
        .taps_fy         (taps_fy),
        .taps_parity     (taps_parity),
        .taps_slot       (taps_slot),
        .taps_last       (taps_last),
        .pred_write_valid(pred_write_valid),
        .pred_write_row  (pred_write_row),
        .pred_write_slot (pred_write_slot),
        .pred_write_data (pred_write_data),
        .sb_written      (sb_written),
        .front_idle      (front_idle),
        .clock_enable    (interpolator_enable)
    );

    // Model the reference bank, data four cycles after the request
    logic [3:0]  request_valid;
    logic [31:0] request_addr [4];

    always @(posedge clk) begin
        request_valid   <= {request_valid[2:0], ref_read_valid};
        request_addr[0] <= ref_read_addr;
        for (int stage = 1; stage < 4; stage++) begin
            request_addr[stage] <= request_addr[stage-1];
        end
    end

    // Change every input of the front end away from the rising edge
    always @(negedge clk) begin
        for (int m = 0; m < 4; m++) begin
            if (request_valid[3]) begin
                ref_read_data[120*m +: 120] <= store[cu_bank][m][request_addr[3][8*m +: 8]];
            end else begin
                ref_read_data[120*m +: 120] <= 120'({$urandom, $urandom, $urandom, $urandom});
            end
        end
    end

    // Drive the slot check as the prediction store would
    logic [255:0] blocked;
    logic         random_enable;

    always @(negedge clk) begin
        random_enable <= ($urandom % 4) != 0;
    end

    always_comb begin
        case (stall_mode)
            2'd1:    issue_enable = random_enable;
            2'd2:    issue_enable = !blocked[next_slot];
            default: issue_enable = 1'b1;
        endcase
    end

    always @(negedge clk) begin
        if (pass_start && stall_mode == 2'd2) begin
            for (int s = 0; s < 256; s++) begin
                blocked[s] <= ($urandom % 3) == 0;
            end
        end else if (($urandom % 6) == 0) begin
            blocked[$urandom % 256] <= 1'b0;
        end
    end

    // Counters and measurements
    int    cycle = 0;
    int    errors;
    int    write_index;
    int    pass_writes;
    int    pass_issues;
    int    pass_written;
    int    pass_taps;
    int    last_issue_cycle;
    int    start_cycle;
    int    first_write_cycle;
    int    last_written_cycle;
    int    previous_written_cycle;
    int    uneven_spacing;
    int    subblocks;
    int    worst_first_write;
    logic  pass_running;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Check every issue, request and write
    always @(posedge clk) begin
        if (rst_n && pass_running) begin
            if (subblock_issue) begin
                if (!issue_enable) begin
                    $display("ERROR cycle %0d: issue while issue_enable is low", cycle);
                    errors++;
                end
                if (next_slot != 8'(cu_base_slot + pass_issues)) begin
                    $display("ERROR cycle %0d: issue for slot %0d, expected %0d", cycle, next_slot,
                             8'(cu_base_slot + pass_issues));
                    errors++;
                end
                if (pass_issues != 0 && cycle - last_issue_cycle < 8) begin
                    $display("ERROR cycle %0d: issues %0d cycles apart", cycle, cycle - last_issue_cycle);
                    errors++;
                end
                last_issue_cycle <= cycle;
                pass_issues      <= pass_issues + 1;
            end

            if (ref_read_valid) begin
                if (ref_read_addr[7:0] != ref_read_addr[23:16] || ref_read_addr[15:8] != ref_read_addr[31:24]
                    || ref_read_addr[7:2] != ref_read_addr[15:10]
                    || {2'd0, ref_read_addr[7:2]} > 8'((16 << cu_height_code) / 2 + 31)) begin
                    $display("ERROR cycle %0d: read address %h outside the window", cycle, ref_read_addr);
                    errors++;
                end
            end

            if (taps_valid) begin
                pass_taps <= pass_taps + 1;
            end

            if (pred_write_valid) begin
                if ({pred_write_row, pred_write_slot, pred_write_data} != expected[write_index][65:0]) begin
                    if (errors < 20) begin
                        $display("ERROR cycle %0d: write %0d slot %0d row %0d data %h, expected slot %0d row %0d data %h",
                                 cycle, write_index, pred_write_slot, pred_write_row, pred_write_data,
                                 expected[write_index][63:56], expected[write_index][65:64],
                                 expected[write_index][55:0]);
                    end
                    errors++;
                end
                if (pass_writes == 0) begin
                    first_write_cycle <= cycle;
                end
                write_index <= write_index + 1;
                pass_writes <= pass_writes + 1;
            end

            if (sb_written != (pred_write_valid && pred_write_row == 2'd3)) begin
                $display("ERROR cycle %0d: sb_written %b with write row %0d", cycle, sb_written, pred_write_row);
                errors++;
            end

            if (sb_written) begin
                if (pass_written != 0 && cycle - previous_written_cycle != 8) begin
                    uneven_spacing <= uneven_spacing + 1;
                end
                previous_written_cycle <= cycle;
                last_written_cycle     <= cycle;
                pass_written           <= pass_written + 1;
            end

            if (front_idle && !pass_start && pass_written != subblocks) begin
                $display("ERROR cycle %0d: front_idle with %0d of %0d subblocks written", cycle, pass_written,
                         subblocks);
                errors++;
            end
        end
    end

    // Run the passes
    int pass_count;
    int cu_count;
    int write_count;
    int wait_cycles;
    int previous_cu;

    initial begin
        string case_dir;
        logic [127:0] word;
        logic [3:0]   gap;
        int           cu;

        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "build/front/cases";
        end
        $readmemh({case_dir, "/info.hex"}, info);
        pass_count  = int'(info[0]);
        cu_count    = int'(info[1]);
        write_count = int'(info[2]);
        $readmemh({case_dir, "/passes.hex"}, passes, 0, pass_count - 1);
        $readmemh({case_dir, "/image.hex"}, image, 0, cu_count * 1024 - 1);
        $readmemh({case_dir, "/expect.hex"}, expected, 0, write_count - 1);
        $display("front: %0d CUs, %0d passes, %0d row writes from %s", cu_count, pass_count, write_count,
                 case_dir);

        errors            = 0;
        write_index       = 0;
        pass_running      = 1'b0;
        pass_start        = 1'b0;
        stall_mode        = 2'd0;
        cu_bank           = 1'b0;
        cu_base_slot      = 8'd0;
        cu_width_code     = 2'd0;
        cu_height_code    = 2'd0;
        worst_first_write = 0;
        previous_cu       = -1;
        rst_n             = 1'b0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        #0.1;
        if ($isunknown({ref_read_valid, pred_write_valid, sb_written, front_idle, next_slot, vector_enable,
                        fetch_enable, interpolator_enable, taps_valid}) || !front_idle) begin
            $display("ERROR: control outputs unknown or busy after reset");
            errors++;
        end

        for (int p = 0; p < pass_count; p++) begin
            word = passes[p];
            cu   = int'(word[23:16]);
            gap  = word[31:28];

            // Load the CU's window into its bank
            if (cu != previous_cu) begin
                for (int m = 0; m < 4; m++) begin
                    for (int a = 0; a < 256; a++) begin
                        store[word[14]][m][a] = image[cu * 1024 + m * 256 + a];
                    end
                end
                previous_cu = cu;
            end

            repeat (int'(gap)) @(negedge clk);
            cu_width_code  = word[1:0];
            cu_height_code = word[3:2];
            cu_model6      = word[4];
            cu_first_pass  = word[5];
            cu_base_slot   = word[13:6];
            cu_bank        = word[14];
            stall_mode     = word[25:24];
            {cu_v2y, cu_v2x, cu_v1y, cu_v1x, cu_v0y, cu_v0x} = word[127:32];
            pass_start     = 1'b1;
            pass_running   = 1'b1;
            pass_writes    = 0;
            pass_issues    = 0;
            pass_written   = 0;
            pass_taps      = 0;
            uneven_spacing = 0;
            subblocks      = (4 << word[1:0]) * (4 << word[3:2]);
            start_cycle    = cycle;
            @(negedge clk);
            pass_start = 1'b0;

            // Wait for the front end to finish the pass
            wait_cycles = 0;
            @(negedge clk);
            while (!front_idle && wait_cycles < TIMEOUT) begin
                @(negedge clk);
                wait_cycles++;
            end
            if (!front_idle) begin
                $display("ERROR pass %0d: no front_idle after %0d cycles", p, TIMEOUT);
                errors++;
                break;
            end
            if (pass_writes != 4 * subblocks || pass_issues != subblocks) begin
                $display("ERROR pass %0d: %0d issues and %0d writes for %0d subblocks", p, pass_issues,
                         pass_writes, subblocks);
                errors++;
            end
            if (pass_taps != 5 * subblocks || vector_enable || fetch_enable || interpolator_enable) begin
                $display("ERROR pass %0d: %0d tap rows for %0d subblocks, clock enables %b%b%b when idle", p,
                         pass_taps, subblocks, vector_enable, fetch_enable, interpolator_enable);
                errors++;
            end
            if (last_written_cycle + 1 != cycle) begin
                $display("ERROR pass %0d: front_idle rose %0d cycles after the last sb_written", p,
                         cycle - last_written_cycle);
                errors++;
            end
            if (word[25:24] == 2'd0) begin
                if (first_write_cycle - start_cycle > worst_first_write) begin
                    worst_first_write = first_write_cycle - start_cycle;
                end
                if (first_write_cycle - start_cycle > 16 || uneven_spacing != 0) begin
                    $display("ERROR pass %0d: first write after %0d cycles, %0d uneven subblock intervals", p,
                             first_write_cycle - start_cycle, uneven_spacing);
                    errors++;
                end
            end
            $display("front: pass %0d cu %0d %0dx%0d %0d-param stall %0d: first write %0d, last sb_written %0d, errors %0d",
                     p, cu, 16 << word[1:0], 16 << word[3:2], word[4] ? 6 : 4, word[25:24],
                     first_write_cycle - start_cycle, last_written_cycle - start_cycle, errors);
            if (word[3:0] == 4'b1010 && word[25:24] == 2'd0) begin
                $display("FIGURE front_first_write_64x64 %0d", first_write_cycle - start_cycle);
                $display("FIGURE front_last_sb_written_64x64 %0d", last_written_cycle - start_cycle);
            end
            pass_running = 1'b0;
        end

        if (write_index != write_count) begin
            $display("ERROR: %0d writes seen, %0d expected", write_index, write_count);
            errors++;
        end
        $display("front: %0d passes, %0d writes checked, worst first write %0d cycles, %0d errors", pass_count,
                 write_index, worst_first_write, errors);
        if (errors != 0) begin
            $fatal(1, "front: FAIL");
        end
        $display("front: PASS");
        $finish;
    end

endmodule
