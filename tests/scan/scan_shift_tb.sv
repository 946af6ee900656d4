// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_NS = 5.0;
  localparam int PATTERN = 192;
  localparam int LONGEST = max_length();
  localparam int SHIFTS = LONGEST + PATTERN;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [15:0]  scan_in = '0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  wire  [15:0]  scan_out;

  logic         pattern [CHAINS][SHIFTS];
  logic         observed [CHAINS][SHIFTS];

  azurite_ame dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (clk),
    .ring_rst_n    (ring_rst_n),
    .desc_data     (128'd0),
    .desc_valid    (1'b0),
    .desc_ready    (),
    .ref_data      (128'd0),
    .ref_valid     (1'b0),
    .ref_ready     (),
    .orig_data     (64'd0),
    .orig_valid    (1'b0),
    .orig_ready    (),
    .ring_in_data  (8'd0),
    .ring_in_frame (1'b0),
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .result_data   (),
    .result_valid  (),
    .result_ready  (1'b0),
    .pred_data     (),
    .pred_valid    (),
    .pred_ready    (1'b0),
    .ring_out_data (),
    .ring_out_frame(),
    .scan_out      (scan_out)
  );

  // Drive both clocks with the tester's one waveform
  always #(HALF_NS) clk = ~clk;

  function automatic int max_length();
    int longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = LENGTH[i] > longest ? LENGTH[i] : longest;
    end
    return longest;
  endfunction

  // Fill each chain's pattern from its own LFSR
  task automatic make_patterns();
    logic [15:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 16'hACE1 ^ (16'(i) * 16'h1357);
      for (int t = 0; t < SHIFTS; t++) begin
        pattern[i][t] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // Find the shift count and polarity at which the pattern comes out
  task automatic measure(input int chain, output int length, output int inverted);
    bit match;
    length = -1;
    inverted = 0;
    for (int delay = 1; delay <= SHIFTS - PATTERN / 2 && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        match = 1'b1;
        for (int j = 0; delay - 1 + j < SHIFTS && match; j++) begin
          match = observed[chain][delay - 1 + j] === (pattern[chain][j] ^ 1'(polarity));
        end
        if (match) begin
          length = delay;
          inverted = polarity;
        end
      end
    end
  endtask

  // Shift the patterns in and record every scan output
  initial begin
    int failures;
    int length;
    int inverted;
    failures = 0;
    make_patterns();
    $display("scan_shift: %0d chains, longest %0d, shifting %0d bits", CHAINS, LONGEST, SHIFTS);
    for (int t = 0; t < SHIFTS; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        scan_in[i] = pattern[i][t];
      end
      @(posedge clk);
      #(HALF_NS / 2);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][t] = scan_out[i];
      end
      if (t % 256 == 255) begin
        $display("scan_shift: %0d shifts done", t + 1);
      end
    end

    // Compare each chain with its traced length and inversion
    for (int i = 0; i < CHAINS; i++) begin
      measure(i, length, inverted);
      if (length == LENGTH[i] && inverted == INVERTED[i]) begin
        $display("scan_shift: ok   chain %0d length %0d%s", i, length, inverted ? ", inverted" : "");
      end else begin
        failures++;
        if (length < 0) begin
          $display("scan_shift: FAIL chain %0d pattern never seen, expected after %0d shifts%s", i, LENGTH[i],
                   INVERTED[i] ? " inverted" : "");
        end else begin
          $display("scan_shift: FAIL chain %0d length %0d%s, expected %0d%s", i, length, inverted ? " inverted" : "",
                   LENGTH[i], INVERTED[i] ? " inverted" : "");
        end
      end
    end
    if (failures != 0) begin
      $error("scan_shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains shifted", CHAINS);
    end
    $finish;
  end

endmodule
