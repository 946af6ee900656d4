// SRAM wrapper with BIST access

module ame_sram_wrapper #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_valid,
  input  logic             request_write,
  input  logic [7:0]       request_address,
  input  logic [WIDTH-1:0] request_data,
  output logic [WIDTH-1:0] rdata,
  input  logic             bist_select,
  input  logic [12:0]      bist_command,
  output logic             bist_fail
);

  localparam logic [WIDTH-1:0] ODD_COLUMNS = {(WIDTH / 2){2'b10}};

  logic             command_access;
  logic             command_write;
  logic             command_polarity;
  logic [1:0]       command_background;
  logic [7:0]       command_address;
  logic [WIDTH-1:0] command_word;
  logic             command_check;
  logic             command_clear;

  logic             macro_enable;
  logic             macro_write;
  logic [7:0]       macro_address;
  logic [WIDTH-1:0] macro_data;
  logic [WIDTH-1:0] macro_rdata;

  logic [2:0]       check_pipe;
  logic [2:0]       polarity_pipe;
  logic [2:0]       row_pipe;
  logic [1:0]       background_pipe [3];
  logic [WIDTH-1:0] expected_word;
  logic             mismatch;

  // Register the broadcast command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_access <= 1'b0;
      command_write <= 1'b0;
    end else begin
      command_access <= bist_command[0];
      command_write <= bist_command[1];
    end
  end

  always_ff @(posedge clk) begin
    command_polarity <= bist_command[2];
    command_background <= bist_command[4:3];
    command_address <= bist_command[12:5];
  end

  assign command_check = command_access & ~command_write;
  assign command_clear = ~command_access & command_write;

  // Expand the background for this width and address
  assign command_word = background_word(command_polarity, command_background, command_address[0]);

  // Select the input register source
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else if (bist_select) begin
      macro_enable <= command_access;
      macro_write <= command_access & command_write;
    end else begin
      macro_enable <= request_valid;
      macro_write <= request_valid & request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_select) begin
      macro_address <= command_address;
      macro_data <= command_word;
    end else begin
      macro_address <= request_address;
      macro_data <= request_data;
    end
  end

  // Drive the macro from the input register
  if (WIDTH == 128) begin : g_wide
    fakeram_256x128 u_macro (
      .rd_out (macro_rdata),
      .addr_in(macro_address),
      .we_in  (macro_write),
      .wd_in  (macro_data),
      .clk    (clk),
      .ce_in  (macro_enable)
    );
  end else begin : g_narrow
    fakeram_256x64 u_macro (
      .rd_out (macro_rdata),
      .addr_in(macro_address),
      .we_in  (macro_write),
      .wd_in  (macro_data),
      .clk    (clk),
      .ce_in  (macro_enable)
    );
  end

  // Capture the read word
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  // Delay the expected pattern to the capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[1:0], command_check & bist_select};
    end
  end

  always_ff @(posedge clk) begin
    polarity_pipe <= {polarity_pipe[1:0], command_polarity};
    row_pipe <= {row_pipe[1:0], command_address[0]};
    background_pipe[0] <= command_background;
    background_pipe[1] <= background_pipe[0];
    background_pipe[2] <= background_pipe[1];
  end

  // Compare into the sticky fail bit
  assign expected_word = background_word(polarity_pipe[2], background_pipe[2], row_pipe[2]);
  assign mismatch = check_pipe[2] & (rdata != expected_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (command_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // Backgrounds: 0 solid, 1 checkerboard, 2 row stripe, 3 column stripe
  function automatic logic [WIDTH-1:0] background_word(
    input logic       polarity,
    input logic [1:0] background,
    input logic       row
  );
    logic row_flip;
    logic column_flip;
    row_flip = polarity ^ (row & (background[0] ^ background[1]));
    column_flip = background[0];
    return {WIDTH{row_flip}} ^ ({WIDTH{column_flip}} & ODD_COLUMNS);
  endfunction

endmodule
