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
  // The pin enters the logic only through this kept gate, whose output is 0 while test_mode is 0. Case analysis
  // in the functional and BIST modes then stops the raw reset at the gate, ahead of the logic that it resets.
  logic pin_in_test;

  AND2x2_ASAP7_75t_L u_bypass_gate (
    .A(test_mode),
    .B(pin_rst_n),
    .Y(pin_in_test)
  );

  assign port_rst_n = pin_in_test | (stage[1] & ~test_mode);
  assign logic_rst_n = pin_in_test | (stage[2] & ~test_mode);

endmodule
