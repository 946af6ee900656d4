// Reference window store

module ame_reference_store (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         write_valid,
    input  logic         write_bank,
    input  logic [1:0]   write_macro,
    input  logic [7:0]   write_addr,
    input  logic [119:0] write_data,

    input  logic         read_bank,
    input  logic         ref_read_valid,
    input  logic [31:0]  ref_read_addr,
    output logic [479:0] ref_read_data,

    input  logic         bist_select,
    input  logic [12:0]  bist_command,
    output logic [7:0]   bist_fail
);

    logic [2:0]   read_pipe_valid;
    logic [2:0]   read_pipe_bank;
    logic [511:0] bank_a_data;
    logic [511:0] bank_b_data;
    logic [479:0] selected_data;

    // Place both banks
    for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar m = 0; m < 4; m++) begin : g_macro
            logic        write_here;
            logic        read_here;
            logic [7:0]  address;
            logic [127:0] read_word;

            assign write_here = write_valid && (write_bank == b[0]) && (write_macro == m[1:0]);
            assign read_here  = ref_read_valid && (read_bank == b[0]);
            assign address    = write_here ? write_addr : ref_read_addr[8*m +: 8];

            ame_sram_wrapper #(
                .WIDTH (128)
            ) u_macro (
                .clk             (clk),
                .rst_n           (rst_n),
                .request_valid   (write_here || read_here),
                .request_write   (write_here),
                .request_address (address),
                .request_data    ({8'd0, write_data}),
                .rdata           (read_word),
                .bist_select     (bist_select),
                .bist_command    (bist_command),
                .bist_fail       (bist_fail[4*b + m])
            );

            if (b == 0) begin : g_a
                assign bank_a_data[128*m +: 128] = read_word;
            end else begin : g_b
                assign bank_b_data[128*m +: 128] = read_word;
            end
        end
    end

    // Follow each read to its capture
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pipe_valid <= 3'd0;
        end else begin
            read_pipe_valid <= {read_pipe_valid[1:0], ref_read_valid};
        end
    end

    always_ff @(posedge clk) begin
        read_pipe_bank <= {read_pipe_bank[1:0], read_bank};
    end

    // Select the bank and register the words
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            selected_data[120*m +: 120] = read_pipe_bank[2] ? bank_b_data[128*m +: 120]
                                                            : bank_a_data[128*m +: 120];
        end
    end

    always_ff @(posedge clk) begin
        if (read_pipe_valid[2]) begin
            ref_read_data <= selected_data;
        end
    end

    // Check that a fill never meets a read on one macro
    // The check waits for the first reset to reach the store, because a simulation may start in any state and the
    // synchronized reset takes three cycles to arrive.
`ifndef SYNTHESIS
    logic reset_seen;

    initial begin
        reset_seen = 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            assert (!(write_valid && ref_read_valid && (write_bank == read_bank)));
        end
    end
`endif

endmodule
