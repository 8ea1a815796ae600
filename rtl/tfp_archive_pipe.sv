// ============================================================================
// tfp_archive_pipe.sv
// One register stage of the archive bus
// ============================================================================

module tfp_archive_pipe #(
    parameter int DATA_W  = 512,
    parameter int SLICE_W = 64
) (
    input  logic              clk,
    input  logic              scan_en,
    input  logic              in_valid,
    input  logic [DATA_W-1:0] in_data,
    output logic              out_valid,
    output logic [DATA_W-1:0] out_data
);

    localparam int SLICES = DATA_W / SLICE_W;

    // The valid flop has no reset. It copies its input on every edge, so it
    // is known one cycle after the input is, and archive words keep moving
    // through a core reset.
    always_ff @(posedge clk) begin
        out_valid <= in_valid;
    end

    // Data slices, each behind its own clock gate
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        logic               gated_clk;
        logic [SLICE_W-1:0] data_q;

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (in_valid),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            data_q <= in_data[slice*SLICE_W +: SLICE_W];
        end

        assign out_data[slice*SLICE_W +: SLICE_W] = data_q;
    end

endmodule
