// Subblock vector stage

module ame_vector_stage (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               pass_start,
    input  logic [1:0]         cu_width_code,
    input  logic [1:0]         cu_height_code,
    input  logic               cu_model6,
    input  logic [7:0]         cu_base_slot,
    input  logic               cu_first_pass,
    input  logic [15:0]        cu_v0x,
    input  logic [15:0]        cu_v0y,
    input  logic [15:0]        cu_v1x,
    input  logic [15:0]        cu_v1y,
    input  logic [15:0]        cu_v2x,
    input  logic [15:0]        cu_v2y,

    output logic [7:0]         next_slot,
    input  logic               issue_enable,

    output logic               subblock_issue,
    output logic signed [13:0] subblock_column,
    output logic signed [13:0] subblock_row,
    output logic [3:0]         subblock_fx,
    output logic [3:0]         subblock_fy,
    output logic               subblock_last,

    output logic               clock_enable
);

    logic [1:0]         width_code;
    logic [1:0]         height_code;
    logic [1:0]         vertical_code;
    logic [3:0]         centre_shift;
    logic signed [16:0] horizontal_x;
    logic signed [16:0] horizontal_y;
    logic signed [16:0] vertical_x;
    logic signed [16:0] vertical_y;
    logic signed [29:0] base_x;
    logic signed [29:0] base_y;
    logic signed [29:0] first_x;
    logic signed [29:0] first_y;
    logic signed [29:0] middle_x;
    logic signed [29:0] middle_y;
    logic signed [29:0] right_x;
    logic signed [29:0] right_y;
    logic signed [29:0] down_x;
    logic signed [29:0] down_y;

    logic signed [29:0] row_x;
    logic signed [29:0] row_y;
    logic signed [29:0] point_x;
    logic signed [29:0] point_y;
    logic signed [29:0] centre_x;
    logic signed [29:0] centre_y;
    logic [3:0]         column;
    logic [3:0]         row;
    logic [3:0]         last_column;
    logic [3:0]         last_row;
    logic               pending;
    logic               loaded;
    logic               load;
    logic [2:0]         spacing;

    logic [15:0]        vector_x;
    logic [15:0]        vector_y;
    logic               vector_x_up;
    logic               vector_y_up;
    logic [15:0]        centre_vector_x;
    logic [15:0]        centre_vector_y;
    logic               centre_x_up;
    logic               centre_y_up;
    logic [11:0]        offset_x;
    logic [11:0]        offset_y;
    logic               offset_x_up;
    logic               offset_y_up;
    logic               sample_x_up;
    logic               sample_y_up;
    logic signed [13:0] column_next;
    logic signed [13:0] row_next;

    // Limit a 1/16 pel sum to 16 bits
    function automatic logic [15:0] clamp16(input logic signed [29:0] value);
        logic signed [22:0] scaled;
        scaled = 23'(value >>> 7);
        if (scaled > 23'sd32767) begin
            clamp16 = 16'h7fff;
        end else if (scaled < -23'sd32768) begin
            clamp16 = 16'h8000;
        end else begin
            clamp16 = scaled[15:0];
        end
    endfunction

    // Flag a negative sum that lies halfway between two 1/16 pel steps
    // The sums carry 63 in place of the half step, so such a sum is one short of the next step and rounds up
    // toward zero. Below the 16-bit range the limit already gives the result.
    function automatic logic round_up(input logic signed [29:0] value);
        logic signed [22:0] scaled;
        scaled = 23'(value >>> 7);
        round_up = value[29] && (&value[6:0]) && (scaled >= -23'sd32768);
    endfunction

    // Widen a vector difference and scale it
    function automatic logic signed [29:0] scaled(input logic signed [16:0] value, input logic [3:0] shift);
        scaled = {{13{value[16]}}, value} <<< shift;
    endfunction

    // Decode the size codes
    assign width_code    = (cu_width_code == 2'd3) ? 2'd2 : cu_width_code;
    assign height_code   = (cu_height_code == 2'd3) ? 2'd2 : cu_height_code;
    assign vertical_code = cu_model6 ? height_code : width_code;
    assign centre_shift  = cu_model6 ? 4'd6 : 4'd6 + {2'd0, height_code} - {2'd0, width_code};
    assign last_column   = {width_code == 2'd2, width_code != 2'd0, 2'b11};
    assign last_row      = {height_code == 2'd2, height_code != 2'd0, 2'b11};

    // Form the affine differences
    assign horizontal_x = {cu_v1x[15], cu_v1x} - {cu_v0x[15], cu_v0x};
    assign horizontal_y = {cu_v1y[15], cu_v1y} - {cu_v0y[15], cu_v0y};
    assign vertical_x   = cu_model6 ? {cu_v2x[15], cu_v2x} - {cu_v0x[15], cu_v0x}
                                    : {cu_v0y[15], cu_v0y} - {cu_v1y[15], cu_v1y};
    assign vertical_y   = cu_model6 ? {cu_v2y[15], cu_v2y} - {cu_v0y[15], cu_v0y}
                                    : horizontal_x;

    // Sum the points of subblock 0 and of the CU centre, rounding included
    assign base_x   = {{7{cu_v0x[15]}}, cu_v0x, 7'd63};
    assign base_y   = {{7{cu_v0y[15]}}, cu_v0y, 7'd63};
    assign first_x  = base_x + scaled(horizontal_x, 4'd4 - {2'd0, width_code})
                             + scaled(vertical_x, 4'd4 - {2'd0, vertical_code});
    assign first_y  = base_y + scaled(horizontal_y, 4'd4 - {2'd0, width_code})
                             + scaled(vertical_y, 4'd4 - {2'd0, vertical_code});
    assign middle_x = base_x + scaled(horizontal_x, 4'd6) + scaled(vertical_x, centre_shift);
    assign middle_y = base_y + scaled(horizontal_y, 4'd6) + scaled(vertical_y, centre_shift);

    // Step one subblock right or down
    assign right_x = scaled(horizontal_x, 4'd5 - {2'd0, width_code});
    assign right_y = scaled(horizontal_y, 4'd5 - {2'd0, width_code});
    assign down_x  = scaled(vertical_x, 4'd5 - {2'd0, vertical_code});
    assign down_y  = scaled(vertical_y, 4'd5 - {2'd0, vertical_code});

    // Hold the window offset of the CU's first pass
    always_ff @(posedge clk) begin
        if (pass_start && cu_first_pass) begin
            centre_x <= middle_x;
            centre_y <= middle_y;
        end
    end

    // Round the subblock and centre vectors
    assign vector_x        = clamp16(point_x);
    assign vector_y        = clamp16(point_y);
    assign vector_x_up     = round_up(point_x);
    assign vector_y_up     = round_up(point_y);
    assign centre_vector_x = clamp16(centre_x);
    assign centre_vector_y = clamp16(centre_y);
    assign centre_x_up     = round_up(centre_x);
    assign centre_y_up     = round_up(centre_y);

    // Carry a round-up past the phase into the whole samples
    assign sample_x_up = vector_x_up && (&vector_x[3:0]);
    assign sample_y_up = vector_y_up && (&vector_y[3:0]);
    assign offset_x    = centre_vector_x[15:4];
    assign offset_y    = centre_vector_y[15:4];
    assign offset_x_up = centre_x_up && (&centre_vector_x[3:0]);
    assign offset_y_up = centre_y_up && (&centre_vector_y[3:0]);

    // Derive the next subblock's window position
    // The round-ups enter the sum as carries, so no separate increment follows the limit.
    assign column_next = {{2{vector_x[15]}}, vector_x[15:4]} - {{2{offset_x[11]}}, offset_x}
                         + {8'd0, column, 2'd0} + 14'sd14 + 14'(sample_x_up) - 14'(offset_x_up);
    assign row_next    = {{2{vector_y[15]}}, vector_y[15:4]} - {{2{offset_y[11]}}, offset_y}
                         + {8'd0, row, 2'd0} + 14'sd30 + 14'(sample_y_up) - 14'(offset_y_up);

    // Issue at most one subblock every 8 cycles into a free slot
    assign subblock_issue = loaded && issue_enable && (spacing == 3'd0);
    assign load           = pending && (!loaded || subblock_issue);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending   <= 1'b0;
            loaded    <= 1'b0;
            spacing   <= 3'd0;
            column    <= 4'd0;
            row       <= 4'd0;
            next_slot <= 8'd0;
        end else begin
            if (subblock_issue) begin
                spacing   <= 3'd7;
                next_slot <= next_slot + 8'd1;
            end else if (spacing != 3'd0) begin
                spacing <= spacing - 3'd1;
            end

            if (pass_start) begin
                pending   <= 1'b1;
                loaded    <= 1'b0;
                column    <= 4'd0;
                row       <= 4'd0;
                next_slot <= cu_base_slot;
            end else if (load) begin
                loaded <= 1'b1;
                if (column == last_column) begin
                    column <= 4'd0;
                    row    <= row + 4'd1;
                    if (row == last_row) begin
                        pending <= 1'b0;
                    end
                end else begin
                    column <= column + 4'd1;
                end
            end else if (subblock_issue) begin
                loaded <= 1'b0;
            end
        end
    end

    // Track the subblock points in raster order
    always_ff @(posedge clk) begin
        if (pass_start) begin
            row_x   <= first_x;
            row_y   <= first_y;
            point_x <= first_x;
            point_y <= first_y;
        end else if (load) begin
            if (column == last_column) begin
                row_x   <= row_x + down_x;
                row_y   <= row_y + down_y;
                point_x <= row_x + down_x;
                point_y <= row_y + down_y;
            end else begin
                point_x <= point_x + right_x;
                point_y <= point_y + right_y;
            end
        end
    end

    // Register the loaded subblock
    always_ff @(posedge clk) begin
        if (load) begin
            subblock_column <= column_next;
            subblock_row    <= row_next;
            subblock_fx     <= vector_x[3:0] + {3'd0, vector_x_up};
            subblock_fy     <= vector_y[3:0] + {3'd0, vector_y_up};
            subblock_last   <= (column == last_column) && (row == last_row);
        end
    end

    assign clock_enable = pass_start || pending || loaded || (spacing != 3'd0);

endmodule
