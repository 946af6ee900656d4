// Separable 6-tap interpolator

module ame_interpolator (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        pass_start,

    input  logic        taps_valid,
    input  logic [2:0]  taps_pair,
    input  logic [89:0] taps_even,
    input  logic [89:0] taps_odd,
    input  logic [3:0]  taps_fx,
    input  logic [3:0]  taps_fy,
    input  logic        taps_parity,
    input  logic [7:0]  taps_slot,
    input  logic        taps_last,

    output logic        pred_write_valid,
    output logic [1:0]  pred_write_row,
    output logic [7:0]  pred_write_slot,
    output logic [55:0] pred_write_data,
    output logic        sb_written,
    output logic        front_idle,

    output logic        clock_enable
);

    typedef logic signed [15:0] sample_t;
    typedef sample_t            row_t [4];

    logic [3:0]         horizontal_phase;
    logic [6:0]         horizontal_coefficient [6];
    logic [6:0]         vertical_coefficient [6];

    logic               horizontal_valid;
    logic [2:0]         horizontal_pair;
    logic signed [17:0] even_left [4];
    logic signed [17:0] even_right [4];
    logic signed [17:0] odd_left [4];
    logic signed [17:0] odd_right [4];
    row_t               even_row;
    row_t               odd_row;

    row_t               staged_even [3];
    row_t               staged_odd [3];
    row_t               column_rows [9];

    logic               vertical_active;
    logic [2:0]         vertical_phase;
    logic [7:0]         vertical_slot;
    logic               vertical_last;
    logic               load_columns;

    logic               sum_valid;
    logic [2:0]         sum_phase;
    logic [7:0]         sum_slot;
    logic               sum_last;
    logic signed [23:0] sum_left [2];
    logic signed [23:0] sum_right [2];
    logic [13:0]        prediction [2];
    logic [27:0]        held_prediction;
    logic               last_written;

    // Look up the filter coefficients, negative taps 1 and 4 as magnitudes
    function automatic logic [41:0] coefficients(input logic [3:0] phase);
        case (phase)
            4'd0:    coefficients = {7'd0, 7'd0,  7'd0,  7'd64, 7'd0,  7'd0};
            4'd1:    coefficients = {7'd1, 7'd2,  7'd4,  7'd63, 7'd3,  7'd1};
            4'd2:    coefficients = {7'd1, 7'd3,  7'd8,  7'd62, 7'd5,  7'd1};
            4'd3:    coefficients = {7'd1, 7'd4,  7'd13, 7'd60, 7'd8,  7'd2};
            4'd4:    coefficients = {7'd1, 7'd5,  7'd17, 7'd58, 7'd10, 7'd3};
            4'd5:    coefficients = {7'd2, 7'd8,  7'd26, 7'd52, 7'd11, 7'd3};
            4'd6:    coefficients = {7'd3, 7'd10, 7'd31, 7'd47, 7'd9,  7'd2};
            4'd7:    coefficients = {7'd3, 7'd10, 7'd34, 7'd45, 7'd11, 7'd3};
            4'd8:    coefficients = {7'd3, 7'd11, 7'd40, 7'd40, 7'd11, 7'd3};
            4'd9:    coefficients = {7'd3, 7'd11, 7'd45, 7'd34, 7'd10, 7'd3};
            4'd10:   coefficients = {7'd2, 7'd9,  7'd47, 7'd31, 7'd10, 7'd3};
            4'd11:   coefficients = {7'd3, 7'd11, 7'd52, 7'd26, 7'd8,  7'd2};
            4'd12:   coefficients = {7'd3, 7'd10, 7'd58, 7'd17, 7'd5,  7'd1};
            4'd13:   coefficients = {7'd2, 7'd8,  7'd60, 7'd13, 7'd4,  7'd1};
            4'd14:   coefficients = {7'd1, 7'd5,  7'd62, 7'd8,  7'd3,  7'd1};
            default: coefficients = {7'd1, 7'd3,  7'd63, 7'd4,  7'd2,  7'd1};
        endcase
    endfunction

    // Sum three taps of one row
    function automatic logic signed [17:0] horizontal_sum(input logic [9:0] first, input logic [9:0] second,
                                                          input logic [9:0] third, input logic [6:0] positive_one,
                                                          input logic [6:0] negative, input logic [6:0] positive_two);
        logic [17:0] plus_one;
        logic [17:0] minus;
        logic [17:0] plus_two;
        plus_one       = 18'(first) * 18'(positive_one);
        minus          = 18'(second) * 18'(negative);
        plus_two       = 18'(third) * 18'(positive_two);
        horizontal_sum = $signed(plus_one - minus + plus_two);
    endfunction

    // Sum three taps of one column
    function automatic logic signed [23:0] vertical_sum(input sample_t first, input sample_t second,
                                                        input sample_t third, input logic [6:0] positive_one,
                                                        input logic [6:0] negative, input logic [6:0] positive_two);
        logic signed [23:0] plus_one;
        logic signed [23:0] minus;
        logic signed [23:0] plus_two;
        plus_one     = first * $signed({1'b0, positive_one});
        minus        = second * $signed({1'b0, negative});
        plus_two     = third * $signed({1'b0, positive_two});
        vertical_sum = plus_one - minus + plus_two;
    endfunction

    // Round and clip one prediction sample
    function automatic logic [13:0] round_clip(input logic signed [23:0] left, input logic signed [23:0] right);
        logic signed [23:0] total;
        logic signed [17:0] scaled;
        total  = left + right + 24'sd32;
        scaled = 18'(total >>> 6);
        if (scaled < 18'sd0) begin
            round_clip = 14'd0;
        end else if (scaled > 18'sd16383) begin
            round_clip = 14'd16383;
        end else begin
            round_clip = scaled[13:0];
        end
    endfunction

    // Swap the column halves of a row
    function automatic row_t rotate(input row_t value);
        rotate[0] = value[2];
        rotate[1] = value[3];
        rotate[2] = value[0];
        rotate[3] = value[1];
    endfunction

    // Register the horizontal coefficients one cycle behind taps_fx
    // The fetch sets taps_fx a cycle before the first taps of its subblock and holds it to the last, so the delayed
    // lookup is the one in force. A change of taps_fx opens the clock gate for the cycle that loads it.
    always_ff @(posedge clk) begin
        logic [41:0] horizontal_table;
        horizontal_table = coefficients(taps_fx);
        horizontal_phase <= taps_fx;
        for (int k = 0; k < 6; k++) begin
            horizontal_coefficient[k] <= horizontal_table[7*k +: 7];
        end
    end

    // Filter both fetched rows, first half of the sum
    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            even_left[c]  <= horizontal_sum(taps_even[10*c +: 10], taps_even[10*(c+1) +: 10],
                                            taps_even[10*(c+2) +: 10], horizontal_coefficient[0],
                                            horizontal_coefficient[1], horizontal_coefficient[2]);
            even_right[c] <= horizontal_sum(taps_even[10*(c+3) +: 10], taps_even[10*(c+4) +: 10],
                                            taps_even[10*(c+5) +: 10], horizontal_coefficient[3],
                                            horizontal_coefficient[4], horizontal_coefficient[5]);
            odd_left[c]   <= horizontal_sum(taps_odd[10*c +: 10], taps_odd[10*(c+1) +: 10],
                                            taps_odd[10*(c+2) +: 10], horizontal_coefficient[0],
                                            horizontal_coefficient[1], horizontal_coefficient[2]);
            odd_right[c]  <= horizontal_sum(taps_odd[10*(c+3) +: 10], taps_odd[10*(c+4) +: 10],
                                            taps_odd[10*(c+5) +: 10], horizontal_coefficient[3],
                                            horizontal_coefficient[4], horizontal_coefficient[5]);
        end
        horizontal_pair <= taps_pair;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            horizontal_valid <= 1'b0;
        end else begin
            horizontal_valid <= taps_valid;
        end
    end

    // Finish the horizontal sums
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            even_row[c] = 16'((even_left[c] + even_right[c]) >>> 2);
            odd_row[c]  = 16'((odd_left[c] + odd_right[c]) >>> 2);
        end
    end

    // Stage the first three row pairs
    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 3; pair++) begin
            if (horizontal_valid && horizontal_pair == 3'(pair)) begin
                staged_even[pair] <= even_row;
                staged_odd[pair]  <= odd_row;
            end
        end
    end

    // Load the column rows once rows 0 to 5 exist, then rotate and shift them
    assign load_columns = horizontal_valid && (horizontal_pair == 3'd3);

    always_ff @(posedge clk) begin
        if (load_columns) begin
            column_rows[0] <= staged_even[0];
            column_rows[1] <= taps_parity ? staged_odd[1] : staged_odd[0];
            column_rows[2] <= staged_even[1];
            column_rows[3] <= taps_parity ? staged_odd[2] : staged_odd[1];
            column_rows[4] <= staged_even[2];
            column_rows[5] <= taps_parity ? odd_row : staged_odd[2];
            column_rows[6] <= even_row;
            column_rows[7] <= odd_row;
        end else if (vertical_phase[0]) begin
            for (int r = 0; r < 8; r++) begin
                column_rows[r] <= rotate(column_rows[r+1]);
            end
        end else begin
            for (int r = 0; r < 7; r++) begin
                column_rows[r] <= rotate(column_rows[r]);
            end
            if (vertical_phase == 3'd0 && taps_parity) begin
                column_rows[7] <= rotate(odd_row);
            end else begin
                column_rows[7] <= rotate(column_rows[7]);
            end
            column_rows[8] <= rotate(even_row);
        end
    end

    // Count the eight vertical cycles of a subblock
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vertical_active <= 1'b0;
            vertical_phase  <= 3'd0;
        end else if (load_columns) begin
            vertical_active <= 1'b1;
            vertical_phase  <= 3'd0;
        end else if (vertical_active) begin
            vertical_active <= (vertical_phase != 3'd7);
            vertical_phase  <= vertical_phase + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        logic [41:0] vertical_table;
        vertical_table = coefficients(taps_fy);
        if (load_columns) begin
            for (int k = 0; k < 6; k++) begin
                vertical_coefficient[k] <= vertical_table[7*k +: 7];
            end
            vertical_slot <= taps_slot;
            vertical_last <= taps_last;
        end
    end

    // Filter two columns, first half of the sum
    always_ff @(posedge clk) begin
        for (int j = 0; j < 2; j++) begin
            sum_left[j]  <= vertical_sum(column_rows[0][j], column_rows[1][j], column_rows[2][j],
                                         vertical_coefficient[0], vertical_coefficient[1],
                                         vertical_coefficient[2]);
            sum_right[j] <= vertical_sum(column_rows[3][j], column_rows[4][j], column_rows[5][j],
                                         vertical_coefficient[3], vertical_coefficient[4],
                                         vertical_coefficient[5]);
        end
        sum_phase <= vertical_phase;
        sum_slot  <= vertical_slot;
        sum_last  <= vertical_last;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= vertical_active;
        end
    end

    // Round, clip and write each row word
    assign prediction[0] = round_clip(sum_left[0], sum_right[0]);
    assign prediction[1] = round_clip(sum_left[1], sum_right[1]);

    always_ff @(posedge clk) begin
        if (sum_valid && !sum_phase[0]) begin
            held_prediction <= {prediction[1], prediction[0]};
        end
        if (sum_valid && sum_phase[0]) begin
            pred_write_row  <= sum_phase[2:1];
            pred_write_slot <= sum_slot;
            pred_write_data <= {prediction[1], prediction[0], held_prediction};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pred_write_valid <= 1'b0;
            sb_written       <= 1'b0;
            last_written     <= 1'b0;
            front_idle       <= 1'b1;
        end else begin
            pred_write_valid <= sum_valid && sum_phase[0];
            sb_written       <= sum_valid && (sum_phase == 3'd7);
            last_written     <= sum_valid && (sum_phase == 3'd7) && sum_last;
            if (pass_start) begin
                front_idle <= 1'b0;
            end else if (last_written) begin
                front_idle <= 1'b1;
            end
        end
    end

    assign clock_enable = pass_start || taps_valid || horizontal_valid || vertical_active || sum_valid
                          || pred_write_valid || (taps_fx != horizontal_phase);

endmodule
