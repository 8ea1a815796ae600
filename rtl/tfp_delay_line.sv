// ============================================================================
// tfp_delay_line.sv
// Register chain on per-stage gated clocks
// ============================================================================

module tfp_delay_line #(
    parameter int WIDTH  = 1,
    parameter int STAGES = 1
) (
    input  logic [STAGES-1:0]            stage_clock,
    input  logic [WIDTH-1:0]             data,
    output logic [STAGES-1:0][WIDTH-1:0] stage_value
);

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
        logic [WIDTH-1:0] value;

        if (k == 0) begin : g_first
            always_ff @(posedge stage_clock[k]) begin
                value <= data;
            end
        end
        else begin : g_next
            always_ff @(posedge stage_clock[k]) begin
                value <= g_stage[k-1].value;
            end
        end

        assign stage_value[k] = value;
    end

endmodule
