// Control path integration test

module control_tb;

    localparam int MAX_CUS  = 64;
    localparam int MAX_REF  = 16384;
    localparam int MAX_ORIG = 16384;
    localparam int MAX_PRED = 8192;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [127:0] desc_data;
    logic         desc_valid;
    logic         desc_ready;
    logic [127:0] ref_data;
    logic         ref_valid;
    logic         ref_ready;
    logic [63:0]  orig_data;
    logic         orig_valid;
    logic         orig_ready;
    logic [7:0]   ring_in_data;
    logic         ring_in_frame;
    logic [15:0]  scan_in;
    logic         scan_en;
    logic         test_mode;
    logic [127:0] result_data;
    logic         result_valid;
    logic         result_ready;
    logic [127:0] pred_data;
    logic         pred_valid;
    logic         pred_ready;
    logic [7:0]   ring_out_data;
    logic         ring_out_frame;
    logic [15:0]  scan_out;

    logic [127:0] desc_words [MAX_CUS];
    logic [127:0] ref_words [MAX_REF];
    logic [63:0]  orig_words [MAX_ORIG];
    logic [127:0] pred_words [MAX_PRED];
    logic [127:0] result_words [MAX_CUS];
    logic [31:0]  info [4];

    string        case_name;
    int           check_data;
    int           input_gaps;
    int           east_stalls;
    int           seed;
    int           core_reset_cycle;
    int           ring_reset_cycle;
    int           bist_cycle;
    int           low_edges = 0;
    int           high_edges = 0;
    int           first_open_edge = 0;
    int           last_closing_edge = 0;
    logic [7:0]   answer_bytes [6];
    int           answer_count;
    logic         bist_finished;
    int           cu_total;
    int           ref_total;
    int           orig_total;
    int           pred_total;
    int           errors;
    longint       cycle;

    int           desc_sent;
    int           ref_sent;
    int           orig_sent;
    int           results_seen;
    int           preds_seen;
    int           ref_cu;
    int           orig_cu;
    int           ref_in_cu;
    int           orig_in_cu;
    longint       ref_final_cycle [MAX_CUS];
    longint       orig_final_cycle [MAX_CUS];
    longint       worst_margin [9];
    logic         result_valid_seen;

    azurite_ame dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .desc_data      (desc_data),
        .desc_valid     (desc_valid),
        .desc_ready     (desc_ready),
        .ref_data       (ref_data),
        .ref_valid      (ref_valid),
        .ref_ready      (ref_ready),
        .orig_data      (orig_data),
        .orig_valid     (orig_valid),
        .orig_ready     (orig_ready),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .scan_in        (scan_in),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .result_data    (result_data),
        .result_valid   (result_valid),
        .result_ready   (result_ready),
        .pred_data      (pred_data),
        .pred_valid     (pred_valid),
        .pred_ready     (pred_ready),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_out       (scan_out)
    );

    // Run both clocks
    always #0.50235 clk = !clk;
    always #2.0 ring_clk = !ring_clk;

    // Size a CU from its descriptor
    function automatic int cu_width(input logic [127:0] word);
        return 16 << ((word[1:0] == 2'd3) ? 2 : int'(word[1:0]));
    endfunction

    function automatic int cu_height(input logic [127:0] word);
        return 16 << ((word[3:2] == 2'd3) ? 2 : int'(word[3:2]));
    endfunction

    function automatic int ref_beats(input logic [127:0] word);
        int words;
        words = (cu_width(word) + 32 + 11) / 12;
        return (cu_height(word) + 64) * words;
    endfunction

    function automatic int orig_beats(input logic [127:0] word);
        return cu_width(word) * cu_height(word) / 4;
    endfunction

    function automatic int size_index(input logic [127:0] word);
        return 3 * ((word[1:0] == 2'd3) ? 2 : int'(word[1:0])) + ((word[3:2] == 2'd3) ? 2 : int'(word[3:2]));
    endfunction

    // Load the case
    initial begin
        string path;
        if (!$value$plusargs("case=%s", case_name)) case_name = "smoke";
        if (!$value$plusargs("check=%d", check_data)) check_data = 1;
        if (!$value$plusargs("gaps=%d", input_gaps)) input_gaps = 0;
        if (!$value$plusargs("stalls=%d", east_stalls)) east_stalls = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("core_reset=%d", core_reset_cycle)) core_reset_cycle = 0;
        if (!$value$plusargs("ring_reset=%d", ring_reset_cycle)) ring_reset_cycle = 0;
        if (!$value$plusargs("bist=%d", bist_cycle)) bist_cycle = 0;
        void'($urandom(seed));
        path = {"tests/cases/", case_name, "/"};
        $readmemh({path, "info.hex"}, info);
        cu_total   = int'(info[0]);
        ref_total  = int'(info[1]);
        orig_total = int'(info[2]);
        pred_total = int'(info[3]);
        $readmemh({path, "desc.hex"}, desc_words, 0, cu_total - 1);
        $readmemh({path, "ref.hex"}, ref_words, 0, ref_total - 1);
        $readmemh({path, "orig.hex"}, orig_words, 0, orig_total - 1);
        if (check_data != 0) begin
            $readmemh({path, "pred.hex"}, pred_words, 0, pred_total - 1);
            $readmemh({path, "result.hex"}, result_words, 0, cu_total - 1);
        end
        $display("control: case %s, %0d CUs, %0d reference, %0d original and %0d prediction beats, gaps %0d, stalls %0d",
                 case_name, cu_total, ref_total, orig_total, pred_total, input_gaps, east_stalls);
    end

    // Release the resets
    initial begin
        scan_in       = 16'd0;
        scan_en       = 1'b0;
        test_mode     = 1'b0;
        ring_in_data  = 8'd0;
        ring_in_frame = 1'b0;
        for (int i = 0; i < 9; i++) worst_margin[i] = 64'h7fffffff;
        #25;
        @(posedge clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
    end

    // Reset the core in mid-traffic
    initial begin
        wait (rst_n === 1'b1);
        if (core_reset_cycle > 0) begin
            wait (cycle == longint'(core_reset_cycle));
            @(negedge clk);
            $display("control: core reset at cycle %0d", cycle);
            rst_n = 1'b0;
            #25;
            @(negedge clk);
            rst_n = 1'b1;
            $display("control: core reset released");
        end
    end

    // Reset the ring in mid-traffic
    initial begin
        wait (rst_n === 1'b1);
        if (ring_reset_cycle > 0) begin
            wait (cycle == longint'(ring_reset_cycle));
            @(negedge ring_clk);
            $display("control: ring reset at cycle %0d", cycle);
            ring_rst_n = 1'b0;
            #25;
            @(negedge ring_clk);
            ring_rst_n = 1'b1;
        end
    end

    // Check that the ports stay closed around a core reset
    // A port may still complete a transfer at the third rising edge after the pin falls, because the second synchronizer stage clears the registered ready and valid outputs at that edge.
    always @(posedge clk) begin
        logic transfer;
        logic offered;
        int   low_index;
        int   high_index;
        low_index  = (high_edges != 0) ? 1 : low_edges + 1;
        high_index = high_edges + 1;
        transfer = (desc_valid && desc_ready) || (ref_valid && ref_ready) || (orig_valid && orig_ready)
                || (result_valid && result_ready) || (pred_valid && pred_ready);
        offered  = desc_ready || ref_ready || orig_ready || result_valid || pred_valid;
        if (!rst_n) begin
            if (low_index == 1) begin
                first_open_edge   = 0;
                last_closing_edge = 0;
            end
            if (offered && low_index > last_closing_edge) last_closing_edge = low_index;
            if (low_index >= 4 && (transfer || offered)) begin
                $display("control: ERROR port open at edge %0d after the reset pin fell", low_index);
                errors++;
            end
            low_edges  <= low_index;
            high_edges <= 0;
        end else begin
            if (low_edges > 0 && high_index < 10 && offered && first_open_edge == 0) begin
                first_open_edge = high_index;
                $display("control: last port open at edge %0d after the reset pin fell, first at edge %0d after it rose",
                         last_closing_edge, first_open_edge);
            end
            if (low_edges > 0 && high_index <= 4 && (transfer || offered)) begin
                $display("control: ERROR port open at edge %0d after the reset pin rose", high_index);
                errors++;
            end
            high_edges <= high_index;
        end
    end

    // Send one ring frame and wait for its answer
    task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] answer);
        logic [7:0] frame [6];
        int         answers_before;
        frame[0] = {1'b0, 2'b00, write, 4'd0};
        frame[1] = address;
        frame[2] = data[31:24];
        frame[3] = data[23:16];
        frame[4] = data[15:8];
        frame[5] = data[7:0];
        answers_before = answer_count;
        for (int i = 0; i < 6; i++) begin
            @(negedge ring_clk);
            ring_in_data  = frame[i];
            ring_in_frame = (i == 0);
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data  = 8'd0;
        wait (answer_count != answers_before);
        answer = {answer_bytes[2], answer_bytes[3], answer_bytes[4], answer_bytes[5]};
        if (answer_bytes[0][6:4] != 3'd0) begin
            $display("control: ERROR ring answer status %0d at address %0d", answer_bytes[0][6:4], address);
            errors++;
        end
    endtask

    // Collect answer frames
    always @(posedge ring_clk) begin
        int index;
        if (ring_out_frame) begin
            index = 1;
            answer_bytes[0] = ring_out_data;
        end else if (index > 0 && index < 6) begin
            answer_bytes[index] = ring_out_data;
            index++;
            if (index == 6) answer_count++;
        end
    end

    // Request a BIST in mid-traffic and wait for it
    initial begin
        logic [31:0] value;
        bist_finished = 1'b0;
        answer_count  = 0;
        wait (rst_n === 1'b1);
        if (bist_cycle > 0) begin
            wait (cycle == longint'(bist_cycle));
            $display("control: BIST requested at cycle %0d", cycle);
            ring_access(1'b1, 8'h01, 32'd1, value);
            value = 32'd0;
            while (value[0] == 1'b0) begin
                repeat (20) @(posedge ring_clk);
                ring_access(1'b0, 8'h02, 32'd0, value);
            end
            $display("control: BIST done at cycle %0d, status %h", cycle, value);
            ring_access(1'b0, 8'h04, 32'd0, value);
            $display("control: FIGURE mbist_cycles %0d", value);
            ring_access(1'b0, 8'h03, 32'd0, value);
            if (value != 32'd0) begin
                $display("control: ERROR BIST fail bits %h", value);
                errors++;
            end
            bist_finished = 1'b1;
        end
    end

    // Trace each pass with +trace
    int issued_count;
    int written_count;
    int sample_count;
    int held_count;

    always @(posedge clk) begin
        if ($test$plusargs("trace") && rst_n) begin
            if (dut.pass_start) begin
                $display("control: cycle %0d pass start v %0d %0d %0d %0d %0d %0d", cycle,
                         $signed(dut.cu_v0x), $signed(dut.cu_v0y), $signed(dut.cu_v1x),
                         $signed(dut.cu_v1y), $signed(dut.cu_v2x), $signed(dut.cu_v2y));
            end
            if (dut.subblock_issue) issued_count++;
            if (dut.sb_written) written_count++;
            if (dut.sample_valid) sample_count++;
            if (!dut.issue_enable && dut.engine_busy) held_count++;
            if (dut.pass_start) begin
                issued_count  = 0;
                written_count = 0;
                sample_count  = 0;
                held_count    = 0;
            end
            if (dut.sums_valid) begin
                $display("control: cycle %0d sums valid after %0d issued, %0d written subblocks and %0d sample pairs",
                         cycle, issued_count, written_count, sample_count);
            end
            if (dut.pass_done) begin
                $display("control: cycle %0d pass done after %0d cycles of held issue", cycle, held_count);
                $display("control: cycle %0d pass done cost %0d zero %0d dv %0d %0d %0d %0d %0d %0d", cycle,
                         dut.pass_cost, dut.update_zero, $signed(dut.update_dv0x), $signed(dut.update_dv0y),
                         $signed(dut.update_dv1x), $signed(dut.update_dv1y), $signed(dut.update_dv2x),
                         $signed(dut.update_dv2y));
            end
        end
    end

    // Compare the first CU's stored originals with its beats with +check_store
    initial begin
        if ($test$plusargs("check_store")) begin
            wait (dut.pass_start === 1'b1);
            repeat (4) @(posedge clk);
            for (int i = 0; i < orig_beats(desc_words[0]); i++) begin
                int          row;
                int          word;
                int          address;
                logic [63:0] stored;
                row     = i / (cu_width(desc_words[0]) / 4);
                word    = i % (cu_width(desc_words[0]) / 4);
                address = (cu_width(desc_words[0]) / 4) * (row / 4) + word;
                case (row % 4)
                    0: stored = dut.u_original_store.g_bank[0].g_macro[0].u_macro.g_narrow.u_macro.memory[address];
                    1: stored = dut.u_original_store.g_bank[0].g_macro[1].u_macro.g_narrow.u_macro.memory[address];
                    2: stored = dut.u_original_store.g_bank[0].g_macro[2].u_macro.g_narrow.u_macro.memory[address];
                    default: stored = dut.u_original_store.g_bank[0].g_macro[3].u_macro.g_narrow.u_macro.memory[address];
                endcase
                if (stored !== (orig_words[i] & 64'h03ff_03ff_03ff_03ff)) begin
                    $display("control: ERROR original beat %0d stored as %h, sent %h", i, stored, orig_words[i]);
                    errors++;
                end
            end
            $display("control: stored originals of CU 0 checked");
        end
    end

    // Check that no control output is unknown once the resets have acted
    always @(posedge clk) begin
        if (rst_n && high_edges >= 5 && $isunknown({desc_ready, ref_ready, orig_ready, result_valid, pred_valid,
                                                    ring_out_frame, scan_out})) begin
            if (errors < 20) begin
                $display("control: ERROR unknown control output at cycle %0d", cycle);
            end
            errors++;
        end
    end

    // Count cycles
    always @(posedge clk) begin
        if (!rst_n) cycle <= 0;
        else cycle <= cycle + 1;
    end

    // Drive the descriptor port
    always @(posedge clk) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
            desc_sent  <= 0;
        end else begin
            if (desc_valid && desc_ready) begin
                desc_sent <= desc_sent + 1;
                desc_valid <= 1'b0;
            end
            if ((!desc_valid || desc_ready) && desc_sent + int'(desc_valid && desc_ready) < cu_total
                && ($urandom_range(99) >= input_gaps)) begin
                desc_valid <= 1'b1;
                desc_data  <= desc_words[desc_sent + int'(desc_valid && desc_ready)];
            end
        end
    end

    // Drive the reference port
    always @(posedge clk) begin
        if (!rst_n) begin
            ref_valid <= 1'b0;
            ref_sent  <= 0;
            ref_cu    <= 0;
            ref_in_cu <= 0;
        end else begin
            if (ref_valid && ref_ready) begin
                ref_sent <= ref_sent + 1;
                ref_valid <= 1'b0;
                if (ref_in_cu + 1 == ref_beats(desc_words[ref_cu])) begin
                    ref_final_cycle[ref_cu] = cycle;
                    ref_cu    <= ref_cu + 1;
                    ref_in_cu <= 0;
                end else begin
                    ref_in_cu <= ref_in_cu + 1;
                end
            end
            if ((!ref_valid || ref_ready) && ref_sent + int'(ref_valid && ref_ready) < ref_total
                && ($urandom_range(99) >= input_gaps)) begin
                ref_valid <= 1'b1;
                ref_data  <= ref_words[ref_sent + int'(ref_valid && ref_ready)];
            end
        end
    end

    // Drive the original port
    always @(posedge clk) begin
        if (!rst_n) begin
            orig_valid <= 1'b0;
            orig_sent  <= 0;
            orig_cu    <= 0;
            orig_in_cu <= 0;
        end else begin
            if (orig_valid && orig_ready) begin
                orig_sent <= orig_sent + 1;
                orig_valid <= 1'b0;
                if (orig_in_cu + 1 == orig_beats(desc_words[orig_cu])) begin
                    orig_final_cycle[orig_cu] = cycle;
                    orig_cu    <= orig_cu + 1;
                    orig_in_cu <= 0;
                end else begin
                    orig_in_cu <= orig_in_cu + 1;
                end
            end
            if ((!orig_valid || orig_ready) && orig_sent + int'(orig_valid && orig_ready) < orig_total
                && ($urandom_range(99) >= input_gaps)) begin
                orig_valid <= 1'b1;
                orig_data  <= orig_words[orig_sent + int'(orig_valid && orig_ready)];
            end
        end
    end

    // Apply east backpressure, holding pred_ready low until cycle pred_hold
    int pred_hold;

    initial begin
        if (!$value$plusargs("pred_hold=%d", pred_hold)) pred_hold = 0;
    end

    always @(posedge clk) begin
        result_ready <= ($urandom_range(99) >= east_stalls);
        pred_ready   <= ($urandom_range(99) >= east_stalls) && (cycle >= longint'(pred_hold));
    end

    // Check each result and its latency
    always @(posedge clk) begin
        if (!rst_n) begin
            results_seen      <= 0;
            result_valid_seen <= 1'b0;
        end else begin
            result_valid_seen <= result_valid && !(result_ready);
            if (result_valid && !result_valid_seen) begin
                longint start;
                longint latency;
                longint bound;
                int     passes;
                int     width;
                int     height;
                start   = (ref_final_cycle[results_seen] > orig_final_cycle[results_seen])
                        ? ref_final_cycle[results_seen] : orig_final_cycle[results_seen];
                latency = cycle - start;
                passes  = int'(result_data[125:123]);
                width   = cu_width(desc_words[results_seen]);
                height  = cu_height(desc_words[results_seen]);
                bound   = longint'(passes) * (width * height / 2 + 256) + 6;
                $display("control: CU %0d %0dx%0d, %0d passes, result %0d cycles after the last input beat, bound %0d, margin %0d",
                         results_seen, width, height, passes, latency, bound, bound - latency);
                if (east_stalls == 0 && pred_hold == 0) begin
                    if (latency > bound) begin
                        $display("control: ERROR CU %0d exceeds its latency bound", results_seen);
                        errors++;
                    end
                    if (bound - latency < worst_margin[size_index(desc_words[results_seen])]) begin
                        worst_margin[size_index(desc_words[results_seen])] = bound - latency;
                    end
                end
            end
            if (result_valid && result_ready) begin
                if (check_data == 1 && result_data !== result_words[results_seen]) begin
                    $display("control: ERROR CU %0d result %h, expected %h", results_seen, result_data,
                             result_words[results_seen]);
                    errors++;
                end
                results_seen <= results_seen + 1;
            end
        end
    end

    // Check each prediction beat
    // With check=2 only CUs that the model finishes in one pass are compared, for an engine that stops after its first pass.
    int pred_cu = 0;
    int pred_in_cu = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            preds_seen <= 0;
            pred_cu    = 0;
            pred_in_cu = 0;
        end else if (pred_valid && pred_ready) begin
            if ((check_data == 1 || (check_data == 2 && result_words[pred_cu][125:123] == 3'd1))
                && pred_data !== pred_words[preds_seen]) begin
                if (errors < 20) begin
                    $display("control: ERROR prediction beat %0d is %h, expected %h", preds_seen, pred_data,
                             pred_words[preds_seen]);
                end
                errors++;
            end
            preds_seen <= preds_seen + 1;
            pred_in_cu++;
            if (pred_in_cu == orig_beats(desc_words[pred_cu]) / 2) begin
                pred_cu++;
                pred_in_cu = 0;
            end
        end
    end

    // Finish when every result and beat is out
    initial begin
        longint limit;
        if (!$value$plusargs("limit=%d", limit)) limit = 400000;
        wait (rst_n === 1'b1);
        if (core_reset_cycle > 0) begin
            wait (rst_n === 1'b0);
            wait (rst_n === 1'b1);
        end
        while (!(results_seen == cu_total && preds_seen == pred_total && (bist_cycle == 0 || bist_finished))
               && cycle < limit) begin
            @(posedge clk);
        end
        repeat (20) @(posedge clk);
        if (pred_valid || result_valid) begin
            $display("control: ERROR output valid after the last expected transfer");
            errors++;
        end
        if (results_seen != cu_total || preds_seen != pred_total) begin
            $display("control: ERROR timed out with %0d of %0d results and %0d of %0d prediction beats",
                     results_seen, cu_total, preds_seen, pred_total);
            errors++;
        end
        for (int i = 0; i < 9; i++) begin
            if (worst_margin[i] != 64'h7fffffff) begin
                $display("control: FIGURE margin_%0dx%0d %0d", 16 << (i / 3), 16 << (i % 3), worst_margin[i]);
            end
        end
        $display("control: %0d cycles, %0d results, %0d prediction beats, %0d errors", cycle, results_seen,
                 preds_seen, errors);
        if (errors == 0) $display("CONTROL PASS");
        else $display("CONTROL FAIL");
        $finish;
    end

endmodule
