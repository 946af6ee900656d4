// Behavioural model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [127:0] memory [256];

  // Wear out one word when +fakeram_fault_writes=N is given
  // From its Nth write on, the word stores all ones. N = 1 is a plain stuck word, and a larger N puts the
  // fault late in a BIST, where only the reads after that write can see it. With +fakeram_fault_from_ns=T
  // only writes from time T on are counted, which leaves out the writes that a random or all-ones start
  // makes before the reset reaches the wrapper.
  int fault_writes = 0;
  int fault_address = 255;
  real fault_from_ns = 0.0;
  int write_count = 0;

  // Couple two cells of one word when +fakeram_coupling_address=A is given
  // Bit 1 of word A then always stores the complement of bit 0. Only a background with equal neighbouring
  // columns (solid or row stripe) can see it.
  int coupling_address = -1;

  initial begin
    if ($value$plusargs("fakeram_fault_writes=%d", fault_writes)) begin
      if ($value$plusargs("fakeram_fault_address=%d", fault_address)) begin
      end
    end
    if ($value$plusargs("fakeram_coupling_address=%d", coupling_address)) begin
    end
    if ($value$plusargs("fakeram_fault_from_ns=%f", fault_from_ns)) begin
    end
  end

  function automatic logic [127:0] stored(input logic [7:0] address, input logic [127:0] word);
    if (fault_writes > 0 && int'(address) == fault_address && $realtime >= fault_from_ns * 1ns) begin
      write_count = write_count + 1;
      if (write_count >= fault_writes) word = '1;
    end
    if (int'(address) == coupling_address && $realtime >= fault_from_ns * 1ns) word[1] = ~word[0];
    return word;
  endfunction

  // Write replaces the word, read returns the word before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= stored(addr_in, wd_in);
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
