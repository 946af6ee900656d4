// Register block

module ame_register_block (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_reset_n,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  input  logic        request_data_lsb,
  output logic        response_toggle,
  output logic [1:0]  response_status,
  output logic [31:0] response_data,
  output logic        bist_request,
  input  logic        bist_close,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [19:0] bist_fail,
  input  logic [13:0] bist_cycles,
  input  logic        cu_done
);

  localparam logic [31:0] IDENTIFIER = 32'h414D_4531;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BIST_FAIL = 8'h03;
  localparam logic [7:0] ADDRESS_BIST_CYCLES = 8'h04;
  localparam logic [7:0] ADDRESS_CU_COUNT = 8'h05;

  logic        ring_reset_sync_n;
  logic        crossing_rst_n;
  logic        request_sync;
  logic        request_seen;
  logic        request_event;
  logic        access_pending;
  logic        held_write;
  logic [7:0]  held_address;
  logic        held_data_lsb;

  logic        response_dropped;
  logic        response_unknown;
  logic        bist_finished;
  logic [31:0] cu_count;
  logic [31:0] read_value;
  logic        read_known;
  logic        write_known;
  logic        bist_start;

  // Synchronize the ring reset and the request toggle
  ame_sync u_ring_reset_sync (
    .clk     (clk),
    .data_in (ring_reset_n),
    .data_out(ring_reset_sync_n)
  );

  ame_sync u_request_sync (
    .clk     (clk),
    .data_in (request_toggle),
    .data_out(request_sync)
  );

  assign crossing_rst_n = rst_n & ring_reset_sync_n;
  assign request_event = request_sync ^ request_seen;

  // Detect a new request
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      request_seen <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      request_seen <= request_sync;
      access_pending <= request_event;
    end
  end

  // Take the held request once the toggle has settled
  always_ff @(posedge clk) begin
    if (request_event) begin
      held_write <= request_write;
      held_address <= request_address;
      held_data_lsb <= request_data_lsb;
    end
  end

  // Select the read value
  always_comb begin
    read_known = 1'b1;
    case (held_address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CONTROL: read_value = '0;
      ADDRESS_BIST_STATUS: read_value = {28'd0, |bist_fail, bist_close & ~bist_running, bist_running, bist_done | bist_finished};
      ADDRESS_BIST_FAIL: read_value = {12'd0, bist_fail};
      ADDRESS_BIST_CYCLES: read_value = {18'd0, bist_cycles};
      ADDRESS_CU_COUNT: read_value = cu_count;
      default: begin
        read_value = '0;
        read_known = 1'b0;
      end
    endcase
  end

  assign write_known = held_address == ADDRESS_CONTROL;
  assign bist_start = access_pending & held_write & write_known & held_data_lsb;

  // Answer the access and return the toggle
  // A reset flips only the dropped bit, so that a response captured while the
  // reset lands reads either as answered or as dropped, never as another status.
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      response_toggle <= 1'b0;
      response_dropped <= 1'b1;
    end else if (access_pending) begin
      response_toggle <= ~response_toggle;
      response_dropped <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_pending) begin
      response_unknown <= held_write ? !write_known : !read_known;
      response_data <= held_write ? '0 : read_value;
    end
  end

  assign response_status = {response_dropped, response_unknown};

  // Pulse the BIST request
  always_ff @(posedge clk) begin
    if (!crossing_rst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= bist_start;
    end
  end

  // Hold BIST done until the next test starts
  // Done reads from the pulse as well, because running falls at the edge that raises it, one cycle before
  // bist_finished is set. A request that lands with the pulse starts a new test, so the clear comes first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_finished <= 1'b0;
    end else if (bist_request && !bist_close) begin
      bist_finished <= 1'b0;
    end else if (bist_done) begin
      bist_finished <= 1'b1;
    end
  end

  // Count results sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cu_count <= '0;
    end else if (cu_done) begin
      cu_count <= cu_count + 32'd1;
    end
  end

endmodule
