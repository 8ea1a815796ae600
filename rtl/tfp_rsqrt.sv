// ============================================================================
// tfp_rsqrt.sv
// Pipelined reciprocal square root of a chord length
// ============================================================================

module tfp_rsqrt (
    input  logic        clk,
    input  logic        scan_en,
    input  logic [8:0]  advance,
    input  logic [33:0] square,
    output logic [17:0] root
);

    logic [8:0] stage_clock;

    for (genvar k = 0; k < 9; k++) begin : g_gate
        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (advance[k]),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[k])
        );
    end

    // ------------------------------------------------------------------------
    // Stage 1: normalize to a mantissa in [2**16, 2**18)
    // ------------------------------------------------------------------------

    logic [4:0]  half_exponent;
    logic [49:0] shifted;

    always_comb begin
        half_exponent = 5'd0;
        for (int k = 1; k < 17; k++) begin
            if (square[2*k+1] || square[2*k]) begin
                half_exponent = 5'(k);
            end
        end
    end

    assign shifted = {square, 16'd0} >> {half_exponent, 1'b0};

    logic [17:0] normalized_mantissa;
    logic [4:0]  normalized_exponent;

    always_ff @(posedge stage_clock[0]) begin
        normalized_mantissa <= shifted[17:0];
        normalized_exponent <= half_exponent;
    end

    // ------------------------------------------------------------------------
    // Stage 2: seed lookup
    // ------------------------------------------------------------------------

    logic [7:0]  seed_index;
    logic [16:0] seed;
    logic [17:0] seed_mantissa;
    logic [4:0]  seed_exponent;

    // An odd exponent leaves the leading one in bit 17.
    assign seed_index = normalized_mantissa[17] ? {1'b1, normalized_mantissa[16:10]} : {1'b0, normalized_mantissa[15:9]};

    tfp_rsqrt_seed u_seed (
        .clk   (stage_clock[1]),
        .index (seed_index),
        .seed  (seed)
    );

    always_ff @(posedge stage_clock[1]) begin
        seed_mantissa <= normalized_mantissa;
        seed_exponent <= normalized_exponent;
    end

    // ------------------------------------------------------------------------
    // Stages 3 to 5: first Newton-Raphson step
    // ------------------------------------------------------------------------

    // Every estimate from the seed on lies in [2**16, 2**17), so 17 bits are
    // carried. Over all mantissas b = trunc(u * a, 16) stays within 2**17 - 512
    // to 2**17 + 508 in the first step and 2**17 - 8 to 2**17 + 4 in the
    // second, so only its offset from 2**17 is formed, modulo 2**11 and 2**5.
    // The factor d = 3 * 2**17 - b is then 2**18 - offset and never clamps.

    logic [33:0] estimate_squared_1;
    logic [16:0] square_1;
    logic [16:0] square_1_estimate;
    logic [17:0] square_1_mantissa;
    logic [4:0]  square_1_exponent;

    assign estimate_squared_1 = seed * seed;

    always_ff @(posedge stage_clock[2]) begin
        square_1          <= estimate_squared_1[33:17];
        square_1_estimate <= seed;
        square_1_mantissa <= seed_mantissa;
        square_1_exponent <= seed_exponent;
    end

    logic [26:0]        scaled_1;
    logic signed [10:0] offset_1;
    logic [16:0]        offset_1_estimate;
    logic [17:0]        offset_1_mantissa;
    logic [4:0]         offset_1_exponent;

    assign scaled_1 = square_1_mantissa * square_1;

    always_ff @(posedge stage_clock[3]) begin
        offset_1          <= scaled_1[26:16];
        offset_1_estimate <= square_1_estimate;
        offset_1_mantissa <= square_1_mantissa;
        offset_1_exponent <= square_1_exponent;
    end

    logic signed [35:0] refined_1;
    logic [16:0]        estimate_1;
    logic [17:0]        estimate_1_mantissa;
    logic [4:0]         estimate_1_exponent;

    assign refined_1 = $signed({1'b0, offset_1_estimate, 18'd0}) - $signed({1'b0, offset_1_estimate}) * offset_1;

    always_ff @(posedge stage_clock[4]) begin
        estimate_1          <= refined_1[34:18];
        estimate_1_mantissa <= offset_1_mantissa;
        estimate_1_exponent <= offset_1_exponent;
    end

    // ------------------------------------------------------------------------
    // Stages 6 to 8: second Newton-Raphson step
    // ------------------------------------------------------------------------

    logic [33:0] estimate_squared_2;
    logic [16:0] square_2;
    logic [16:0] square_2_estimate;
    logic [17:0] square_2_mantissa;
    logic [4:0]  square_2_exponent;

    assign estimate_squared_2 = estimate_1 * estimate_1;

    always_ff @(posedge stage_clock[5]) begin
        square_2          <= estimate_squared_2[33:17];
        square_2_estimate <= estimate_1;
        square_2_mantissa <= estimate_1_mantissa;
        square_2_exponent <= estimate_1_exponent;
    end

    logic [20:0]       scaled_2;
    logic signed [4:0] offset_2;
    logic [16:0]       offset_2_estimate;
    logic [4:0]        offset_2_exponent;

    assign scaled_2 = square_2_mantissa * square_2;

    always_ff @(posedge stage_clock[6]) begin
        offset_2          <= scaled_2[20:16];
        offset_2_estimate <= square_2_estimate;
        offset_2_exponent <= square_2_exponent;
    end

    logic signed [35:0] refined_2;
    logic [16:0]        estimate_2;
    logic [4:0]         estimate_2_exponent;

    assign refined_2 = $signed({1'b0, offset_2_estimate, 18'd0}) - $signed({1'b0, offset_2_estimate}) * offset_2;

    always_ff @(posedge stage_clock[7]) begin
        estimate_2          <= refined_2[34:18];
        estimate_2_exponent <= offset_2_exponent;
    end

    // ------------------------------------------------------------------------
    // Stage 9: denormalize and saturate
    // ------------------------------------------------------------------------

    logic [17:0] widened;
    logic [17:0] scaled_root;

    assign widened = {1'b0, estimate_2};

    // Half exponents up to 9 saturate, and so does a zero square.
    always_comb begin
        case (estimate_2_exponent)
            5'd10:   scaled_root = {estimate_2, 1'b0};
            5'd11:   scaled_root = widened;
            5'd12:   scaled_root = (widened + 18'd1) >> 1;
            5'd13:   scaled_root = (widened + 18'd2) >> 2;
            5'd14:   scaled_root = (widened + 18'd4) >> 3;
            5'd15:   scaled_root = (widened + 18'd8) >> 4;
            5'd16:   scaled_root = (widened + 18'd16) >> 5;
            default: scaled_root = 18'h3ffff;
        endcase
    end

    always_ff @(posedge stage_clock[8]) begin
        root <= scaled_root;
    end

endmodule
