// Ring and register block test on two chained units

module ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] IDENTIFIER = 32'h414D_4531;
  localparam int TIMEOUT_CYCLES = 200;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [1:0]  rst_n = 2'b00;
  logic [1:0]  ring_rst_n = 2'b00;
  logic        test_mode = 1'b0;
  logic [7:0]  in_data = '0;
  logic        in_frame = 1'b0;
  logic [7:0]  mid_data;
  logic        mid_frame;
  logic [7:0]  out_data;
  logic        out_frame;
  logic [1:0]  block_idle = 2'b00;
  logic [19:0] bist_fail [2];
  logic [1:0]  cu_done = 2'b00;
  logic [1:0]  bist_close;
  logic [1:0]  bist_select;
  logic [1:0]  core_logic_rst_n;

  int          failures = 0;
  int          ring_cycle = 0;
  logic [47:0] received [$];
  logic [47:0] rx_shift;
  int          rx_count = 0;
  int          broken_frames = 0;
  int          header_cycle [3];
  int          last_header [3];
  bit          spacing_check = 1'b1;
  int          cu_sent [2];
  int          expected_answer_drops [2];
  int          expected_reset_drops [2];
  int          dropped_seen = 0;
  bit          trace = 1'b0;
  int          ring_lost = 0;
  bit          lenient = 1'b0;
  int          ring_answered = 0;
  int          ring_cut = 0;

  // Clocks: core at 1004 ps, ring at 4 ns with an offset phase
  always #0.502 clk = ~clk;

  initial begin
    #0.31;
    forever #2.0 ring_clk = ~ring_clk;
  end

  infra_unit u_unit0 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n[0]),
    .ring_rst_n      (ring_rst_n[0]),
    .test_mode       (test_mode),
    .ring_in_data    (in_data),
    .ring_in_frame   (in_frame),
    .ring_out_data   (mid_data),
    .ring_out_frame  (mid_frame),
    .block_idle      (block_idle[0]),
    .bist_fail       (bist_fail[0]),
    .cu_done         (cu_done[0]),
    .bist_close      (bist_close[0]),
    .bist_select     (bist_select[0]),
    .core_logic_rst_n(core_logic_rst_n[0])
  );

  infra_unit u_unit1 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n[1]),
    .ring_rst_n      (ring_rst_n[1]),
    .test_mode       (test_mode),
    .ring_in_data    (mid_data),
    .ring_in_frame   (mid_frame),
    .ring_out_data   (out_data),
    .ring_out_frame  (out_frame),
    .block_idle      (block_idle[1]),
    .bist_fail       (bist_fail[1]),
    .cu_done         (cu_done[1]),
    .bist_close      (bist_close[1]),
    .bist_select     (bist_select[1]),
    .core_logic_rst_n(core_logic_rst_n[1])
  );

  // Collect frames at the end of the ring
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (out_frame) begin
      if (rx_count != 0) begin
        broken_frames++;
      end
      rx_shift = {40'd0, out_data};
      rx_count = 1;
    end else if (rx_count != 0) begin
      rx_shift = {rx_shift[39:0], out_data};
      rx_count++;
      if (rx_count == 6) begin
        received.push_back(rx_shift);
        rx_count = 0;
      end
    end
  end

  // Check frame spacing on every link
  always @(posedge ring_clk) begin
    if (trace && (in_frame || mid_frame || out_frame || rx_count != 0)) begin
      $display("%0t link %0d%02h %0d%02h %0d%02h", $time, in_frame, in_data, mid_frame, mid_data, out_frame, out_data);
    end
    if (in_frame) begin
      header_cycle[0] = ring_cycle;
    end
    if (mid_frame) begin
      if (spacing_check && ring_cycle - last_header[1] < 6) begin
        fail($sformatf("link 1 header %0d cycles after the previous one", ring_cycle - last_header[1]));
      end
      last_header[1] = ring_cycle;
      header_cycle[1] = ring_cycle;
    end
    if (out_frame) begin
      if (spacing_check && ring_cycle - last_header[2] < 6) begin
        fail($sformatf("link 2 header %0d cycles after the previous one", ring_cycle - last_header[2]));
      end
      last_header[2] = ring_cycle;
      header_cycle[2] = ring_cycle;
    end
  end

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #0.4;
  endtask

  // Send one frame, one byte a ring cycle
  task automatic send_frame(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data);
    in_frame = 1'b1;
    in_data = header;
    ring_step();
    in_frame = 1'b0;
    in_data = address;
    ring_step();
    for (int i = 3; i >= 0; i--) begin
      in_data = data[8 * i +: 8];
      ring_step();
    end
    in_data = '0;
  endtask

  // Wait for a frame at the end of the ring
  task automatic wait_frame(output logic [47:0] frame, output bit found, input int cycles);
    found = 1'b0;
    frame = '0;
    for (int i = 0; i < cycles && !found; i++) begin
      if (received.size() != 0) begin
        frame = received.pop_front();
        found = 1'b1;
      end else begin
        ring_step();
      end
    end
  endtask

  // Send a command and return the answer
  task automatic access(input int hop, input logic [2:0] command, input logic [7:0] address, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] answer_data, output bit answered);
    logic [47:0] frame;
    ring_step();
    send_frame({1'b0, command, hop[3:0]}, address, data);
    wait_frame(frame, answered, TIMEOUT_CYCLES);
    status = frame[45:44];
    answer_data = frame[31:0];
    if (answered && !lenient) begin
      if (frame[47] !== 1'b1 || frame[46] !== 1'b0 || frame[43:40] !== 4'd0) begin
        fail($sformatf("answer header %02h is malformed", frame[47:40]));
      end
      if (frame[39:32] !== address) begin
        fail($sformatf("answer address %02h, expected %02h", frame[39:32], address));
      end
      if (status == 2'd2 && hop == 0) begin
        dropped_seen++;
        expected_reset_drops[0]++;
      end
    end
  endtask

  // Send a command and check its answer exactly
  task automatic expect_access(input int hop, input logic [2:0] command, input logic [7:0] address,
                               input logic [31:0] data, input logic [1:0] status, input logic [31:0] answer_data,
                               input string what);
    logic [1:0]  seen_status;
    logic [31:0] seen_data;
    bit          answered;
    access(hop, command, address, data, seen_status, seen_data, answered);
    if (!answered) begin
      fail($sformatf("%s: no answer", what));
    end else if (seen_status !== status || seen_data !== answer_data) begin
      fail($sformatf("%s: status %0d data %08h, expected status %0d data %08h", what, seen_status, seen_data,
                     status, answer_data));
    end
  endtask

  task automatic read_expect(input int hop, input logic [7:0] address, input logic [31:0] value, input string what);
    expect_access(hop, 3'd0, address, 32'd0, 2'd0, value, what);
  endtask

  task automatic check_ring_status(input int unit, input string what);
    logic [31:0] value;
    value = {16'd0, 8'(expected_reset_drops[unit]), 8'(expected_answer_drops[unit])};
    read_expect(unit, 8'h06, value, {what, ": RING_STATUS"});
  endtask

  task automatic pulse_cu_done(input int unit, input int count);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #0.1;
      cu_done[unit] = 1'b1;
      @(posedge clk);
      #0.1;
      cu_done[unit] = 1'b0;
    end
    cu_sent[unit] += count;
  endtask

  // Check that unit 0 answers correctly and that nothing stray arrives
  task automatic check_healthy(input string what);
    read_expect(0, 8'h00, IDENTIFIER, {what, ": ID"});
    read_expect(0, 8'h05, 32'(cu_sent[0]), {what, ": CU_COUNT"});
    expect_access(0, 3'd1, 8'h01, 32'h0000_0000, 2'd0, 32'h0000_0000, {what, ": CONTROL write"});
    read_expect(1, 8'h00, IDENTIFIER, {what, ": unit 1 ID"});
    check_ring_status(0, what);
    repeat (40) ring_step();
    if (received.size() != 0) begin
      fail($sformatf("%s: %0d stray frames", what, received.size()));
      received.delete();
    end
  endtask

  // Set the crossing parity of unit 0 with one or two reads
  task automatic set_parity(input bit odd);
    read_expect(0, 8'h00, IDENTIFIER, "parity read");
    if (!odd) begin
      read_expect(0, 8'h00, IDENTIFIER, "parity read");
    end
  endtask

  task automatic release_reset();
    rst_n = 2'b11;
    ring_rst_n = 2'b11;
    repeat (8) ring_step();
  endtask

  // Registers, errors and hop counts
  task automatic test_registers();
    logic [47:0] frame;
    bit          found;
    $display("test: registers and errors");
    read_expect(0, 8'h00, IDENTIFIER, "unit 0 ID");
    read_expect(1, 8'h00, IDENTIFIER, "unit 1 ID");
    read_expect(0, 8'h01, 32'd0, "CONTROL reads 0");
    expect_access(0, 3'd1, 8'h01, 32'hFFFF_FFFE, 2'd0, 32'hFFFF_FFFE, "CONTROL write without start");
    read_expect(0, 8'h02, 32'd0, "BIST_STATUS idle");
    bist_fail[0] = 20'h8_0001;
    read_expect(0, 8'h03, 32'h0008_0001, "BIST_FAIL");
    read_expect(0, 8'h02, 32'h0000_0008, "BIST_STATUS any failed");
    bist_fail[0] = 20'h0_0000;
    read_expect(0, 8'h04, 32'd0, "BIST_CYCLES before a test");
    pulse_cu_done(0, 3);
    pulse_cu_done(1, 5);
    read_expect(0, 8'h05, 32'd3, "unit 0 CU_COUNT");
    read_expect(1, 8'h05, 32'd5, "unit 1 CU_COUNT");
    expect_access(0, 3'd0, 8'h07, 32'd0, 2'd1, 32'd0, "read of an unknown address");
    expect_access(1, 3'd1, 8'h00, 32'h1234_5678, 2'd1, 32'h1234_5678, "write to ID");
    expect_access(0, 3'd1, 8'h05, 32'h0000_0001, 2'd1, 32'h0000_0001, "write to CU_COUNT");
    expect_access(0, 3'd1, 8'hFF, 32'h0000_0001, 2'd1, 32'h0000_0001, "write to an unknown address");
    expect_access(0, 3'd2, 8'h00, 32'hA5A5_5A5A, 2'd1, 32'hA5A5_5A5A, "unknown command");
    expect_access(1, 3'd7, 8'h06, 32'h0000_0000, 2'd1, 32'h0000_0000, "unknown command to RING_STATUS");
    expect_access(0, 3'd1, 8'h06, 32'h0000_0000, 2'd1, 32'h0000_0000, "write to RING_STATUS");
    check_ring_status(0, "after errors");
    check_ring_status(1, "after errors");

    $display("test: hop counts and forwarding latency");
    ring_step();
    send_frame(8'h02, 8'h42, 32'hDEAD_BEEF);
    wait_frame(frame, found, TIMEOUT_CYCLES);
    if (!found || frame !== {8'h00, 8'h42, 32'hDEAD_BEEF}) begin
      fail($sformatf("hop 2 command arrived as %012h", frame));
    end
    if (header_cycle[1] - header_cycle[0] != 2 || header_cycle[2] - header_cycle[0] != 4) begin
      fail($sformatf("forwarding took %0d and %0d cycles", header_cycle[1] - header_cycle[0],
                     header_cycle[2] - header_cycle[0]));
    end
    ring_step();
    send_frame(8'hF5, 8'h42, 32'h0102_0304);
    wait_frame(frame, found, TIMEOUT_CYCLES);
    if (!found || frame !== {8'hF5, 8'h42, 32'h0102_0304}) begin
      fail($sformatf("answer frame was changed to %012h", frame));
    end
    read_expect(1, 8'h00, IDENTIFIER, "answer from unit 1 through the end");
  endtask

  // Answers wait for forwarding, and frames during an answer are dropped
  task automatic test_answer_rules();
    logic [47:0] frame;
    bit          found;
    $display("test: answer waits for forwarded frames");
    ring_step();
    send_frame(8'h00, 8'h00, 32'd0);
    for (int i = 0; i < 5; i++) begin
      send_frame(8'h02, 8'(i), 32'(i));
    end
    for (int i = 0; i < 5; i++) begin
      wait_frame(frame, found, TIMEOUT_CYCLES);
      if (!found || frame !== {8'h00, 8'(i), 32'(i)}) begin
        fail($sformatf("forwarded frame %0d arrived as %012h", i, frame));
      end
    end
    wait_frame(frame, found, TIMEOUT_CYCLES);
    if (!found || frame !== {8'h80, 8'h00, IDENTIFIER}) begin
      fail($sformatf("delayed answer arrived as %012h", frame));
    end

    $display("test: frame during an answer is dropped");
    ring_step();
    send_frame(8'h00, 8'h00, 32'd0);
    while (!(mid_frame && mid_data[7])) begin
      ring_step();
    end
    send_frame(8'h02, 8'h33, 32'h3333_3333);
    expected_answer_drops[0]++;
    wait_frame(frame, found, TIMEOUT_CYCLES);
    if (!found || frame !== {8'h80, 8'h00, IDENTIFIER}) begin
      fail($sformatf("answer arrived as %012h", frame));
    end
    repeat (20) ring_step();
    if (received.size() != 0) begin
      fail("a frame sent during an answer was not dropped");
      received.delete();
    end

    $display("test: second command while one is held is dropped");
    ring_step();
    send_frame(8'h00, 8'h05, 32'd0);
    send_frame(8'h00, 8'h00, 32'd0);
    expected_answer_drops[0]++;
    wait_frame(frame, found, TIMEOUT_CYCLES);
    if (!found || frame !== {8'h80, 8'h05, 32'(cu_sent[0])}) begin
      fail($sformatf("first answer arrived as %012h", frame));
    end
    repeat (40) ring_step();
    if (received.size() != 0) begin
      fail("the second command was answered");
      received.delete();
    end
    check_ring_status(0, "after drops");
  endtask

  // BIST start and status through the ring
  task automatic test_bist();
    logic [1:0]  status;
    logic [31:0] value;
    bit          answered;
    $display("test: BIST request through the ring");
    block_idle[0] = 1'b0;
    expect_access(0, 3'd1, 8'h01, 32'd1, 2'd0, 32'd1, "BIST request");
    read_expect(0, 8'h02, 32'h0000_0004, "BIST_STATUS waiting");
    block_idle[0] = 1'b1;
    read_expect(0, 8'h02, 32'h0000_0002, "BIST_STATUS running");
    expect_access(0, 3'd1, 8'h01, 32'd1, 2'd0, 32'd1, "BIST request while running");
    value = 32'd0;
    for (int i = 0; i < 200 && value != 32'd1; i++) begin
      access(0, 3'd0, 8'h02, 32'd0, status, value, answered);
    end
    if (value != 32'd1) begin
      fail($sformatf("BIST_STATUS ended at %08h", value));
    end
    read_expect(0, 8'h04, 32'd10252, "BIST_CYCLES");
    read_expect(0, 8'h03, 32'd0, "BIST_FAIL after the test");
    repeat (100) @(posedge clk);
    if (bist_close[0] !== 1'b0) begin
      fail("a request during the test started a second one");
    end

    $display("test: core reset aborts a running BIST");
    expect_access(0, 3'd1, 8'h01, 32'd1, 2'd0, 32'd1, "second BIST request");
    read_expect(0, 8'h02, 32'h0000_0002, "BIST_STATUS running again");
    rst_n[0] = 1'b0;
    #20;
    rst_n[0] = 1'b1;
    cu_sent[0] = 0;
    repeat (4) ring_step();
    if (bist_close[0] !== 1'b0 || bist_select[0] !== 1'b0) begin
      fail("core reset left the BIST running");
    end
    read_expect(0, 8'h02, 32'd0, "BIST_STATUS after a core reset");
    read_expect(0, 8'h04, 32'd0, "BIST_CYCLES after a core reset");
    check_healthy("after BIST abort");
  endtask

  // Core reset of unit 0 alone while a command is in flight
  task automatic test_core_reset(input bit odd, input bit write, input real delay);
    logic [1:0]  status;
    logic [31:0] value;
    bit          answered;
    set_parity(odd);
    pulse_cu_done(0, 2);
    fork
      if (write) begin
        access(0, 3'd1, 8'h01, 32'd1, status, value, answered);
      end else begin
        access(0, 3'd0, 8'h00, 32'd0, status, value, answered);
      end
      begin
        repeat (6) @(posedge ring_clk);
        #(delay);
        rst_n[0] = 1'b0;
        #20;
        rst_n[0] = 1'b1;
      end
    join
    cu_sent[0] = 0;
    if (!answered) begin
      fail($sformatf("core reset at %0.2f ns, parity %0d: no answer", delay, odd));
    end else if (status == 2'd0 && value !== (write ? 32'd1 : IDENTIFIER)) begin
      fail($sformatf("core reset at %0.2f ns: status 0 with data %08h", delay, value));
    end else if (status != 2'd0 && status != 2'd2) begin
      fail($sformatf("core reset at %0.2f ns: status %0d", delay, status));
    end
    repeat (20) @(posedge clk);
    if (bist_close[0] !== 1'b0) begin
      fail($sformatf("core reset at %0.2f ns: a BIST request outlived the reset", delay));
      rst_n[0] = 1'b0;
      #20;
      rst_n[0] = 1'b1;
    end
    check_healthy($sformatf("core reset at %0.2f ns parity %0d", delay, odd));
  endtask

  // Command whose last byte arrives as the core leaves reset
  task automatic test_core_release(input real delay);
    logic [1:0]  status;
    logic [31:0] value;
    bit          answered;
    pulse_cu_done(0, 1);
    fork
      begin
        rst_n[0] = 1'b0;
        #20;
        rst_n[0] = 1'b1;
      end
      begin
        #(delay);
        access(0, 3'd0, 8'h05, 32'd0, status, value, answered);
      end
    join
    cu_sent[0] = 0;
    if (!answered) begin
      fail($sformatf("command at %0.2f ns around the core release: no answer", delay));
    end else if (status == 2'd0 && value !== 32'd0) begin
      fail($sformatf("command at %0.2f ns around the core release: CU_COUNT %0d", delay, value));
    end else if (status != 2'd0 && status != 2'd2) begin
      fail($sformatf("command at %0.2f ns around the core release: status %0d", delay, status));
    end
    check_healthy($sformatf("command at %0.2f ns around the core release", delay));
  endtask

  // Commands while the core is held in reset
  task automatic test_core_held();
    $display("test: commands while the core is in reset");
    rst_n[0] = 1'b0;
    repeat (4) ring_step();
    expect_access(0, 3'd0, 8'h00, 32'd0, 2'd2, 32'd0, "read during core reset");
    expect_access(0, 3'd1, 8'h01, 32'h0000_0001, 2'd2, 32'h0000_0001, "write during core reset");
    read_expect(1, 8'h00, IDENTIFIER, "unit 1 during unit 0 core reset");
    rst_n[0] = 1'b1;
    cu_sent[0] = 0;
    if (bist_close[0] !== 1'b0) begin
      fail("a write during core reset requested a BIST");
    end
    check_healthy("after a held core reset");
  endtask

  // Ring reset of unit 0 alone while a command is in flight
  task automatic test_ring_reset(input bit odd, input real delay);
    logic [1:0]  status;
    logic [31:0] value;
    bit          answered;
    set_parity(odd);
    pulse_cu_done(0, 1);
    spacing_check = 1'b0;
    lenient = 1'b1;
    fork
      access(0, 3'd0, 8'h05, 32'd0, status, value, answered);
      begin
        repeat (6) @(posedge ring_clk);
        #(delay);
        ring_rst_n[0] = 1'b0;
        #20;
        ring_rst_n[0] = 1'b1;
      end
    join
    repeat (30) ring_step();
    received.delete();
    spacing_check = 1'b1;
    lenient = 1'b0;
    last_header[1] = 0;
    last_header[2] = 0;
    expected_answer_drops[0] = 0;
    expected_reset_drops[0] = 0;
    if (!answered) begin
      ring_lost++;
    end else if (status == 2'd0 && value === 32'(cu_sent[0])) begin
      ring_answered++;
    end else begin
      ring_cut++;
    end
    check_healthy($sformatf("ring reset at %0.2f ns parity %0d", delay, odd));
  endtask

  // A reset of one domain must not repeat the last command
  task automatic test_no_repeat(input bit ring_domain, input bit odd);
    int waited;
    rst_n[0] = 1'b0;
    #20;
    rst_n[0] = 1'b1;
    cu_sent[0] = 0;
    repeat (8) ring_step();
    if (!odd) begin
      read_expect(0, 8'h00, IDENTIFIER, "parity read");
    end
    expect_access(0, 3'd1, 8'h01, 32'd1, 2'd0, 32'd1, "BIST request before the reset");
    block_idle[0] = 1'b1;
    waited = 0;
    while (bist_close[0] !== 1'b0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    block_idle[0] = 1'b0;
    if (ring_domain) begin
      ring_rst_n[0] = 1'b0;
      #20;
      ring_rst_n[0] = 1'b1;
      expected_answer_drops[0] = 0;
      expected_reset_drops[0] = 0;
    end else begin
      rst_n[0] = 1'b0;
      #20;
      rst_n[0] = 1'b1;
      cu_sent[0] = 0;
    end
    repeat (300) @(posedge clk);
    if (bist_close[0] !== 1'b0) begin
      fail($sformatf("%s reset after %s transfers repeated the BIST request", ring_domain ? "ring" : "core",
                     odd ? "odd" : "even"));
      rst_n[0] = 1'b0;
      #20;
      rst_n[0] = 1'b1;
    end
    check_healthy("after a reset that must not repeat a command");
  endtask

  // Frames around the end of a ring reset
  task automatic test_ring_release(input int cycles, input bit answered_expected);
    logic [47:0] frame;
    bit          found;
    ring_rst_n[0] = 1'b0;
    #20;
    @(posedge ring_clk);
    #0.1;
    ring_rst_n[0] = 1'b1;
    repeat (cycles) @(posedge ring_clk);
    #0.4;
    send_frame(8'h00, 8'h00, 32'd0);
    wait_frame(frame, found, 60);
    expected_answer_drops[0] = 0;
    expected_reset_drops[0] = 0;
    if (found != answered_expected) begin
      fail($sformatf("header %0d cycles after ring release: answered %0d", cycles, found));
    end else if (found && frame !== {8'h80, 8'h00, IDENTIFIER}) begin
      fail($sformatf("header %0d cycles after ring release: answer %012h", cycles, frame));
    end
    check_healthy($sformatf("header %0d cycles after ring release", cycles));
  endtask

  initial begin
    bist_fail[0] = '0;
    bist_fail[1] = '0;
    $display("ring test: two units, core 1004 ps, ring 4 ns");
    trace = $test$plusargs("trace");
    repeat (6) ring_step();
    if ($isunknown({mid_frame, out_frame, bist_close, bist_select, core_logic_rst_n})) begin
      fail("a control output is unknown during reset");
    end
    release_reset();
    if ($isunknown({mid_frame, mid_data, out_frame, out_data, bist_close, bist_select})) begin
      fail("a control output is unknown after reset");
    end

    test_registers();
    test_answer_rules();
    test_bist();
    test_core_held();

    dropped_seen = 0;
    $display("test: core reset of one unit in flight");
    for (int i = 0; i < 16; i++) begin
      test_core_reset(i[0], i[1], 1.37 * i);
    end
    $display("  %0d of 16 in-flight commands answered with status 2", dropped_seen);

    $display("test: command around the core release");
    for (int i = 0; i < 12; i++) begin
      test_core_release(2.1 * i);
    end

    $display("test: ring reset of one unit in flight");
    for (int i = 0; i < 16; i++) begin
      test_ring_reset(i[0], 3.37 * i);
    end

    $display("  %0d answered, %0d lost, %0d cut by the port reset", ring_answered, ring_lost, ring_cut);
    $display("test: a reset of one domain does not repeat the last command");
    for (int i = 0; i < 4; i++) begin
      test_no_repeat(i[1], i[0]);
    end

    $display("test: access at the end of a ring reset");
    test_ring_release(2, 1'b0);
    test_ring_release(3, 1'b1);

    if (broken_frames != 0) begin
      $display("note: %0d frames cut by ring resets", broken_frames);
    end
    if (failures == 0) begin
      $display("ring test PASS");
    end else begin
      $display("ring test FAIL: %0d failures", failures);
      $fatal(1, "ring test failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #400us;
    $fatal(1, "ring test timed out");
  end

endmodule
