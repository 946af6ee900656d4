// MBIST run through the register ring

`timescale 1ns/1ps

module mbist_results_tb;

  localparam real CLK_PERIOD_NS = 1.0047;
  localparam real RING_PERIOD_NS = 4.0;
  localparam int BIST_LIMIT_CYCLES = 20000;
  localparam int ANSWER_LIMIT_RING_CYCLES = 400;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h03;
  localparam logic [7:0] ADDRESS_BIST_CYCLES = 8'h04;
  localparam logic [2:0] COMMAND_READ = 3'd0;
  localparam logic [2:0] COMMAND_WRITE = 3'd1;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_in_frame = 1'b0;
  wire          desc_ready;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;

  azurite_ame dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .desc_data     (128'd0),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .ref_data      (128'd0),
    .ref_valid     (1'b0),
    .ref_ready     (),
    .orig_data     (64'd0),
    .orig_valid    (1'b0),
    .orig_ready    (),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .scan_in       (16'd0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .result_data   (),
    .result_valid  (),
    .result_ready  (1'b1),
    .pred_data     (),
    .pred_valid    (),
    .pred_ready    (1'b1),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_out      ()
  );

  // Run the core clock and the ring clock on an unrelated phase
  initial begin
    #0.25;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Note when desc_ready closes and opens again
  bit watch_ready = 1'b0;
  int ready_fall = -1;
  int ready_rise = -1;
  always @(posedge clk) begin
    if (watch_ready) begin
      if (ready_fall < 0 && desc_ready === 1'b0) ready_fall = int'(cycle);
      if (ready_fall >= 0 && ready_rise < 0 && desc_ready === 1'b1) ready_rise = int'(cycle);
    end
  end

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("mbist: FAIL %s", message);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("mbist: bench done at %0t", $realtime);
    end else begin
      $error("mbist: %0d bench errors", error_count);
    end
    $finish;
  endtask

  // Stop a hung run
  initial begin
    #(60000.0);
    fail("watchdog expired after 60 us");
    finish_run();
  end

  // Collect answer frames from ring_out
  logic [47:0] answer = '0;
  int answer_bytes = 6;
  int answers = 0;
  always @(negedge ring_clk) begin
    if (ring_out_frame === 1'b1) begin
      answer = {ring_out_data, 40'h0};
      answer_bytes = 1;
    end else if (answer_bytes < 6) begin
      answer[47 - 8 * answer_bytes -: 8] = ring_out_data;
      answer_bytes++;
      if (answer_bytes == 6) answers++;
    end
  end

  // Send one command to this unit and wait for its answer
  task automatic ring_command(input logic [2:0] command, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    logic [47:0] frame;
    int seen;
    int waited;
    frame = {1'b0, command, 4'd0, address, data};
    seen = answers;
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_frame = (i == 0);
      ring_in_data = frame[47 - 8 * i -: 8];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    waited = 0;
    while (answers == seen && waited < ANSWER_LIMIT_RING_CYCLES) begin
      @(negedge ring_clk);
      waited++;
    end
    read_data = answer[31:0];
    if (answers == seen) begin
      fail($sformatf("no answer to command %0d at address %h", command, address));
      finish_run();
    end
    if (answer[47:40] !== 8'h80 || answer[39:32] !== address) begin
      fail($sformatf("answer %h to command %0d at address %h", answer, command, address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    ring_command(COMMAND_READ, address, 32'h0, value);
  endtask

  // Bring the block up, run the BIST and print its registers
  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] bist_cycles;
    int unsigned requested;
    int unsigned next_report;

    $timeformat(-9, 1, " ns", 12);
    #40;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    $display("mbist: resets released at %0t", $realtime);

    // Read the unit's identity and idle status
    reg_read(ADDRESS_ID, value);
    $display("mbist: ID %h", value);
    if (value !== 32'h414D_4531) fail($sformatf("ID reads %h", value));
    reg_read(ADDRESS_BIST_STATUS, status);
    $display("mbist: BIST_STATUS %h before the request", status);
    if (status[3:0] !== 4'h0) fail($sformatf("BIST_STATUS %h before the request", status));
    if (desc_ready !== 1'b1) fail("desc_ready is not high before the request");

    // Request the test
    watch_ready = 1'b1;
    requested = cycle;
    ring_command(COMMAND_WRITE, ADDRESS_CONTROL, 32'h1, value);
    $display("mbist: BIST requested at cycle %0d", requested);

    // Poll until done
    next_report = requested + 1000;
    status = '0;
    while (status[0] !== 1'b1 && cycle - requested < BIST_LIMIT_CYCLES) begin
      reg_read(ADDRESS_BIST_STATUS, status);
      if (cycle >= next_report) begin
        $display("mbist: %0d cycles after the request, BIST_STATUS %h", cycle - requested, status);
        next_report += 1000;
      end
    end
    if (status[0] !== 1'b1) begin
      fail($sformatf("BIST not done %0d cycles after the request, BIST_STATUS %h", BIST_LIMIT_CYCLES, status));
      finish_run();
    end

    // Read the results and wait for the west ports to reopen
    reg_read(ADDRESS_BIST_FAIL, fail_bits);
    reg_read(ADDRESS_BIST_CYCLES, bist_cycles);
    while (ready_rise < 0 && cycle - requested < BIST_LIMIT_CYCLES) @(negedge clk);
    if (ready_fall < 0 || ready_rise < 0) fail("desc_ready did not close and reopen around the BIST");
    $display("mbist: result BIST_STATUS %h BIST_FAIL %05h BIST_CYCLES %0d closed %0d", status[3:0], fail_bits[19:0],
             bist_cycles, ready_rise - ready_fall);
    finish_run();
  end

endmodule
