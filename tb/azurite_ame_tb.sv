// Azurite-AME top-level testbench

`timescale 1ns/1ps

module azurite_ame_tb;

  localparam int MAX_CU = 64;
  localparam int MAX_REF = 32768;
  localparam int MAX_ORIG = 8192;
  localparam int MAX_PRED = 8192;
  localparam int MAX_ORDER = 64;
  localparam int LOG_CYCLES = 262144;

  // Clocks and resets
  real clk_period_ns = 1.0047;
  real ring_period_ns = 4.0;
  real clk_high_ns;
  real clk_low_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // West inputs
  logic [127:0] desc_data = '0;
  logic desc_valid = 1'b0;
  logic [127:0] ref_data = '0;
  logic ref_valid = 1'b0;
  logic [63:0] orig_data = '0;
  logic orig_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_frame = 1'b0;
  logic [15:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  // East inputs
  logic result_ready = 1'b0;
  logic pred_ready = 1'b0;

  // Outputs
  wire desc_ready;
  wire ref_ready;
  wire orig_ready;
  wire [127:0] result_data;
  wire result_valid;
  wire [127:0] pred_data;
  wire pred_valid;
  wire [7:0] ring_out_data;
  wire ring_out_frame;
  wire [15:0] scan_out;

  azurite_ame dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .desc_data(desc_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .orig_data(orig_data),
    .orig_valid(orig_valid),
    .orig_ready(orig_ready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .result_data(result_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .pred_data(pred_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_out(scan_out)
  );

  // Generate the clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
    end
    clk_high_ns = clk_period_ns / 2.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    #0.25;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // Keep ring_clk on an unrelated phase
  // A test may set ring_align_ns to stretch one low phase, so that the next rising edge of ring_clk comes that
  // long after a rising edge of clk.
  real ring_align_ns = -1.0;

  initial begin
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
      if (ring_align_ns >= 0.0) begin
        @(posedge clk);
        #(ring_align_ns);
        ring_align_ns = -1.0;
      end
    end
  end

  // Count edges
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Record reset samples
  logic [3:0] rst_history = 4'b1111;
  logic [2:0] ring_rst_history = 3'b111;
  always @(posedge clk) rst_history <= {rst_history[2:0], rst_n};
  always @(posedge ring_clk) ring_rst_history <= {ring_rst_history[1:0], ring_rst_n};

  // Errors and the end of a run
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40) $display("[%0t] error: %s", $realtime, message);
    if (error_count == 41) $display("[%0t] error: further errors are counted only", $realtime);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("test %s done at %0t, %0d clk cycles", test_name, $realtime, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s done at %0t with %0d errors", test_name, $realtime, error_count);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $finish;
  endtask

  // Stop a hung run
  int unsigned watchdog_cycles = 200000;
  initial begin
    forever begin
      #1000;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog expired after %0d cycles", cycle));
        finish_run();
      end
    end
  end

  // Draw pseudo-random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit roll(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  `include "azurite_ame_tb_cases.svh"
  `include "azurite_ame_tb_ports.svh"
  `include "azurite_ame_tb_ring.svh"
  `include "azurite_ame_tb_tests.svh"

  // Choose and run the test
  initial begin
    int seed;
    string case_name;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("case_folder=%s", case_folder)) begin
    end
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9e37_79b9 ^ seed;
    $timeformat(-9, 1, " ns", 12);
    $display("test %s starts, clk period %0.4f ns", test_name, clk_period_ns);
    case (test_name)
      "workload", "sizes", "edges", "degenerate", "zero_first", "sequence", "smoke", "rounding": case_name = test_name;
      "backpressure": case_name = "sizes";
      "cases": case_name = next_case_name();
      default: case_name = "smoke";
    endcase
    load_case(case_name);
    power_up();
    case (test_name)
      "workload": test_workload();
      "mbist": test_mbist();
      "sizes", "edges", "degenerate", "zero_first", "smoke", "rounding": test_case_plain();
      "cases": test_case_list(case_name);
      "sequence": test_sequence();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "crossing": test_crossing();
      "ring": test_ring();
      "bist_busy": test_bist_busy();
      "bist_race": test_bist_race();
      "bist_status": test_bist_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
