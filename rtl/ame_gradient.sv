// Gradient and error stage

module ame_gradient #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    output logic         clock_enable,

    input  logic [1:0]   cu_width_code,
    input  logic [1:0]   cu_height_code,
    input  logic         cu_model6,
    input  logic [7:0]   cu_base_slot,
    input  logic         pass_start,
    input  logic         sb_written,

    output logic [3:0]   pred_read_valid,
    output logic [31:0]  pred_read_slot,
    input  logic [3:0]   pred_read_grant,
    input  logic [223:0] pred_read_data,

    output logic         orig_read_valid,
    output logic [7:0]   orig_read_addr,
    input  logic [255:0] orig_read_data,

    output logic         sample_valid,
    output logic         sample_last,
    output logic [167:0] sample_phi,
    output logic [27:0]  sample_error,
    output logic [27:0]  sample_magnitude
);


    // CU geometry in subblocks
    logic [3:0]  last_column;
    logic [3:0]  last_row;
    logic [8:0]  subblock_count;
    logic [4:0]  row_stride;
    logic [2:0]  log2_width;
    logic [2:0]  log2_height;
    logic [2:0]  joint_shift;

    // Written subblocks
    logic [8:0]  written_count;
    logic [8:0]  written_now;
    logic [8:0]  written_needed;
    logic        pass_active;

    // Fetch of the next subblock
    logic [8:0]  request_index;
    logic [3:0]  request_x;
    logic [3:0]  request_y;
    logic        fetch_start;
    logic        fetch_busy;
    logic [8:0]  fetch_index;
    logic [3:0]  fetch_x;
    logic [3:0]  fetch_y;
    logic        fetch_top;
    logic        fetch_bottom;
    logic [3:0]  pending_row;
    logic        pending_below;
    logic        pending_above;
    logic [3:0]  granted;
    logic [3:0]  granted_extra;
    logic [3:0]  return_valid [3];
    logic [3:0]  return_extra [3];
    logic [3:0]  orig_return;
    logic [2:0]  outstanding;
    logic [2:0]  captured;
    logic [7:0]  main_slot;

    // Loaded and current subblocks
    logic        next_full;
    logic [8:0]  next_index;
    logic [3:0]  next_x;
    logic [3:0]  next_y;
    logic [55:0] next_rows [6];
    logic [9:0]  next_orig [4][4];
    logic        compute_active;
    logic [2:0]  compute_count;
    logic [8:0]  current_index;
    logic [3:0]  current_x;
    logic [3:0]  current_y;
    logic [55:0] current_rows [6];
    logic [9:0]  current_orig [4][4];
    logic [13:0] left_column [6];
    logic [13:0] right_column [6];
    logic        stall;
    logic        compute_step;
    logic        finishing;
    logic        advance;
    logic        advance_soon;

    // Sample pipeline
    logic [1:0]  column;
    logic [13:0] patch [LANES][3][3];
    logic [9:0]  original [LANES];
    logic [16:0] sobel_x [LANES];
    logic [16:0] sobel_y [LANES];
    logic [14:0] error_full [LANES];
    logic        gradient_valid;
    logic        gradient_last;
    logic [13:0] gradient_x [LANES];
    logic [13:0] gradient_y [LANES];
    logic [13:0] gradient_error [LANES];
    logic [13:0] gradient_magnitude [LANES];
    logic [5:0]  gradient_column;
    logic [5:0]  gradient_row [LANES];
    logic        part_valid;
    logic        part_last;
    logic [13:0] part_x [LANES];
    logic [13:0] part_y [LANES];
    logic [13:0] part_error [LANES];
    logic [13:0] part_magnitude [LANES];
    logic [16:0] part_xx [LANES][2];
    logic [16:0] part_xy [LANES][2];
    logic [16:0] part_yx [LANES][2];
    logic [16:0] part_yy [LANES][2];
    logic        weight_valid;
    logic        weight_last;
    logic [13:0] weight_x [LANES];
    logic [13:0] weight_y [LANES];
    logic [13:0] weight_error [LANES];
    logic [13:0] weight_magnitude [LANES];
    logic [20:0] weight_xx [LANES];
    logic [20:0] weight_xy [LANES];
    logic [20:0] weight_yx [LANES];
    logic [20:0] weight_yy [LANES];
    logic [20:0] rotation_a [LANES];
    logic [20:0] rotation_b [LANES];
    logic [20:0] weight_a [LANES];
    logic [20:0] weight_b [LANES];
    logic [13:0] phi [LANES][6];

    // Derive the CU geometry
    assign last_column    = (4'd4 << cu_width_code) - 4'd1;
    assign last_row       = (4'd4 << cu_height_code) - 4'd1;
    assign subblock_count = 9'd16 << ({1'b0, cu_width_code} + {1'b0, cu_height_code});
    assign row_stride     = 5'd4 << cu_width_code;
    assign log2_width     = 3'd4 + {1'b0, cu_width_code};
    assign log2_height    = 3'd4 + {1'b0, cu_height_code};
    assign joint_shift    = ((cu_height_code > cu_width_code) ? log2_height : log2_width) + 3'd1;

    // Count the written subblocks
    assign written_now    = written_count + {8'd0, sb_written};
    assign written_needed = (request_y == last_row) ? request_index + 9'd1 : request_index + {4'd0, row_stride} + 9'd1;

    // Start a fetch once its rows are written and the loaded subblock moves on in time
    assign advance_soon = !next_full || !compute_active || (compute_count >= 3'd4);
    assign fetch_start  = pass_active && !fetch_busy && (request_index != subblock_count)
                       && (written_now >= written_needed) && advance_soon;

    // Request the rows of the subblock and the row above and below
    assign main_slot = cu_base_slot + fetch_index[7:0];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            pred_read_slot[8*m +: 8] = main_slot;
        end
        pred_read_valid = pending_row;
        if (pending_below && !pending_row[0]) begin
            pred_read_valid[0]      = 1'b1;
            pred_read_slot[7:0]     = main_slot + {3'd0, row_stride};
        end
        if (pending_above && !pending_row[3]) begin
            pred_read_valid[3]      = 1'b1;
            pred_read_slot[31:24]   = main_slot - {3'd0, row_stride};
        end
    end

    assign granted       = pred_read_valid & pred_read_grant;
    assign granted_extra = granted & ~pending_row;

    // Count the words and the original still to arrive
    always_comb begin
        captured = {2'd0, orig_return[3]};
        for (int m = 0; m < 4; m++) begin
            captured = captured + {2'd0, return_valid[2][m]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pass_active     <= 1'b0;
            written_count   <= 9'd0;
            request_index   <= 9'd0;
            request_x       <= 4'd0;
            request_y       <= 4'd0;
            fetch_busy      <= 1'b0;
            pending_row     <= 4'd0;
            pending_below   <= 1'b0;
            pending_above   <= 1'b0;
            orig_read_valid <= 1'b0;
            outstanding     <= 3'd0;
            next_full       <= 1'b0;
            for (int s = 0; s < 3; s++) begin
                return_valid[s] <= 4'd0;
            end
            orig_return     <= 4'd0;
        end else begin
            return_valid[0] <= granted;
            return_valid[1] <= return_valid[0];
            return_valid[2] <= return_valid[1];
            orig_return     <= {orig_return[2:0], orig_read_valid};
            orig_read_valid <= fetch_start;

            if (pass_start) begin
                pass_active   <= 1'b1;
                written_count <= 9'd0;
                request_index <= 9'd0;
                request_x     <= 4'd0;
                request_y     <= 4'd0;
                next_full     <= 1'b0;
            end else begin
                written_count <= written_now;
                if (finishing && current_index == subblock_count - 9'd1) begin
                    pass_active <= 1'b0;
                end

                if (fetch_start) begin
                    fetch_busy    <= 1'b1;
                    pending_row   <= 4'b1111;
                    pending_below <= (request_y != last_row);
                    pending_above <= (request_y != 4'd0);
                    outstanding   <= 3'd5 + {2'd0, request_y != last_row} + {2'd0, request_y != 4'd0};
                    request_index <= request_index + 9'd1;
                    request_x     <= (request_x == last_column) ? 4'd0 : request_x + 4'd1;
                    if (request_x == last_column) begin
                        request_y <= request_y + 4'd1;
                    end
                end else begin
                    pending_row <= pending_row & ~granted;
                    if (granted[0] && !pending_row[0]) begin
                        pending_below <= 1'b0;
                    end
                    if (granted[3] && !pending_row[3]) begin
                        pending_above <= 1'b0;
                    end
                    if (fetch_busy) begin
                        outstanding <= outstanding - captured;
                        if (outstanding == captured) begin
                            fetch_busy <= 1'b0;
                            next_full  <= 1'b1;
                        end
                    end
                end
                if (advance) begin
                    next_full <= 1'b0;
                end
            end
        end
    end

    // Hold the fetched subblock's place
    always_ff @(posedge clk) begin
        if (fetch_start) begin
            fetch_index  <= request_index;
            fetch_x      <= request_x;
            fetch_y      <= request_y;
            fetch_top    <= (request_y == 4'd0);
            fetch_bottom <= (request_y == last_row);
        end
        return_extra[0] <= granted_extra;
        return_extra[1] <= return_extra[0];
        return_extra[2] <= return_extra[1];
        if (fetch_busy && outstanding == captured) begin
            next_index <= fetch_index;
            next_x     <= fetch_x;
            next_y     <= fetch_y;
        end
    end

    assign orig_read_addr = fetch_index[7:0];

    // Capture the returning words, replicating the CU's top and bottom rows
    always_ff @(posedge clk) begin
        for (int m = 0; m < 4; m++) begin
            if (return_valid[2][m]) begin
                if (!return_extra[2][m]) begin
                    next_rows[m + 1] <= pred_read_data[56*m +: 56];
                    if (m == 0 && fetch_top) begin
                        next_rows[0] <= pred_read_data[55:0];
                    end
                    if (m == 3 && fetch_bottom) begin
                        next_rows[5] <= pred_read_data[223:168];
                    end
                end else if (m == 0) begin
                    next_rows[5] <= pred_read_data[55:0];
                end else begin
                    next_rows[0] <= pred_read_data[223:168];
                end
            end
        end
        if (orig_return[3]) begin
            for (int r = 0; r < 4; r++) begin
                for (int c = 0; c < 4; c++) begin
                    next_orig[r][c] <= orig_read_data[64*r + 16*c +: 10];
                end
            end
        end
    end

    // Step through the current subblock column by column
    // The right-hand neighbour is needed only by the last column, so its fetch may finish while the first three columns run.
    assign stall        = compute_active && (compute_count[2:1] == 2'd3) && (current_x != last_column) && !next_full;
    assign compute_step = compute_active && !stall;
    assign finishing    = compute_step && (compute_count == 3'd7);
    assign advance      = next_full && (!compute_active || finishing);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            compute_active <= 1'b0;
            compute_count  <= 3'd0;
        end else if (pass_start) begin
            compute_active <= 1'b0;
            compute_count  <= 3'd0;
        end else if (advance) begin
            compute_active <= 1'b1;
            compute_count  <= 3'd0;
        end else if (finishing) begin
            compute_active <= 1'b0;
        end else if (compute_step) begin
            compute_count <= compute_count + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            current_index <= next_index;
            current_x     <= next_x;
            current_y     <= next_y;
            current_orig  <= next_orig;
            for (int w = 0; w < 6; w++) begin
                current_rows[w] <= next_rows[w];
                left_column[w]  <= (next_x == 4'd0) ? next_rows[w][13:0] : current_rows[w][55:42];
            end
        end
    end

    always_comb begin
        for (int w = 0; w < 6; w++) begin
            right_column[w] = (current_x == last_column) ? current_rows[w][55:42] : next_rows[w][13:0];
        end
    end

    // Select each lane's neighbourhood
    assign column = compute_count[2:1];

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int a = 0; a < 3; a++) begin
                for (int b = 0; b < 3; b++) begin
                    patch[l][a][b] = 14'd0;
                    for (int w = 0; w < 6; w++) begin
                        if (w == 2 * compute_count[0] + l + a) begin
                            case ({1'b0, column} + 3'(b))
                                3'd0:    patch[l][a][b] = left_column[w];
                                3'd1:    patch[l][a][b] = current_rows[w][13:0];
                                3'd2:    patch[l][a][b] = current_rows[w][27:14];
                                3'd3:    patch[l][a][b] = current_rows[w][41:28];
                                3'd4:    patch[l][a][b] = current_rows[w][55:42];
                                default: patch[l][a][b] = right_column[w];
                            endcase
                        end
                    end
                end
            end
            original[l] = current_orig[2 * compute_count[0] + l][column];
        end
    end

    // Form the Sobel sums and the error
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            sobel_x[l] = ({3'd0, patch[l][0][2]} + {2'd0, patch[l][1][2], 1'b0} + {3'd0, patch[l][2][2]})
                       - ({3'd0, patch[l][0][0]} + {2'd0, patch[l][1][0], 1'b0} + {3'd0, patch[l][2][0]});
            sobel_y[l] = ({3'd0, patch[l][2][0]} + {2'd0, patch[l][2][1], 1'b0} + {3'd0, patch[l][2][2]})
                       - ({3'd0, patch[l][0][0]} + {2'd0, patch[l][0][1], 1'b0} + {3'd0, patch[l][0][2]});
            error_full[l] = {1'b0, original[l], 4'd0} - {1'b0, patch[l][1][1]};
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            gradient_x[l]         <= sobel_x[l][16:3];
            gradient_y[l]         <= sobel_y[l][16:3];
            gradient_error[l]     <= error_full[l][14:1];
            gradient_magnitude[l] <= error_full[l][14] ? 14'(15'd0 - error_full[l]) : error_full[l][13:0];
            gradient_row[l]       <= {current_y, 2'd0} + {4'd0, compute_count[0], 1'(l)};
        end
        gradient_column <= {current_x, column};
    end

    // Multiply the gradients by each three-bit half of the sample position
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            part_x[l]         <= gradient_x[l];
            part_y[l]         <= gradient_y[l];
            part_error[l]     <= gradient_error[l];
            part_magnitude[l] <= gradient_magnitude[l];
            for (int h = 0; h < 2; h++) begin
                part_xx[l][h] <= 17'($signed(gradient_x[l]) * $signed({1'b0, gradient_column[3*h +: 3]}));
                part_xy[l][h] <= 17'($signed(gradient_x[l]) * $signed({1'b0, gradient_row[l][3*h +: 3]}));
                part_yx[l][h] <= 17'($signed(gradient_y[l]) * $signed({1'b0, gradient_column[3*h +: 3]}));
                part_yy[l][h] <= 17'($signed(gradient_y[l]) * $signed({1'b0, gradient_row[l][3*h +: 3]}));
            end
        end
    end

    // Join the halves into the products and the rotation sums
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            weight_a[l] = 21'($signed(part_xx[l][0])) + (21'($signed(part_xx[l][1])) <<< 3)
                        + 21'($signed(part_yy[l][0])) + (21'($signed(part_yy[l][1])) <<< 3);
            weight_b[l] = 21'($signed(part_yx[l][0])) + (21'($signed(part_yx[l][1])) <<< 3)
                        - 21'($signed(part_xy[l][0])) - (21'($signed(part_xy[l][1])) <<< 3);
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            weight_x[l]         <= part_x[l];
            weight_y[l]         <= part_y[l];
            weight_error[l]     <= part_error[l];
            weight_magnitude[l] <= part_magnitude[l];
            weight_xx[l]        <= 21'($signed(part_xx[l][0])) + (21'($signed(part_xx[l][1])) <<< 3);
            weight_xy[l]        <= 21'($signed(part_xy[l][0])) + (21'($signed(part_xy[l][1])) <<< 3);
            weight_yx[l]        <= 21'($signed(part_yx[l][0])) + (21'($signed(part_yx[l][1])) <<< 3);
            weight_yy[l]        <= 21'($signed(part_yy[l][0])) + (21'($signed(part_yy[l][1])) <<< 3);
            rotation_a[l]       <= weight_a[l];
            rotation_b[l]       <= weight_b[l];
        end
    end

    // Form the regressors
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (cu_model6) begin
                phi[l][0] <= weight_x[l];
                phi[l][1] <= 14'($signed(weight_xx[l]) >>> log2_width);
                phi[l][2] <= 14'($signed(weight_xy[l]) >>> log2_height);
                phi[l][3] <= weight_y[l];
                phi[l][4] <= 14'($signed(weight_yx[l]) >>> log2_width);
                phi[l][5] <= 14'($signed(weight_yy[l]) >>> log2_height);
            end else begin
                phi[l][0] <= weight_x[l];
                phi[l][1] <= weight_y[l];
                phi[l][2] <= 14'($signed(rotation_a[l]) >>> joint_shift);
                phi[l][3] <= 14'($signed(rotation_b[l]) >>> joint_shift);
                phi[l][4] <= 14'd0;
                phi[l][5] <= 14'd0;
            end
            sample_error[14*l +: 14]     <= weight_error[l];
            sample_magnitude[14*l +: 14] <= weight_magnitude[l];
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int t = 0; t < 6; t++) begin
                sample_phi[84*l + 14*t +: 14] = phi[l][t];
            end
        end
    end

    // Track the sample pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gradient_valid <= 1'b0;
            gradient_last  <= 1'b0;
            part_valid     <= 1'b0;
            part_last      <= 1'b0;
            weight_valid   <= 1'b0;
            weight_last    <= 1'b0;
            sample_valid   <= 1'b0;
            sample_last    <= 1'b0;
        end else begin
            gradient_valid <= compute_step;
            gradient_last  <= finishing && (current_index == subblock_count - 9'd1);
            part_valid     <= gradient_valid;
            part_last      <= gradient_last;
            weight_valid   <= part_valid;
            weight_last    <= part_last;
            sample_valid   <= weight_valid;
            sample_last    <= weight_last;
        end
    end

    assign clock_enable = pass_start || sb_written || pass_active || gradient_valid || part_valid || weight_valid
                       || sample_valid;

endmodule
