// Faulty model of fakeram_256x64 with one stuck-at bit

module fakeram_256x64 #(
  parameter int FAULT_BIT = 0,
  parameter int FAULT_ADDRESS = -1,
  parameter bit FAULT_VALUE = 1'b0
) (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        faulty;
  int          fault_bit;
  int          fault_address;
  int          fault_value;
  string       fault_scope;

  // Arm the fault when the plusarg names this instance
  initial begin
    faulty = 1'b0;
    fault_bit = FAULT_BIT;
    fault_address = FAULT_ADDRESS;
    fault_value = int'(FAULT_VALUE);
    if ($value$plusargs("fault_scope=%s", fault_scope)) begin
      faulty = fault_scope == $sformatf("%m");
    end
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_value=%d", fault_value));
    if (faulty) begin
      $display("fault: %m bit %0d address %0d stuck at %0d", fault_bit, fault_address, fault_value);
    end
  end

  // Force the stuck bit on every read of the faulty cell
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
      if (faulty && (fault_address < 0 || fault_address == int'(addr_in))) begin
        rd_out[fault_bit] <= fault_value[0];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
