// ============================================================================
// tfp_chi2_cut.sv
// Weighted chi-square and cut
// ============================================================================

module tfp_chi2_cut (
    input  logic                  clk,
    input  logic                  scan_en,
    input  logic [20:18]          advance,
    input  logic signed [15:0]    phi16,
    input  logic signed [15:0]    theta16,
    input  logic                  kind,
    input  logic                  bank,
    input  logic                  cut_bank,
    input  logic [1:0][1:0][15:0] weight_phi,
    input  logic [1:0][1:0][15:0] weight_theta,
    input  logic [1:0][15:0]      chi2_cut,
    output logic [15:0]           chi2,
    output logic                  pass
);

    logic [20:18] stage_clock;

    for (genvar k = 18; k <= 20; k++) begin : g_gate
        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (advance[k]),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[k])
        );
    end

    // ------------------------------------------------------------------------
    // Stage 18: squared angles and weights of the kind and bank
    // ------------------------------------------------------------------------

    logic signed [31:0] phi_product;
    logic signed [31:0] theta_product;

    assign phi_product   = phi16 * phi16;
    assign theta_product = theta16 * theta16;

    logic [30:0] phi_squared;
    logic [30:0] theta_squared;
    logic [15:0] phi_weight;
    logic [15:0] theta_weight;

    always_ff @(posedge stage_clock[18]) begin
        phi_squared   <= phi_product[30:0];
        theta_squared <= theta_product[30:0];
        phi_weight    <= weight_phi[bank][kind];
        theta_weight  <= weight_theta[bank][kind];
    end

    // ------------------------------------------------------------------------
    // Stage 19: partial products of the weighted terms
    // ------------------------------------------------------------------------

    logic [30:0] phi_high_term;
    logic [31:0] phi_low_term;
    logic [30:0] theta_high_term;
    logic [31:0] theta_low_term;

    always_ff @(posedge stage_clock[19]) begin
        phi_high_term   <= phi_weight * phi_squared[30:16];
        phi_low_term    <= phi_weight * phi_squared[15:0];
        theta_high_term <= theta_weight * theta_squared[30:16];
        theta_low_term  <= theta_weight * theta_squared[15:0];
    end

    // ------------------------------------------------------------------------
    // Stage 20: sum and rounding
    // ------------------------------------------------------------------------

    logic [46:0] sum;
    logic [22:0] rounded;

    assign sum = {phi_high_term, 16'd0} + {theta_high_term, 16'd0} + 47'(phi_low_term) + 47'(theta_low_term) + 47'd8388608;

    always_ff @(posedge stage_clock[20]) begin
        rounded <= sum[46:24];
    end

    // ------------------------------------------------------------------------
    // Saturation and cut, into the output register
    // ------------------------------------------------------------------------

    assign chi2 = (rounded > 23'd65535) ? 16'hffff : rounded[15:0];
    assign pass = chi2 <= chi2_cut[cut_bank];

endmodule
