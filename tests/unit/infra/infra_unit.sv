// Ring node, register block and BIST controller of one unit

module infra_unit (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        block_idle,
  input  logic [19:0] bist_fail,
  input  logic        cu_done,
  output logic        bist_close,
  output logic        bist_select,
  output logic        core_logic_rst_n
);

  logic        core_port_rst_n;
  logic        ring_port_rst_n;
  logic        ring_logic_rst_n;
  logic        request_toggle;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        response_toggle;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        bist_request;
  logic        bist_running;
  logic        bist_done;
  logic [12:0] bist_command;
  logic [13:0] bist_cycles;

  // Synchronize each reset in its own domain
  ame_reset_sync u_core_reset (
    .clk        (clk),
    .pin_rst_n  (rst_n),
    .test_mode  (test_mode),
    .port_rst_n (core_port_rst_n),
    .logic_rst_n(core_logic_rst_n)
  );

  ame_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .pin_rst_n  (ring_rst_n),
    .test_mode  (test_mode),
    .port_rst_n (ring_port_rst_n),
    .logic_rst_n(ring_logic_rst_n)
  );

  ame_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_logic_rst_n),
    .ring_port_rst_n (ring_port_rst_n),
    .core_reset_n    (core_logic_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_toggle (response_toggle),
    .response_status (response_status),
    .response_data   (response_data)
  );

  ame_register_block u_register_block (
    .clk             (clk),
    .rst_n           (core_logic_rst_n),
    .ring_reset_n    (ring_logic_rst_n),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data_lsb(request_data[0]),
    .response_toggle (response_toggle),
    .response_status (response_status),
    .response_data   (response_data),
    .bist_request    (bist_request),
    .bist_close      (bist_close),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_cycles     (bist_cycles),
    .cu_done         (cu_done)
  );

  ame_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_logic_rst_n),
    .bist_request(bist_request),
    .block_idle  (block_idle),
    .bist_close  (bist_close),
    .bist_running(bist_running),
    .bist_select (bist_select),
    .bist_command(bist_command),
    .bist_done   (bist_done),
    .bist_cycles (bist_cycles)
  );

endmodule
