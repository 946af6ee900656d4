// MBIST test on all 20 wrappers

module mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bist_request = 1'b0;
  logic        block_idle = 1'b0;
  logic        bist_close;
  logic        bist_running;
  logic        bist_select;
  logic [12:0] bist_command;
  logic        bist_done;
  logic [13:0] bist_cycles;
  logic [19:0] bist_fail;

  int          failures = 0;
  int          expect_fail = -1;
  int          request_cycle;
  int          cycle = 0;
  int          done_count = 0;

  always #0.502 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
    if (bist_done) begin
      done_count++;
    end
  end

  ame_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_request(bist_request),
    .block_idle  (block_idle),
    .bist_close  (bist_close),
    .bist_running(bist_running),
    .bist_select (bist_select),
    .bist_command(bist_command),
    .bist_done   (bist_done),
    .bist_cycles (bist_cycles)
  );

  // Wrappers 0 to 7 are 256x128, 8 to 19 are 256x64
  for (genvar m = 0; m < 20; m++) begin : g_macro
    localparam int WIDTH = (m < 8) ? 128 : 64;
    logic [WIDTH-1:0] rdata;
    ame_sram_wrapper #(.WIDTH(WIDTH)) u_wrapper (
      .clk            (clk),
      .rst_n          (rst_n),
      .request_valid  (1'b0),
      .request_write  (1'b0),
      .request_address(8'd0),
      .request_data   ('0),
      .rdata          (rdata),
      .bist_select    (bist_select),
      .bist_command   (bist_command),
      .bist_fail      (bist_fail[m])
    );
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // Run one test and check the fail bits
  task automatic run_test(input string what);
    int started;
    bist_request = 1'b1;
    step();
    bist_request = 1'b0;
    request_cycle = cycle;
    repeat (20) step();
    if (bist_close !== 1'b1 || bist_running !== 1'b0 || bist_select !== 1'b0) begin
      fail($sformatf("%s: the test did not wait for the block to empty", what));
    end
    block_idle = 1'b1;
    started = cycle;
    while (bist_done !== 1'b1 && cycle - started < 20000) begin
      if (bist_running && bist_request === 1'b0 && cycle - started == 100) begin
        bist_request = 1'b1;
        step();
        bist_request = 1'b0;
      end else begin
        step();
      end
    end
    block_idle = 1'b0;
    if (bist_done !== 1'b1) begin
      fail($sformatf("%s: no done pulse", what));
    end
    $display("  %s: BIST_CYCLES %0d, %0d cycles from the idle block to done, fail bits %05h", what, bist_cycles,
             cycle - started, bist_fail);
    $display("FIGURE mbist_cycles %0d", bist_cycles);
    if (bist_cycles > 12000) begin
      fail($sformatf("%s: %0d cycles exceed 12000", what, bist_cycles));
    end
    if (expect_fail < 0 && bist_fail !== 20'd0) begin
      fail($sformatf("%s: fail bits %05h on fault-free macros", what, bist_fail));
    end
    if (expect_fail >= 0 && bist_fail !== 20'd1 << expect_fail) begin
      fail($sformatf("%s: fail bits %05h, expected only bit %0d", what, bist_fail, expect_fail));
    end
    step();
    if (bist_close !== 1'b0 || bist_select !== 1'b0) begin
      fail($sformatf("%s: close or select still high after done", what));
    end
  endtask

  initial begin
    void'($value$plusargs("expect_fail=%d", expect_fail));
    $display("mbist test: 20 wrappers, expected failing macro %0d", expect_fail);
    repeat (4) step();
    rst_n = 1'b1;
    repeat (2) step();
    if ($isunknown({bist_close, bist_running, bist_select, bist_command, bist_done, bist_cycles, bist_fail})) begin
      fail("an output is unknown after reset");
    end

    $display("test: full March C- run");
    run_test("first run");
    if (done_count != 1) begin
      fail($sformatf("%0d done pulses, a request during the test started another", done_count));
    end

    $display("test: a second run clears and sets the fail bits again");
    run_test("second run");

    $display("test: reset aborts a running test");
    bist_request = 1'b1;
    step();
    bist_request = 1'b0;
    block_idle = 1'b1;
    repeat (3000) step();
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    block_idle = 1'b0;
    step();
    if (bist_close !== 1'b0 || bist_select !== 1'b0 || bist_cycles !== 14'd0 || bist_fail !== 20'd0) begin
      fail("reset left the test running or its status set");
    end

    if (failures == 0) begin
      $display("mbist test PASS");
    end else begin
      $display("mbist test FAIL: %0d failures", failures);
      $fatal(1, "mbist test failed");
    end
    $finish;
  end

endmodule
