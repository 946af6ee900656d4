// SRAM wrapper test, functional and BIST paths

module sram_wrapper_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         request_valid = 1'b0;
  logic         request_write = 1'b0;
  logic [7:0]   request_address = '0;
  logic [127:0] request_data = '0;
  logic         bist_select = 1'b0;
  logic [12:0]  bist_command = '0;
  logic [63:0]  narrow_rdata;
  logic [127:0] wide_rdata;
  logic         narrow_fail;
  logic         wide_fail;

  logic [127:0] reference [256];
  logic [127:0] expected [$];
  int           expected_cycle [$];
  int           cycle = 0;
  int           failures = 0;
  int           reads_checked = 0;

  always #0.502 clk = ~clk;

  ame_sram_wrapper #(.WIDTH(64)) u_narrow (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data[63:0]),
    .rdata          (narrow_rdata),
    .bist_select    (bist_select),
    .bist_command   (bist_command),
    .bist_fail      (narrow_fail)
  );

  ame_sram_wrapper #(.WIDTH(128)) u_wide (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .rdata          (wide_rdata),
    .bist_select    (bist_select),
    .bist_command   (bist_command),
    .bist_fail      (wide_fail)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Check each read in the third cycle after its request
  always @(posedge clk) begin
    cycle++;
    if (expected_cycle.size() != 0 && expected_cycle[0] == cycle) begin
      void'(expected_cycle.pop_front());
      if (wide_rdata !== expected[0] || narrow_rdata !== expected[0][63:0]) begin
        fail($sformatf("read data %032h / %016h, expected %032h", wide_rdata, narrow_rdata, expected[0]));
      end
      void'(expected.pop_front());
      reads_checked++;
    end
  end

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic functional(input bit valid, input bit write, input logic [7:0] address, input logic [127:0] data);
    request_valid = valid;
    request_write = write;
    request_address = address;
    request_data = data;
    if (valid && write) begin
      reference[address] = data;
    end
    if (valid && !write) begin
      expected.push_back(reference[address]);
      expected_cycle.push_back(cycle + 4);
    end
    step();
    request_valid = 1'b0;
  endtask

  task automatic command(input bit access, input bit write, input bit polarity, input logic [1:0] background,
                         input logic [7:0] address);
    bist_command = {address, background, polarity, write, access};
    step();
    bist_command = '0;
  endtask

  function automatic logic [127:0] pattern(input bit polarity, input logic [1:0] background, input logic [7:0] address);
    logic [127:0] word;
    for (int i = 0; i < 128; i++) begin
      case (background)
        2'd0: word[i] = polarity;
        2'd1: word[i] = polarity ^ address[0] ^ i[0];
        2'd2: word[i] = polarity ^ address[0];
        default: word[i] = polarity ^ i[0];
      endcase
    end
    return word;
  endfunction

  task automatic drain();
    repeat (6) step();
  endtask

  initial begin
    logic [127:0] random_word;
    $display("wrapper test: 64 and 128 bit wrappers");
    repeat (4) step();
    rst_n = 1'b1;
    step();
    if (narrow_fail !== 1'b0 || wide_fail !== 1'b0) begin
      fail("fail bits are not clear after reset");
    end

    $display("test: functional writes and reads, read data three cycles later");
    for (int a = 0; a < 256; a++) begin
      random_word = {$urandom, $urandom, $urandom, $urandom};
      functional(1'b1, 1'b1, 8'(a), random_word);
    end
    for (int i = 0; i < 600; i++) begin
      random_word = {$urandom, $urandom, $urandom, $urandom};
      case ($urandom % 3)
        0: functional(1'b1, 1'b1, 8'($urandom), random_word);
        1: functional(1'b1, 1'b0, 8'($urandom), random_word);
        default: functional(1'b0, 1'b0, 8'($urandom), random_word);
      endcase
    end
    drain();
    $display("  %0d reads checked", reads_checked);

    $display("test: BIST writes every background, functional reads check the words");
    bist_select = 1'b1;
    drain();
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        command(1'b1, 1'b1, p[0], 2'(b), 8'(4 * b + 2 * p));
        command(1'b1, 1'b1, p[0], 2'(b), 8'(4 * b + 2 * p + 1));
        reference[4 * b + 2 * p] = pattern(p[0], 2'(b), 8'(4 * b + 2 * p));
        reference[4 * b + 2 * p + 1] = pattern(p[0], 2'(b), 8'(4 * b + 2 * p + 1));
      end
    end

    $display("test: functional requests are ignored while the BIST is selected");
    functional(1'b1, 1'b1, 8'd3, 128'd0);
    reference[3] = pattern(1'b1, 2'd0, 8'd3);
    bist_command = '0;

    $display("test: BIST reads compare without failing");
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        command(1'b1, 1'b0, p[0], 2'(b), 8'(4 * b + 2 * p));
        command(1'b1, 1'b0, p[0], 2'(b), 8'(4 * b + 2 * p + 1));
      end
    end
    drain();
    if (narrow_fail !== 1'b0 || wide_fail !== 1'b0) begin
      fail("a matching BIST read set a fail bit");
    end

    $display("test: a mismatching BIST read sets the sticky fail bit");
    command(1'b1, 1'b0, 1'b1, 2'd1, 8'd4);
    drain();
    if (narrow_fail !== 1'b1 || wide_fail !== 1'b1) begin
      fail("a mismatching BIST read left a fail bit clear");
    end
    command(1'b1, 1'b0, 1'b0, 2'd1, 8'd4);
    drain();
    if (narrow_fail !== 1'b1 || wide_fail !== 1'b1) begin
      fail("the fail bit is not sticky");
    end
    command(1'b0, 1'b1, 1'b0, 2'd0, 8'd0);
    step();
    if (narrow_fail !== 1'b0 || wide_fail !== 1'b0) begin
      fail("the clear command left a fail bit set");
    end

    $display("test: fail bit is cleared by reset");
    command(1'b1, 1'b0, 1'b1, 2'd0, 8'd0);
    drain();
    if (narrow_fail !== 1'b1 || wide_fail !== 1'b1) begin
      fail("a mismatching BIST read left a fail bit clear");
    end
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    if (narrow_fail !== 1'b0 || wide_fail !== 1'b0) begin
      fail("reset left a fail bit set");
    end

    $display("test: functional reads see the BIST words");
    bist_select = 1'b0;
    drain();
    for (int a = 0; a < 16; a++) begin
      functional(1'b1, 1'b0, 8'(a), 128'd0);
    end
    drain();
    $display("  %0d reads checked", reads_checked);
    if (expected.size() != 0) begin
      fail("reads left unchecked");
    end

    if (failures == 0) begin
      $display("wrapper test PASS");
    end else begin
      $display("wrapper test FAIL: %0d failures", failures);
      $fatal(1, "wrapper test failed");
    end
    $finish;
  end

endmodule
