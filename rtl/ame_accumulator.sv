// Normal equation accumulators

module ame_accumulator #(
    parameter int LANES = 2
) (
    input  logic          clk,
    input  logic          rst_n,
    output logic          clock_enable,

    input  logic          pass_start,

    input  logic          sample_valid,
    input  logic          sample_last,
    input  logic [167:0]  sample_phi,
    input  logic [27:0]   sample_error,
    input  logic [27:0]   sample_magnitude,

    output logic          sums_valid,
    output logic [1079:0] sums,
    output logic [26:0]   pass_cost
);

    localparam int TERMS    = 6;
    localparam int PRODUCTS = 27;

    logic signed [13:0] phi [LANES][TERMS];
    logic signed [13:0] error [LANES];
    logic signed [27:0] product [LANES][PRODUCTS];
    logic [13:0]        magnitude [LANES];
    logic               product_valid;
    logic               product_last;
    logic [28:0]        pair_sum [PRODUCTS];
    logic               pair_valid;
    logic               pair_last;
    logic [39:0]        sum [PRODUCTS];

    // Unpack the lanes
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            for (int t = 0; t < TERMS; t++) begin
                phi[l][t] = sample_phi[84*l + 14*t +: 14];
            end
            error[l] = sample_error[14*l +: 14];
        end
    end

    // Register the products of each lane
    // The upper triangle of phi phi^T comes first in row order, then E phi.
    always_ff @(posedge clk) begin
        if (sample_valid) begin
            for (int l = 0; l < LANES; l++) begin
                for (int i = 0; i < TERMS; i++) begin
                    for (int j = i; j < TERMS; j++) begin
                        product[l][i*TERMS - (i*(i-1))/2 + (j-i)] <= phi[l][i] * phi[l][j];
                    end
                    product[l][21 + i] <= error[l] * phi[l][i];
                end
                magnitude[l] <= sample_magnitude[14*l +: 14];
            end
        end
    end

    // Add the two lanes, then add their sum into each accumulator
    always_ff @(posedge clk) begin
        if (product_valid) begin
            for (int p = 0; p < PRODUCTS; p++) begin
                pair_sum[p] <= {product[0][p][27], product[0][p]} + {product[1][p][27], product[1][p]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pass_start) begin
            for (int p = 0; p < PRODUCTS; p++) begin
                sum[p] <= 40'd0;
            end
        end else if (pair_valid) begin
            for (int p = 0; p < PRODUCTS; p++) begin
                sum[p] <= sum[p] + {{11{pair_sum[p][28]}}, pair_sum[p]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_last  <= 1'b0;
            pair_valid    <= 1'b0;
            pair_last     <= 1'b0;
            sums_valid    <= 1'b0;
            pass_cost     <= 27'd0;
        end else begin
            product_valid <= sample_valid;
            product_last  <= sample_valid && sample_last;
            pair_valid    <= product_valid;
            pair_last     <= product_valid && product_last;
            sums_valid    <= pair_valid && pair_last;
            if (pass_start) begin
                pass_cost <= 27'd0;
            end else if (product_valid) begin
                pass_cost <= pass_cost + {13'd0, magnitude[0]} + {13'd0, magnitude[1]};
            end
        end
    end

    always_comb begin
        for (int p = 0; p < PRODUCTS; p++) begin
            sums[40*p +: 40] = sum[p];
        end
    end

    assign clock_enable = pass_start || sample_valid || product_valid || pair_valid || sums_valid;

endmodule
