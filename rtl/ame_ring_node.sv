// Register ring node

module ame_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_port_rst_n,
  input  logic        core_reset_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        request_toggle,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        response_toggle,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h06;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd1;
  localparam logic [1:0] STATUS_DROPPED = 2'd2;

  typedef enum logic [1:0] {
    MODE_FORWARD,
    MODE_CONSUME,
    MODE_DROP
  } mode_t;

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    DECIDE,
    WAIT,
    READY,
    ANSWER
  } state_t;

  logic        core_ready;
  logic        core_in_reset;
  logic        crossing_rst_n;

  logic [7:0]  in_data;
  logic        in_frame;
  logic [2:0]  byte_index;
  mode_t       in_mode;
  logic        in_body;
  logic        header_forward;
  logic        header_consume;
  logic        node_free;
  logic        answering;
  logic        forward_now;
  logic [7:0]  forward_byte;

  state_t      state;
  logic [2:0]  command;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic        command_write;

  logic        response_sync;
  logic        response_seen;
  logic        response_event;
  logic        response_captured;
  logic [1:0]  captured_status;
  logic [31:0] captured_data;

  logic        answer_from_core;
  logic [1:0]  answer_status;
  logic [1:0]  core_status;
  logic [1:0]  header_status;
  logic [31:0] answer_word;
  logic [2:0]  answer_index;
  logic [7:0]  answer_byte;

  logic [7:0]  answer_drops;
  logic [7:0]  reset_drops;
  logic        count_answer_drop;
  logic        count_reset_drop;

  // Synchronize the core reset and the response toggle
  ame_sync u_core_reset_sync (
    .clk     (ring_clk),
    .data_in (core_reset_n),
    .data_out(core_ready)
  );

  ame_sync u_response_sync (
    .clk     (ring_clk),
    .data_in (response_toggle),
    .data_out(response_sync)
  );

  assign core_in_reset = ~core_ready;
  assign crossing_rst_n = ring_rst_n & core_ready;

  // Register the ring input
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= ring_in_frame;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Classify the byte in the input register
  assign in_body = !in_frame && byte_index != 3'd0;
  assign header_forward = in_frame && (in_data[7] || in_data[3:0] != 4'd0);
  assign header_consume = in_frame && !header_forward;
  assign node_free = state == IDLE || state == COLLECT;
  assign answering = state == ANSWER;
  assign forward_now = (header_forward && !answering) || (in_body && in_mode == MODE_FORWARD);

  // Decrease the hop count of a forwarded command
  assign forward_byte = (in_frame && !in_data[7]) ? {in_data[7:4], in_data[3:0] - 4'd1} : in_data;

  // Track the frame position and what to do with it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index <= '0;
      in_mode <= MODE_DROP;
    end else if (in_frame) begin
      byte_index <= 3'd1;
      if (answering || (header_consume && !node_free)) begin
        in_mode <= MODE_DROP;
      end else if (header_forward) begin
        in_mode <= MODE_FORWARD;
      end else begin
        in_mode <= MODE_CONSUME;
      end
    end else if (in_body) begin
      byte_index <= (byte_index == 3'd5) ? 3'd0 : byte_index + 3'd1;
    end
  end

  // Collect a consumed command
  always_ff @(posedge ring_clk) begin
    if (header_consume && node_free) begin
      command <= in_data[6:4];
    end
    if (state == COLLECT && in_body && in_mode == MODE_CONSUME) begin
      if (byte_index == 3'd1) begin
        command_address <= in_data;
      end else begin
        command_data <= {command_data[23:0], in_data};
      end
    end
    if (state == DECIDE && !core_in_reset && command == 3'd0 && command_address == ADDRESS_RING_STATUS) begin
      command_data <= {16'd0, reset_drops, answer_drops};
    end
  end

  assign command_write = command == 3'd1;

  // Handle the command
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      answer_from_core <= 1'b0;
      answer_status <= STATUS_DONE;
      answer_index <= '0;
    end else begin
      case (state)
        IDLE, COLLECT: begin
          if (in_frame) begin
            state <= header_consume ? COLLECT : IDLE;
          end else if (state == COLLECT && in_body && in_mode == MODE_CONSUME && byte_index == 3'd5) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          answer_from_core <= 1'b0;
          if (core_in_reset) begin
            state <= READY;
            answer_status <= STATUS_DROPPED;
          end else if (command > 3'd1) begin
            state <= READY;
            answer_status <= STATUS_UNKNOWN;
          end else if (command_address == ADDRESS_RING_STATUS) begin
            state <= READY;
            answer_status <= command_write ? STATUS_UNKNOWN : STATUS_DONE;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_in_reset) begin
            state <= READY;
            answer_status <= STATUS_DROPPED;
          end else if (response_event) begin
            state <= READY;
            answer_from_core <= 1'b1;
          end
        end
        READY: begin
          if (!forward_now) begin
            state <= ANSWER;
            answer_index <= 3'd1;
          end
        end
        default: begin
          answer_index <= answer_index + 3'd1;
          if (answer_index == 3'd5) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Toggle the request and watch the response toggle
  always_ff @(posedge ring_clk) begin
    if (!crossing_rst_n) begin
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      response_seen <= response_sync;
      if (state == DECIDE && command <= 3'd1 && command_address != ADDRESS_RING_STATUS) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  assign response_event = crossing_rst_n & (response_sync ^ response_seen);
  assign request_write = command_write;
  assign request_address = command_address;
  assign request_data = command_data;

  // Take the held response once its toggle has settled
  always_ff @(posedge ring_clk) begin
    if (response_event && state == WAIT) begin
      captured_status <= response_status;
      captured_data <= response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      response_captured <= 1'b0;
    end else begin
      response_captured <= response_event && state == WAIT && !core_in_reset;
    end
  end

  // Build the answer
  assign core_status = captured_status[1] ? STATUS_DROPPED : {1'b0, captured_status[0]};
  assign header_status = answer_from_core ? core_status : answer_status;
  assign answer_word = (answer_from_core && !command_write && !captured_status[1]) ? captured_data : command_data;

  always_comb begin
    case (answer_index)
      3'd1: answer_byte = command_address;
      3'd2: answer_byte = answer_word[31:24];
      3'd3: answer_byte = answer_word[23:16];
      3'd4: answer_byte = answer_word[15:8];
      default: answer_byte = answer_word[7:0];
    endcase
  end

  // Drive the registered ring output
  always_ff @(posedge ring_clk) begin
    if (!ring_port_rst_n) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else if (forward_now) begin
      ring_out_frame <= in_frame;
      ring_out_data <= forward_byte;
    end else if (state == READY) begin
      ring_out_frame <= 1'b1;
      ring_out_data <= {2'b10, header_status, 4'd0};
    end else if (state == ANSWER) begin
      ring_out_frame <= 1'b0;
      ring_out_data <= answer_byte;
    end else begin
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end
  end

  // Count dropped frames and commands, saturating
  assign count_answer_drop = in_frame && (answering || (header_consume && !node_free));
  assign count_reset_drop = ((state == DECIDE || state == WAIT) && core_in_reset)
                          || (response_captured && captured_status[1]);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_drops <= '0;
      reset_drops <= '0;
    end else begin
      if (count_answer_drop && answer_drops != 8'hFF) begin
        answer_drops <= answer_drops + 8'd1;
      end
      if (count_reset_drop && reset_drops != 8'hFF) begin
        reset_drops <= reset_drops + 8'd1;
      end
    end
  end

endmodule
