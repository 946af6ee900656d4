// Reciprocal unit testbench

module reciprocal_tb;

    logic        clk;
    logic        rst_n;
    logic        start;
    logic [2:0]  start_index;
    logic [31:0] pivot;
    logic        busy;
    logic        result_valid;
    logic [2:0]  result_index;
    logic        result_skip;
    logic [4:0]  result_length;
    logic [16:0] result_estimate;
    logic        result_increment;

    logic [31:0] sent [$];
    int          errors;
    int          checked;

    ame_reciprocal dut (.*);

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    // Compute the expected quotient and length
    function automatic int bit_length(input logic [31:0] value);
        bit_length = 0;
        for (int b = 0; b < 32; b++) begin
            if (value[b]) bit_length = b + 1;
        end
    endfunction

    // Check each result against the exact division
    always @(posedge clk) begin
        if (rst_n && result_valid) begin
            logic [31:0] value;
            logic [15:0] divisor;
            int          length;
            logic [31:0] quotient;
            value  = sent.pop_front();
            length = bit_length(value);
            if (length >= 16) divisor = 16'(value >> (length - 16));
            else divisor = 16'(value << (16 - length));
            quotient = 32'h8000_0000 / {16'd0, divisor};
            checked++;
            if (result_skip !== ($signed(value) < 1024)) begin
                errors++;
                $display("FAIL pivot %0d skip %0b", $signed(value), result_skip);
            end else if (!result_skip && ({15'd0, result_estimate} + 32'(result_increment) !== quotient
                                          || result_length !== 5'(length))) begin
                errors++;
                $display("FAIL pivot %0d quotient %0d expected %0d", value, result_estimate + result_increment, quotient);
            end
        end
    end

    // Sweep every normalized divisor, then random and edge pivots
    initial begin
        errors  = 0;
        checked = 0;
        rst_n   = 1'b0;
        start   = 1'b0;
        start_index = 3'd0;
        pivot   = 32'd0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        for (int x = 32768; x < 65536; x++) begin
            #1;
            start = 1'b1;
            pivot = 32'(x);
            sent.push_back(pivot);
            @(posedge clk);
        end
        for (int t = 0; t < 20000; t++) begin
            #1;
            start = 1'b1;
            case (t % 4)
                0: pivot = $urandom;
                1: pivot = $urandom >> ($urandom % 31);
                2: pivot = 32'(1000 + $urandom % 50);
                default: pivot = 32'h7fff_ffff - ($urandom % 4);
            endcase
            sent.push_back(pivot);
            @(posedge clk);
            if (t % 5000 == 4999) $display("reciprocal: %0d random pivots sent", t + 1);
        end
        #1 start = 1'b0;
        repeat (8) @(posedge clk);
        if (errors == 0 && checked == 32768 + 20000) begin
            $display("PASS reciprocal %0d pivots", checked);
        end else begin
            $error("FAIL reciprocal %0d errors in %0d", errors, checked);
        end
        $finish;
    end

endmodule
