// Test sequences

  int ring_transfers = 0;
  int dropped_answers = 0;
  realtime reset_down_time;
  int unsigned release_cycle = 0;
  realtime power_up_release_time;

  // Edges after the first with ring_rst_n high before a header is sent
  localparam int RING_HEADER_DELAY = 3;

  // Release both resets and bring the ports up
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    @(negedge clk);
    rst_n = 1'b1;
    power_up_release_time = $realtime;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_watch = 1'b1;
    repeat (8) @(negedge ring_clk);
    core_watch = 1'b1;
    west_enable = 1'b1;
    east_enable = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Wait for a condition on the stream, or fail after max_cycles
  task automatic wait_result_pos(input int pos, input int max_cycles);
    int unsigned start;
    start = cycle;
    while (result_pos < pos) begin
      @(negedge clk);
      if (cycle - start > max_cycles) begin
        fail($sformatf("result %0d did not arrive within %0d cycles", pos, max_cycles));
        return;
      end
    end
  endtask

  task automatic report_latencies();
    for (int pos = 0; pos < order_count; pos++)
      if (latency[pos] >= 0)
        $display("  stream CU %0d (case CU %0d, %0dx%0d, %0d passes, flag %0d): latency %0d of %0d cycles", pos,
                 order[pos], cu_width[order[pos]], cu_height[order[pos]], cu_passes(order[pos]),
                 result_mem[order[pos]][127], latency[pos], cu_bound(order[pos]));
  endtask

  // Pull the core reset phase_ns after a rising clk edge and wait until its ports are closed
  task automatic core_reset_begin(input real phase_ns);
    int east_before;
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    reset_down_time = $realtime;
    east_before = east_beats;
    while (rst_history[3] !== 1'b0) @(negedge clk);
    $display("[%0t] core reset asserted, %0d east transfers before the ports closed", $realtime,
             east_beats - east_before);
  endtask

  task automatic core_reset_end(input real hold_ns);
    if ($realtime - reset_down_time < hold_ns) #(hold_ns - ($realtime - reset_down_time));
    rst_n = 1'b1;
    release_cycle = cycle;
    ring_transfers = 0;
    $display("[%0t] core reset released", $realtime);
  endtask

  // Hold the ring reset phase_ns after a rising ring_clk edge, and release it on a falling edge
  task automatic ring_reset_begin(input real phase_ns);
    @(posedge ring_clk);
    #(phase_ns);
    ring_rst_n = 1'b0;
    reset_down_time = $realtime;
    $display("[%0t] ring reset asserted", $realtime);
  endtask

  task automatic ring_reset_end(input real hold_ns);
    if ($realtime - reset_down_time < hold_ns) #(hold_ns - ($realtime - reset_down_time));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_HEADER_DELAY) @(negedge ring_clk);
    ring_transfers = 0;
    dropped_answers = 0;
    $display("[%0t] ring reset released", $realtime);
  endtask

  // Count commands that cross to the core
  task automatic counted_read(input logic [7:0] address, output logic [31:0] value);
    reg_read(address, value);
    ring_transfers = ring_transfers + 1;
  endtask

  task automatic counted_write(input logic [7:0] address, input logic [31:0] value);
    reg_write(address, value);
    ring_transfers = ring_transfers + 1;
  endtask

  int cus_before_case = 0;

  task automatic run_case();
    stream_clear();
    stream_add_case();
    check_bounds = 1'b1;
    watchdog_cycles = cycle + stream_budget() + 20000;
    wait_stream(stream_budget());
    report_latencies();
    reg_expect(ADDRESS_CU_COUNT, cus_before_case + case_cus, 32'hffff_ffff, "CU count after the case");
  endtask

  // Plain case with both east ready inputs high
  task automatic test_case_plain();
    run_case();
  endtask

  // Take the next name from the comma-separated +cases list
  string case_list = "";
  int case_list_position = 0;

  function automatic string next_case_name();
    int start;
    if (case_list_position == 0 && $value$plusargs("cases=%s", case_list)) begin
    end
    start = case_list_position;
    while (case_list_position < case_list.len() && case_list[case_list_position] != ",")
      case_list_position++;
    next_case_name = case_list.substr(start, case_list_position - 1);
    if (case_list_position < case_list.len()) case_list_position++;
  endfunction

  // Several cases back to back in one run
  task automatic test_case_list(input string first);
    string name;
    name = first;
    while (name.len() > 0) begin
      $display("case %s runs", name);
      run_case();
      cus_before_case += case_cus;
      name = next_case_name();
      if (name.len() > 0) load_case(name);
    end
  endtask

  // Sustained 64x64 workload
  task automatic test_workload();
    int worst;
    int expected;
    run_case();
    worst = -1;
    for (int pos = 0; pos < order_count; pos++) begin
      if (cu_width[order[pos]] != 64 || cu_height[order[pos]] != 64 || cu_passes(order[pos]) != 4)
        fail($sformatf("workload CU %0d is not a 64x64 CU with four passes", pos));
      else if (latency[pos] > worst) worst = latency[pos];
    end
    if (worst >= 0) $display("FIGURE cu64_cycles %0d", worst);
    // A recorded latency, where one is given, must be met to the cycle. It is a regression figure of the RTL,
    // not a limit of the specification, which only bounds the latency.
    if ($value$plusargs("expect_cu64_cycles=%d", expected) && worst != expected)
      fail($sformatf("workload worst latency %0d cycles, recorded %0d", worst, expected));
  endtask

  // MBIST through the ring, with a faulty word in every macro when +fakeram_fault_writes is given
  task automatic test_mbist();
    logic [31:0] value;
    logic [31:0] bist_cycles;
    logic [3:0] expected_status;
    logic [31:0] expected_fail;
    int unsigned issued;
    int fall;
    int rise;
    int fault_writes;
    real fault_from_ns;
    int clean_cycles;
    int clean_limit;
    bit faulty;
    bit coupled;
    bit counted_from;
    int coupling_address;
    logic [31:0] again_cycles;
    faulty = $value$plusargs("fakeram_fault_writes=%d", fault_writes);
    coupled = $value$plusargs("fakeram_coupling_address=%d", coupling_address);
    counted_from = $value$plusargs("fakeram_fault_from_ns=%f", fault_from_ns);
    expected_status = (faulty || coupled) ? 4'b1001 : 4'b0001;
    expected_fail = (faulty || coupled) ? 32'h000f_ffff : 32'h0;
    if (faulty) $display("word 255 of every macro stores all ones from its write %0d on", fault_writes);
    if (coupled) $display("bit 1 of word %0d of every macro stores the complement of bit 0", coupling_address);
    reg_expect(ADDRESS_ID, UNIT_ID, 32'hffff_ffff, "ID");
    reg_expect(ADDRESS_BIST_STATUS, 32'h0, 32'hf, "BIST status before the test");
    issued = cycle;

    // Check that the fault counts every BIST write and no write before the reset
    if (faulty && counted_from && (fault_from_ns < power_up_release_time || fault_from_ns > $realtime))
      fail($sformatf("fault writes counted from %0.1f ns, outside the reset release at %0t and the request at %0t",
                     fault_from_ns, power_up_release_time, $realtime));
    reg_write(ADDRESS_CONTROL, 32'h1);
    fall = -1;
    for (int unsigned c = issued; c <= cycle; c++)
      if (!west_open_log[c][2]) begin
        fall = int'(c);
        break;
      end
    if (fall < 0 || desc_ready !== 1'b0) fail("desc_ready still high after the BIST request");
    reg_expect(ADDRESS_BIST_STATUS, 32'h2, 32'hf, "BIST status while running");
    reg_write(ADDRESS_CONTROL, 32'h1);
    stream_clear();
    stream_add_case();
    watchdog_cycles = cycle + 40000;

    // Read the fail bits before a faulty word can exist
    // A background takes 2,560 cycles and writes every word five times. When every write counts, at most four
    // land before the power-up reset reaches the wrappers, so a word that fails from its write N reads wrong no
    // earlier than background (N - 5) / 5. With +fakeram_fault_from_ns write N is the BIST's own, and the word is
    // next read in element (N - 1) mod 5 + 1 of background (N - 1) / 5, which for N = 20 is the last element,
    // from cycle 9,984. The read is sent 1,680 cycles early.
    clean_limit = counted_from ? 9984 : 7680;
    if (coupled) clean_cycles = 0;
    else if (!faulty) clean_cycles = clean_limit;
    else if (counted_from) clean_cycles = 2560 * ((fault_writes - 1) / 5) + 256 + 512 * ((fault_writes - 1) % 5);
    else clean_cycles = 2560 * ((fault_writes - 5) / 5);
    if (clean_cycles > clean_limit) clean_cycles = clean_limit;
    if (clean_cycles > 1680) begin
      while (cycle < issued + clean_cycles - 1680) @(negedge clk);
      reg_expect(ADDRESS_BIST_FAIL, 32'h0, 32'h000f_ffff,
                 $sformatf("BIST fail bits %0d cycles after the request, before a read can see the fault",
                           cycle - issued));
    end
    bist_wait_done(15000, value);
    if (value[3:0] != expected_status) fail($sformatf("BIST status %h after the test", value));
    reg_expect(ADDRESS_BIST_FAIL, expected_fail, 32'h000f_ffff, "BIST fail bits");
    reg_read(ADDRESS_BIST_CYCLES, bist_cycles);
    while (!desc_taken[0] && cycle - issued < 20000) @(negedge clk);
    rise = first_open(fall, cycle, 3'b100);
    if (rise < 0) begin
      fail("desc_ready did not reopen after the BIST");
    end else begin
      if (first_open(fall, rise - 1, 3'b111) >= 0) fail("a west port opened during the BIST");
      $display("BIST_CYCLES reads %0d, desc_ready closed for %0d cycles", bist_cycles, rise - fall);
      $display("FIGURE mbist_cycles %0d", rise - fall);
      if (rise - fall > 12000) fail($sformatf("BIST took %0d cycles, limit 12000", rise - fall));
      if (bist_cycles < 10240 || bist_cycles > rise - fall)
        fail($sformatf("BIST_CYCLES %0d outside 10240 to %0d", bist_cycles, rise - fall));
    end
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    report_latencies();
    reg_expect(ADDRESS_BIST_STATUS, expected_status, 32'hf, "BIST status after a CU");
    reg_expect(ADDRESS_BIST_FAIL, expected_fail, 32'h000f_ffff, "BIST fail bits after a CU");
    reg_expect(ADDRESS_CU_COUNT, 32'd2, 32'hffff_ffff, "CU count after the BIST");

    // Clear the status and fail bits with a core reset, with a CU waiting at the release
    core_reset_begin(0.3 * clk_period_ns);
    stream_clear();
    stream_add(0);
    west_present();
    core_reset_end(20.0);
    wait_cycles(10);
    reg_expect(ADDRESS_BIST_STATUS, 32'h0, 32'hf, "BIST status after a core reset");
    reg_expect(ADDRESS_BIST_FAIL, 32'h0, 32'h000f_ffff, "BIST fail bits after a core reset");
    wait_stream(stream_budget());
    $display("first descriptor taken %0d cycles after the core reset pin rose", desc_cycle[0] - release_cycle);

    // Run the test again, which must count its cycles afresh and find the same faults
    $display("second BIST after the core reset");
    reg_write(ADDRESS_CONTROL, 32'h1);
    bist_wait_done(15000, value);
    if (value[3:0] != expected_status) fail($sformatf("BIST status %h after the second test", value));
    reg_expect(ADDRESS_BIST_FAIL, expected_fail, 32'h000f_ffff, "BIST fail bits of the second test");
    reg_read(ADDRESS_BIST_CYCLES, again_cycles);
    $display("second BIST_CYCLES reads %0d", again_cycles);
    if (again_cycles != bist_cycles)
      fail($sformatf("second BIST_CYCLES %0d, the first test read %0d", again_cycles, bist_cycles));
  endtask

  // Sequence with ready high, then with pred_ready held low
  task automatic test_sequence();
    int hold_start;
    run_case();
    $display("sequence again with pred_ready held low");
    check_bounds = 1'b0;
    pred_hold = 1'b1;
    for (int cu = 0; cu < case_cus; cu++) stream_add(cu);
    watchdog_cycles = cycle + 3 * stream_budget();
    wait_result_pos(case_cus + 1, 20000);
    hold_start = cycle;
    wait_cycles(5000);
    if (result_pos != case_cus + 1 || pred_pos != case_cus)
      fail($sformatf("stream moved on while the drain was held: result %0d, pred %0d", result_pos, pred_pos));
    $display("[%0t] pred_ready released after %0d cycles", $realtime, cycle - hold_start);
    pred_hold = 1'b0;
    wait_stream(stream_budget());
    reg_expect(ADDRESS_CU_COUNT, 2 * case_cus, 32'hffff_ffff, "CU count");
  endtask

  // Random valid gaps and ready drops
  task automatic backpressure_stream();
    desc_gap_percent = 40;
    ref_gap_percent = 25;
    orig_gap_percent = 35;
    result_drop_percent = 60;
    pred_drop_percent = 40;
    stream_clear();
    stream_add_case();
    watchdog_cycles = cycle + 3 * stream_budget();
    wait_stream(3 * stream_budget());
    desc_gap_percent = 0;
    ref_gap_percent = 0;
    orig_gap_percent = 0;
    result_drop_percent = 0;
    pred_drop_percent = 0;
  endtask

  task automatic test_backpressure();
    int sizes_cus;
    backpressure_stream();
    reg_expect(ADDRESS_CU_COUNT, case_cus, 32'hffff_ffff, "CU count");
    sizes_cus = case_cus;

    // Repeat with saturating and plain CUs in turn
    load_case("saturation_mix");
    backpressure_stream();
    reg_expect(ADDRESS_CU_COUNT, sizes_cus + case_cus, 32'hffff_ffff, "CU count after saturation_mix");

    // Hold a plain CU's result while a saturating CU runs its first pass
    // A result that is not taken holds the engine only at the end of the next CU, so a flag that clears when a
    // result leaves would clear in mid-CU here.
    $display("result of a plain CU held while a saturating CU runs");
    if (result_mem[0][127] !== 1'b1 || result_mem[1][127] !== 1'b0)
      fail("case saturation_mix does not start with a saturating CU and a plain CU");
    result_hold = 1'b1;
    stream_clear();
    stream_add(1);
    stream_add(0);
    watchdog_cycles = cycle + 3 * stream_budget();
    while (ref_pos < 2 || orig_pos < 2) @(negedge clk);
    wait_cycles(cu_width[0] * cu_height[0] / 2 + 256);
    if (result_valid !== 1'b1 || result_pos != 0) fail("the plain CU's result is not held at the port");
    result_hold = 1'b0;
    wait_stream(stream_budget());
    $display("flags %0d and %0d with the first result held", result_flag[0], result_flag[1]);
  endtask

  // BIST request with a CU half loaded and a drain held
  task automatic test_bist_busy();
    logic [31:0] value;
    logic [31:0] bist_cycles;
    int unsigned requested;
    int unsigned drained;
    int reopen;
    pred_hold = 1'b1;
    stream_clear();
    stream_add(0);
    stream_add(1);
    stream_add(0);
    ref_stop_pos = 1;
    ref_stop_offset = ref_count[1] / 2;
    orig_stop_pos = 1;
    orig_stop_offset = orig_count[1] / 2;
    watchdog_cycles = cycle + 60000;
    wait_result_pos(1, 10000);
    while (ref_pos != 1 || ref_offset != ref_stop_offset || orig_pos != 1 || orig_offset != orig_stop_offset)
      @(negedge clk);
    if (!desc_taken[1]) fail("second CU not accepted before the BIST request");
    $display("[%0t] BIST requested with CU 1 half loaded and the drain held", $realtime);
    reg_write(ADDRESS_CONTROL, 32'h1);
    requested = cycle;
    reg_expect(ADDRESS_BIST_STATUS, 32'h4, 32'hf, "BIST waits for the block");
    ref_stop_pos = MAX_ORDER;
    orig_stop_pos = MAX_ORDER;
    wait_result_pos(2, 10000);
    wait_cycles(1000);
    reg_expect(ADDRESS_BIST_STATUS, 32'h4, 32'hf, "BIST still waits for the drain");
    if (desc_taken[2]) fail("descriptor taken after the BIST request");
    pred_hold = 1'b0;
    while (pred_pos < 2) @(negedge clk);
    drained = (pred_last_cycle[1] > result_cycle[1]) ? pred_last_cycle[1] : result_cycle[1];
    bist_wait_done(15000, value);
    if (value[3:0] != 4'b0001) fail($sformatf("BIST status %h after the test", value));
    reg_expect(ADDRESS_BIST_FAIL, 32'h0, 32'h000f_ffff, "BIST fail bits");
    reg_read(ADDRESS_BIST_CYCLES, bist_cycles);
    while (!desc_taken[2] && cycle - requested < 30000) @(negedge clk);
    reopen = first_open(drained + 1, cycle, 3'b111);
    if (first_open(requested, drained, 3'b100) >= 0) fail("desc_ready opened while the BIST waited");
    if (reopen < 0) begin
      fail("west ports did not reopen after the BIST");
    end else begin
      $display("drain done at cycle %0d, ports reopen at %0d, BIST_CYCLES %0d", drained, reopen, bist_cycles);
      if (reopen - int'(bist_cycles) < int'(drained)) fail("BIST ran before the drain was finished");
      if (reopen - int'(drained) > int'(bist_cycles) + 200) fail("BIST started late after the drain");
    end
    wait_stream(stream_budget());
    reg_expect(ADDRESS_CU_COUNT, 32'd3, 32'hffff_ffff, "CU count");
  endtask

  // Check that no prediction beat is offered after a core reset until the first CU after it has started
  task automatic expect_no_prediction_before_start();
    while (rst_n !== 1'b1 || ref_pos < 1 || orig_pos < 1) begin
      @(negedge clk);
      if (rst_history[2] === 1'b1 && rst_history[3] === 1'b1 && pred_valid !== 1'b0) begin
        fail($sformatf("stale prediction beat %h offered after the core reset, before the next CU started",
                       pred_data));
        return;
      end
    end
  endtask

  // Core and ring resets alone, in mid-traffic
  task automatic test_reset();
    logic [31:0] value;
    logic [47:0] frame;
    logic [2:0] status;
    bit answered;
    int unsigned frames_before;
    watchdog_cycles = 150000;

    // Reset while the second CU loads
    $display("core reset while a CU loads");
    stream_clear();
    stream_add(0);
    stream_add(1);
    stream_add(0);
    while (ref_pos < 1 || ref_offset < ref_count[1] / 2) @(negedge clk);
    core_reset_begin(0.1 * clk_period_ns);
    stream_clear();
    stream_add(1);
    stream_add(0);
    west_present();
    core_reset_end(20.0);
    reg_expect(ADDRESS_CU_COUNT, 32'h0, 32'hffff_ffff, "CU count after the core reset");
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;
    $display("first descriptor taken %0d cycles after the core reset pin rose", desc_cycle[0] - release_cycle);

    // Reset with the result and the drain held, ready rising with the reset
    $display("core reset under east backpressure");
    pred_hold = 1'b1;
    result_hold = 1'b1;
    stream_clear();
    stream_add(0);
    stream_add(1);
    while (ref_pos < 2 || orig_pos < 2) @(negedge clk);
    wait_cycles(800);
    if (result_valid !== 1'b1 || pred_valid !== 1'b1) fail("east ports not both valid before the reset");
    fork
      core_reset_begin(0.35 * clk_period_ns);
      begin
        @(negedge rst_n);
        @(negedge clk);
        pred_hold = 1'b0;
        result_hold = 1'b0;
      end
    join
    stream_clear();
    stream_add(1);
    west_present();
    core_reset_end(20.0);
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;
    $display("first descriptor taken %0d cycles after the core reset pin rose", desc_cycle[0] - release_cycle);

    // Reset during a drain, with ring frames passing through
    $display("core reset during a drain, ring traffic meanwhile");
    stream_clear();
    stream_add(1);
    stream_add(0);
    while (pred_pos < 1 || pred_valid !== 1'b1) @(negedge clk);
    core_reset_begin(0.6 * clk_period_ns);
    stream_clear();
    stream_add(0);
    stream_add(1);
    west_present();
    fork
      core_reset_end(100.0);
      begin
        ring_command(3'd0, ADDRESS_ID, 32'h0, status, value, answered);
        if (!answered || status != 3'd2)
          fail($sformatf("read during the core reset answered %0d with status %0d, expected 2", answered, status));
        else dropped_answers = dropped_answers + 1;
        back_read = back_write;
        ring_send({1'b0, 3'd0, 4'd2, 8'h33, 32'hcafe_f00d});
        ring_receive(frame, answered);
        if (!answered || frame !== {1'b0, 3'd0, 4'd0, 8'h33, 32'hcafe_f00d})
          fail($sformatf("frame forwarded during the core reset came back %0d as %h", answered, frame));
      end
    join
    reg_expect(ADDRESS_RING_STATUS, dropped_answers << 8, 32'h0000_ff00, "commands dropped by the core reset");
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;
    $display("first descriptor taken %0d cycles after the core reset pin rose", desc_cycle[0] - release_cycle);

    // Reset in the middle of a pass with the result port dropping ready
    $display("core reset in mid-pass");
    result_drop_percent = 50;
    stream_clear();
    stream_add(0);
    stream_add(1);
    while (orig_pos < 2 || ref_pos < 2) @(negedge clk);
    wait_cycles(300);
    core_reset_begin(0.85 * clk_period_ns);
    result_drop_percent = 0;
    stream_clear();
    stream_add(0);
    stream_add(1);
    west_present();
    core_reset_end(20.0);
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;
    $display("first descriptor taken %0d cycles after the core reset pin rose", desc_cycle[0] - release_cycle);

    // Reset with the issue stalled by undrained slots and pred_ready held low through the reset
    $display("core reset with the issue waiting on undrained slots");
    pred_hold = 1'b1;
    stream_clear();
    for (int k = 0; k < 12; k++) stream_add(k % 2);
    begin
      int last;
      last = -1;
      while (result_pos != last) begin
        last = result_pos;
        wait_cycles(4000);
      end
    end
    if (result_pos >= order_count || pred_pos != 0 || pred_valid !== 1'b1)
      fail($sformatf("the held drain did not stall the issue: result %0d, pred %0d of %0d", result_pos, pred_pos,
                     order_count));
    $display("[%0t] issue stalled after %0d results with nothing drained", $realtime, result_pos);
    core_reset_begin(0.5 * clk_period_ns);
    stream_clear();
    stream_add(0);
    stream_add(1);
    west_present();
    core_reset_end(20.0);
    for (int k = 0; k < 400; k++) begin
      @(negedge clk);
      if (pred_valid !== 1'b0 || result_valid !== 1'b0) begin
        fail($sformatf("east valid %b %b within %0d cycles of the reset", result_valid, pred_valid, k));
        break;
      end
    end
    pred_hold = 1'b0;
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;

    // Reset with only a drain stalled by pred_ready, released in the first cycle after the reset
    $display("core reset with a stalled drain and the engine idle");
    pred_hold = 1'b1;
    stream_clear();
    stream_add(0);
    while (result_pos < 1 || pred_valid !== 1'b1) @(negedge clk);
    wait_cycles(300);
    if (pred_pos != 0 || pred_valid !== 1'b1) fail("the drain did not stall with pred_ready low");
    core_reset_begin(0.25 * clk_period_ns);
    stream_clear();
    stream_add(1);
    west_present();
    core_reset_end(20.0);
    pred_hold = 1'b0;
    expect_no_prediction_before_start();
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;

    // Reset after the first pass has issued all its subblocks, so that the vector stage idles behind its gate
    $display("core reset with the vector stage idle between passes");
    stream_clear();
    stream_add(1);
    stream_add(0);
    while (ref_pos < 1 || orig_pos < 1) @(negedge clk);
    wait_cycles(cu_width[order[0]] * cu_height[order[0]] / 2 + 60);
    if (result_pos != 0) fail("the first pass ended before the reset between passes");
    core_reset_begin(0.7 * clk_period_ns);
    stream_clear();
    stream_add(0);
    stream_add(1);
    west_present();
    core_reset_end(20.0);
    expect_no_prediction_before_start();
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;

    // Ring reset in the middle of a command, then a command at once
    $display("ring reset in mid-command");
    stream_clear();
    stream_add(1);
    stream_add(0);
    back_read = back_write;
    fork
      ring_send({1'b0, 3'd0, 4'd0, ADDRESS_ID, 32'h0});
      begin
        repeat (3) @(posedge ring_clk);
        ring_reset_begin(0.3);
      end
    join
    ring_reset_end(20.0);
    if (back_read != back_write) fail("a frame left the unit after a ring reset in mid-command");
    frames_before = out_frame_count;
    ring_command(3'd0, ADDRESS_ID, 32'h0, status, value, answered, 1'b1);
    if (!answered) fail("no answer to a command in the first ring_clk cycle after the ring reset");
    else if (status != 3'd0 || value != UNIT_ID) fail($sformatf("ID read after ring reset: status %0d, %h", status, value));
    if (out_frame_count != frames_before + answered) fail("stale frames left the unit after the ring reset");

    // Find the first ring_clk cycle after release that takes a header
    for (int gap = 0; gap <= 6; gap++) begin
      ring_reset_begin(0.9);
      ring_reset_end(20.0);
      repeat (gap) @(negedge ring_clk);
      ring_command(3'd0, ADDRESS_ID, 32'h0, status, value, answered, 1'b1);
      if (answered) begin
        $display("a header is taken %0d ring_clk cycles after the first edge with ring_rst_n high",
                 gap + RING_HEADER_DELAY);
        break;
      end
    end

    // Ring reset while a frame is forwarded, CUs still running
    $display("ring reset while forwarding");
    fork
      ring_send({1'b0, 3'd1, 4'd3, 8'h12, 32'h1234_5678});
      begin
        while (ring_out_frame !== 1'b1) @(negedge ring_clk);
        ring_reset_begin(2.5);
      end
    join
    ring_reset_end(20.0);
    back_read = back_write;
    frames_before = out_frame_count;
    ring_command(3'd0, ADDRESS_BIST_STATUS, 32'h0, status, value, answered, 1'b1);
    if (!answered) fail("no answer to a command in the first ring_clk cycle after the second ring reset");
    else if (status != 3'd0 || value[3:0] != 4'd0) fail($sformatf("BIST status after ring reset: %0d, %h", status, value));
    if (out_frame_count != frames_before + answered) fail("stale frames left the unit after the ring reset");
    wait_cycles(40);
    reg_expect(ADDRESS_RING_STATUS, 32'h0, 32'hffff, "ring status after the ring reset");
    wait_stream(stream_budget());

    // Ring reset at another phase, held idle
    ring_reset_begin(1.1);
    ring_reset_end(20.0);
    wait_cycles(40);
    reg_expect(ADDRESS_ID, UNIT_ID, 32'hffff_ffff, "ID after an idle ring reset");
    reg_expect(ADDRESS_CU_COUNT, 32'd4, 32'hffff_ffff, "CU count kept over ring resets");
    test_mode_resets();
    saturation_flag_resets();
  endtask

  // Add a CU and put its first beats up before the next rising clk edge
  // The drivers take a transfer at the falling edge, so the fire flags are set here as the drivers would set them.
  // That is only right while clk is low; otherwise the drivers put the beats up at the coming falling edge.
  int unsigned sent_cycle = 0;

  function automatic void stream_add_now(input int cu);
    stream_add(cu);
    sent_cycle = cycle;
    if (clk === 1'b0) begin
      west_present();
      desc_fire = desc_valid && desc_ready === 1'b1;
      ref_fire = ref_valid && ref_ready === 1'b1;
      orig_fire = orig_valid && orig_ready === 1'b1;
    end
  endfunction

  // Saturation flag of result bit 127 across resets
  task automatic saturation_flag_resets();
    int pass_cycles;
    $display("saturation flag across a core reset and a ring reset");
    load_case("saturation_mix");
    if (result_mem[0][127] !== 1'b1 || result_mem[1][127] !== 1'b0 || cu_passes(0) < 3)
      fail("case saturation_mix does not start with a saturating CU of three or more passes and a plain CU");
    pass_cycles = cu_width[0] * cu_height[0] / 2 + 256;

    // Reset the core after the first pass of a saturating CU
    stream_clear();
    stream_add(0);
    while (ref_pos < 1 || orig_pos < 1) @(negedge clk);
    wait_cycles(pass_cycles);
    if (result_pos != 0) fail("the saturating CU finished before the core reset");
    core_reset_begin(0.45 * clk_period_ns);
    stream_clear();
    stream_add(1);
    west_present();
    core_reset_end(20.0);
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;
    $display("first descriptor taken %0d cycles after the core reset pin rose, its flag %0d",
             desc_cycle[0] - release_cycle, result_flag[0]);

    // Reset the ring alone in mid-CU of a saturating CU, and send the next CU at the release
    stream_clear();
    stream_add(0);
    while (ref_pos < 1 || orig_pos < 1) @(negedge clk);
    wait_cycles(pass_cycles);
    ring_reset_begin(0.8);
    fork
      ring_reset_end(20.0);
      begin
        @(posedge ring_rst_n);
        stream_add_now(1);
      end
    join
    if (result_pos != 0) fail("the saturating CU finished before the ring reset ended");
    wait_stream(stream_budget());
    $display("descriptor sent at the ring reset release taken after %0d cycles", desc_cycle[1] - sent_cycle);
    $display("flags %0d and %0d across the ring reset", result_flag[0], result_flag[1]);
    reg_expect(ADDRESS_ID, UNIT_ID, 32'hffff_ffff, "ID after the ring reset");
    reg_expect(ADDRESS_CU_COUNT, 32'd3, 32'hffff_ffff, "CU count after the flag resets");
  endtask

  // Both resets in test mode, where the synchronizers pass the pins straight through
  task automatic test_mode_resets();
    int unsigned opened;
    $display("resets in test mode");
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #25;
    test_mode = 1'b1;
    #5;
    stream_clear();
    stream_add(0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;

    // Expect the descriptor port to open at the first edges after the release
    while (desc_ready !== 1'b1 && cycle - release_cycle < 20) @(negedge clk);
    opened = cycle - release_cycle;
    $display("desc_ready high %0d cycles after the core reset pin rose in test mode", opened);
    if (opened > 2) fail($sformatf("desc_ready took %0d cycles to rise after a reset in test mode", opened));
    repeat (RING_HEADER_DELAY) @(negedge ring_clk);
    reg_expect(ADDRESS_ID, UNIT_ID, 32'hffff_ffff, "ID in test mode");
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;
    reg_expect(ADDRESS_CU_COUNT, 32'd1, 32'hffff_ffff, "CU count in test mode");

    // Reset the core in mid-CU in test mode, then leave test mode inside the reset
    stream_clear();
    stream_add(1);
    while (ref_pos < 1 || orig_pos < 1) @(negedge clk);
    wait_cycles(100);
    @(posedge clk);
    #(0.4 * clk_period_ns);
    rst_n = 1'b0;
    reset_down_time = $realtime;
    @(negedge clk);
    @(negedge clk);
    if (desc_ready !== 1'b0 || ref_ready !== 1'b0 || orig_ready !== 1'b0 || result_valid !== 1'b0 ||
        pred_valid !== 1'b0)
      fail("core ports still open at the first edge with rst_n low in test mode");
    #25;
    test_mode = 1'b0;
    stream_clear();
    stream_add(0);
    west_present();
    core_reset_end(20.0);
    check_bounds = 1'b1;
    wait_stream(stream_budget());
    check_bounds = 1'b0;
    reg_expect(ADDRESS_CU_COUNT, 32'd1, 32'hffff_ffff, "CU count after leaving test mode");
  endtask

  // Reset one domain with a command in flight, after an odd or even count of transfers
  task automatic crossing_case(input bit core, input bit odd, input bit late, input bit in_flight = 1'b1);
    logic [31:0] value;
    logic [47:0] frame;
    logic [31:0] first;
    logic [2:0] status;
    bit answered;
    $display("%s reset after an %s number of transfers, %s", core ? "core" : "ring", odd ? "odd" : "even",
             !in_flight ? "no command in flight" : late ? "command in the crossing" : "command arriving");
    if ((ring_transfers % 2 == 0) != odd) counted_read(ADDRESS_ID, value);
    counted_write(ADDRESS_CONTROL, 32'h1);
    if ((ring_transfers % 2 == 1) != odd) fail("transfer count parity is wrong");
    if (!core) wait_cycles(13000);
    back_read = back_write;
    if (in_flight) begin
      fork
        ring_send({1'b0, 3'd0, 4'd0, ADDRESS_BIST_STATUS, 32'h0});
        begin
          repeat (late ? 6 : 3) @(posedge ring_clk);
          if (core) core_reset_begin(late ? 0.45 : 0.2);
          else ring_reset_begin(late ? 1.7 : 0.6);
        end
      join
    end else begin
      // Leave the BIST request as the last command that crossed
      repeat (20) @(posedge ring_clk);
      if (core) core_reset_begin(0.3);
      else ring_reset_begin(1.2);
    end
    if (core) begin
      fork
        core_reset_end(20.0);
        ring_receive(frame, answered, 200);
      join
      if (!answered) fail("no answer to the command in flight across the core reset");
      else if (frame[46:44] == 3'd2) dropped_answers = dropped_answers + 1;
      else if (!late || frame[46:44] != 3'd0) fail($sformatf("command across the core reset answered %h", frame));
      while (rst_n !== 1'b1) @(negedge clk);
      @(negedge ring_clk);
      ring_command(3'd0, ADDRESS_BIST_STATUS, 32'h0, status, first, answered, 1'b1);
    end else begin
      ring_reset_end(20.0);
      if (back_read != back_write) fail("an answer left the unit across the ring reset");
      ring_command(3'd0, ADDRESS_BIST_STATUS, 32'h0, status, first, answered, 1'b1);
    end
    if (!answered || status != 3'd0) begin
      fail($sformatf("first command after the reset: answered %0d, status %0d", answered, status));
      wait_cycles(40);
      ring_command(3'd0, ADDRESS_BIST_STATUS, 32'h0, status, first, answered);
    end
    ring_transfers = ring_transfers + 1;
    if (!answered || status != 3'd0) fail($sformatf("later command after the reset: answered %0d, status %0d",
                                                     answered, status));
    else if (first[3:0] != (core ? 4'b0000 : 4'b0001))
      fail($sformatf("BIST status %h right after the reset", first));
    for (int k = 0; k < 6; k++) begin
      wait_cycles(300);
      counted_read(ADDRESS_BIST_STATUS, value);
      if (value[3:0] != first[3:0]) fail($sformatf("BIST status changed to %h after the reset: a command ran again", value));
    end
    // The ring node answers RING_STATUS itself, so this read does not cross
    reg_expect(ADDRESS_RING_STATUS, dropped_answers << 8, 32'h0000_ff00, "commands dropped by core resets");
  endtask

  // Sweep a core reset across one command's path, counting the commands it drops
  task automatic reset_drop_sweep();
    logic [47:0] frame;
    logic [31:0] value;
    bit answered;
    int done_count;
    int dropped_count;
    done_count = 0;
    dropped_count = 0;
    for (int delay = 10; delay < 46; delay++) begin
      back_read = back_write;
      fork
        ring_send({1'b0, 3'd0, 4'd0, ADDRESS_ID, 32'h0});
        begin
          repeat (delay) @(posedge clk);
          #(0.3 * clk_period_ns);
          rst_n = 1'b0;
          reset_down_time = $realtime;
        end
      join
      fork
        core_reset_end(20.0);
        ring_receive(frame, answered, 200);
      join
      if (!answered) begin
        fail($sformatf("no answer to the command with the core reset %0d cycles after its header", delay));
      end else if (frame[46:44] == 3'd2) begin
        dropped_answers = dropped_answers + 1;
        dropped_count = dropped_count + 1;
      end else if (frame[46:44] == 3'd0 && frame[31:0] == UNIT_ID) begin
        done_count = done_count + 1;
      end else begin
        fail($sformatf("command across the core reset %0d cycles after its header answered %h", delay, frame));
      end
      repeat (12) @(negedge ring_clk);
      reg_expect(ADDRESS_RING_STATUS, dropped_answers << 8, 32'h0000_ff00,
                 $sformatf("commands dropped with the core reset %0d cycles after the header", delay));
    end
    $display("reset sweep: %0d commands done, %0d dropped", done_count, dropped_count);
  endtask

  task automatic test_crossing();
    watchdog_cycles = 120000;
    crossing_case(1'b1, 1'b1, 1'b0);
    crossing_case(1'b1, 1'b0, 1'b0);
    crossing_case(1'b1, 1'b1, 1'b1);
    crossing_case(1'b1, 1'b0, 1'b1);
    crossing_case(1'b0, 1'b1, 1'b1);
    crossing_case(1'b0, 1'b0, 1'b0);
    crossing_case(1'b0, 1'b1, 1'b0, 1'b0);
    reset_drop_sweep();

    // Send CUs in the first cycle after a core reset and after a ring reset
    $display("CUs sent at the release of a core reset and of a ring reset");
    core_reset_begin(0.4 * clk_period_ns);
    stream_clear();
    stream_add(0);
    west_present();
    core_reset_end(20.0);
    while (ref_pos < 1 || orig_pos < 1) @(negedge clk);
    ring_reset_begin(1.4);
    fork
      ring_reset_end(20.0);
      begin
        @(posedge ring_rst_n);
        stream_add_now(1);
      end
    join
    wait_stream(stream_budget());
    $display("descriptor sent at the ring reset release taken after %0d cycles", desc_cycle[1] - sent_cycle);
    reg_expect(ADDRESS_CU_COUNT, 32'd2, 32'hffff_ffff, "CU count after the last resets");
  endtask

  // Registers, hop counts and the next unit
  task automatic test_ring();
    logic [31:0] value;
    logic [47:0] frame;
    logic [2:0] status;
    bit answered;
    int answers_before;
    watchdog_cycles = 60000;

    // Registers
    reg_expect(ADDRESS_ID, UNIT_ID, 32'hffff_ffff, "ID");
    reg_expect(ADDRESS_CONTROL, 32'h0, 32'hffff_ffff, "CONTROL reads 0");
    reg_expect(ADDRESS_BIST_STATUS, 32'h0, 32'hf, "BIST status after reset");
    reg_expect(ADDRESS_BIST_FAIL, 32'h0, 32'h000f_ffff, "BIST fail bits after reset");
    reg_expect(ADDRESS_CU_COUNT, 32'h0, 32'hffff_ffff, "CU count after reset");
    reg_expect(ADDRESS_RING_STATUS, 32'h0, 32'hffff, "ring status after reset");
    reg_write(ADDRESS_ID, 32'h1111_2222, 3'd1);
    reg_write(ADDRESS_BIST_STATUS, 32'h1, 3'd1);
    reg_write(ADDRESS_CU_COUNT, 32'h5, 3'd1);
    reg_expect(ADDRESS_ID, UNIT_ID, 32'hffff_ffff, "ID after a write");
    reg_expect(ADDRESS_CU_COUNT, 32'h0, 32'hffff_ffff, "CU count after a write");
    reg_read(8'h07, value, 3'd1);
    reg_read(8'h80, value, 3'd1);
    reg_read(8'hff, value, 3'd1);
    reg_write(8'h10, 32'h1, 3'd1);
    for (int command = 2; command < 8; command += 5) begin
      ring_command(3'(command), ADDRESS_ID, 32'h0, status, value, answered);
      if (!answered || status != 3'd1) fail($sformatf("command %0d answered %0d with status %0d", command, answered, status));
    end
    reg_expect(ADDRESS_BIST_STATUS, 32'h0, 32'hf, "BIST status after unknown commands");

    // Commands for the next units, and answers passing through
    $display("hop counts");
    answers_before = next_unit_answers;
    for (int hop = 1; hop < 16; hop += 7) begin
      back_read = back_write;
      ring_send({1'b0, 3'd0, 4'(hop), ADDRESS_ID, 32'h5a5a_0000 + hop});
      ring_receive(frame, answered);
      if (!answered) begin
        fail($sformatf("frame with hop count %0d did not come back", hop));
      end else begin
        if (out_frames[(out_frame_count - 1) % 256] !== {1'b0, 3'd0, 4'(hop - 1), ADDRESS_ID, 32'h5a5a_0000 + hop})
          fail($sformatf("hop %0d frame forwarded as %h", hop, out_frames[(out_frame_count - 1) % 256]));
        if (out_frame_cycle[(out_frame_count - 1) % 256] + 1 - ring_send_cycle != 2)
          fail($sformatf("frame forwarded after %0d ring_clk cycles, expected 2",
                         out_frame_cycle[(out_frame_count - 1) % 256] + 1 - ring_send_cycle));
        if (hop == 1 && frame !== {1'b1, 3'd0, 4'd0, ADDRESS_ID, NEXT_UNIT_ID})
          fail($sformatf("next unit's answer came back as %h", frame));
        if (hop > 1 && frame !== {1'b0, 3'd0, 4'(hop - 2), ADDRESS_ID, 32'h5a5a_0000 + hop})
          fail($sformatf("hop %0d frame came back as %h", hop, frame));
      end
    end
    if (next_unit_answers != answers_before + 1) fail("the next unit did not answer exactly once");
    for (int k = 0; k < 3; k++) begin
      logic [47:0] sent;
      sent = {1'b1, 3'(k), 4'(5 * k), 8'(k + 1), 32'hdead_0000 + k};
      back_read = back_write;
      ring_send(sent);
      ring_receive(frame, answered);
      if (!answered || frame !== sent) fail($sformatf("answer frame %h came back as %h", sent, frame));
    end

    // A frame that arrives during an answer is dropped
    $display("frame arriving during an answer");
    fork
      reg_read(ADDRESS_ID, value);
      begin
        while (!(ring_out_frame === 1'b1 && ring_out_data[7] === 1'b1)) @(negedge ring_clk);
        @(negedge ring_clk);
        ring_send({1'b0, 3'd0, 4'd3, 8'h44, 32'h0}, 1'b1);
      end
    join
    wait_cycles(200);
    if (back_read != back_write) fail("a frame sent during an answer was not dropped");
    reg_expect(ADDRESS_RING_STATUS, 32'h1, 32'hffff, "frames dropped during answers");

    // A command that arrives while another is held is dropped and counted
    $display("command arriving while one is held");
    fork
      begin
        reg_read(ADDRESS_CU_COUNT, value);
        if (value != 32'h0) fail($sformatf("CU count read %h with a second command dropped", value));
      end
      begin
        wait (ring_request);
        wait (!ring_request);
        ring_send({1'b0, 3'd1, 4'd0, ADDRESS_CU_COUNT, 32'h0000_0077}, 1'b1);
      end
    join
    wait_cycles(200);
    if (back_read != back_write) fail("a command sent while one was held was answered");
    reg_expect(ADDRESS_RING_STATUS, 32'h2, 32'hffff, "frames dropped during answers and held commands");
    reg_expect(ADDRESS_CU_COUNT, 32'h0, 32'hffff_ffff, "CU count after a dropped write");

    // Register reads while CUs run
    $display("register reads while CUs run");
    stream_clear();
    stream_add_case();
    while (!stream_done()) begin
      reg_read(ADDRESS_CU_COUNT, value);
      if (value > 2) fail($sformatf("CU count %0d", value));
    end
    reg_expect(ADDRESS_CU_COUNT, 32'd2, 32'hffff_ffff, "CU count after two CUs");

    // Read two registers in turn, with ring_clk moved across every phase of clk
    $display("register reads across the phases of clk");
    for (int k = 0; k < 600; k++) begin
      @(negedge ring_clk);
      ring_align_ns = clk_period_ns * k / 600.0;
      @(posedge ring_clk);
      if (k % 2 == 0) reg_expect(ADDRESS_ID, UNIT_ID, 32'hffff_ffff, $sformatf("ID at phase step %0d", k));
      else reg_expect(ADDRESS_CU_COUNT, 32'd2, 32'hffff_ffff, $sformatf("CU count at phase step %0d", k));
    end
  endtask

  // BIST request from an idle block with a descriptor arriving around it
  // Offset N puts desc_valid up N clk cycles after the bench drives the write's last ring byte, so that it is high
  // from the rising clk edge N + 1 on. The phase puts the rising ring_clk edges that share of a clk period after a
  // rising clk edge. A descriptor taken before the test must see its CU finished and drained before the test.
  localparam int RACE_OFFSETS = 25;

  task automatic bist_race_step(input real phase, input int offset, output bit early);
    logic [31:0] value;
    int unsigned driven;
    stream_clear();
    watchdog_cycles = cycle + 30000;

    // Align ring_clk to clk
    @(negedge ring_clk);
    ring_align_ns = phase * clk_period_ns;
    @(posedge ring_clk);

    // Write CONTROL and offer the CU at the offset
    fork
      reg_write(ADDRESS_CONTROL, 32'h1);
      begin
        wait (ring_in_frame === 1'b1);
        repeat (5) @(negedge ring_clk);
        driven = cycle;
        if (offset == 0) begin
          stream_add_now(0);
        end else begin
          repeat (offset) @(posedge clk);
          stream_add(0);
        end
      end
    join

    // Follow the test, then the CU
    bist_status_train(15000, value);
    if (value[3:0] != 4'b0001) fail($sformatf("BIST status %h after the test", value));
    wait_stream(stream_budget());
    reg_expect(ADDRESS_BIST_FAIL, 32'h0, 32'h000f_ffff, "BIST fail bits");
    early = desc_taken[0] && desc_cycle[0] < running_from;
    if (early && (result_cycle[0] >= running_from || pred_last_cycle[0] >= running_from))
      fail($sformatf("offset %0d: descriptor taken at +%0d, before the test (running at +%0d), %s", offset,
                     desc_cycle[0] - driven, running_from - driven,
                     $sformatf("its result at +%0d and drain at +%0d", result_cycle[0] - driven,
                               pred_last_cycle[0] - driven)));
    $display("offset %2d, phase %0.2f: descriptor at +%0d, %s the test (running at +%0d), result at +%0d, status %s",
             offset, phase, desc_cycle[0] - driven, early ? "before" : "after", running_from - driven,
             result_cycle[0] - driven, status_trail);
  endtask

  // Request race, then the status at the end of the test
  task automatic test_bist_race();
    real phases [3];
    string failed;
    int errors_before;
    int taken_before;
    bit early;
    $display("BIST requests with a descriptor offered 0 to %0d cycles after the last ring byte", RACE_OFFSETS - 1);
    phases = '{0.15, 0.45, 0.8};
    failed = "";
    taken_before = 0;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      errors_before = error_count;
      bist_race_step(phases[offset % 3], offset, early);
      if (early) taken_before = taken_before + 1;
      if (error_count != errors_before) failed = {failed, $sformatf(" %0d", offset)};
    end
    $display("%0d BIST requests, %0d with the descriptor taken before the test", RACE_OFFSETS, taken_before);
    if (failed.len() > 0) $display("failing offsets:%s", failed);
    reg_expect(ADDRESS_CU_COUNT, RACE_OFFSETS, 32'hffff_ffff, "CU count after the requests");
    test_bist_status();
  endtask

  // BIST_STATUS read back to back across the end of the test
  // The first test gives the read period, and the read train of each later test starts one clk cycle later than
  // the last, so that over one period a read lands in every clk cycle around the end.
  task automatic test_bist_status();
    logic [31:0] value;
    real phases [3];
    int steps;
    int period;
    int errors_before;
    int unsigned written;
    int unsigned train_start;
    logic [31:0] cus;
    string failed;
    $display("BIST_STATUS read back to back across the end of the test");
    reg_read(ADDRESS_CU_COUNT, cus);
    phases = '{0.25, 0.55, 0.85};
    failed = "";
    steps = 1;
    for (int step = 0; step < steps; step++) begin
      errors_before = error_count;
      watchdog_cycles = cycle + 30000;

      // Request the test at a fixed phase
      @(negedge ring_clk);
      ring_align_ns = phases[step % 3] * clk_period_ns;
      @(posedge ring_clk);
      reg_write(ADDRESS_CONTROL, 32'h1);
      written = cycle;

      // Start the reads step clk cycles later
      @(negedge ring_clk);
      ring_align_ns = (step + phases[step % 3]) * clk_period_ns;
      @(posedge ring_clk);
      train_start = cycle;
      bist_status_train(15000, value);
      if (value[3:0] != 4'b0001) fail($sformatf("BIST status %h after the test", value));
      $display("step %2d: %0d reads from +%0d, done read at +%0d cycles after the write, BIST_STATUS %s", step,
               status_reads, train_start - written, cycle - written, status_trail);
      if (error_count != errors_before) failed = {failed, $sformatf(" %0d", step)};

      // Step over one read period and a little more
      if (step == 0) begin
        period = (cycle - train_start + status_reads - 1) / status_reads;
        steps = period + 4;
        $display("a read takes up to %0d clk cycles, so %0d tests follow", period, steps - 1);
      end
    end
    if (failed.len() > 0) $display("failing steps:%s", failed);
    reg_expect(ADDRESS_BIST_FAIL, 32'h0, 32'h000f_ffff, "BIST fail bits");
    reg_expect(ADDRESS_CU_COUNT, cus, 32'hffff_ffff, "CU count");
  endtask
