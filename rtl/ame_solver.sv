// Normal equation solver

module ame_solver (
    input  logic          clk,
    input  logic          rst_n,
    output logic          clock_enable,

    input  logic [1:0]    cu_width_code,
    input  logic [1:0]    cu_height_code,
    input  logic          cu_model6,
    input  logic          cu_solve,

    input  logic          sums_valid,
    input  logic [1079:0] sums,

    output logic          pass_done,
    output logic          saturation,
    output logic          update_zero,
    output logic [15:0]   update_dv0x,
    output logic [15:0]   update_dv0y,
    output logic [15:0]   update_dv1x,
    output logic [15:0]   update_dv1y,
    output logic [15:0]   update_dv2x,
    output logic [15:0]   update_dv2y
);

    localparam int ROWS    = 6;
    localparam int COLUMNS = 7;
    localparam int AUGMENT = 6;

    // Augmented matrix
    logic [31:0] matrix [ROWS][COLUMNS];
    logic [ROWS-1:0] skipped;

    // Normalization
    logic        scan_valid;
    logic [39:0] scan_bits;
    logic [39:0] scan_next;
    logic [39:0] right_side;
    logic [4:0]  norm_shift;
    logic [5:0]  scan_length;
    logic        load_active;
    logic [2:0]  load_index;
    logic [2:0]  load_column;
    logic [31:0] load_value [ROWS];
    logic [2:0]  last_index;

    // Reciprocal
    logic        reciprocal_start;
    logic [2:0]  reciprocal_start_index;
    logic [31:0] reciprocal_pivot;
    logic        reciprocal_busy;
    logic        reciprocal_valid;
    logic [2:0]  reciprocal_index;
    logic        reciprocal_skip;
    logic [4:0]  reciprocal_length;
    logic [16:0] reciprocal_estimate;
    logic        reciprocal_increment;

    // Step control
    logic        issue_active;
    logic [2:0]  issue_index;
    logic [2:0]  step_index;
    logic        issue_now;
    logic [2:0]  issue_column;
    logic [2:0]  issue_pivot;
    logic [2:0]  issue_column_physical;
    logic [2:0]  launch_timer;
    logic        launch_next;
    logic        finish_pending;
    logic        pipeline_busy;

    // Scale pipeline
    logic [31:0] pivot_row_value;
    logic        scale1_valid;
    logic [2:0]  scale1_column;
    logic [2:0]  scale1_pivot;
    logic [41:0] scale1_low;
    logic [40:0] scale1_high;
    logic        scale2_valid;
    logic [2:0]  scale2_column;
    logic [2:0]  scale2_pivot;
    logic [49:0] scale2_sum;
    logic [49:0] scale2_shifted;
    logic [31:0] scale_result;
    logic [4:0]  scale_shift;
    logic        scale_overflow;
    logic        scale3_valid;
    logic [2:0]  scale3_column;
    logic [2:0]  scale3_pivot;
    logic [31:0] scale3_value;
    logic [COLUMNS-1:0] scale3_pivot_select;
    logic [COLUMNS-1:0] scale3_column_select;

    // Elimination pipeline
    logic        eliminate1_valid;
    logic [2:0]  eliminate1_column;
    logic [2:0]  eliminate1_pivot;
    logic [48:0] eliminate1_low [ROWS];
    logic [47:0] eliminate1_high [ROWS];
    logic [31:0] eliminate1_entry [ROWS];
    logic [31:0] matrix_pivot_column [ROWS];
    logic [31:0] matrix_target_column [ROWS];
    logic        eliminate2_valid;
    logic [2:0]  eliminate2_column;
    logic [2:0]  eliminate2_pivot;
    logic [65:0] eliminate2_sum [ROWS];
    logic [49:0] eliminate2_shifted [ROWS];
    logic [31:0] eliminate_result [ROWS];

    // Vector update
    logic        update_start;
    logic        update0_valid;
    logic [37:0] update0_sum [ROWS];
    logic        update1_valid;
    logic [31:0] theta [ROWS];
    logic [37:0] update_sum [ROWS];
    logic [22:0] update_round [ROWS];
    logic [22:0] update1_value [ROWS];
    logic [15:0] update_limited [ROWS];
    logic [2:0]  exponent;
    logic        skip_done;

    // Map a matrix position onto the accumulator sums
    function automatic logic [39:0] sum_at(input logic [1079:0] all_sums, input int row, input int column);
        int low;
        int high;
        int index;
        if (column == AUGMENT) begin
            index = 21 + row;
        end else begin
            low   = (row < column) ? row : column;
            high  = (row < column) ? column : row;
            index = low * 6 - (low * (low - 1)) / 2 + (high - low);
        end
        sum_at = all_sums[40*index +: 40];
    endfunction

    // Tell whether a value lies outside the 32-bit signed range, from its bits above bit 30
    function automatic logic overflows(input logic [18:0] upper);
        overflows = !(upper == {19{1'b0}} || upper == {19{1'b1}});
    endfunction

    // Limit a 32-bit signed value
    function automatic logic [31:0] saturate(input logic [49:0] value);
        if (value[49:31] == {19{1'b0}} || value[49:31] == {19{1'b1}}) begin
            saturate = value[31:0];
        end else begin
            saturate = value[49] ? 32'h8000_0000 : 32'h7fff_ffff;
        end
    endfunction

    assign last_index = cu_model6 ? 3'd5 : 3'd3;

    // Find the widest diagonal or right-hand entry
    always_comb begin
        scan_next = 40'd0;
        for (int i = 0; i < ROWS; i++) begin
            right_side = sum_at(sums, i, AUGMENT);
            scan_next  = scan_next | sum_at(sums, i, i) | (right_side[39] ? 40'd0 - right_side : right_side);
        end
    end

    always_comb begin
        scan_length = 6'd0;
        for (int b = 0; b < 40; b++) begin
            if (scan_bits[b]) begin
                scan_length = 6'(b + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (sums_valid) begin
            scan_bits <= scan_next;
        end
        if (scan_valid) begin
            norm_shift <= (scan_length > 6'd24) ? 5'(scan_length - 6'd24) : 5'd0;
        end
    end

    // Load one column a cycle, shifted down to 24 bits
    assign load_column = (load_index == last_index + 3'd1) ? 3'(AUGMENT) : load_index;

    always_comb begin
        for (int i = 0; i < ROWS; i++) begin
            load_value[i] = 32'd0;
            for (int c = 0; c < COLUMNS; c++) begin
                if (load_column == c[2:0]) begin
                    load_value[i] = 32'($signed(sum_at(sums, i, c)) >>> norm_shift);
                end
            end
        end
    end

    // Launch the reciprocal of the next pivot
    assign launch_next = (launch_timer == 3'd1) && (step_index != last_index);

    always_comb begin
        reciprocal_start       = 1'b0;
        reciprocal_start_index = 3'd0;
        if (load_active && load_index == 3'd1) begin
            reciprocal_start = 1'b1;
        end else if (reciprocal_valid && reciprocal_skip && reciprocal_index != last_index) begin
            reciprocal_start       = 1'b1;
            reciprocal_start_index = reciprocal_index + 3'd1;
        end else if (launch_next) begin
            reciprocal_start       = 1'b1;
            reciprocal_start_index = step_index + 3'd1;
        end
    end

    always_comb begin
        reciprocal_pivot = 32'd0;
        for (int i = 0; i < ROWS; i++) begin
            if (reciprocal_start_index == i[2:0]) begin
                reciprocal_pivot = matrix[i][i];
            end
        end
    end

    ame_reciprocal u_reciprocal (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (reciprocal_start),
        .start_index     (reciprocal_start_index),
        .pivot           (reciprocal_pivot),
        .busy            (reciprocal_busy),
        .result_valid    (reciprocal_valid),
        .result_index    (reciprocal_index),
        .result_skip     (reciprocal_skip),
        .result_length   (reciprocal_length),
        .result_estimate (reciprocal_estimate),
        .result_increment(reciprocal_increment)
    );

    // Issue the columns right of the pivot, one a cycle
    assign issue_now    = issue_active || (reciprocal_valid && !reciprocal_skip);
    assign issue_pivot  = issue_active ? step_index : reciprocal_index;
    assign issue_index  = issue_active ? issue_column : reciprocal_index + 3'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scan_valid     <= 1'b0;
            load_active    <= 1'b0;
            load_index     <= 3'd0;
            issue_active   <= 1'b0;
            issue_column   <= 3'd0;
            step_index     <= 3'd0;
            launch_timer   <= 3'd0;
            finish_pending <= 1'b0;
            skipped        <= '0;
            skip_done      <= 1'b0;
        end else begin
            scan_valid <= sums_valid && cu_solve;
            skip_done  <= sums_valid && !cu_solve;

            if (scan_valid) begin
                load_active <= 1'b1;
                load_index  <= 3'd0;
                skipped     <= '0;
            end else if (load_active) begin
                load_index <= load_index + 3'd1;
                if (load_index == last_index + 3'd1) begin
                    load_active <= 1'b0;
                end
            end

            if (launch_timer != 3'd0) begin
                launch_timer <= launch_timer - 3'd1;
            end

            if (reciprocal_valid) begin
                step_index <= reciprocal_index;
                if (reciprocal_skip) begin
                    skipped[reciprocal_index] <= 1'b1;
                end else if (reciprocal_index != last_index) begin
                    launch_timer <= 3'd6;
                end
                if (reciprocal_index == last_index) begin
                    finish_pending <= 1'b1;
                end
            end

            if (issue_now) begin
                issue_active <= (issue_index != last_index + 3'd1);
                issue_column <= issue_index + 3'd1;
            end

            if (update_start) begin
                finish_pending <= 1'b0;
            end
        end
    end

    // Scale the pivot row by the reciprocal
    assign issue_column_physical = (issue_index == last_index + 3'd1) ? 3'(AUGMENT) : issue_index;

    always_comb begin
        pivot_row_value = 32'd0;
        for (int i = 0; i < ROWS; i++) begin
            for (int c = 0; c < COLUMNS; c++) begin
                if (issue_pivot == i[2:0] && issue_column_physical == c[2:0]) begin
                    pivot_row_value = matrix[i][c];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        scale1_column <= issue_column_physical;
        scale1_pivot  <= issue_pivot;
        scale1_low    <= $signed({{10{pivot_row_value[31]}}, pivot_row_value}) * $signed({33'd0, reciprocal_estimate[8:0]})
                       + (reciprocal_increment ? {{10{pivot_row_value[31]}}, pivot_row_value} : 42'd0);
        scale1_high   <= $signed({{9{pivot_row_value[31]}}, pivot_row_value}) * $signed({33'd0, reciprocal_estimate[16:9]});

        scale2_column <= scale1_column;
        scale2_pivot  <= scale1_pivot;
        scale2_sum    <= {{8{scale1_low[41]}}, scale1_low} + {scale1_high, 9'd0} + (50'd1 << (reciprocal_length - 5'd2));

        scale3_column <= scale2_column;
        scale3_pivot  <= scale2_pivot;
        scale3_value  <= scale_result;
        for (int c = 0; c < COLUMNS; c++) begin
            scale3_pivot_select[c]  <= (scale2_pivot == c[2:0]);
            scale3_column_select[c] <= (scale2_column == c[2:0]);
        end
    end

    assign scale2_shifted = $signed(scale2_sum) >>> (reciprocal_length - 5'd1);
    assign scale_result   = saturate(scale2_shifted);

    // Eliminate the pivot column from every other row
    // The columns are selected by one-hot copies of the indexes, decoded a stage early, to shorten the path into the multipliers.
    always_comb begin
        for (int i = 0; i < ROWS; i++) begin
            matrix_pivot_column[i]  = 32'd0;
            matrix_target_column[i] = 32'd0;
            for (int c = 0; c < COLUMNS; c++) begin
                matrix_pivot_column[i]  = matrix_pivot_column[i] | (matrix[i][c] & {32{scale3_pivot_select[c]}});
                matrix_target_column[i] = matrix_target_column[i] | (matrix[i][c] & {32{scale3_column_select[c]}});
            end
        end
    end

    always_ff @(posedge clk) begin
        eliminate1_column <= scale3_column;
        eliminate1_pivot  <= scale3_pivot;
        for (int i = 0; i < ROWS; i++) begin
            eliminate1_low[i]  <= $signed({{17{matrix_pivot_column[i][31]}}, matrix_pivot_column[i]}) * $signed({33'd0, scale3_value[15:0]});
            eliminate1_high[i] <= $signed({{16{matrix_pivot_column[i][31]}}, matrix_pivot_column[i]}) * $signed({{32{scale3_value[31]}}, scale3_value[31:16]});
            eliminate1_entry[i] <= matrix_target_column[i];
        end

        eliminate2_column <= eliminate1_column;
        eliminate2_pivot  <= eliminate1_pivot;
        for (int i = 0; i < ROWS; i++) begin
            eliminate2_sum[i] <= {{18{eliminate1_entry[i][31]}}, eliminate1_entry[i], 16'h7fff}
                               - {{17{eliminate1_low[i][48]}}, eliminate1_low[i]}
                               - {{2{eliminate1_high[i][47]}}, eliminate1_high[i], 16'd0};
        end
    end

    always_comb begin
        for (int i = 0; i < ROWS; i++) begin
            eliminate2_shifted[i] = eliminate2_sum[i][65:16];
            eliminate_result[i]   = saturate(eliminate2_shifted[i]);
        end
    end

    // Flag a scaled or eliminated entry that is limited
    // The shifted scale sum leaves the 32-bit range when a bit from position 31 + shift up to 48 differs from its
    // sign. This is tested on the unshifted sum, so that the flag does not wait for the shifter. Rows 4 and 5 are
    // eliminated in a 4-parameter CU too, but hold no unknown of its system and do not count.
    always_comb begin
        scale_shift = reciprocal_length - 5'd1;
        scale_overflow = 1'b0;
        for (int b = 31; b < 49; b++) begin
            if (6'(b) >= 6'd31 + {1'b0, scale_shift} && scale2_sum[b] != scale2_sum[49]) begin
                scale_overflow = 1'b1;
            end
        end
        saturation = scale2_valid && scale_overflow;
        for (int i = 0; i < ROWS; i++) begin
            if (eliminate2_valid && eliminate2_pivot != i[2:0] && (cu_model6 || i < 4) && overflows(eliminate2_shifted[i][49:31])) begin
                saturation = 1'b1;
            end
        end
    end

    // Track the pipeline stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            scale1_valid     <= 1'b0;
            scale2_valid     <= 1'b0;
            scale3_valid     <= 1'b0;
            eliminate1_valid <= 1'b0;
            eliminate2_valid <= 1'b0;
        end else begin
            scale1_valid     <= issue_now;
            scale2_valid     <= scale1_valid;
            scale3_valid     <= scale2_valid;
            eliminate1_valid <= scale3_valid;
            eliminate2_valid <= eliminate1_valid;
        end
    end

    assign pipeline_busy = issue_active || scale1_valid || scale2_valid || scale3_valid
                        || eliminate1_valid || eliminate2_valid;

    // Write loaded, scaled and eliminated entries
    always_ff @(posedge clk) begin
        for (int i = 0; i < ROWS; i++) begin
            for (int c = 0; c < COLUMNS; c++) begin
                if (load_active && load_column == c[2:0]) begin
                    matrix[i][c] <= load_value[i];
                end else if (scale3_valid && scale3_pivot == i[2:0] && scale3_column == c[2:0]) begin
                    matrix[i][c] <= scale3_value;
                end else if (eliminate2_valid && eliminate2_pivot != i[2:0] && eliminate2_column == c[2:0]) begin
                    matrix[i][c] <= eliminate_result[i];
                end
            end
        end
    end

    // Form the vector updates from theta
    assign update_start = finish_pending && !pipeline_busy && !reciprocal_busy;
    assign exponent     = (cu_height_code > cu_width_code) ? 3'd4 - 3'(cu_height_code - cu_width_code) : 3'd4;

    always_comb begin
        for (int i = 0; i < ROWS; i++) begin
            theta[i] = skipped[i] ? 32'd0 : matrix[i][AUGMENT];
        end
        if (cu_model6) begin
            update_sum[0] = {{6{theta[0][31]}}, theta[0]} <<< 5;
            update_sum[1] = {{6{theta[3][31]}}, theta[3]} <<< 5;
            update_sum[2] = ({{6{theta[0][31]}}, theta[0]} <<< 5) + ({{6{theta[1][31]}}, theta[1]} <<< 5);
            update_sum[3] = ({{6{theta[3][31]}}, theta[3]} <<< 5) + ({{6{theta[4][31]}}, theta[4]} <<< 5);
            update_sum[4] = ({{6{theta[0][31]}}, theta[0]} <<< 5) + ({{6{theta[2][31]}}, theta[2]} <<< 5);
            update_sum[5] = ({{6{theta[3][31]}}, theta[3]} <<< 5) + ({{6{theta[5][31]}}, theta[5]} <<< 5);
        end else begin
            update_sum[0] = {{6{theta[0][31]}}, theta[0]} <<< 5;
            update_sum[1] = {{6{theta[1][31]}}, theta[1]} <<< 5;
            update_sum[2] = ({{6{theta[0][31]}}, theta[0]} <<< 5) + ({{6{theta[2][31]}}, theta[2]} <<< exponent);
            update_sum[3] = ({{6{theta[1][31]}}, theta[1]} <<< 5) + ({{6{theta[3][31]}}, theta[3]} <<< exponent);
            update_sum[4] = 38'd0;
            update_sum[5] = 38'd0;
        end
    end

    // Register the sums, then round them
    always_comb begin
        for (int i = 0; i < ROWS; i++) begin
            update_round[i] = 23'(($signed(update0_sum[i]) + 38'sd32768) >>> 16);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ROWS; i++) begin
            update0_sum[i]   <= update_sum[i];
            update1_value[i] <= update_round[i];
        end
    end

    // Limit each update to 16 pel
    always_comb begin
        for (int i = 0; i < ROWS; i++) begin
            if ($signed(update1_value[i]) > 23'sd256) begin
                update_limited[i] = 16'd256;
            end else if ($signed(update1_value[i]) < -23'sd256) begin
                update_limited[i] = 16'hff00;
            end else begin
                update_limited[i] = update1_value[i][15:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update0_valid <= 1'b0;
            update1_valid <= 1'b0;
            pass_done     <= 1'b0;
            update_zero   <= 1'b0;
            update_dv0x   <= 16'd0;
            update_dv0y   <= 16'd0;
            update_dv1x   <= 16'd0;
            update_dv1y   <= 16'd0;
            update_dv2x   <= 16'd0;
            update_dv2y   <= 16'd0;
        end else begin
            update0_valid <= update_start;
            update1_valid <= update0_valid;
            pass_done     <= update1_valid || skip_done;
            if (skip_done) begin
                update_zero <= 1'b1;
                update_dv0x <= 16'd0;
                update_dv0y <= 16'd0;
                update_dv1x <= 16'd0;
                update_dv1y <= 16'd0;
                update_dv2x <= 16'd0;
                update_dv2y <= 16'd0;
            end else if (update1_valid) begin
                update_zero <= (update_limited[0] | update_limited[1] | update_limited[2]
                              | update_limited[3] | update_limited[4] | update_limited[5]) == 16'd0;
                update_dv0x <= update_limited[0];
                update_dv0y <= update_limited[1];
                update_dv1x <= update_limited[2];
                update_dv1y <= update_limited[3];
                update_dv2x <= update_limited[4];
                update_dv2y <= update_limited[5];
            end
        end
    end

    assign clock_enable = sums_valid || scan_valid || load_active || reciprocal_busy || (launch_timer != 3'd0)
                       || pipeline_busy || finish_pending || update0_valid || update1_valid || skip_done || pass_done;

endmodule
