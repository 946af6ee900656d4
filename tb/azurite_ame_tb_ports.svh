// West drivers, east checkers and port rules

  // Stream of CUs, in the order they are sent
  int order [MAX_ORDER];
  int order_count = 0;

  // Stream state per position
  bit desc_taken [MAX_ORDER];
  int unsigned desc_cycle [MAX_ORDER];
  int unsigned ref_last_cycle [MAX_ORDER];
  int unsigned orig_last_cycle [MAX_ORDER];
  int unsigned result_cycle [MAX_ORDER];
  int unsigned pred_last_cycle [MAX_ORDER];
  bit result_seen [MAX_ORDER];
  bit result_flag [MAX_ORDER];
  bit result_risen [MAX_ORDER];
  int early_final_cycle [MAX_ORDER];
  bit pred_complete [MAX_ORDER];
  int result_cost [MAX_ORDER];
  int drained_cost [MAX_ORDER];
  int latency [MAX_ORDER];

  // Driver and checker settings
  int desc_pos = 0;
  int ref_pos = 0;
  int ref_offset = 0;
  int orig_pos = 0;
  int orig_offset = 0;
  int result_pos = 0;
  int pred_pos = 0;
  int pred_offset = 0;
  int ref_stop_pos = MAX_ORDER;
  int ref_stop_offset = 0;
  int orig_stop_pos = MAX_ORDER;
  int orig_stop_offset = 0;
  int desc_gap_percent = 0;
  int ref_gap_percent = 0;
  int orig_gap_percent = 0;
  int result_drop_percent = 0;
  int pred_drop_percent = 0;
  bit result_hold = 1'b0;
  bit pred_hold = 1'b0;
  bit west_enable = 1'b0;
  bit east_enable = 1'b0;
  bit check_bounds = 1'b0;
  bit core_watch = 1'b0;
  int max_latency = 0;
  int east_beats = 0;

  bit desc_fire = 1'b0;
  bit ref_fire = 1'b0;
  bit orig_fire = 1'b0;
  bit result_fire = 1'b0;
  bit pred_fire = 1'b0;
  bit result_rise_pending = 1'b1;
  bit result_held_valid = 1'b0;
  bit pred_held_valid = 1'b0;
  logic [127:0] result_sample;
  logic [127:0] pred_sample;

  // Ready outputs seen in each cycle (desc, ref, orig)
  bit [2:0] west_open_log [0:LOG_CYCLES-1];

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // Start a new stream of CUs from the loaded case
  function automatic void stream_clear();
    order_count = 0;
    desc_pos = 0;
    ref_pos = 0;
    ref_offset = 0;
    orig_pos = 0;
    orig_offset = 0;
    result_pos = 0;
    pred_pos = 0;
    pred_offset = 0;
    ref_stop_pos = MAX_ORDER;
    ref_stop_offset = 0;
    orig_stop_pos = MAX_ORDER;
    orig_stop_offset = 0;
    result_rise_pending = 1'b1;
    result_held_valid = 1'b0;
    pred_held_valid = 1'b0;
    desc_fire = 1'b0;
    ref_fire = 1'b0;
    orig_fire = 1'b0;
    result_fire = 1'b0;
    pred_fire = 1'b0;
    desc_valid = 1'b0;
    ref_valid = 1'b0;
    orig_valid = 1'b0;
  endfunction

  function automatic void stream_add(input int cu);
    if (order_count >= MAX_ORDER || cu >= case_cus) begin
      fail($sformatf("stream cannot take CU %0d", cu));
      return;
    end
    order[order_count] = cu;
    desc_taken[order_count] = 1'b0;
    result_seen[order_count] = 1'b0;
    result_risen[order_count] = 1'b0;
    early_final_cycle[order_count] = -1;
    pred_complete[order_count] = 1'b0;
    drained_cost[order_count] = 0;
    latency[order_count] = -1;
    order_count = order_count + 1;
  endfunction

  function automatic void stream_add_case();
    for (int cu = 0; cu < case_cus; cu++) stream_add(cu);
  endfunction

  // Put valid up at once with the next beat of each west port
  function automatic void west_present();
    if (desc_pos < order_count) begin
      desc_valid = 1'b1;
      desc_data = desc_mem[order[desc_pos]];
    end
    if (ref_pos < order_count) begin
      ref_valid = 1'b1;
      ref_data = ref_mem[ref_base[order[ref_pos]] + ref_offset];
    end
    if (orig_pos < order_count) begin
      orig_valid = 1'b1;
      orig_data = orig_mem[orig_base[order[orig_pos]] + orig_offset];
    end
  endfunction

  function automatic bit stream_done();
    return result_pos == order_count && pred_pos == order_count;
  endfunction

  function automatic int stream_budget();
    int budget;
    budget = 2000;
    for (int pos = 0; pos < order_count; pos++)
      budget += 2 * cu_bound(order[pos]) + ref_count[order[pos]];
    return budget;
  endfunction

  // Wait until every result and prediction beat of the stream is in
  task automatic wait_stream(input int max_cycles);
    int unsigned start;
    start = cycle;
    while (!stream_done()) begin
      @(negedge clk);
      if (cycle - start > max_cycles) begin
        fail($sformatf("stream stalled: desc %0d, ref %0d.%0d, orig %0d.%0d, result %0d, pred %0d.%0d of %0d",
                       desc_pos, ref_pos, ref_offset, orig_pos, orig_offset, result_pos, pred_pos, pred_offset,
                       order_count));
        return;
      end
    end
    @(negedge clk);
  endtask

  // Note a final sample beat taken before the previous CU's result has appeared
  // The engine frees when the previous result enters the result register, so a final beat may lead that result
  // at the port by at most two cycles of register and sampling delay.
  localparam int FINAL_BEAT_LEAD = 2;

  function automatic void final_beat_taken(input int pos);
    if (pos > 0 && !result_risen[pos - 1] && early_final_cycle[pos] < 0) early_final_cycle[pos] = int'(cycle);
  endfunction

  // Drive the descriptor port
  always @(negedge clk) begin
    if (desc_fire) begin
      desc_taken[desc_pos] = 1'b1;
      desc_cycle[desc_pos] = cycle;
      desc_pos = desc_pos + 1;
      desc_valid = 1'b0;
    end
    if (!desc_valid && west_enable && desc_pos < order_count && !roll(desc_gap_percent)) begin
      desc_valid = 1'b1;
      desc_data = desc_mem[order[desc_pos]];
    end
    if (!desc_valid) desc_data = random_word();
    desc_fire = desc_valid && desc_ready === 1'b1;
  end

  // Drive the reference port
  always @(negedge clk) begin
    if (ref_fire) begin
      if (!desc_taken[ref_pos] || desc_cycle[ref_pos] >= cycle)
        fail($sformatf("reference beat of stream CU %0d taken before its descriptor", ref_pos));
      if (ref_offset == ref_count[order[ref_pos]] - 1) begin
        ref_last_cycle[ref_pos] = cycle;
        final_beat_taken(ref_pos);
        ref_pos = ref_pos + 1;
        ref_offset = 0;
      end else begin
        ref_offset = ref_offset + 1;
      end
      ref_valid = 1'b0;
    end
    if (!ref_valid && west_enable && ref_pos < order_count && !roll(ref_gap_percent) &&
        (ref_pos < ref_stop_pos || (ref_pos == ref_stop_pos && ref_offset < ref_stop_offset))) begin
      ref_valid = 1'b1;
      ref_data = ref_mem[ref_base[order[ref_pos]] + ref_offset];
    end
    if (!ref_valid) ref_data = random_word();
    ref_fire = ref_valid && ref_ready === 1'b1;
  end

  // Drive the original port
  always @(negedge clk) begin
    if (orig_fire) begin
      if (!desc_taken[orig_pos] || desc_cycle[orig_pos] >= cycle)
        fail($sformatf("original beat of stream CU %0d taken before its descriptor", orig_pos));
      if (orig_offset == orig_count[order[orig_pos]] - 1) begin
        orig_last_cycle[orig_pos] = cycle;
        final_beat_taken(orig_pos);
        orig_pos = orig_pos + 1;
        orig_offset = 0;
      end else begin
        orig_offset = orig_offset + 1;
      end
      orig_valid = 1'b0;
    end
    if (!orig_valid && west_enable && orig_pos < order_count && !roll(orig_gap_percent) &&
        (orig_pos < orig_stop_pos || (orig_pos == orig_stop_pos && orig_offset < orig_stop_offset))) begin
      orig_valid = 1'b1;
      orig_data = orig_mem[orig_base[order[orig_pos]] + orig_offset];
    end
    if (!orig_valid) orig_data = {next_random(), next_random()};
    orig_fire = orig_valid && orig_ready === 1'b1;
  end

  // Compare the drained cost with the result once both are in
  function automatic void check_cost(input int pos);
    if (result_seen[pos] && pred_complete[pos] && result_cost[pos] != drained_cost[pos])
      fail($sformatf("stream CU %0d result cost %0d, drained prediction gives %0d", pos, result_cost[pos],
                     drained_cost[pos]));
  endfunction

  // Check a result transfer
  function automatic void take_result(input logic [127:0] data);
    int cu;
    if (result_pos >= order_count) begin
      fail($sformatf("unexpected result %h", data));
      return;
    end
    cu = order[result_pos];
    if (data !== result_mem[cu])
      fail($sformatf("stream CU %0d (case CU %0d) result %h, expected %h", result_pos, cu, data, result_mem[cu]));
    east_beats = east_beats + 1;
    result_flag[result_pos] = data[127];
    result_seen[result_pos] = 1'b1;
    result_cycle[result_pos] = cycle;
    result_cost[result_pos] = int'(data[122:96]);
    check_cost(result_pos);
    result_pos = result_pos + 1;
  endfunction

  // Check the latency bound when a result appears
  function automatic void result_rises(input int pos);
    int cu;
    int unsigned start;
    cu = order[pos];
    result_risen[pos] = 1'b1;
    if (pos + 1 < order_count && early_final_cycle[pos + 1] >= 0 &&
        int'(cycle) - early_final_cycle[pos + 1] > FINAL_BEAT_LEAD)
      fail($sformatf("a final sample beat of stream CU %0d was taken %0d cycles before stream CU %0d's result",
                     pos + 1, int'(cycle) - early_final_cycle[pos + 1], pos));
    if (ref_pos <= pos || orig_pos <= pos) begin
      fail($sformatf("result of stream CU %0d before its last input beat", pos));
      return;
    end
    start = (ref_last_cycle[pos] > orig_last_cycle[pos]) ? ref_last_cycle[pos] : orig_last_cycle[pos];
    latency[pos] = int'(cycle - start);
    if (check_bounds) begin
      if (latency[pos] > cu_bound(cu))
        fail($sformatf("stream CU %0d (%0dx%0d, %0d passes) latency %0d cycles, bound %0d", pos, cu_width[cu],
                       cu_height[cu], cu_passes(cu), latency[pos], cu_bound(cu)));
      if (latency[pos] > max_latency) max_latency = latency[pos];
    end
  endfunction

  // Check a prediction beat
  function automatic void take_pred(input logic [127:0] data);
    int cu;
    int beat;
    if (pred_pos >= order_count) begin
      fail($sformatf("unexpected prediction beat %h", data));
      return;
    end
    cu = order[pred_pos];
    beat = pred_base[cu] + pred_offset;
    if (data !== pred_mem[beat])
      fail($sformatf("stream CU %0d (case CU %0d) prediction beat %0d is %h, expected %h", pred_pos, cu,
                     pred_offset, data, pred_mem[beat]));
    east_beats = east_beats + 1;
    drained_cost[pred_pos] += beat_cost(cu, pred_offset, data);
    if (pred_offset == pred_count[cu] - 1) begin
      pred_complete[pred_pos] = 1'b1;
      pred_last_cycle[pred_pos] = cycle;
      check_cost(pred_pos);
      pred_pos = pred_pos + 1;
      pred_offset = 0;
    end else begin
      pred_offset = pred_offset + 1;
    end
  endfunction

  // Take results
  always @(negedge clk) begin
    if (result_fire) begin
      take_result(result_sample);
      result_rise_pending = 1'b1;
    end else if (east_enable && result_held_valid && (result_valid !== 1'b1 || result_data !== result_sample)) begin
      fail("result_valid fell or result_data changed before the transfer");
    end
    result_held_valid = result_valid === 1'b1 && rst_history[0] === 1'b1;
    if (east_enable && result_valid === 1'b1 && result_rise_pending && result_pos < order_count) begin
      result_rises(result_pos);
      result_rise_pending = 1'b0;
    end
    result_ready = east_enable && !result_hold && !roll(result_drop_percent);
    result_fire = result_valid === 1'b1 && result_ready;
    result_sample = result_data;
  end

  // Take prediction beats
  always @(negedge clk) begin
    if (pred_fire) take_pred(pred_sample);
    else if (east_enable && pred_held_valid && (pred_valid !== 1'b1 || pred_data !== pred_sample))
      fail("pred_valid fell or pred_data changed before the transfer");
    pred_held_valid = pred_valid === 1'b1 && rst_history[0] === 1'b1;
    pred_ready = east_enable && !pred_hold && !roll(pred_drop_percent);
    pred_fire = pred_valid === 1'b1 && pred_ready;
    pred_sample = pred_data;
  end

  // Check the core ports around a core reset
  always @(negedge clk) begin
    logic [4:0] ports;
    ports = {desc_ready, ref_ready, orig_ready, result_valid, pred_valid};
    if (cycle < LOG_CYCLES) west_open_log[cycle] = {desc_ready === 1'b1, ref_ready === 1'b1, orig_ready === 1'b1};
    // In test mode the reset pin reaches the ports directly, so they close from the first edge with rst_n low
    if ((test_mode === 1'b1) ? !rst_history[0] : (!rst_history[2] || !rst_history[3])) begin
      if (ports !== 5'b00000)
        fail($sformatf("core ports %b (desc, ref, orig ready, result, pred valid) open in reset, cycle %0d",
                       ports, cycle));
    end else if (core_watch && $isunknown(ports)) begin
      fail($sformatf("core port handshake unknown: %b", ports));
    end
  end

  // Keep desc_ready low while an accepted CU still loads
  always @(posedge clk) begin
    if (core_watch && desc_ready === 1'b1)
      for (int pos = 0; pos < desc_pos; pos++)
        if (ref_pos <= pos || orig_pos <= pos) begin
          fail($sformatf("desc_ready high while stream CU %0d still loads", pos));
          break;
        end
  end

  // Find the first cycle in a window with a west port open
  function automatic int first_open(input int unsigned from, input int unsigned to, input bit [2:0] mask);
    for (int unsigned c = from; c <= to && c < LOG_CYCLES; c++)
      if ((west_open_log[c] & mask) != 3'b000) return int'(c);
    return -1;
  endfunction

  // Count west transfers at the clk edge that takes them
  int desc_transfers = 0;
  int west_transfers = 0;

  always @(posedge clk) begin
    if (desc_valid && desc_ready === 1'b1) desc_transfers <= desc_transfers + 1;
    west_transfers <= west_transfers + int'(desc_valid && desc_ready === 1'b1) +
                      int'(ref_valid && ref_ready === 1'b1) + int'(orig_valid && orig_ready === 1'b1);
  end
