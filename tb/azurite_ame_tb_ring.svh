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
