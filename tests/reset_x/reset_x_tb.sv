// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 1.0047 / 2.0;
  localparam real RING_HALF_NS = 2.0;
  localparam real RESET_NS = 40.0;
  localparam real ACTED_NS = 20.0;
  localparam int CYCLES = 400;
  localparam int CONTROLS = 6;
  localparam string NAMES [CONTROLS] = '{"desc_ready", "ref_ready", "orig_ready", "result_valid",
                                         "pred_valid", "ring_out_frame"};

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] desc_data = '0;
  logic         desc_valid = 1'b0;
  logic [127:0] ref_data = '0;
  logic         ref_valid = 1'b0;
  logic [63:0]  orig_data = '0;
  logic         orig_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         result_ready = 1'b0;
  logic         pred_ready = 1'b0;

  wire          desc_ready;
  wire          ref_ready;
  wire          orig_ready;
  wire [127:0]  result_data;
  wire          result_valid;
  wire [127:0]  pred_data;
  wire          pred_valid;
  wire [7:0]    ring_out_data;
  wire          ring_out_frame;
  wire [15:0]   scan_out;

  wire [CONTROLS-1:0] control = {ring_out_frame, pred_valid, result_valid, orig_ready, ref_ready, desc_ready};

  logic checking = 1'b0;
  int   unknown_events [CONTROLS];
  realtime first_unknown [CONTROLS];

  azurite_ame dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .desc_data     (desc_data),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .ref_data      (ref_data),
    .ref_valid     (ref_valid),
    .ref_ready     (ref_ready),
    .orig_data     (orig_data),
    .orig_valid    (orig_valid),
    .orig_ready    (orig_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .result_data   (result_data),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .pred_data     (pred_data),
    .pred_valid    (pred_valid),
    .pred_ready    (pred_ready),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_out      (scan_out)
  );

  // Run both clocks from time 0
  always #(CORE_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // Record every unknown control level while checking
  always @(control or checking) begin
    if (checking) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          if (unknown_events[i] == 0) begin
            first_unknown[i] = $realtime;
            $display("reset_x: %s is %b at %0.3f ns", NAMES[i], control[i], $realtime);
          end
          unknown_events[i]++;
        end
      end
    end
  end

  // Hold both resets, release them and watch the outputs
  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_events[i] = 0;
    end
    $display("reset_x: both resets low from 0 ns, checked from %0.1f ns", ACTED_NS);
    #(ACTED_NS);
    checking = 1'b1;
    #(RESET_NS - ACTED_NS);
    $display("reset_x: at release %b (ring_out_frame pred_valid result_valid orig_ready ref_ready desc_ready)", control);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("reset_x: resets released by %0.3f ns", $realtime);
    repeat (CYCLES) @(negedge clk);
    $display("reset_x: after %0d core cycles %b", CYCLES, control);
    report();
    $finish;
  end

  // Report each control output
  task automatic report();
    int failures = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_events[i] != 0) begin
        $display("reset_x: FAIL %s unknown %0d times, first at %0.3f ns", NAMES[i], unknown_events[i], first_unknown[i]);
        failures++;
      end else begin
        $display("reset_x: ok   %s never unknown", NAMES[i]);
      end
    end
    if (failures != 0) begin
      $error("reset_x: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end else begin
      $display("reset_x: PASS, %0d control outputs known for %0d core cycles after release", CONTROLS, CYCLES);
    end
  endtask

endmodule
