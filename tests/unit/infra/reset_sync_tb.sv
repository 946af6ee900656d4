// Reset synchronizer, bit synchronizer and clock gate test

module reset_sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic pin_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic port_rst_n;
  logic logic_rst_n;
  logic data_in = 1'b0;
  logic sync2_out;
  logic sync3_out;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   failures = 0;

  always #0.502 clk = ~clk;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  ame_reset_sync u_reset_sync (
    .clk        (clk),
    .pin_rst_n  (pin_rst_n),
    .test_mode  (test_mode),
    .port_rst_n (port_rst_n),
    .logic_rst_n(logic_rst_n)
  );

  ame_sync u_sync2 (
    .clk     (clk),
    .data_in (data_in),
    .data_out(sync2_out)
  );

  ame_sync #(.STAGES(3)) u_sync3 (
    .clk     (clk),
    .data_in (data_in),
    .data_out(sync3_out)
  );

  ame_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(gate_test),
    .gated_clk  (gated_clk)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_levels(input logic port, input logic core, input string what);
    if (port_rst_n !== port || logic_rst_n !== core) begin
      fail($sformatf("%s: port %b logic %b, expected %b %b", what, port_rst_n, logic_rst_n, port, core));
    end
  endtask

  initial begin
    int edges;
    $display("reset synchronizer test");
    repeat (4) step();
    expect_levels(1'b0, 1'b0, "held reset");

    $display("test: release reaches the port stage at edge 2 and the logic stage at edge 3");
    pin_rst_n = 1'b1;
    step();
    expect_levels(1'b0, 1'b0, "release edge 1");
    step();
    expect_levels(1'b1, 1'b0, "release edge 2");
    step();
    expect_levels(1'b1, 1'b1, "release edge 3");

    $display("test: assertion is synchronous with the same latency");
    #0.2;
    pin_rst_n = 1'b0;
    expect_levels(1'b1, 1'b1, "assertion before an edge");
    step();
    expect_levels(1'b1, 1'b1, "assertion edge 1");
    step();
    expect_levels(1'b0, 1'b1, "assertion edge 2");
    step();
    expect_levels(1'b0, 1'b0, "assertion edge 3");

    $display("test: a one-cycle pulse passes whole");
    pin_rst_n = 1'b1;
    repeat (4) step();
    pin_rst_n = 1'b0;
    step();
    pin_rst_n = 1'b1;
    step();
    expect_levels(1'b0, 1'b1, "pulse edge 2");
    step();
    expect_levels(1'b1, 1'b0, "pulse edge 3");
    step();
    expect_levels(1'b1, 1'b1, "pulse edge 4");

    $display("test: test mode follows the pin");
    test_mode = 1'b1;
    #0.1;
    pin_rst_n = 1'b0;
    #0.05;
    expect_levels(1'b0, 1'b0, "test mode low");
    pin_rst_n = 1'b1;
    #0.05;
    expect_levels(1'b1, 1'b1, "test mode high");
    test_mode = 1'b0;
    step();

    $display("test: bit synchronizers take two and three edges");
    data_in = 1'b1;
    step();
    if (sync2_out !== 1'b0 || sync3_out !== 1'b0) fail("synchronizers changed after one edge");
    step();
    if (sync2_out !== 1'b1 || sync3_out !== 1'b0) fail("two-stage synchronizer late or three-stage early");
    step();
    if (sync3_out !== 1'b1) fail("three-stage synchronizer late");
    data_in = 1'b0;
    repeat (3) step();
    if (sync2_out !== 1'b0 || sync3_out !== 1'b0) fail("synchronizers did not follow a fall");

    $display("test: clock gate passes whole pulses only when enabled");
    edges = gated_edges;
    repeat (5) step();
    if (gated_edges != edges) fail("closed gate passed an edge");
    gate_enable = 1'b1;
    repeat (5) step();
    if (gated_edges != edges + 5) fail($sformatf("open gate passed %0d of 5 edges", gated_edges - edges));
    @(posedge clk);
    #0.2;
    gate_enable = 1'b0;
    #0.1;
    if (gated_clk !== 1'b1) fail("enable falling in the high phase cut the pulse");
    edges = gated_edges;
    repeat (5) step();
    if (gated_edges != edges) fail("gate did not close");
    gate_test = 1'b1;
    repeat (5) step();
    if (gated_edges != edges + 5) fail("test enable did not open the gate");
    gate_test = 1'b0;

    if (failures == 0) begin
      $display("reset synchronizer test PASS");
    end else begin
      $display("reset synchronizer test FAIL: %0d failures", failures);
      $fatal(1, "reset synchronizer test failed");
    end
    $finish;
  end

endmodule
