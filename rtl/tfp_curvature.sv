// ============================================================================
// tfp_curvature.sv
// Chords, reciprocal chord lengths and curvature
// ============================================================================

module tfp_curvature (
    input  logic               clk,
    input  logic               scan_en,
    input  logic [20:1]        advance,
    input  logic [47:0]        point_a,
    input  logic [47:0]        point_b,
    input  logic [47:0]        point_c,
    output logic [17:0]        r1,
    output logic [17:0]        r2,
    output logic signed [16:0] dz1,
    output logic signed [16:0] dz2,
    output logic signed [21:0] phi,
    output logic signed [17:0] kappa
);

    logic [20:1] stage_clock;

    for (genvar k = 1; k <= 20; k++) begin : g_gate
        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (advance[k]),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[k])
        );
    end

    // ------------------------------------------------------------------------
    // Stage 1: chord differences
    // ------------------------------------------------------------------------

    logic signed [15:0] xa;
    logic signed [15:0] ya;
    logic signed [15:0] za;
    logic signed [15:0] xb;
    logic signed [15:0] yb;
    logic signed [15:0] zb;
    logic signed [15:0] xc;
    logic signed [15:0] yc;
    logic signed [15:0] zc;

    assign xa = point_a[15:0];
    assign ya = point_a[31:16];
    assign za = point_a[47:32];
    assign xb = point_b[15:0];
    assign yb = point_b[31:16];
    assign zb = point_b[47:32];
    assign xc = point_c[15:0];
    assign yc = point_c[31:16];
    assign zc = point_c[47:32];

    logic signed [16:0] dx1;
    logic signed [16:0] dy1;
    logic signed [16:0] dx2;
    logic signed [16:0] dy2;
    logic signed [16:0] dx3;
    logic signed [16:0] dy3;
    logic signed [16:0] dz1_chord;
    logic signed [16:0] dz2_chord;

    always_ff @(posedge stage_clock[1]) begin
        dx1       <= xb - xa;
        dy1       <= yb - ya;
        dx2       <= xc - xb;
        dy2       <= yc - yb;
        dx3       <= xc - xa;
        dy3       <= yc - ya;
        dz1_chord <= zb - za;
        dz2_chord <= zc - zb;
    end

    logic [10:0][33:0] rise_delay;

    tfp_delay_line #(
        .WIDTH  (34),
        .STAGES (11)
    ) u_rise_delay (
        .stage_clock (stage_clock[12:2]),
        .data        ({dz1_chord, dz2_chord}),
        .stage_value (rise_delay)
    );

    assign dz1 = rise_delay[10][33:17];
    assign dz2 = rise_delay[10][16:0];

    // ------------------------------------------------------------------------
    // Stages 2 and 3: squared chord lengths and cross product
    // ------------------------------------------------------------------------

    logic [31:0]        dx1_squared;
    logic [31:0]        dy1_squared;
    logic [31:0]        dx2_squared;
    logic [31:0]        dy2_squared;
    logic [31:0]        dx3_squared;
    logic [31:0]        dy3_squared;
    logic signed [32:0] cross_first;
    logic signed [32:0] cross_second;

    always_ff @(posedge stage_clock[2]) begin
        dx1_squared  <= dx1 * dx1;
        dy1_squared  <= dy1 * dy1;
        dx2_squared  <= dx2 * dx2;
        dy2_squared  <= dy2 * dy2;
        dx3_squared  <= dx3 * dx3;
        dy3_squared  <= dy3 * dy3;
        cross_first  <= dx1 * dy2;
        cross_second <= dy1 * dx2;
    end

    logic [33:0]        s1;
    logic [33:0]        s2;
    logic [33:0]        s3;
    logic signed [33:0] c;

    always_ff @(posedge stage_clock[3]) begin
        s1 <= 34'(dx1_squared) + 34'(dy1_squared);
        s2 <= 34'(dx2_squared) + 34'(dy2_squared);
        s3 <= 34'(dx3_squared) + 34'(dy3_squared);
        c  <= 34'(cross_first) - 34'(cross_second);
    end

    logic [8:0][33:0] c_delay;

    tfp_delay_line #(
        .WIDTH  (34),
        .STAGES (9)
    ) u_c_delay (
        .stage_clock (stage_clock[12:4]),
        .data        (c),
        .stage_value (c_delay)
    );

    // ------------------------------------------------------------------------
    // Stages 4 to 12: reciprocal chord lengths
    // ------------------------------------------------------------------------

    logic [17:0] r3;

    tfp_rsqrt u_rsqrt_1 (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance[12:4]),
        .square  (s1),
        .root    (r1)
    );

    tfp_rsqrt u_rsqrt_2 (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance[12:4]),
        .square  (s2),
        .root    (r2)
    );

    tfp_rsqrt u_rsqrt_3 (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance[12:4]),
        .square  (s3),
        .root    (r3)
    );

    logic [1:0][17:0] r2_delay;
    logic [3:0][17:0] r3_delay;

    tfp_delay_line #(
        .WIDTH  (18),
        .STAGES (2)
    ) u_r2_delay (
        .stage_clock (stage_clock[14:13]),
        .data        (r2),
        .stage_value (r2_delay)
    );

    tfp_delay_line #(
        .WIDTH  (18),
        .STAGES (4)
    ) u_r3_delay (
        .stage_clock (stage_clock[16:13]),
        .data        (r3),
        .stage_value (r3_delay)
    );

    // ------------------------------------------------------------------------
    // Stages 13 and 14: p1 = sat(rnd(c * r1, 28), 20)
    // ------------------------------------------------------------------------

    // Each product of this unit is formed from two partial products in one
    // stage and summed, rounded and saturated in the next.

    logic signed [16:0] c_high;
    logic [16:0]        c_low;
    logic signed [34:0] c_high_product;
    logic [34:0]        c_low_product;
    logic               c_negative;

    assign c_high = c_delay[8][33:17];
    assign c_low  = c_delay[8][16:0];

    always_ff @(posedge stage_clock[13]) begin
        c_high_product <= c_high * $signed({1'b0, r1});
        c_low_product  <= c_low * r1;
        c_negative     <= c_delay[8][33];
    end

    logic signed [52:0] c_bias;
    logic signed [52:0] c_product;
    logic signed [24:0] p1_rounded;
    logic signed [19:0] p1;

    // Rounding ties away from zero adds 2**(n-1) to a positive value and
    // 2**(n-1) - 1 to a negative one before the shift. The roots are never
    // zero, so each product takes the sign of its signed factor.
    assign c_bias     = c_negative ? 53'sd134217727 : 53'sd134217728;
    assign c_product  = c_high_product * 53'sd131072 + $signed({18'd0, c_low_product}) + c_bias;
    assign p1_rounded = c_product[52:28];

    always_ff @(posedge stage_clock[14]) begin
        if (p1_rounded > 25'sd524287) begin
            p1 <= 20'sd524287;
        end
        else if (p1_rounded < -25'sd524288) begin
            p1 <= -20'sd524288;
        end
        else begin
            p1 <= 20'(p1_rounded);
        end
    end

    // ------------------------------------------------------------------------
    // Stages 15 and 16: phi = sat(rnd(p1 * r2, 8), 22)
    // ------------------------------------------------------------------------

    logic signed [28:0] phi_high_product;
    logic signed [28:0] phi_low_product;
    logic               p1_negative;

    always_ff @(posedge stage_clock[15]) begin
        phi_high_product <= p1 * $signed({1'b0, r2_delay[1][17:9]});
        phi_low_product  <= p1 * $signed({1'b0, r2_delay[1][8:0]});
        p1_negative      <= p1[19];
    end

    logic signed [37:0] phi_bias;
    logic signed [37:0] phi_product;
    logic signed [29:0] phi_rounded;

    assign phi_bias    = p1_negative ? 38'sd127 : 38'sd128;
    assign phi_product = phi_high_product * 38'sd512 + 38'(phi_low_product) + phi_bias;
    assign phi_rounded = phi_product[37:8];

    always_ff @(posedge stage_clock[16]) begin
        if (phi_rounded > 30'sd2097151) begin
            phi <= 22'sd2097151;
        end
        else if (phi_rounded < -30'sd2097152) begin
            phi <= -22'sd2097152;
        end
        else begin
            phi <= 22'(phi_rounded);
        end
    end

    // ------------------------------------------------------------------------
    // Stages 17 and 18: kappa = sat(rnd(phi * r3, 19), 18)
    // ------------------------------------------------------------------------

    logic signed [30:0] kappa_high_product;
    logic signed [30:0] kappa_low_product;
    logic               phi_negative;

    always_ff @(posedge stage_clock[17]) begin
        kappa_high_product <= phi * $signed({1'b0, r3_delay[3][17:9]});
        kappa_low_product  <= phi * $signed({1'b0, r3_delay[3][8:0]});
        phi_negative       <= phi[21];
    end

    logic signed [39:0] kappa_bias;
    logic signed [39:0] kappa_product;
    logic signed [20:0] kappa_rounded;
    logic signed [17:0] kappa_saturated;

    assign kappa_bias    = phi_negative ? 40'sd262143 : 40'sd262144;
    assign kappa_product = kappa_high_product * 40'sd512 + 40'(kappa_low_product) + kappa_bias;
    assign kappa_rounded = kappa_product[39:19];

    always_comb begin
        if (kappa_rounded > 21'sd131071) begin
            kappa_saturated = 18'sd131071;
        end
        else if (kappa_rounded < -21'sd131072) begin
            kappa_saturated = -18'sd131072;
        end
        else begin
            kappa_saturated = 18'(kappa_rounded);
        end
    end

    logic [2:0][17:0] kappa_delay;

    tfp_delay_line #(
        .WIDTH  (18),
        .STAGES (3)
    ) u_kappa_delay (
        .stage_clock (stage_clock[20:18]),
        .data        (kappa_saturated),
        .stage_value (kappa_delay)
    );

    assign kappa = kappa_delay[2];

endmodule
