// CU sequencer

module ame_sequencer (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         cu_start,
    input  logic         start_bank,
    input  logic [1:0]   start_width_code,
    input  logic [1:0]   start_height_code,
    input  logic         start_model6,
    input  logic [95:0]  start_vectors,
    output logic         engine_free,
    output logic         engine_busy,

    output logic [1:0]   cu_width_code,
    output logic [1:0]   cu_height_code,
    output logic         cu_model6,
    output logic [7:0]   cu_base_slot,
    output logic         cu_bank,
    output logic         cu_first_pass,
    output logic         cu_solve,
    output logic [15:0]  cu_v0x,
    output logic [15:0]  cu_v0y,
    output logic [15:0]  cu_v1x,
    output logic [15:0]  cu_v1y,
    output logic [15:0]  cu_v2x,
    output logic [15:0]  cu_v2y,
    output logic         pass_start,

    output logic [9:0]   region_start,
    output logic [9:0]   region_end,
    output logic         cu_finish,

    input  logic         pass_done,
    input  logic         solve_saturation,
    input  logic [26:0]  pass_cost,
    input  logic         update_zero,
    input  logic [15:0]  update_dv0x,
    input  logic [15:0]  update_dv0y,
    input  logic [15:0]  update_dv1x,
    input  logic [15:0]  update_dv1y,
    input  logic [15:0]  update_dv2x,
    input  logic [15:0]  update_dv2y,

    input  logic         result_full,
    output logic         result_write,
    output logic [127:0] result_word
);

    typedef enum logic [1:0] {
        IDLE,
        PASS,
        RESULT
    } state_t;

    state_t      state;
    logic [2:0]  pass_count;
    logic        finish_now;
    logic [8:0]  subblocks;
    logic        cu_saturated;

    // Add an update to a vector and limit it
    function automatic logic [15:0] clamp_add(input logic [15:0] vector, input logic [15:0] delta);
        logic [16:0] sum;
        sum = {vector[15], vector} + {delta[15], delta};
        if (sum[16] != sum[15]) begin
            clamp_add = sum[16] ? 16'h8000 : 16'h7fff;
        end else begin
            clamp_add = sum[15:0];
        end
    endfunction

    assign finish_now  = (state == PASS) && pass_done && (!cu_solve || update_zero);
    assign engine_free = (state == IDLE) && !cu_start;
    assign engine_busy = (state != IDLE);

    // Count the subblocks of the starting CU
    always_comb begin
        case ({start_width_code, start_height_code})
            4'b0000: subblocks = 9'd16;
            4'b0001: subblocks = 9'd32;
            4'b0100: subblocks = 9'd32;
            4'b0101: subblocks = 9'd64;
            4'b0010: subblocks = 9'd64;
            4'b1000: subblocks = 9'd64;
            4'b0110: subblocks = 9'd128;
            4'b1001: subblocks = 9'd128;
            default: subblocks = 9'd256;
        endcase
    end

    // Step through the passes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= IDLE;
            pass_start   <= 1'b0;
            cu_finish    <= 1'b0;
            region_start <= 10'd0;
            region_end   <= 10'd0;
            pass_count   <= 3'd0;
            cu_first_pass <= 1'b0;
            cu_solve     <= 1'b0;
        end else begin
            pass_start <= 1'b0;
            cu_finish  <= 1'b0;
            case (state)
                IDLE: begin
                    if (cu_start) begin
                        state         <= PASS;
                        pass_start    <= 1'b1;
                        pass_count    <= 3'd1;
                        cu_first_pass <= 1'b1;
                        cu_solve      <= 1'b1;
                        region_start  <= region_end;
                        region_end    <= region_end + {1'b0, subblocks};
                    end
                end
                PASS: begin
                    if (finish_now) begin
                        state     <= RESULT;
                        cu_finish <= 1'b1;
                    end else if (pass_done) begin
                        pass_start    <= 1'b1;
                        pass_count    <= pass_count + 3'd1;
                        cu_first_pass <= 1'b0;
                        cu_solve      <= (pass_count != 3'd3);
                    end
                end
                RESULT: begin
                    if (!result_full) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign cu_base_slot = region_start[7:0];

    // Load the CU parameters and apply each update
    always_ff @(posedge clk) begin
        if (state == IDLE && cu_start) begin
            cu_width_code  <= start_width_code;
            cu_height_code <= start_height_code;
            cu_model6      <= start_model6;
            cu_bank        <= start_bank;
            cu_v0x         <= start_vectors[15:0];
            cu_v0y         <= start_vectors[31:16];
            cu_v1x         <= start_vectors[47:32];
            cu_v1y         <= start_vectors[63:48];
            cu_v2x         <= start_vectors[79:64];
            cu_v2y         <= start_vectors[95:80];
        end else if (state == PASS && pass_done && !finish_now) begin
            cu_v0x <= clamp_add(cu_v0x, update_dv0x);
            cu_v0y <= clamp_add(cu_v0y, update_dv0y);
            cu_v1x <= clamp_add(cu_v1x, update_dv1x);
            cu_v1y <= clamp_add(cu_v1y, update_dv1y);
            cu_v2x <= clamp_add(cu_v2x, update_dv2x);
            cu_v2y <= clamp_add(cu_v2y, update_dv2y);
        end
    end

    // Note a limited value in any solve of the CU
    // The flag runs on the ungated clock, so that it clears in the cycle that starts the next CU.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cu_saturated <= 1'b0;
        end else if (state == IDLE && cu_start) begin
            cu_saturated <= 1'b0;
        end else if (solve_saturation) begin
            cu_saturated <= 1'b1;
        end
    end

    // Build the result word of the last pass
    always_ff @(posedge clk) begin
        if (finish_now) begin
            result_word[15:0]    <= cu_v0x;
            result_word[31:16]   <= cu_v0y;
            result_word[47:32]   <= cu_v1x;
            result_word[63:48]   <= cu_v1y;
            result_word[79:64]   <= cu_model6 ? cu_v2x : 16'd0;
            result_word[95:80]   <= cu_model6 ? cu_v2y : 16'd0;
            result_word[122:96]  <= pass_cost;
            result_word[125:123] <= pass_count;
            result_word[126]     <= cu_model6;
            result_word[127]     <= cu_saturated;
        end
    end

    // Hold the engine while the result register is full
    assign result_write = (state == RESULT) && !result_full;

endmodule
