// ============================================================================
// tfp_reset_select.sv
// Reset synchronizer with the test-mode bypass
// ============================================================================

module tfp_reset_select (
    input  logic clk,
    input  logic test_mode,
    input  logic pin_n,
    output logic rst_n
);

    logic sync_n;

    tfp_sync u_sync (
        .clk (clk),
        .d   (pin_n),
        .q   (sync_n)
    );

    // The selection is built from library cells. Written as logic, synthesis
    // merged it with the reset masks and added the consensus term of the pin
    // and the synchronizer, so the raw pin reached the reset logic in
    // functional mode.
    logic functional;

    INVx1_ASAP7_75t_R u_mode_invert (
        .A (test_mode),
        .Y (functional)
    );

    AO22x1_ASAP7_75t_R u_select (
        .A1 (test_mode),
        .A2 (pin_n),
        .B1 (functional),
        .B2 (sync_n),
        .Y  (rst_n)
    );

endmodule
