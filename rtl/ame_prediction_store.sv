// Prediction store

module ame_prediction_store (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [7:0]   next_slot,
    output logic         issue_enable,
    input  logic         pred_write_valid,
    input  logic [1:0]   pred_write_row,
    input  logic [7:0]   pred_write_slot,
    input  logic [55:0]  pred_write_data,

    input  logic [3:0]   pred_read_valid,
    input  logic [31:0]  pred_read_slot,
    output logic [3:0]   pred_read_grant,
    output logic [223:0] pred_read_data,

    input  logic         pass_start,
    input  logic [9:0]   region_start,
    input  logic [9:0]   region_end,
    input  logic         cu_finish,

    input  logic         drain_request,
    output logic         drain_available,
    output logic         drain_grant,
    output logic         drain_data_valid,
    output logic [111:0] drain_data,

    input  logic         bist_select,
    input  logic [12:0]  bist_command,
    output logic [3:0]   bist_fail
);

    logic [9:0]  drain_slot;
    logic        drain_beat;
    logic [9:0]  finished_end;
    logic [9:0]  region_lag;
    logic [9:0]  free_slots;
    logic [7:0]  slot_offset;
    logic [3:0]  write_macro;
    logic [3:0]  drain_macro;
    logic [2:0]  drain_pipe_valid;
    logic [2:0]  drain_pipe_beat;
    logic [3:0]  macro_request;
    logic [3:0]  macro_write;
    logic [31:0] macro_address;

    // Count the slots of the region that hold no undrained prediction
    // The count is registered to keep the slot check short, so it lags a new region by one cycle, in which the issue is held off with pass_start.
    assign region_lag = region_start - drain_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            free_slots <= 10'd0;
        end else begin
            free_slots <= 10'd256 - region_lag;
        end
    end

    // Check the next slot against the oldest undrained one
    assign slot_offset  = next_slot - region_start[7:0];
    assign issue_enable = !pass_start && !free_slots[9] && ({1'b0, slot_offset} < free_slots[8:0]);

    // Decode the macro use of each user
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            write_macro[m] = pred_write_valid && (pred_write_row == m[1:0]);
        end
    end

    assign drain_macro = drain_beat ? 4'b1100 : 4'b0011;

    // Grant writes first, gradient reads next and the drain last
    assign pred_read_grant = pred_read_valid & ~write_macro;
    assign drain_available = (drain_slot != finished_end);
    assign drain_grant     = drain_available && drain_request
                          && ((drain_macro & (write_macro | pred_read_valid)) == 4'd0);

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            macro_request[m] = write_macro[m] || pred_read_valid[m] || (drain_grant && drain_macro[m]);
            macro_write[m]   = write_macro[m];
            if (write_macro[m]) begin
                macro_address[8*m +: 8] = pred_write_slot;
            end else if (pred_read_valid[m]) begin
                macro_address[8*m +: 8] = pred_read_slot[8*m +: 8];
            end else begin
                macro_address[8*m +: 8] = drain_slot[7:0];
            end
        end
    end

    // Advance the drain through finished regions
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_slot   <= 10'd0;
            drain_beat   <= 1'b0;
            finished_end <= 10'd0;
        end else begin
            if (cu_finish) begin
                finished_end <= region_end;
            end
            if (drain_grant) begin
                drain_beat <= !drain_beat;
                if (drain_beat) begin
                    drain_slot <= drain_slot + 10'd1;
                end
            end
        end
    end

    // Track drain reads to their capture
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            drain_pipe_valid <= 3'd0;
        end else begin
            drain_pipe_valid <= {drain_pipe_valid[1:0], drain_grant};
        end
    end

    always_ff @(posedge clk) begin
        drain_pipe_beat <= {drain_pipe_beat[1:0], drain_beat};
    end

    assign drain_data_valid = drain_pipe_valid[2];
    assign drain_data       = drain_pipe_beat[2] ? {pred_read_data[223:168], pred_read_data[167:112]}
                                                 : {pred_read_data[111:56], pred_read_data[55:0]};

    // Place the four macros
    for (genvar m = 0; m < 4; m++) begin : g_macro
        logic [63:0] read_word;
        logic        unused_bits;

        ame_sram_wrapper #(
            .WIDTH (64)
        ) u_macro (
            .clk             (clk),
            .rst_n           (rst_n),
            .request_valid   (macro_request[m]),
            .request_write   (macro_write[m]),
            .request_address (macro_address[8*m +: 8]),
            .request_data    ({8'd0, pred_write_data}),
            .rdata           (read_word),
            .bist_select     (bist_select),
            .bist_command    (bist_command),
            .bist_fail       (bist_fail[m])
        );

        assign pred_read_data[56*m +: 56] = read_word[55:0];
        assign unused_bits                = ^read_word[63:56];
    end

endmodule
