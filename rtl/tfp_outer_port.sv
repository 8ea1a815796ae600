// ============================================================================
// tfp_outer_port.sv
// Read port of the two layer-1 or layer-4 SRAMs
// ============================================================================

module tfp_outer_port #(
    parameter int GROUPS = 3
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [GROUPS-1:0]   request,
    input  logic [GROUPS-1:0]   bank,
    input  logic [GROUPS*8-1:0] address,
    output logic [GROUPS-1:0]   grant,
    output logic [1:0]          rd_ce,
    output logic [7:0]          rd_addr,
    output logic                data_bank
);

    logic [1:0] grant_index;
    logic       grant_any;
    logic       grant_bank;
    logic       read_bank;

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

    assign grant_bank = |(grant & bank);

    // registered read request, one buffer a cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_ce <= 2'b00;
        end else begin
            rd_ce <= {grant_any && grant_bank, grant_any && !grant_bank};
        end
    end

    always_ff @(posedge clk) begin
        if (grant_any) begin
            rd_addr   <= address[grant_index*8 +: 8];
            read_bank <= grant_bank;
        end
    end

    // buffer whose word is on the read data in this cycle
    always_ff @(posedge clk) begin
        data_bank <= read_bank;
    end

endmodule
