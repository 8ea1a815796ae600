// ============================================================================
// tfp_outer_port.sv
// Read port of one layer-1 or layer-4 SRAM
// ============================================================================

module tfp_outer_port #(
    parameter int GROUPS = 3
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [GROUPS-1:0]   request,
    input  logic [GROUPS*8-1:0] address,
    output logic [GROUPS-1:0]   grant,
    output logic                rd_ce,
    output logic [7:0]          rd_addr
);

    logic [1:0] grant_index;
    logic       grant_any;

    tfp_round_robin #(
        .WIDTH   (GROUPS),
        .INDEX_W (2)
    ) u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (request),
        .accept      (1'b1),
        .grant       (grant),
        .grant_index (grant_index),
        .grant_any   (grant_any)
    );

    // registered read request
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_ce <= 1'b0;
        end else begin
            rd_ce <= grant_any;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_any) begin
            rd_addr <= address[grant_index*8 +: 8];
        end
    end

endmodule
