// March C- memory BIST controller

module ame_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_request,
  input  logic        block_idle,
  output logic        bist_close,
  output logic        bist_running,
  output logic        bist_select,
  output logic [12:0] bist_command,
  output logic        bist_done,
  output logic [13:0] bist_cycles
);

  // Select settling, result drain and west port closing, in cycles
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;
  localparam logic [2:0] CLOSE_CYCLES = 3'd2;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  state_t     state;
  logic [2:0] delay_count;
  logic       select_q;

  logic [1:0] background;
  logic [2:0] element;
  logic [7:0] position;
  logic       phase;

  logic       two_operations;
  logic       descending;
  logic       last_operation;
  logic       last_position;
  logic       last_element;
  logic       last_background;
  logic       write_now;
  logic       polarity_now;
  logic [7:0] address_now;

  // Decode the current March operation
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_operation = !two_operations || phase;
  assign last_position = position == 8'd255;
  assign last_element = element == 3'd5;
  assign last_background = background == 2'd3;
  assign write_now = (element == 3'd0) || phase;
  assign polarity_now = ((element == 3'd2) || (element == 3'd4)) ^ phase;
  assign address_now = descending ? ~position : position;

  // Sequence the test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      delay_count <= '0;
      select_q <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      bist_done <= 1'b0;
      case (state)
        IDLE: begin
          if (bist_request) begin
            state <= WAIT;
            delay_count <= CLOSE_CYCLES;
          end
        end
        WAIT: begin
          // Skip block_idle for the first two cycles. desc_ready falls one cycle after bist_close and block_idle is
          // registered, so until then it can miss a descriptor taken just after the request.
          if (delay_count != 3'd0) begin
            delay_count <= delay_count - 3'd1;
          end else if (block_idle) begin
            state <= ENTER;
            select_q <= 1'b1;
            delay_count <= SETTLE_CYCLES;
          end
        end
        ENTER: begin
          delay_count <= delay_count - 3'd1;
          if (delay_count == 3'd0) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (last_operation && last_position && last_element && last_background) begin
            state <= DRAIN;
            delay_count <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          delay_count <= delay_count - 3'd1;
          if (delay_count == 3'd0) begin
            state <= LEAVE;
            select_q <= 1'b0;
            delay_count <= SETTLE_CYCLES;
          end
        end
        default: begin
          delay_count <= delay_count - 3'd1;
          if (delay_count == 3'd0) begin
            state <= IDLE;
            bist_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Step through backgrounds, elements, addresses and operations
  always_ff @(posedge clk) begin
    if (!rst_n || state != MARCH) begin
      background <= '0;
      element <= '0;
      position <= '0;
      phase <= 1'b0;
    end else begin
      phase <= !last_operation;
      if (last_operation) begin
        position <= position + 8'd1;
      end
      if (last_operation && last_position) begin
        element <= last_element ? 3'd0 : element + 3'd1;
      end
      if (last_operation && last_position && last_element) begin
        background <= background + 2'd1;
      end
    end
  end

  // Register the broadcast command: address, background, polarity, write, access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_command <= '0;
    end else if (state == MARCH) begin
      bist_command <= {address_now, background, polarity_now, write_now, 1'b1};
    end else if (state == ENTER && delay_count == 3'd0) begin
      bist_command <= 13'b10;
    end else begin
      bist_command <= '0;
    end
  end

  // Count cycles from the first access to done
  always_ff @(posedge clk) begin
    if (!rst_n || state == ENTER) begin
      bist_cycles <= '0;
    end else if (state == MARCH || state == DRAIN || state == LEAVE) begin
      bist_cycles <= bist_cycles + 14'd1;
    end
  end

  assign bist_close = state != IDLE;
  assign bist_running = state != IDLE && state != WAIT;

  // Keep the select pin through synthesis for case analysis
  BUFx2_ASAP7_75t_L u_select_buffer (
    .A(select_q),
    .Y(bist_select)
  );

endmodule
