// ============================================================================
// tfp_track_merge.sv
// Frame-ordered merge of track streams
// ============================================================================

module tfp_track_merge #(
    parameter int INPUTS = 4,
    parameter int WIDTH  = 83
) (
    input  logic                     clk,
    input  logic                     rst_n,

    input  logic [INPUTS-1:0]        in_valid,
    input  logic [INPUTS-1:0]        in_marker,
    input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
    output logic [INPUTS-1:0]        in_take,

    output logic                     out_valid,
    output logic                     out_marker,
    output logic [WIDTH-1:0]         out_data,
    input  logic                     out_ready
);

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
    // Output
    // ========================================================================

    // The marker leaves once every input holds one, so no track of the
    // next frame can pass it. Its data are those of input 0, and the caller
    // forms the frame's sums where it needs them.
    logic             all_markers;
    logic [WIDTH-1:0] track;

    assign all_markers = (in_valid & in_marker) == '1;

    always_comb begin
        track = '0;
        for (int i = 0; i < INPUTS; i++) begin
            track = track | ({WIDTH{grant[i]}} & in_data[i]);
        end
    end

    assign out_valid  = any_track | all_markers;
    assign out_marker = !any_track;
    assign out_data   = any_track ? track : in_data[0];

    assign in_take = !out_ready ? '0
                   : any_track  ? grant
                   : {INPUTS{all_markers}};

endmodule
