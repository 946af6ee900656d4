// East port

module ame_east_port (
    input  logic         clk,
    input  logic         drain_clk,
    input  logic         rst_n,
    input  logic         port_rst_n,

    input  logic         result_write,
    input  logic [127:0] result_word,
    output logic         result_full,
    output logic         result_sent,
    output logic [127:0] result_data,
    output logic         result_valid,
    input  logic         result_ready,

    input  logic         drain_available,
    output logic         drain_request,
    input  logic         drain_grant,
    input  logic         drain_data_valid,
    input  logic [111:0] drain_data,
    output logic         drain_empty,
    output logic         clock_enable,

    output logic [127:0] pred_data,
    output logic         pred_valid,
    input  logic         pred_ready
);

    localparam int DEPTH = 5;

    logic [111:0] buffer [DEPTH];
    logic [2:0]   write_index;
    logic [2:0]   read_index;
    logic [2:0]   buffer_count;
    logic [2:0]   in_flight;
    logic         buffer_pop;
    logic [2:0]   write_index_next;
    logic [2:0]   read_index_next;

    // Hold the result until it is taken
    assign result_full = result_valid;
    assign result_sent = result_valid && result_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || !port_rst_n) begin
            result_valid <= 1'b0;
        end else if (result_write) begin
            result_valid <= 1'b1;
        end else if (result_ready) begin
            result_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (result_write) begin
            result_data <= result_word;
        end
    end

    // Request a beat only while the buffer has room for every read in flight
    // The room is counted without pred_ready, so that the port input does not reach the macro addresses.
    assign drain_request = ({1'b0, buffer_count} + {1'b0, in_flight}) < 4'(DEPTH);
    assign buffer_pop    = (buffer_count != 3'd0) && (!pred_valid || pred_ready);
    assign drain_empty   = (buffer_count == 3'd0) && (in_flight == 3'd0) && !pred_valid;
    assign clock_enable  = drain_available || !drain_empty;

    assign write_index_next = (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
    assign read_index_next  = (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;

    // Count reads in flight and buffered beats
    always_ff @(posedge drain_clk) begin
        if (!rst_n) begin
            in_flight    <= 3'd0;
            buffer_count <= 3'd0;
            write_index  <= 3'd0;
            read_index   <= 3'd0;
        end else begin
            in_flight    <= in_flight + {2'd0, drain_grant} - {2'd0, drain_data_valid};
            buffer_count <= buffer_count + {2'd0, drain_data_valid} - {2'd0, buffer_pop};
            if (drain_data_valid) begin
                write_index <= write_index_next;
            end
            if (buffer_pop) begin
                read_index <= read_index_next;
            end
        end
    end

    always_ff @(posedge drain_clk) begin
        if (drain_data_valid) begin
            buffer[write_index] <= drain_data;
        end
    end

    // Register the prediction beat
    always_ff @(posedge drain_clk) begin
        if (!rst_n || !port_rst_n) begin
            pred_valid <= 1'b0;
        end else if (buffer_pop) begin
            pred_valid <= 1'b1;
        end else if (pred_ready) begin
            pred_valid <= 1'b0;
        end
    end

    always_ff @(posedge drain_clk) begin
        if (buffer_pop) begin
            pred_data <= {16'd0, buffer[read_index]};
        end
    end

endmodule
