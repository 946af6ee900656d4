// Pivot reciprocal

module ame_reciprocal (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [2:0]  start_index,
    input  logic [31:0] pivot,

    output logic        busy,
    output logic        result_valid,
    output logic [2:0]  result_index,
    output logic        result_skip,
    output logic [4:0]  result_length,
    output logic [16:0] result_estimate,
    output logic        result_increment
);

    logic [4:0]  leading_zeros;
    logic [15:0] divisor;
    logic [16:0] seed;

    logic        stage0_valid;
    logic [2:0]  stage0_index;
    logic        stage0_skip;
    logic [4:0]  stage0_length;
    logic [15:0] stage0_divisor;
    logic [16:0] stage0_seed;

    logic        stage1_valid;
    logic [2:0]  stage1_index;
    logic        stage1_skip;
    logic [4:0]  stage1_length;
    logic [15:0] stage1_divisor;
    logic [16:0] stage1_seed;
    logic [24:0] stage1_residual;

    logic        stage2_valid;
    logic [2:0]  stage2_index;
    logic        stage2_skip;
    logic [4:0]  stage2_length;
    logic [15:0] stage2_divisor;
    logic [16:0] stage2_seed;
    logic [24:0] stage2_residual;
    logic [10:0] stage2_correction;

    logic [24:0] seed_residual;
    logic [10:0] correction;
    logic        increment;

    // Count the leading zeros of a positive pivot
    always_comb begin
        leading_zeros = 5'd0;
        for (int b = 0; b < 31; b++) begin
            if (pivot[b]) begin
                leading_zeros = 5'd31 - b[4:0];
            end
        end
    end

    assign divisor = 16'((pivot << leading_zeros) >> 16);

    // Look up the seed from the top divisor bits
    // Each entry is round(2^31 / (2^15 + 256 i + 128)), so that one Newton step lands on the quotient or one below it.
    always_comb begin
        case (divisor[14:8])
            7'd0: seed = 17'd65281;
            7'd1: seed = 17'd64777;
            7'd2: seed = 17'd64281;
            7'd3: seed = 17'd63792;
            7'd4: seed = 17'd63310;
            7'd5: seed = 17'd62836;
            7'd6: seed = 17'd62369;
            7'd7: seed = 17'd61909;
            7'd8: seed = 17'd61455;
            7'd9: seed = 17'd61008;
            7'd10: seed = 17'd60568;
            7'd11: seed = 17'd60133;
            7'd12: seed = 17'd59705;
            7'd13: seed = 17'd59283;
            7'd14: seed = 17'd58867;
            7'd15: seed = 17'd58457;
            7'd16: seed = 17'd58053;
            7'd17: seed = 17'd57654;
            7'd18: seed = 17'd57260;
            7'd19: seed = 17'd56872;
            7'd20: seed = 17'd56489;
            7'd21: seed = 17'd56111;
            7'd22: seed = 17'd55738;
            7'd23: seed = 17'd55370;
            7'd24: seed = 17'd55007;
            7'd25: seed = 17'd54649;
            7'd26: seed = 17'd54295;
            7'd27: seed = 17'd53946;
            7'd28: seed = 17'd53601;
            7'd29: seed = 17'd53261;
            7'd30: seed = 17'd52925;
            7'd31: seed = 17'd52593;
            7'd32: seed = 17'd52265;
            7'd33: seed = 17'd51942;
            7'd34: seed = 17'd51622;
            7'd35: seed = 17'd51306;
            7'd36: seed = 17'd50995;
            7'd37: seed = 17'd50686;
            7'd38: seed = 17'd50382;
            7'd39: seed = 17'd50081;
            7'd40: seed = 17'd49784;
            7'd41: seed = 17'd49490;
            7'd42: seed = 17'd49200;
            7'd43: seed = 17'd48913;
            7'd44: seed = 17'd48630;
            7'd45: seed = 17'd48349;
            7'd46: seed = 17'd48072;
            7'd47: seed = 17'd47798;
            7'd48: seed = 17'd47528;
            7'd49: seed = 17'd47260;
            7'd50: seed = 17'd46995;
            7'd51: seed = 17'd46733;
            7'd52: seed = 17'd46474;
            7'd53: seed = 17'd46218;
            7'd54: seed = 17'd45965;
            7'd55: seed = 17'd45714;
            7'd56: seed = 17'd45467;
            7'd57: seed = 17'd45222;
            7'd58: seed = 17'd44979;
            7'd59: seed = 17'd44739;
            7'd60: seed = 17'd44502;
            7'd61: seed = 17'd44267;
            7'd62: seed = 17'd44035;
            7'd63: seed = 17'd43805;
            7'd64: seed = 17'd43577;
            7'd65: seed = 17'd43352;
            7'd66: seed = 17'd43129;
            7'd67: seed = 17'd42908;
            7'd68: seed = 17'd42690;
            7'd69: seed = 17'd42474;
            7'd70: seed = 17'd42260;
            7'd71: seed = 17'd42048;
            7'd72: seed = 17'd41838;
            7'd73: seed = 17'd41631;
            7'd74: seed = 17'd41425;
            7'd75: seed = 17'd41222;
            7'd76: seed = 17'd41020;
            7'd77: seed = 17'd40820;
            7'd78: seed = 17'd40623;
            7'd79: seed = 17'd40427;
            7'd80: seed = 17'd40233;
            7'd81: seed = 17'd40041;
            7'd82: seed = 17'd39851;
            7'd83: seed = 17'd39662;
            7'd84: seed = 17'd39476;
            7'd85: seed = 17'd39291;
            7'd86: seed = 17'd39108;
            7'd87: seed = 17'd38926;
            7'd88: seed = 17'd38746;
            7'd89: seed = 17'd38568;
            7'd90: seed = 17'd38392;
            7'd91: seed = 17'd38217;
            7'd92: seed = 17'd38044;
            7'd93: seed = 17'd37872;
            7'd94: seed = 17'd37702;
            7'd95: seed = 17'd37533;
            7'd96: seed = 17'd37366;
            7'd97: seed = 17'd37200;
            7'd98: seed = 17'd37036;
            7'd99: seed = 17'd36873;
            7'd100: seed = 17'd36712;
            7'd101: seed = 17'd36552;
            7'd102: seed = 17'd36393;
            7'd103: seed = 17'd36236;
            7'd104: seed = 17'd36080;
            7'd105: seed = 17'd35926;
            7'd106: seed = 17'd35772;
            7'd107: seed = 17'd35620;
            7'd108: seed = 17'd35470;
            7'd109: seed = 17'd35320;
            7'd110: seed = 17'd35172;
            7'd111: seed = 17'd35026;
            7'd112: seed = 17'd34880;
            7'd113: seed = 17'd34735;
            7'd114: seed = 17'd34592;
            7'd115: seed = 17'd34450;
            7'd116: seed = 17'd34309;
            7'd117: seed = 17'd34169;
            7'd118: seed = 17'd34031;
            7'd119: seed = 17'd33893;
            7'd120: seed = 17'd33757;
            7'd121: seed = 17'd33622;
            7'd122: seed = 17'd33487;
            7'd123: seed = 17'd33354;
            7'd124: seed = 17'd33222;
            7'd125: seed = 17'd33091;
            7'd126: seed = 17'd32961;
            7'd127: seed = 17'd32832;
            default: seed = 17'd0;
        endcase
    end

    // Normalize the pivot and take the seed
    always_ff @(posedge clk) begin
        stage0_index   <= start_index;
        stage0_skip    <= pivot[31] || (pivot < 32'd1024);
        stage0_length  <= 5'd0 - leading_zeros;
        stage0_divisor <= divisor;
        stage0_seed    <= seed;
    end

    // Form the seed residual
    // The residual 2^31 - x y0 fits 25 bits, so it is formed modulo 2^25.
    assign seed_residual = 25'd0 - {9'd0, stage0_divisor} * {8'd0, stage0_seed};

    always_ff @(posedge clk) begin
        stage1_index    <= stage0_index;
        stage1_skip     <= stage0_skip;
        stage1_length   <= stage0_length;
        stage1_divisor  <= stage0_divisor;
        stage1_seed     <= stage0_seed;
        stage1_residual <= seed_residual;
    end

    // Take the Newton correction
    assign correction = 11'(($signed({25'd0, stage1_seed}) * $signed({{17{stage1_residual[24]}}, stage1_residual})) >>> 31);

    always_ff @(posedge clk) begin
        stage2_index      <= stage1_index;
        stage2_skip       <= stage1_skip;
        stage2_length     <= stage1_length;
        stage2_divisor    <= stage1_divisor;
        stage2_seed       <= stage1_seed;
        stage2_residual   <= stage1_residual;
        stage2_correction <= correction;
    end

    // Decide whether the estimate is one below the quotient
    assign increment = $signed({{3{stage2_residual[24]}}, stage2_residual}
                             - $signed({12'd0, stage2_divisor}) * $signed({{17{stage2_correction[10]}}, stage2_correction})
                             - {12'd0, stage2_divisor}) >= 28'sd0;

    // Hold the result for the whole elimination step
    always_ff @(posedge clk) begin
        if (stage2_valid) begin
            result_index     <= stage2_index;
            result_skip      <= stage2_skip;
            result_length    <= stage2_length;
            result_estimate  <= stage2_seed + {{6{stage2_correction[10]}}, stage2_correction};
            result_increment <= increment;
        end
    end

    // Track the valid stages
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage0_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            stage0_valid <= start;
            stage1_valid <= stage0_valid;
            stage2_valid <= stage1_valid;
            result_valid <= stage2_valid;
        end
    end

    assign busy = stage0_valid || stage1_valid || stage2_valid || result_valid;

endmodule
