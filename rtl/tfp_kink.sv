// ============================================================================
// tfp_kink.sv
// Transverse and longitudinal kink angles
// ============================================================================

module tfp_kink (
    input  logic               clk,
    input  logic               scan_en,
    input  logic [17:13]       advance,
    input  logic [17:0]        r1,
    input  logic [17:0]        r2,
    input  logic signed [16:0] dz1,
    input  logic signed [16:0] dz2,
    input  logic signed [21:0] phi,
    output logic signed [15:0] phi16,
    output logic signed [15:0] theta16
);

    logic [17:13] stage_clock;

    for (genvar k = 13; k <= 17; k++) begin : g_gate
        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (advance[k]),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[k])
        );
    end

    // ------------------------------------------------------------------------
    // Stage 13: partial products of the dip slopes
    // ------------------------------------------------------------------------

    logic signed [25:0] t1_high_product;
    logic signed [25:0] t1_low_product;
    logic signed [25:0] t2_high_product;
    logic signed [25:0] t2_low_product;
    logic               dz1_negative;
    logic               dz2_negative;

    always_ff @(posedge stage_clock[13]) begin
        t1_high_product <= dz1 * $signed({1'b0, r1[17:9]});
        t1_low_product  <= dz1 * $signed({1'b0, r1[8:0]});
        t2_high_product <= dz2 * $signed({1'b0, r2[17:9]});
        t2_low_product  <= dz2 * $signed({1'b0, r2[8:0]});
        dz1_negative    <= dz1[16];
        dz2_negative    <= dz2[16];
    end

    // ------------------------------------------------------------------------
    // Stage 14: t1 = sat(rnd(dz1 * r1, 8), 24) and t2 likewise
    // ------------------------------------------------------------------------

    logic signed [34:0] t1_bias;
    logic signed [34:0] t2_bias;
    logic signed [34:0] t1_product;
    logic signed [34:0] t2_product;
    logic signed [26:0] t1_rounded;
    logic signed [26:0] t2_rounded;

    assign t1_bias    = dz1_negative ? 35'sd127 : 35'sd128;
    assign t2_bias    = dz2_negative ? 35'sd127 : 35'sd128;
    assign t1_product = t1_high_product * 35'sd512 + 35'(t1_low_product) + t1_bias;
    assign t2_product = t2_high_product * 35'sd512 + 35'(t2_low_product) + t2_bias;
    assign t1_rounded = t1_product[34:8];
    assign t2_rounded = t2_product[34:8];

    logic signed [23:0] t1;
    logic signed [23:0] t2;

    always_ff @(posedge stage_clock[14]) begin
        if (t1_rounded > 27'sd8388607) begin
            t1 <= 24'sd8388607;
        end
        else if (t1_rounded < -27'sd8388608) begin
            t1 <= -24'sd8388608;
        end
        else begin
            t1 <= 24'(t1_rounded);
        end
        if (t2_rounded > 27'sd8388607) begin
            t2 <= 24'sd8388607;
        end
        else if (t2_rounded < -27'sd8388608) begin
            t2 <= -24'sd8388608;
        end
        else begin
            t2 <= 24'(t2_rounded);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 15: theta = sat(t2 - t1, 22)
    // ------------------------------------------------------------------------

    logic signed [24:0] slope_change;
    logic signed [21:0] theta;

    assign slope_change = t2 - t1;

    always_ff @(posedge stage_clock[15]) begin
        if (slope_change > 25'sd2097151) begin
            theta <= 22'sd2097151;
        end
        else if (slope_change < -25'sd2097152) begin
            theta <= -22'sd2097152;
        end
        else begin
            theta <= 22'(slope_change);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 16: theta16 = sat(rnd(theta, 4), 16)
    // ------------------------------------------------------------------------

    logic signed [21:0] theta_bias;
    logic signed [22:0] theta_sum;
    logic signed [18:0] theta_rounded;
    logic signed [15:0] theta16_saturated;

    assign theta_bias    = theta[21] ? 22'sd7 : 22'sd8;
    assign theta_sum     = theta + theta_bias;
    assign theta_rounded = theta_sum[22:4];

    always_comb begin
        if (theta_rounded > 19'sd32767) begin
            theta16_saturated = 16'sd32767;
        end
        else if (theta_rounded < -19'sd32768) begin
            theta16_saturated = -16'sd32768;
        end
        else begin
            theta16_saturated = 16'(theta_rounded);
        end
    end

    logic [1:0][15:0] theta16_delay;

    tfp_delay_line #(
        .WIDTH  (16),
        .STAGES (2)
    ) u_theta16_delay (
        .stage_clock (stage_clock[17:16]),
        .data        (theta16_saturated),
        .stage_value (theta16_delay)
    );

    assign theta16 = theta16_delay[1];

    // ------------------------------------------------------------------------
    // Stage 17: phi16 = sat(rnd(phi, 4), 16)
    // ------------------------------------------------------------------------

    logic signed [21:0] phi_bias;
    logic signed [22:0] phi_sum;
    logic signed [18:0] phi_rounded;

    assign phi_bias    = phi[21] ? 22'sd7 : 22'sd8;
    assign phi_sum     = phi + phi_bias;
    assign phi_rounded = phi_sum[22:4];

    always_ff @(posedge stage_clock[17]) begin
        if (phi_rounded > 19'sd32767) begin
            phi16 <= 16'sd32767;
        end
        else if (phi_rounded < -19'sd32768) begin
            phi16 <= -16'sd32768;
        end
        else begin
            phi16 <= 16'(phi_rounded);
        end
    end

endmodule
