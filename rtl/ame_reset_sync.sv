// Reset synchronizer

module ame_reset_sync (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic test_mode,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic [2:0] stage;

  // Shift the pin level through three plain stages
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], pin_rst_n};
  end

  // Follow the pin in test mode
  assign port_rst_n = test_mode ? pin_rst_n : stage[1];
  assign logic_rst_n = test_mode ? pin_rst_n : stage[2];

endmodule
