// ============================================================================
// tfp_issue_pipe.sv
// Middle register stage of the tile buses
// ============================================================================

module tfp_issue_pipe
    import tfp_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic [N_GROUPS-1:0]       hold,

    // from the enumerator
    input  logic [N_GROUPS-1:0]       iss_valid,
    input  logic [N_GROUPS-1:0]       iss_kind,
    input  logic [N_GROUPS-1:0]       iss_first,
    input  logic [N_GROUPS-1:0]       iss_last,
    input  logic [N_GROUPS-1:0]       iss_frame_end,
    input  logic [N_GROUPS-1:0]       iss_bank,
    input  logic [N_GROUPS*HIT_W-1:0] iss_hit,
    input  logic [DOUBLET_W-1:0]      dbl_a_data,
    input  logic [N_TILES-1:0]        dbl_a_load,
    // bus B's layer-2 half is taken from bus A
    // verilator lint_off UNUSEDSIGNAL
    input  logic [DOUBLET_W-1:0]      dbl_b_data,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [N_TILES-1:0]        dbl_b_load,
    input  logic                      cfg_valid,
    input  logic                      cfg_bank,
    input  logic [2:0]                cfg_addr,
    input  logic [WEIGHT_W-1:0]       cfg_data,

    // to the tiles
    output logic [N_TILES-1:0]        tile_iss_valid,
    output logic [N_TILES-1:0]        tile_iss_kind,
    output logic [N_TILES-1:0]        tile_iss_first,
    output logic [N_TILES-1:0]        tile_iss_last,
    output logic [N_TILES-1:0]        tile_iss_frame_end,
    output logic [N_TILES-1:0]        tile_iss_bank,
    output logic [N_TILES*HIT_W-1:0]  tile_iss_hit,
    output logic [DOUBLET_W-1:0]      tile_dbl_a_data,
    output logic [N_TILES-1:0]        tile_dbl_a_load,
    output logic [DOUBLET_W-1:0]      tile_dbl_b_data,
    output logic [N_TILES-1:0]        tile_dbl_b_load,
    output logic                      tile_cfg_valid,
    output logic                      tile_cfg_bank,
    output logic [2:0]                tile_cfg_addr,
    output logic [WEIGHT_W-1:0]       tile_cfg_data
);

    // --------------------------------------------------------------------
    // Group buses, frozen by the group's hold
    // --------------------------------------------------------------------

    logic [N_GROUPS-1:0]       mid_valid;
    logic [N_GROUPS-1:0]       mid_kind;
    logic [N_GROUPS-1:0]       mid_first;
    logic [N_GROUPS-1:0]       mid_last;
    logic [N_GROUPS-1:0]       mid_frame_end;
    logic [N_GROUPS-1:0]       mid_bank;
    logic [N_GROUPS*HIT_W-1:0] mid_hit;

    for (genvar g = 0; g < N_GROUPS; g++) begin : g_group
        logic hit_clk;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                mid_valid[g]     <= 1'b0;
                mid_first[g]     <= 1'b0;
                mid_last[g]      <= 1'b0;
                mid_frame_end[g] <= 1'b0;
                mid_kind[g]      <= 1'b0;
                mid_bank[g]      <= 1'b0;
            end else if (!hold[g]) begin
                mid_valid[g]     <= iss_valid[g];
                mid_first[g]     <= iss_first[g];
                mid_last[g]      <= iss_last[g];
                mid_frame_end[g] <= iss_frame_end[g];
                mid_kind[g]      <= iss_kind[g];
                mid_bank[g]      <= iss_bank[g];
            end
        end

        // hit bits load only with a valid slot
        tfp_clock_gate u_hit_gate (
            .clk         (clk),
            .enable      (!hold[g] && iss_valid[g]),
            .test_enable (scan_en),
            .gated_clk   (hit_clk)
        );

        always_ff @(posedge hit_clk) begin
            mid_hit[g*HIT_W +: HIT_W] <= iss_hit[g*HIT_W +: HIT_W];
        end

        for (genvar t = g * GROUP_SIZE; t < (g + 1) * GROUP_SIZE; t++) begin : g_tile
            assign tile_iss_valid[t]             = mid_valid[g];
            assign tile_iss_kind[t]              = mid_kind[g];
            assign tile_iss_first[t]             = mid_first[g];
            assign tile_iss_last[t]              = mid_last[g];
            assign tile_iss_frame_end[t]         = mid_frame_end[g];
            assign tile_iss_bank[t]              = mid_bank[g];
            assign tile_iss_hit[t*HIT_W +: HIT_W] = mid_hit[g*HIT_W +: HIT_W];
        end
    end

    // --------------------------------------------------------------------
    // Load buses and configuration load, never held
    // --------------------------------------------------------------------

    logic load_a_clk;
    logic load_b_clk;
    logic cfg_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tile_dbl_a_load <= '0;
            tile_dbl_b_load <= '0;
            tile_cfg_valid  <= 1'b0;
        end else begin
            tile_dbl_a_load <= dbl_a_load;
            tile_dbl_b_load <= dbl_b_load;
            tile_cfg_valid  <= cfg_valid;
        end
    end

    tfp_clock_gate u_load_a_gate (
        .clk         (clk),
        .enable      (dbl_a_load != '0),
        .test_enable (scan_en),
        .gated_clk   (load_a_clk)
    );

    tfp_clock_gate u_load_b_gate (
        .clk         (clk),
        .enable      (dbl_b_load != '0),
        .test_enable (scan_en),
        .gated_clk   (load_b_clk)
    );

    tfp_clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (cfg_valid),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always_ff @(posedge load_a_clk) begin
        tile_dbl_a_data <= dbl_a_data;
    end

    // bus B's layer-2 half always equals bus A's when a B strobe is sent
    logic [HIT_W-1:0] pair_hit3;

    always_ff @(posedge load_b_clk) begin
        pair_hit3 <= dbl_b_data[DOUBLET_W-1:HIT_W];
    end

    assign tile_dbl_b_data = {pair_hit3, tile_dbl_a_data[HIT_W-1:0]};

    always_ff @(posedge cfg_clk) begin
        tile_cfg_bank <= cfg_bank;
        tile_cfg_addr <= cfg_addr;
        tile_cfg_data <= cfg_data;
    end

endmodule
