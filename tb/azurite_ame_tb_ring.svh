// Ring controller, ring checks and the next unit

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h03;
  localparam logic [7:0] ADDRESS_BIST_CYCLES = 8'h04;
  localparam logic [7:0] ADDRESS_CU_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h06;
  localparam logic [31:0] UNIT_ID = 32'h414D_4531;
  localparam logic [31:0] NEXT_UNIT_ID = 32'h4E45_5854;

  bit ring_watch = 1'b0;
  int unsigned ring_send_cycle = 0;

  // Frames seen on ring_out
  logic [47:0] out_frames [0:255];
  int unsigned out_frame_cycle [0:255];
  int out_frame_count = 0;
  int out_index = 6;
  logic [47:0] out_frame = '0;
  int unsigned out_header_cycle = 0;

  // Frames that come back to the controller past the next unit
  logic [47:0] back_frames [0:255];
  int back_write = 0;
  int back_read = 0;
  int next_unit_answers = 0;

  // Ring requests, served by one process
  bit ring_request = 1'b0;
  logic [47:0] ring_request_frame = '0;
  bit ring_request_at_once = 1'b0;

  // Send one frame, the header at the next falling edge or at once
  task automatic ring_send(input logic [47:0] frame, input bit at_once = 1'b0);
    ring_request_frame = frame;
    ring_request_at_once = at_once;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  initial begin
    forever begin
      wait (ring_request);
      for (int i = 0; i < 6; i++) begin
        if (i > 0 || !ring_request_at_once) @(negedge ring_clk);
        ring_in_frame = (i == 0);
        ring_in_data = ring_request_frame[47 - 8 * i -: 8];
        if (i == 0) ring_send_cycle = ring_cycle + 1;
      end
      @(negedge ring_clk);
      ring_in_frame = 1'b0;
      ring_in_data = 8'(next_random());
      ring_request = 1'b0;
    end
  end

  function automatic void back_push(input logic [47:0] frame);
    back_frames[back_write % 256] = frame;
    back_write = back_write + 1;
  endfunction

  // Act as the next unit on the ring
  function automatic void next_unit_take(input logic [47:0] frame);
    if (frame[47]) begin
      back_push(frame);
    end else if (frame[43:40] != 4'd0) begin
      back_push({frame[47:44], frame[43:40] - 4'd1, frame[39:0]});
    end else begin
      next_unit_answers = next_unit_answers + 1;
      if (frame[46:44] == 3'd0 && frame[39:32] == 8'h00) back_push({1'b1, 3'd0, 4'd0, frame[39:32], NEXT_UNIT_ID});
      else back_push({1'b1, 3'd1, 4'd0, frame[39:32], frame[31:0]});
    end
  endfunction

  // Collect frames from ring_out
  always @(negedge ring_clk) begin
    if (!ring_rst_history[1] && !ring_rst_history[2]) begin
      if (ring_out_frame !== 1'b0) fail($sformatf("ring_out_frame %b in ring reset", ring_out_frame));
      out_index = 6;
    end else if (ring_watch) begin
      if (ring_out_frame === 1'b1) begin
        if (out_index < 6) fail($sformatf("ring frame cut after %0d bytes", out_index));
        out_frame = {ring_out_data, 40'h0};
        out_header_cycle = ring_cycle;
        out_index = 1;
      end else if (ring_out_frame !== 1'b0) begin
        fail("ring_out_frame unknown");
      end else if (out_index < 6) begin
        out_frame[47 - 8 * out_index -: 8] = ring_out_data;
        out_index = out_index + 1;
        if (out_index == 6) begin
          if ($isunknown(out_frame)) fail($sformatf("ring frame with unknown bytes %h", out_frame));
          out_frames[out_frame_count % 256] = out_frame;
          out_frame_cycle[out_frame_count % 256] = out_header_cycle;
          out_frame_count = out_frame_count + 1;
          next_unit_take(out_frame);
        end
      end
    end
  end

  // Wait for the next frame back at the controller
  bit receive_request = 1'b0;
  int receive_limit = 400;
  logic [47:0] receive_frame = '0;
  bit receive_done = 1'b0;

  task automatic ring_receive(output logic [47:0] frame, output bit received, input int max_ring_cycles = 400);
    receive_limit = max_ring_cycles;
    receive_request = 1'b1;
    wait (!receive_request);
    frame = receive_frame;
    received = receive_done;
  endtask

  initial begin
    forever begin
      wait (receive_request);
      receive_done = 1'b0;
      receive_frame = '0;
      for (int t = 0; t < receive_limit && !receive_done; t++) begin
        if (back_read != back_write) begin
          receive_frame = back_frames[back_read % 256];
          back_read = back_read + 1;
          receive_done = 1'b1;
        end else begin
          @(negedge ring_clk);
        end
      end
      receive_request = 1'b0;
    end
  end

  // Send a command to this unit and wait for its answer
  task automatic ring_command(input logic [2:0] command, input logic [7:0] address, input logic [31:0] data,
                              output logic [2:0] status, output logic [31:0] read_data, output bit answered,
                              input bit at_once = 1'b0, input int max_ring_cycles = 400);
    logic [47:0] frame;
    bit received;
    back_read = back_write;
    ring_send({1'b0, command, 4'd0, address, data}, at_once);
    answered = 1'b0;
    status = 3'd7;
    read_data = '0;
    ring_receive(frame, received, max_ring_cycles);
    if (!received) return;
    answered = 1'b1;
    status = frame[46:44];
    read_data = frame[31:0];
    if (!frame[47] || frame[43:40] != 4'd0 || frame[39:32] != address)
      fail($sformatf("answer %h to command %0d at address %h is malformed", frame, command, address));
    if (status == 3'd0 && command == 3'd1 && read_data != data)
      fail($sformatf("write answer at %h carries %h, not the data written %h", address, read_data, data));
  endtask

  // Read a register, expecting the given status
  task automatic reg_read(input logic [7:0] address, output logic [31:0] value, input logic [2:0] expected = 3'd0);
    logic [2:0] status;
    bit answered;
    ring_command(3'd0, address, 32'h0, status, value, answered);
    if (!answered) fail($sformatf("no answer to the read of %h", address));
    else if (status != expected) fail($sformatf("read of %h answered with status %0d, expected %0d", address,
                                                status, expected));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value, input logic [2:0] expected = 3'd0);
    logic [2:0] status;
    logic [31:0] echo;
    bit answered;
    ring_command(3'd1, address, value, status, echo, answered);
    if (!answered) fail($sformatf("no answer to the write of %h", address));
    else if (status != expected) fail($sformatf("write of %h answered with status %0d, expected %0d", address,
                                                status, expected));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  // Poll BIST_STATUS until done
  task automatic bist_wait_done(input int max_cycles, output logic [31:0] status);
    int unsigned start;
    start = cycle;
    status = '0;
    while (cycle - start < max_cycles) begin
      reg_read(ADDRESS_BIST_STATUS, status);
      if (status[0]) return;
    end
    fail($sformatf("BIST not done after %0d cycles, status %h", max_cycles, status));
  endtask

  // Read BIST_STATUS back to back until done, after a request
  // A read samples the register at some cycle between its header and its answer, and the status may only move from
  // requested to running to done. The request therefore held from the first answer that showed it to the header of
  // the last read that was not done, and the test ran from the first answer that showed it running to the header of
  // the last such read. No descriptor may be taken in the first span, and no west beat in the second.
  int unsigned running_from = 0;
  int status_reads = 0;
  string status_trail = "";

  task automatic bist_status_train(input int max_cycles, output logic [31:0] value);
    logic [2:0] status;
    bit answered;
    int stage;
    int step;
    int unsigned start;
    int sent_desc;
    int sent_west;
    int waiting_from_desc;
    int waiting_to_desc;
    int running_from_west;
    int running_to_west;
    logic [3:0] previous;
    start = cycle;
    stage = 0;
    running_from = 0;
    status_reads = 0;
    status_trail = "";
    waiting_from_desc = -1;
    waiting_to_desc = -1;
    running_from_west = -1;
    running_to_west = -1;
    value = '0;
    previous = '0;
    while (stage < 3) begin
      sent_desc = desc_transfers;
      sent_west = west_transfers;
      ring_command(3'd0, ADDRESS_BIST_STATUS, 32'h0, status, value, answered);
      if (!answered || status != 3'd0) begin
        fail($sformatf("read %0d of BIST_STATUS answered %0d with status %0d", status_reads, answered, status));
        return;
      end
      status_reads = status_reads + 1;

      // Keep each new value in the trail
      if (status_reads == 1) status_trail = $sformatf("%0h", value[3:0]);
      else if (value[3:0] != previous) status_trail = {status_trail, $sformatf(" %0h", value[3:0])};
      previous = value[3:0];

      case (value[2:0])
        3'b100: step = 1;
        3'b010: step = 2;
        3'b001: step = 3;
        default: step = 0;
      endcase
      if (step == 0)
        fail($sformatf("BIST_STATUS read %h at read %0d after the request, %0d cycles on (values %s)", value,
                       status_reads, cycle - start, status_trail));
      else if (step < stage)
        fail($sformatf("BIST_STATUS went back to %h at read %0d, %0d cycles on (values %s)", value, status_reads,
                       cycle - start, status_trail));
      if (step == 1 || step == 2) begin
        if (waiting_from_desc < 0) waiting_from_desc = desc_transfers;
        waiting_to_desc = sent_desc;
      end
      if (step == 2) begin
        if (running_from_west < 0) begin
          running_from_west = west_transfers;
          running_from = cycle;
        end
        running_to_west = sent_west;
      end
      if (step > stage) stage = step;
      if (stage < 3 && cycle - start > max_cycles) begin
        fail($sformatf("BIST not done after %0d cycles (values %s)", max_cycles, status_trail));
        return;
      end
    end

    // Check the west ports over the spans that the reads prove
    if (running_from_west < 0) fail($sformatf("no read saw the BIST running (values %s)", status_trail));
    if (waiting_to_desc > waiting_from_desc)
      fail($sformatf("%0d descriptors taken while BIST_STATUS read requested or running",
                     waiting_to_desc - waiting_from_desc));
    if (running_to_west > running_from_west)
      fail($sformatf("%0d west beats taken while BIST_STATUS read running", running_to_west - running_from_west));
  endtask
