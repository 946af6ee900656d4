// Azurite-AME top

module azurite_ame #(
    parameter int LANES = 2
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic [127:0] desc_data,
    input  logic         desc_valid,
    output logic         desc_ready,
    input  logic [127:0] ref_data,
    input  logic         ref_valid,
    output logic         ref_ready,
    input  logic [63:0]  orig_data,
    input  logic         orig_valid,
    output logic         orig_ready,

    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_frame,

    input  logic [15:0]  scan_in,
    input  logic         scan_en,
    input  logic         test_mode,

    output logic [127:0] result_data,
    output logic         result_valid,
    input  logic         result_ready,
    output logic [127:0] pred_data,
    output logic         pred_valid,
    input  logic         pred_ready,

    output logic [7:0]   ring_out_data,
    output logic         ring_out_frame,

    output logic [15:0]  scan_out
);

    // Resets
    logic         core_port_rst_n;
    logic         core_rst_n;
    logic         ring_port_rst_n;
    logic         ring_logic_rst_n;

    // Gated clocks
    logic         vector_clk;
    logic         gradient_clk;
    logic         drain_clk;
    logic         vector_enable;
    logic         gradient_enable;
    logic         drain_enable;
    logic         vector_clock_enable;
    logic         fetch_clock_enable;
    logic         interpolator_clock_enable;
    logic         fetch_clk;
    logic         fetch_enable;
    logic         gradient_clock_enable;
    logic         accumulator_clock_enable;
    logic         solver_clock_enable;
    logic         accumulator_clk;
    logic         solver_clk;
    logic         accumulator_enable;
    logic         solver_enable;
    logic         drain_clock_enable;

    // West port to stores and sequencer
    logic         ref_write_valid;
    logic         ref_write_bank;
    logic [1:0]   ref_write_macro;
    logic [7:0]   ref_write_addr;
    logic [119:0] ref_write_data;
    logic         orig_write_valid;
    logic         orig_write_bank;
    logic [1:0]   orig_write_macro;
    logic [7:0]   orig_write_addr;
    logic [63:0]  orig_write_data;
    logic         cu_start;
    logic         start_bank;
    logic [1:0]   start_width_code;
    logic [1:0]   start_height_code;
    logic         start_model6;
    logic [95:0]  start_vectors;
    logic         loading;
    logic         engine_free;
    logic         engine_busy;

    // CU parameters
    logic [1:0]   cu_width_code;
    logic [1:0]   cu_height_code;
    logic         cu_model6;
    logic [7:0]   cu_base_slot;
    logic         cu_bank;
    logic         cu_first_pass;
    logic         cu_solve;
    logic [15:0]  cu_v0x;
    logic [15:0]  cu_v0y;
    logic [15:0]  cu_v1x;
    logic [15:0]  cu_v1y;
    logic [15:0]  cu_v2x;
    logic [15:0]  cu_v2y;
    logic         pass_start;
    logic [9:0]   region_start;
    logic [9:0]   region_end;
    logic         cu_finish;

    // Front end
    logic [7:0]   next_slot;
    logic         issue_enable;
    logic         ref_read_valid;
    logic [31:0]  ref_read_addr;
    logic [479:0] ref_read_data;
    logic         pred_write_valid;
    logic [1:0]   pred_write_row;
    logic [7:0]   pred_write_slot;
    logic [55:0]  pred_write_data;
    logic         sb_written;
    logic         front_idle;
    logic         subblock_issue;
    logic signed [13:0] subblock_column;
    logic signed [13:0] subblock_row;
    logic [3:0]   subblock_fx;
    logic [3:0]   subblock_fy;
    logic         subblock_last;
    logic         taps_valid;
    logic [2:0]   taps_pair;
    logic [89:0]  taps_even;
    logic [89:0]  taps_odd;
    logic [3:0]   taps_fx;
    logic [3:0]   taps_fy;
    logic         taps_parity;
    logic [7:0]   taps_slot;
    logic         taps_last;

    // Back end
    logic [3:0]   pred_read_valid;
    logic [31:0]  pred_read_slot;
    logic [3:0]   pred_read_grant;
    logic [223:0] pred_read_data;
    logic         orig_read_valid;
    logic [7:0]   orig_read_addr;
    logic [255:0] orig_read_data;
    logic         pass_done;
    logic [26:0]  pass_cost;
    logic         update_zero;
    logic         solve_saturation;
    logic [15:0]  update_dv0x;
    logic [15:0]  update_dv0y;
    logic [15:0]  update_dv1x;
    logic [15:0]  update_dv1y;
    logic [15:0]  update_dv2x;
    logic [15:0]  update_dv2y;
    logic         sample_valid;
    logic         sample_last;
    logic [167:0] sample_phi;
    logic [27:0]  sample_error;
    logic [27:0]  sample_magnitude;
    logic         sums_valid;
    logic [1079:0] sums;

    // Result and drain
    logic         result_write;
    logic [127:0] result_word;
    logic         result_full;
    logic         result_sent;
    logic         drain_request;
    logic         drain_available;
    logic         drain_grant;
    logic         drain_data_valid;
    logic [111:0] drain_data;
    logic         drain_empty;

    // BIST
    logic         bist_request;
    logic         bist_close;
    logic         bist_select;
    logic [12:0]  bist_command;
    logic [19:0]  bist_fail;
    logic         bist_done;
    logic         bist_running;
    logic [13:0]  bist_cycles;

    // Register ring crossing
    logic         request_toggle;
    logic         request_write;
    logic [7:0]   request_address;
    logic [31:0]  request_data;
    logic         response_toggle;
    logic [1:0]   response_status;
    logic [31:0]  response_data;
    logic         block_idle;
    logic         unused_inputs;

    // Synchronize both resets
    ame_reset_sync u_core_reset (
        .clk         (clk),
        .pin_rst_n   (rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (core_port_rst_n),
        .logic_rst_n (core_rst_n)
    );

    ame_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .pin_rst_n   (ring_rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (ring_port_rst_n),
        .logic_rst_n (ring_logic_rst_n)
    );

    // Gate each stage clock, open during reset
    assign vector_enable      = vector_clock_enable || !core_rst_n;
    assign fetch_enable       = fetch_clock_enable || interpolator_clock_enable || !core_rst_n;
    assign gradient_enable    = gradient_clock_enable || !core_rst_n;
    assign accumulator_enable = accumulator_clock_enable || !core_rst_n;
    assign solver_enable      = solver_clock_enable || !core_rst_n;
    assign drain_enable       = drain_clock_enable || !core_rst_n;

    ame_clock_gate u_vector_gate (
        .clk         (clk),
        .enable      (vector_enable),
        .test_enable (scan_en),
        .gated_clk   (vector_clk)
    );

    ame_clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (fetch_enable),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    ame_clock_gate u_gradient_gate (
        .clk         (clk),
        .enable      (gradient_enable),
        .test_enable (scan_en),
        .gated_clk   (gradient_clk)
    );

    ame_clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (accumulator_enable),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clk)
    );

    ame_clock_gate u_solver_gate (
        .clk         (clk),
        .enable      (solver_enable),
        .test_enable (scan_en),
        .gated_clk   (solver_clk)
    );

    ame_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_enable),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    // Take CUs on the west edge
    ame_west_port u_west_port (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .port_rst_n        (core_port_rst_n),
        .desc_data         (desc_data),
        .desc_valid        (desc_valid),
        .desc_ready        (desc_ready),
        .ref_data          (ref_data),
        .ref_valid         (ref_valid),
        .ref_ready         (ref_ready),
        .orig_data         (orig_data),
        .orig_valid        (orig_valid),
        .orig_ready        (orig_ready),
        .bist_close        (bist_close),
        .engine_free       (engine_free),
        .ref_write_valid   (ref_write_valid),
        .ref_write_bank    (ref_write_bank),
        .ref_write_macro   (ref_write_macro),
        .ref_write_addr    (ref_write_addr),
        .ref_write_data    (ref_write_data),
        .orig_write_valid  (orig_write_valid),
        .orig_write_bank   (orig_write_bank),
        .orig_write_macro  (orig_write_macro),
        .orig_write_addr   (orig_write_addr),
        .orig_write_data   (orig_write_data),
        .cu_start          (cu_start),
        .start_bank        (start_bank),
        .start_width_code  (start_width_code),
        .start_height_code (start_height_code),
        .start_model6      (start_model6),
        .start_vectors     (start_vectors),
        .loading           (loading)
    );

    // Run the passes of each CU
    ame_sequencer u_sequencer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .cu_start          (cu_start),
        .start_bank        (start_bank),
        .start_width_code  (start_width_code),
        .start_height_code (start_height_code),
        .start_model6      (start_model6),
        .start_vectors     (start_vectors),
        .engine_free       (engine_free),
        .engine_busy       (engine_busy),
        .cu_width_code     (cu_width_code),
        .cu_height_code    (cu_height_code),
        .cu_model6         (cu_model6),
        .cu_base_slot      (cu_base_slot),
        .cu_bank           (cu_bank),
        .cu_first_pass     (cu_first_pass),
        .cu_solve          (cu_solve),
        .cu_v0x            (cu_v0x),
        .cu_v0y            (cu_v0y),
        .cu_v1x            (cu_v1x),
        .cu_v1y            (cu_v1y),
        .cu_v2x            (cu_v2x),
        .cu_v2y            (cu_v2y),
        .pass_start        (pass_start),
        .region_start      (region_start),
        .region_end        (region_end),
        .cu_finish         (cu_finish),
        .pass_done         (pass_done),
        .solve_saturation  (solve_saturation),
        .pass_cost         (pass_cost),
        .update_zero       (update_zero),
        .update_dv0x       (update_dv0x),
        .update_dv0y       (update_dv0y),
        .update_dv1x       (update_dv1x),
        .update_dv1y       (update_dv1y),
        .update_dv2x       (update_dv2x),
        .update_dv2y       (update_dv2y),
        .result_full       (result_full),
        .result_write      (result_write),
        .result_word       (result_word)
    );

    // Hold the window, originals and predictions
    ame_reference_store u_reference_store (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .write_valid    (ref_write_valid),
        .write_bank     (ref_write_bank),
        .write_macro    (ref_write_macro),
        .write_addr     (ref_write_addr),
        .write_data     (ref_write_data),
        .read_bank      (cu_bank),
        .ref_read_valid (ref_read_valid),
        .ref_read_addr  (ref_read_addr),
        .ref_read_data  (ref_read_data),
        .bist_select    (bist_select),
        .bist_command   (bist_command),
        .bist_fail      (bist_fail[7:0])
    );

    ame_original_store u_original_store (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .write_valid     (orig_write_valid),
        .write_bank      (orig_write_bank),
        .write_macro     (orig_write_macro),
        .write_addr      (orig_write_addr),
        .write_data      (orig_write_data),
        .read_bank       (cu_bank),
        .orig_read_valid (orig_read_valid),
        .orig_read_addr  (orig_read_addr),
        .orig_read_data  (orig_read_data),
        .bist_select     (bist_select),
        .bist_command    (bist_command),
        .bist_fail       (bist_fail[15:8])
    );

    ame_prediction_store u_prediction_store (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .next_slot        (next_slot),
        .issue_enable     (issue_enable),
        .pred_write_valid (pred_write_valid),
        .pred_write_row   (pred_write_row),
        .pred_write_slot  (pred_write_slot),
        .pred_write_data  (pred_write_data),
        .pred_read_valid  (pred_read_valid),
        .pred_read_slot   (pred_read_slot),
        .pred_read_grant  (pred_read_grant),
        .pred_read_data   (pred_read_data),
        .pass_start       (pass_start),
        .region_start     (region_start),
        .region_end       (region_end),
        .cu_finish        (cu_finish),
        .drain_request    (drain_request),
        .drain_available  (drain_available),
        .drain_grant      (drain_grant),
        .drain_data_valid (drain_data_valid),
        .drain_data       (drain_data),
        .bist_select      (bist_select),
        .bist_command     (bist_command),
        .bist_fail        (bist_fail[19:16])
    );

    // Derive the subblock vectors
    ame_vector_stage u_vector_stage (
        .clk             (vector_clk),
        .rst_n           (core_rst_n),
        .pass_start      (pass_start),
        .cu_width_code   (cu_width_code),
        .cu_height_code  (cu_height_code),
        .cu_model6       (cu_model6),
        .cu_base_slot    (cu_base_slot),
        .cu_first_pass   (cu_first_pass),
        .cu_v0x          (cu_v0x),
        .cu_v0y          (cu_v0y),
        .cu_v1x          (cu_v1x),
        .cu_v1y          (cu_v1y),
        .cu_v2x          (cu_v2x),
        .cu_v2y          (cu_v2y),
        .next_slot       (next_slot),
        .issue_enable    (issue_enable),
        .subblock_issue  (subblock_issue),
        .subblock_column (subblock_column),
        .subblock_row    (subblock_row),
        .subblock_fx     (subblock_fx),
        .subblock_fy     (subblock_fy),
        .subblock_last   (subblock_last),
        .clock_enable    (vector_clock_enable)
    );

    // Fetch the window rows of each subblock
    ame_reference_fetch u_reference_fetch (
        .clk             (fetch_clk),
        .rst_n           (core_rst_n),
        .cu_width_code   (cu_width_code),
        .cu_height_code  (cu_height_code),
        .subblock_issue  (subblock_issue),
        .subblock_column (subblock_column),
        .subblock_row    (subblock_row),
        .subblock_fx     (subblock_fx),
        .subblock_fy     (subblock_fy),
        .subblock_slot   (next_slot),
        .subblock_last   (subblock_last),
        .ref_read_valid  (ref_read_valid),
        .ref_read_addr   (ref_read_addr),
        .ref_read_data   (ref_read_data),
        .taps_valid      (taps_valid),
        .taps_pair       (taps_pair),
        .taps_even       (taps_even),
        .taps_odd        (taps_odd),
        .taps_fx         (taps_fx),
        .taps_fy         (taps_fy),
        .taps_parity     (taps_parity),
        .taps_slot       (taps_slot),
        .taps_last       (taps_last),
        .clock_enable    (fetch_clock_enable)
    );

    // Interpolate and write the predictions
    ame_interpolator u_interpolator (
        .clk              (fetch_clk),
        .rst_n            (core_rst_n),
        .pass_start       (pass_start),
        .taps_valid       (taps_valid),
        .taps_pair        (taps_pair),
        .taps_even        (taps_even),
        .taps_odd         (taps_odd),
        .taps_fx          (taps_fx),
        .taps_fy          (taps_fy),
        .taps_parity      (taps_parity),
        .taps_slot        (taps_slot),
        .taps_last        (taps_last),
        .pred_write_valid (pred_write_valid),
        .pred_write_row   (pred_write_row),
        .pred_write_slot  (pred_write_slot),
        .pred_write_data  (pred_write_data),
        .sb_written       (sb_written),
        .front_idle       (front_idle),
        .clock_enable     (interpolator_clock_enable)
    );

    // Form gradients, errors and regressors
    ame_gradient #(
        .LANES(LANES)
    ) u_gradient (
        .clk              (gradient_clk),
        .rst_n            (core_rst_n),
        .clock_enable     (gradient_clock_enable),
        .cu_width_code    (cu_width_code),
        .cu_height_code   (cu_height_code),
        .cu_model6        (cu_model6),
        .cu_base_slot     (cu_base_slot),
        .pass_start       (pass_start),
        .sb_written       (sb_written),
        .pred_read_valid  (pred_read_valid),
        .pred_read_slot   (pred_read_slot),
        .pred_read_grant  (pred_read_grant),
        .pred_read_data   (pred_read_data),
        .orig_read_valid  (orig_read_valid),
        .orig_read_addr   (orig_read_addr),
        .orig_read_data   (orig_read_data),
        .sample_valid     (sample_valid),
        .sample_last      (sample_last),
        .sample_phi       (sample_phi),
        .sample_error     (sample_error),
        .sample_magnitude (sample_magnitude)
    );

    // Sum the normal equations
    ame_accumulator #(
        .LANES(LANES)
    ) u_accumulator (
        .clk              (accumulator_clk),
        .rst_n            (core_rst_n),
        .clock_enable     (accumulator_clock_enable),
        .pass_start       (pass_start),
        .sample_valid     (sample_valid),
        .sample_last      (sample_last),
        .sample_phi       (sample_phi),
        .sample_error     (sample_error),
        .sample_magnitude (sample_magnitude),
        .sums_valid       (sums_valid),
        .sums             (sums),
        .pass_cost        (pass_cost)
    );

    // Solve for the update
    ame_solver u_solver (
        .clk            (solver_clk),
        .rst_n          (core_rst_n),
        .clock_enable   (solver_clock_enable),
        .cu_width_code  (cu_width_code),
        .cu_height_code (cu_height_code),
        .cu_model6      (cu_model6),
        .cu_solve       (cu_solve),
        .sums_valid     (sums_valid),
        .sums           (sums),
        .pass_done      (pass_done),
        .saturation     (solve_saturation),
        .update_zero    (update_zero),
        .update_dv0x    (update_dv0x),
        .update_dv0y    (update_dv0y),
        .update_dv1x    (update_dv1x),
        .update_dv1y    (update_dv1y),
        .update_dv2x    (update_dv2x),
        .update_dv2y    (update_dv2y)
    );

    // Send results and predictions on the east edge
    ame_east_port u_east_port (
        .clk              (clk),
        .drain_clk        (drain_clk),
        .rst_n            (core_rst_n),
        .port_rst_n       (core_port_rst_n),
        .result_write     (result_write),
        .result_word      (result_word),
        .result_full      (result_full),
        .result_sent      (result_sent),
        .result_data      (result_data),
        .result_valid     (result_valid),
        .result_ready     (result_ready),
        .drain_available  (drain_available),
        .drain_request    (drain_request),
        .drain_grant      (drain_grant),
        .drain_data_valid (drain_data_valid),
        .drain_data       (drain_data),
        .drain_empty      (drain_empty),
        .clock_enable     (drain_clock_enable),
        .pred_data        (pred_data),
        .pred_valid       (pred_valid),
        .pred_ready       (pred_ready)
    );

    // Report an empty block to the BIST controller
    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            block_idle <= 1'b0;
        end else begin
            block_idle <= !loading && !engine_busy && !cu_start && front_idle && !drain_available
                       && drain_empty && !result_full;
        end
    end

    ame_mbist u_mbist (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .bist_request (bist_request),
        .block_idle   (block_idle),
        .bist_close   (bist_close),
        .bist_running (bist_running),
        .bist_select  (bist_select),
        .bist_command (bist_command),
        .bist_done    (bist_done),
        .bist_cycles  (bist_cycles)
    );

    // Pass ring frames and serve the registers
    ame_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_logic_rst_n),
        .ring_port_rst_n (ring_port_rst_n),
        .core_reset_n    (core_rst_n),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .response_toggle (response_toggle),
        .response_status (response_status),
        .response_data   (response_data)
    );

    ame_register_block u_register_block (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .ring_reset_n    (ring_logic_rst_n),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data_lsb(request_data[0]),
        .response_toggle (response_toggle),
        .response_status (response_status),
        .response_data   (response_data),
        .bist_request    (bist_request),
        .bist_close      (bist_close),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_cycles     (bist_cycles),
        .cu_done         (result_sent)
    );

    // Tie the scan outputs until the chains are stitched
    assign scan_out = 16'd0;

    // Leave the scan inputs and the upper write data of the ring to the scan and ring flows
    assign unused_inputs = ^{scan_in, request_data[31:1]};

endmodule
