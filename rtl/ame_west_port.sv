// West port

module ame_west_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,

    input  logic [127:0] desc_data,
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [127:0] ref_data,
    input  logic         ref_valid,
    output logic         ref_ready,
    input  logic [63:0]  orig_data,
    input  logic         orig_valid,
    output logic         orig_ready,

    input  logic         bist_close,
    input  logic         engine_free,

    output logic         ref_write_valid,
    output logic         ref_write_bank,
    output logic [1:0]   ref_write_macro,
    output logic [7:0]   ref_write_addr,
    output logic [119:0] ref_write_data,
    output logic         orig_write_valid,
    output logic         orig_write_bank,
    output logic [1:0]   orig_write_macro,
    output logic [7:0]   orig_write_addr,
    output logic [63:0]  orig_write_data,

    output logic         cu_start,
    output logic         start_bank,
    output logic [1:0]   start_width_code,
    output logic [1:0]   start_height_code,
    output logic         start_model6,
    output logic [95:0]  start_vectors,
    output logic         loading
);

    logic [1:0]   width_code;
    logic [1:0]   height_code;
    logic         model6;
    logic [95:0]  vectors;
    logic         fill_bank;

    logic [2:0]   ref_words_last;
    logic [6:0]   ref_rows_last;
    logic [2:0]   ref_word;
    logic [6:0]   ref_row;
    logic         ref_done;

    logic [3:0]   orig_words_last;
    logic [5:0]   orig_rows_last;
    logic [3:0]   orig_word;
    logic [5:0]   orig_row;
    logic         orig_done;

    logic         desc_take;
    logic         ref_take;
    logic         orig_take;

    logic         ref_row_end;
    logic         ref_last_beat;
    logic [2:0]   ref_word_next;
    logic [6:0]   ref_row_next;
    logic         ref_done_next;

    logic         orig_row_end;
    logic         orig_last_beat;
    logic [3:0]   orig_word_next;
    logic [5:0]   orig_row_next;
    logic         orig_done_next;

    logic         ref_final_held;
    logic         ref_final_taken;
    logic         orig_final_held;
    logic         orig_final_taken;
    logic [3:0]   desc_ready_case;
    logic [3:0]   ref_ready_case;
    logic [3:0]   orig_ready_case;

    logic         start_now;
    logic         loading_next;
    logic [7:0]   orig_address;
    logic         unused_bits;

    // Ignore reserved and padding bits
    assign unused_bits = ^{desc_data[127:112], desc_data[15:5], ref_data[127:120],
                           orig_data[63:58], orig_data[47:42], orig_data[31:26], orig_data[15:10]};

    // Decode transfers
    assign desc_take = desc_valid && desc_ready;
    assign ref_take  = ref_valid && ref_ready;
    assign orig_take = orig_valid && orig_ready;

    // Advance the reference beat position
    assign ref_row_end   = (ref_word == ref_words_last);
    assign ref_last_beat = ref_row_end && (ref_row == ref_rows_last);

    always_comb begin
        ref_word_next = ref_word;
        ref_row_next  = ref_row;
        ref_done_next = ref_done;
        if (ref_take) begin
            if (ref_row_end) begin
                ref_word_next = 3'd0;
                ref_row_next  = ref_row + 7'd1;
            end else begin
                ref_word_next = ref_word + 3'd1;
            end
            if (ref_last_beat) begin
                ref_done_next = 1'b1;
            end
        end
    end

    // Find the final reference beat after this cycle, with and without a transfer
    assign ref_final_held  = !ref_done && ref_row_end && (ref_row == ref_rows_last);
    assign ref_final_taken = !ref_done && !ref_last_beat
                          && (ref_row_end ? (ref_words_last == 3'd0) && (ref_row + 7'd1 == ref_rows_last)
                                          : (ref_word + 3'd1 == ref_words_last) && (ref_row == ref_rows_last));

    // Advance the original beat position
    assign orig_row_end   = (orig_word == orig_words_last);
    assign orig_last_beat = orig_row_end && (orig_row == orig_rows_last);

    always_comb begin
        orig_word_next = orig_word;
        orig_row_next  = orig_row;
        orig_done_next = orig_done;
        if (orig_take) begin
            if (orig_row_end) begin
                orig_word_next = 4'd0;
                orig_row_next  = orig_row + 6'd1;
            end else begin
                orig_word_next = orig_word + 4'd1;
            end
            if (orig_last_beat) begin
                orig_done_next = 1'b1;
            end
        end
    end

    // Find the final original beat after this cycle, with and without a transfer
    assign orig_final_held  = !orig_done && orig_row_end && (orig_row == orig_rows_last);
    assign orig_final_taken = !orig_done && !orig_last_beat
                           && (orig_row_end ? (orig_words_last == 4'd0) && (orig_row + 6'd1 == orig_rows_last)
                                            : (orig_word + 4'd1 == orig_words_last) && (orig_row == orig_rows_last));

    // Start the CU when the later final beat is taken
    assign start_now    = loading && ref_done_next && orig_done_next && (ref_take || orig_take);
    assign loading_next = (loading && !start_now) || desc_take;

    // Hold the descriptor of the loading CU
    always_ff @(posedge clk) begin
        if (desc_take) begin
            width_code  <= (desc_data[1:0] == 2'd3) ? 2'd2 : desc_data[1:0];
            height_code <= (desc_data[3:2] == 2'd3) ? 2'd2 : desc_data[3:2];
            model6      <= desc_data[4];
            vectors     <= desc_data[111:16];
        end
    end

    // Derive the beat counts of the loading CU
    always_ff @(posedge clk) begin
        if (desc_take) begin
            case (desc_data[1:0])
                2'd0:    ref_words_last <= 3'd3;
                2'd1:    ref_words_last <= 3'd5;
                default: ref_words_last <= 3'd7;
            endcase
            case (desc_data[3:2])
                2'd0:    ref_rows_last <= 7'd79;
                2'd1:    ref_rows_last <= 7'd95;
                default: ref_rows_last <= 7'd127;
            endcase
            case (desc_data[1:0])
                2'd0:    orig_words_last <= 4'd3;
                2'd1:    orig_words_last <= 4'd7;
                default: orig_words_last <= 4'd15;
            endcase
            case (desc_data[3:2])
                2'd0:    orig_rows_last <= 6'd15;
                2'd1:    orig_rows_last <= 6'd31;
                default: orig_rows_last <= 6'd63;
            endcase
        end
    end

    // Track loading and the fill positions
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loading           <= 1'b0;
            fill_bank         <= 1'b0;
            ref_word          <= 3'd0;
            ref_row           <= 7'd0;
            ref_done          <= 1'b0;
            orig_word         <= 4'd0;
            orig_row          <= 6'd0;
            orig_done         <= 1'b0;
        end else begin
            loading <= loading_next;
            if (desc_take) begin
                ref_word          <= 3'd0;
                ref_row           <= 7'd0;
                ref_done          <= 1'b0;
                orig_word         <= 4'd0;
                orig_row          <= 6'd0;
                orig_done         <= 1'b0;
            end else begin
                ref_word  <= ref_word_next;
                ref_row   <= ref_row_next;
                ref_done  <= ref_done_next;
                orig_word <= orig_word_next;
                orig_row  <= orig_row_next;
                orig_done <= orig_done_next;
            end
            if (start_now) begin
                fill_bank <= !fill_bank;
            end
        end
    end

    // Register the ready outputs
    // The final beat of each port waits for a free engine, so that the CU starts when it is taken. Each ready is
    // formed for all four outcomes of the two sample transfers and then selected by them, because the transfers
    // come from the valid inputs late in the cycle.
    always_comb begin
        for (int outcome = 0; outcome < 4; outcome++) begin
            logic ref_taken;
            logic orig_taken;
            logic ref_done_case;
            logic orig_done_case;
            logic ref_final_case;
            logic orig_final_case;
            logic start_case;
            ref_taken       = outcome[1];
            orig_taken      = outcome[0];
            ref_done_case   = ref_done || (ref_taken && ref_last_beat);
            orig_done_case  = orig_done || (orig_taken && orig_last_beat);
            ref_final_case  = ref_taken ? ref_final_taken : ref_final_held;
            orig_final_case = orig_taken ? orig_final_taken : orig_final_held;
            start_case      = loading && ref_done_case && orig_done_case && (ref_taken || orig_taken);
            desc_ready_case[outcome] = !(loading && !start_case) && !bist_close;
            ref_ready_case[outcome]  = loading && !start_case && !ref_done_case && (!ref_final_case || engine_free);
            orig_ready_case[outcome] = loading && !start_case && !orig_done_case && (!orig_final_case || engine_free);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            desc_ready <= 1'b0;
            ref_ready  <= 1'b0;
            orig_ready <= 1'b0;
        end else begin
            desc_ready <= desc_ready_case[{ref_take, orig_take}] && !desc_take;
            ref_ready  <= ref_ready_case[{ref_take, orig_take}];
            orig_ready <= orig_ready_case[{ref_take, orig_take}];
        end
    end

    // Hand the descriptor to the sequencer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cu_start <= 1'b0;
        end else begin
            cu_start <= start_now;
        end
    end

    always_ff @(posedge clk) begin
        if (start_now) begin
            start_bank <= fill_bank;
        end
    end

    assign start_width_code  = width_code;
    assign start_height_code = height_code;
    assign start_model6      = model6;
    assign start_vectors     = vectors;

    // Map the reference beat to its macro and address
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ref_write_valid <= 1'b0;
        end else begin
            ref_write_valid <= ref_take;
        end
    end

    always_ff @(posedge clk) begin
        if (ref_take) begin
            ref_write_bank  <= fill_bank;
            ref_write_macro <= {ref_row[0], ref_word[0]};
            ref_write_addr  <= {ref_row[6:1], ref_word[2:1]};
            ref_write_data  <= ref_data[119:0];
        end
    end

    // Map the original beat to its macro and address
    always_comb begin
        case (width_code)
            2'd0:    orig_address = {2'd0, orig_row[5:2], orig_word[1:0]};
            2'd1:    orig_address = {1'd0, orig_row[5:2], orig_word[2:0]};
            default: orig_address = {orig_row[5:2], orig_word[3:0]};
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            orig_write_valid <= 1'b0;
        end else begin
            orig_write_valid <= orig_take;
        end
    end

    // Clear the unused upper bits of each sample field
    always_ff @(posedge clk) begin
        if (orig_take) begin
            orig_write_bank  <= fill_bank;
            orig_write_macro <= orig_row[1:0];
            orig_write_addr  <= orig_address;
            orig_write_data  <= {6'd0, orig_data[57:48], 6'd0, orig_data[41:32],
                                 6'd0, orig_data[25:16], 6'd0, orig_data[9:0]};
        end
    end

endmodule
