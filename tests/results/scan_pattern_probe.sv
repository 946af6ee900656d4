// Scan pattern record

module scan_pattern_probe;

  localparam int SHOWN = 64;

  int shift_cycles = 0;

  function automatic logic [SHOWN-1:0] bits_in(input int chain);
    logic [SHOWN-1:0] bits;
    for (int j = 0; j < SHOWN; j++) begin
      bits[SHOWN - 1 - j] = scan_shift_tb.pattern[chain][j];
    end
    return bits;
  endfunction

  function automatic logic [SHOWN-1:0] bits_out(input int chain);
    logic [SHOWN-1:0] bits;
    for (int j = 0; j < SHOWN; j++) begin
      bits[SHOWN - 1 - j] = scan_shift_tb.observed[chain][scan_shift_tb.LENGTH[chain] - 1 + j];
    end
    return bits;
  endfunction

  // Count the shift edges from the first bit driven
  initial begin
    @(negedge scan_shift_tb.clk);
    forever begin
      @(posedge scan_shift_tb.clk);
      if (scan_shift_tb.scan_en === 1'b1) begin
        shift_cycles++;
      end
    end
  end

  // Print the bits going in once the bench has made them
  initial begin
    @(negedge scan_shift_tb.clk);
    for (int i = 0; i < scan_shift_tb.CHAINS; i++) begin
      $display("scan_pattern: chain %0d in %h", i, bits_in(i));
    end
  end

  // Print the bits that left each chain after its traced length
  final begin
    for (int i = 0; i < scan_shift_tb.CHAINS; i++) begin
      $display("scan_pattern: chain %0d out %h", i, bits_out(i));
    end
    $display("scan_pattern: %0d shift cycles", shift_cycles);
  end

endmodule

bind scan_shift_tb scan_pattern_probe u_pattern_probe ();
