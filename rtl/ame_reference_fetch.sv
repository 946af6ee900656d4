// Reference window fetch

module ame_reference_fetch (
    input  logic               clk,
    input  logic               rst_n,

    input  logic [1:0]         cu_width_code,
    input  logic [1:0]         cu_height_code,

    input  logic               subblock_issue,
    input  logic signed [13:0] subblock_column,
    input  logic signed [13:0] subblock_row,
    input  logic [3:0]         subblock_fx,
    input  logic [3:0]         subblock_fy,
    input  logic [7:0]         subblock_slot,
    input  logic               subblock_last,

    output logic               ref_read_valid,
    output logic [31:0]        ref_read_addr,
    input  logic [479:0]       ref_read_data,

    output logic               taps_valid,
    output logic [2:0]         taps_pair,
    output logic [89:0]        taps_even,
    output logic [89:0]        taps_odd,
    output logic [3:0]         taps_fx,
    output logic [3:0]         taps_fy,
    output logic               taps_parity,
    output logic [7:0]         taps_slot,
    output logic               taps_last,

    output logic               clock_enable
);

    localparam int DELAY = 4;

    logic [1:0]         width_code;
    logic [1:0]         height_code;
    logic [6:0]         last_column;
    logic [5:0]         last_pair;

    logic signed [7:0]  near_column;
    logic [6:0]         clamped_column;
    logic [2:0]         first_word;
    logic signed [12:0] pair_next;
    logic               pair_low;
    logic               pair_high;
    logic [5:0]         pair_clamped;
    logic               parity_next;
    logic [1:0]         even_word;
    logic [1:0]         odd_word;

    logic signed [12:0] pair;
    logic [2:0]         request_count;
    logic               request_even_row;
    logic               request_odd_row;
    logic signed [7:0]  issued_column;
    logic [2:0]         issued_word;
    logic [3:0]         issued_fx;
    logic [3:0]         issued_fy;
    logic               issued_parity;
    logic [7:0]         issued_slot;
    logic               issued_last;

    logic [DELAY-1:0]   delay_valid;
    logic [2:0]         delay_count [DELAY];
    logic [DELAY-1:0]   delay_even_row;
    logic [DELAY-1:0]   delay_odd_row;

    logic signed [5:0]  column_start;
    logic [6:0]         column_limit;
    logic [4:0]         position_next [9];
    logic [4:0]         position [9];
    logic [239:0]       physical_even;
    logic [239:0]       physical_odd;
    logic [239:0]       row_even;
    logic [239:0]       row_odd;

    // Pick one of the 24 samples of two words
    function automatic logic [9:0] sample_at(input logic [239:0] words, input logic [4:0] index);
        sample_at = words[9:0];
        for (int n = 1; n < 24; n++) begin
            if (index == 5'(n)) begin
                sample_at = words[10*n +: 10];
            end
        end
    endfunction

    // Find the first word of a window column in [0, 95]
    function automatic logic [2:0] word_of(input logic [6:0] value);
        word_of = 3'(value / 7'd12);
    endfunction

    // Decode the window size
    assign width_code  = (cu_width_code == 2'd3) ? 2'd2 : cu_width_code;
    assign height_code = (cu_height_code == 2'd3) ? 2'd2 : cu_height_code;
    assign last_column = 7'd47 + {width_code == 2'd2, width_code != 2'd0, 4'd0};
    assign last_pair   = 6'd39 + {height_code == 2'd2, height_code != 2'd0, 3'd0};

    // Clamp the first column, keeping the eight columns left of the window
    always_comb begin
        if (subblock_column < -14'sd8) begin
            near_column = -8'sd8;
        end else if (subblock_column > $signed({7'd0, last_column})) begin
            near_column = $signed({1'b0, last_column});
        end else begin
            near_column = subblock_column[7:0];
        end
    end

    assign clamped_column = near_column[7] ? 7'd0 : near_column[6:0];
    assign first_word     = word_of(clamped_column);

    // Clamp the row pair of the next request
    assign pair_next    = subblock_issue ? 13'(subblock_row >>> 1) : pair + 13'sd1;
    assign parity_next  = subblock_issue ? subblock_row[0] : issued_parity;
    assign pair_low     = pair_next < 13'sd0;
    assign pair_high    = pair_next > $signed({7'd0, last_pair});
    assign pair_clamped = pair_low ? 6'd0 : (pair_high ? last_pair : pair_next[5:0]);

    // Address the two words of a row in each macro
    always_comb begin
        if (subblock_issue) begin
            odd_word  = first_word[2:1];
            even_word = (first_word == 3'd7) ? 2'd3 : 2'(({1'b0, first_word} + 4'd1) >> 1);
        end else begin
            odd_word  = issued_word[2:1];
            even_word = (issued_word == 3'd7) ? 2'd3 : 2'(({1'b0, issued_word} + 4'd1) >> 1);
        end
    end

    // Request five row pairs per subblock
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ref_read_valid <= 1'b0;
            request_count  <= 3'd0;
        end else if (subblock_issue) begin
            ref_read_valid <= 1'b1;
            request_count  <= 3'd0;
        end else if (ref_read_valid) begin
            ref_read_valid <= (request_count != 3'd4);
            request_count  <= request_count + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (subblock_issue || ref_read_valid) begin
            pair             <= pair_next;
            ref_read_addr    <= {pair_clamped, odd_word, pair_clamped, even_word,
                                 pair_clamped, odd_word, pair_clamped, even_word};
            request_even_row <= pair_high || (!pair_low && parity_next);
            request_odd_row  <= pair_high || (!pair_low && !parity_next);
        end
    end

    // Hold the issued subblock
    always_ff @(posedge clk) begin
        if (subblock_issue) begin
            issued_column <= near_column;
            issued_word   <= first_word;
            issued_fx     <= subblock_fx;
            issued_fy     <= subblock_fy;
            issued_parity <= subblock_row[0];
            issued_slot   <= subblock_slot;
            issued_last   <= subblock_last;
        end
    end

    // Follow each request to its data
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[DELAY-2:0], ref_read_valid};
        end
    end

    always_ff @(posedge clk) begin
        delay_count[0]    <= request_count;
        delay_even_row[0] <= request_even_row;
        delay_odd_row[0]  <= request_odd_row;
        for (int stage = 1; stage < DELAY; stage++) begin
            delay_count[stage]    <= delay_count[stage-1];
            delay_even_row[stage] <= delay_even_row[stage-1];
            delay_odd_row[stage]  <= delay_odd_row[stage-1];
        end
    end

    // Place each tap within the two fetched words, clamped to the window
    assign column_start = 6'(issued_column - $signed({1'b0, issued_word, 3'd0})
                             - $signed({2'b0, issued_word, 2'd0}));
    assign column_limit = last_column - 7'({issued_word, 3'd0}) - 7'({issued_word, 2'd0});

    always_comb begin
        logic signed [6:0] tap;
        logic [4:0]        offset;
        for (int k = 0; k < 9; k++) begin
            tap = 7'(column_start) + 7'(k);
            if (tap[6]) begin
                offset = 5'd0;
            end else if ($unsigned(tap) > column_limit) begin
                offset = column_limit[4:0];
            end else begin
                offset = tap[4:0];
            end
            if (issued_word[0]) begin
                position_next[k] = (offset >= 5'd12) ? offset - 5'd12 : offset + 5'd12;
            end else begin
                position_next[k] = offset;
            end
        end
    end

    // Reset taps_fx, because the interpolator's clock enable compares it
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taps_fx <= 4'd0;
        end else if (delay_valid[DELAY-2] && delay_count[DELAY-2] == 3'd0) begin
            taps_fx <= issued_fx;
        end
    end

    always_ff @(posedge clk) begin
        if (delay_valid[DELAY-2] && delay_count[DELAY-2] == 3'd0) begin
            for (int k = 0; k < 9; k++) begin
                position[k] <= position_next[k];
            end
            taps_fy     <= issued_fy;
            taps_parity <= issued_parity;
            taps_slot   <= issued_slot;
            taps_last   <= issued_last;
        end
    end

    // Select the nine taps of both rows
    assign physical_even = ref_read_data[239:0];
    assign physical_odd  = ref_read_data[479:240];
    assign row_even      = delay_even_row[DELAY-1] ? physical_odd : physical_even;
    assign row_odd       = delay_odd_row[DELAY-1] ? physical_odd : physical_even;

    always_ff @(posedge clk) begin
        if (delay_valid[DELAY-1]) begin
            for (int k = 0; k < 9; k++) begin
                taps_even[10*k +: 10] <= sample_at(row_even, position[k]);
                taps_odd[10*k +: 10]  <= sample_at(row_odd, position[k]);
            end
            taps_pair <= delay_count[DELAY-1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            taps_valid <= 1'b0;
        end else begin
            taps_valid <= delay_valid[DELAY-1];
        end
    end

    assign clock_enable = subblock_issue || ref_read_valid || (|delay_valid) || taps_valid;

endmodule
