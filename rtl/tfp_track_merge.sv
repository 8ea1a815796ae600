// ============================================================================
// tfp_track_merge.sv
// Frame-ordered merge of track streams
// ============================================================================

module tfp_track_merge
    import tfp_pkg::*;
#(
    parameter int INPUTS = 4
) (
    input  logic                          clk,
    input  logic                          rst_n,

    input  logic [INPUTS-1:0]             in_valid,
    input  logic [INPUTS-1:0]             in_marker,
    input  logic [INPUTS-1:0][LINK_W-1:0] in_data,
    output logic [INPUTS-1:0]             in_take,

    output logic                          out_valid,
    output logic                          out_marker,
    output logic [LINK_W-1:0]             out_data,
    input  logic                          out_ready
);

    localparam int SUM_W = DROPS_W + $clog2(INPUTS);

    // ========================================================================
    // Round-robin choice among tracks
    // ========================================================================

    logic [INPUTS-1:0] request;
    logic [INPUTS-1:0] above;
    logic [INPUTS-1:0] masked;
    logic [INPUTS-1:0] candidates;
    logic [INPUTS-1:0] grant;
    logic              any_track;

    assign request    = in_valid & ~in_marker;
    assign masked     = request & above;
    assign candidates = (masked != '0) ? masked : request;
    assign grant      = candidates & (~candidates + 1'b1);
    assign any_track  = request != '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            above <= '1;
        end
        else if (any_track & out_ready) begin
            above <= ~((grant << 1) - 1'b1);
        end
    end

    // ========================================================================
    // Frame marker
    // ========================================================================

    // The marker leaves once every input holds one, so no track of the
    // next frame can pass it
    logic                all_markers;
    logic [FITTED_W-1:0] fitted_sum;
    logic [FITTED_W-1:0] passed_sum;
    logic [SUM_W-1:0]    drops_sum;
    logic [DROPS_W-1:0]  drops;

    assign all_markers = (in_valid & in_marker) == '1;

    // The fitted and passed totals of a frame stay below 2**22, so the sums
    // need no saturation
    always_comb begin
        fitted_sum = '0;
        passed_sum = '0;
        drops_sum  = '0;
        for (int i = 0; i < INPUTS; i++) begin
            fitted_sum = fitted_sum + in_data[i][FITTED_W-1:0];
            passed_sum = passed_sum + in_data[i][2*FITTED_W-1:FITTED_W];
            drops_sum  = drops_sum + SUM_W'(in_data[i][2*FITTED_W +: DROPS_W]);
        end
    end

    assign drops = (drops_sum > SUM_W'({DROPS_W{1'b1}})) ? '1 : drops_sum[DROPS_W-1:0];

    // ========================================================================
    // Output
    // ========================================================================

    logic [LINK_W-1:0] track;

    always_comb begin
        track = '0;
        for (int i = 0; i < INPUTS; i++) begin
            track = track | ({LINK_W{grant[i]}} & in_data[i]);
        end
    end

    assign out_valid  = any_track | all_markers;
    assign out_marker = !any_track;
    assign out_data   = any_track ? track
                                  : {in_data[0][LINK_W-1], (LINK_W - 1)'({drops, passed_sum, fitted_sum})};

    assign in_take = !out_ready ? '0
                   : any_track  ? grant
                   : {INPUTS{all_markers}};

endmodule
