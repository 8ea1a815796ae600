// ============================================================================
// tfp_round_robin.sv
// Round-robin grant among a few requesters
// ============================================================================

module tfp_round_robin #(
    parameter int WIDTH   = 3,
    parameter int INDEX_W = 2
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [WIDTH-1:0]   request,
    input  logic               accept,
    output logic [WIDTH-1:0]   grant,
    output logic [INDEX_W-1:0] grant_index,
    output logic               grant_any
);

    logic [INDEX_W-1:0] last;

    // nearest requester after the last grant wins
    always_comb begin
        grant       = '0;
        grant_index = '0;
        grant_any   = 1'b0;
        for (int offset = WIDTH; offset >= 1; offset--) begin
            int candidate;
            candidate = int'(last) + offset;
            if (candidate >= WIDTH) begin
                candidate = candidate - WIDTH;
            end
            if (request[candidate]) begin
                grant            = '0;
                grant[candidate] = 1'b1;
                grant_index      = INDEX_W'(candidate);
                grant_any        = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last <= INDEX_W'(WIDTH - 1);
        end else if (accept && grant_any) begin
            last <= grant_index;
        end
    end

endmodule
