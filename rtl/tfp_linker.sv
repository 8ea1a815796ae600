// ============================================================================
// tfp_linker.sv
// Link lanes, group hold, track merge and output
// ============================================================================

module tfp_linker
    import tfp_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic [N_TILES-1:0]          res_valid,
    input  logic [N_TILES-1:0]          res_pass,
    input  logic [N_TILES-1:0]          res_kind,
    input  logic [N_TILES-1:0]          res_bank,
    input  logic [N_TILES-1:0]          res_last,
    input  logic [N_TILES-1:0]          res_frame_end,
    input  logic [N_TILES*INDEX_W-1:0]  res_outer_index,
    input  logic [N_TILES*INDEX_W-1:0]  res_h2_index,
    input  logic [N_TILES*INDEX_W-1:0]  res_h3_index,
    input  logic [N_TILES*CURV_W-1:0]   res_curv,
    input  logic [N_TILES*CHI2_W-1:0]   res_chi2,

    input  logic                        lnk_cfg_valid,
    input  logic                        lnk_cfg_bank,
    input  logic [CURV_W-1:0]           lnk_cfg_window,
    input  logic [INFO_W-1:0]           lnk_cfg_info,

    output logic [N_GROUPS-1:0]         hold,
    output logic [1:0]                  bank_free,

    output logic                        trk_valid,
    input  logic                        trk_ready,
    output logic [127:0]                trk_data,
    output logic                        trk_eof
);

    // Two more results arrive after the push that reaches the threshold, one
    // for the hold register and one for the tile output register
    localparam int QUEUE_DEPTH     = 6;
    localparam int HOLD_ROUND_TRIP = 2;
    localparam int HOLD_THRESHOLD  = QUEUE_DEPTH - HOLD_ROUND_TRIP;

    localparam int WORD_W      = LINK_W + 1;
    localparam int TRACK_W     = 90;
    localparam int TRAILER_W   = 112;
    localparam int OUT_DEPTH   = 4;

    // ========================================================================
    // Bank load
    // ========================================================================

    // Every group keeps its own copy of both windows beside its lanes
    logic [N_GROUPS-1:0][1:0][CURV_W-1:0] group_window;
    logic [1:0][INFO_W-1:0]               frame_info;

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic bank_clk;

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (lnk_cfg_valid & (lnk_cfg_bank == b)),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        logic [INFO_W-1:0] info;

        always_ff @(posedge bank_clk) begin
            info <= lnk_cfg_info;
        end

        assign frame_info[b] = info;

        for (genvar g = 0; g < N_GROUPS; g++) begin : g_window
            logic [CURV_W-1:0] window;

            always_ff @(posedge bank_clk) begin
                window <= lnk_cfg_window;
            end

            assign group_window[g][b] = window;
        end
    end

    // ========================================================================
    // Lanes and group hold
    // ========================================================================

    logic [N_TILES-1:0]             backlog;
    logic [N_TILES-1:0]             lane_valid;
    logic [N_TILES-1:0]             lane_marker;
    logic [N_TILES-1:0][LINK_W-1:0] lane_data;
    logic [N_TILES-1:0]             lane_take;

    for (genvar t = 0; t < N_TILES; t++) begin : g_lane
        tfp_link_lane #(
            .QUEUE_DEPTH    (QUEUE_DEPTH),
            .HOLD_THRESHOLD (HOLD_THRESHOLD)
        ) u_lane (
            .clk             (clk),
            .rst_n           (rst_n),
            .scan_en         (scan_en),
            .res_valid       (res_valid[t]),
            .res_pass        (res_pass[t]),
            .res_kind        (res_kind[t]),
            .res_bank        (res_bank[t]),
            .res_last        (res_last[t]),
            .res_frame_end   (res_frame_end[t]),
            .res_outer_index (res_outer_index[t*INDEX_W +: INDEX_W]),
            .res_h2_index    (res_h2_index[t*INDEX_W +: INDEX_W]),
            .res_h3_index    (res_h3_index[t*INDEX_W +: INDEX_W]),
            .res_curv        (res_curv[t*CURV_W +: CURV_W]),
            .res_chi2        (res_chi2[t*CHI2_W +: CHI2_W]),
            .window          (group_window[t / GROUP_SIZE]),
            .backlog         (backlog[t]),
            .out_valid       (lane_valid[t]),
            .out_marker      (lane_marker[t]),
            .out_data        (lane_data[t]),
            .out_take        (lane_take[t])
        );
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= '0;
        end
        else begin
            for (int g = 0; g < N_GROUPS; g++) begin
                hold[g] <= backlog[g*GROUP_SIZE +: GROUP_SIZE] != '0;
            end
        end
    end

    // ========================================================================
    // Group merge
    // ========================================================================

    // Each group's merge and first FIFO sit beside its lanes, the second FIFO
    // in the north band. Both ends of the long spine wires are registers.
    logic [N_GROUPS-1:0]             spine_valid;
    logic [N_GROUPS-1:0]             spine_marker;
    logic [N_GROUPS-1:0][LINK_W-1:0] spine_data;
    logic [N_GROUPS-1:0]             spine_take;

    for (genvar g = 0; g < N_GROUPS; g++) begin : g_group
        logic              merge_valid;
        logic              merge_marker;
        logic [LINK_W-1:0] merge_data;
        logic              near_ready;
        logic              near_valid;
        logic [WORD_W-1:0] near_word;
        logic              far_ready;
        logic [WORD_W-1:0] far_word;

        tfp_track_merge #(
            .INPUTS (GROUP_SIZE)
        ) u_merge (
            .clk        (clk),
            .rst_n      (rst_n),
            .in_valid   (lane_valid[g*GROUP_SIZE +: GROUP_SIZE]),
            .in_marker  (lane_marker[g*GROUP_SIZE +: GROUP_SIZE]),
            .in_data    (lane_data[g*GROUP_SIZE +: GROUP_SIZE]),
            .in_take    (lane_take[g*GROUP_SIZE +: GROUP_SIZE]),
            .out_valid  (merge_valid),
            .out_marker (merge_marker),
            .out_data   (merge_data),
            .out_ready  (near_ready)
        );

        tfp_track_fifo #(
            .WIDTH (WORD_W),
            .DEPTH (2)
        ) u_near (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .push_valid (merge_valid),
            .push_data  ({merge_marker, merge_data}),
            .push_ready (near_ready),
            .pop_valid  (near_valid),
            .pop_data   (near_word),
            .pop_ready  (far_ready)
        );

        tfp_track_fifo #(
            .WIDTH (WORD_W),
            .DEPTH (2)
        ) u_far (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .push_valid (near_valid),
            .push_data  (near_word),
            .push_ready (far_ready),
            .pop_valid  (spine_valid[g]),
            .pop_data   (far_word),
            .pop_ready  (spine_take[g])
        );

        assign spine_marker[g] = far_word[LINK_W];
        assign spine_data[g]   = far_word[LINK_W-1:0];
    end

    // ========================================================================
    // Frame merge and trailer
    // ========================================================================

    logic              top_valid;
    logic              top_marker;
    logic [LINK_W-1:0] top_data;
    logic              out_ready;

    tfp_track_merge #(
        .INPUTS (N_GROUPS)
    ) u_merge (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (spine_valid),
        .in_marker  (spine_marker),
        .in_data    (spine_data),
        .in_take    (spine_take),
        .out_valid  (top_valid),
        .out_marker (top_marker),
        .out_data   (top_data),
        .out_ready  (out_ready)
    );

    logic                 top_bank;
    logic [INFO_W-1:0]    top_info;
    logic [DROPS_W-1:0]   frame_tracks;
    logic                 track_push;
    logic                 trailer_push;
    logic [TRACK_W-1:0]   track_word;
    logic [TRAILER_W-1:0] trailer_word;

    assign top_bank     = top_data[LINK_W-1];
    assign top_info     = frame_info[top_bank];
    assign track_push   = top_valid & !top_marker & out_ready;
    assign trailer_push = top_valid & top_marker & out_ready;

    assign track_word   = {top_info[7:0], top_data[LINK_W-2:0]};
    assign trailer_word = {top_info[31:24], top_info[7:0], top_info[23:8],
                           top_data[2*FITTED_W +: DROPS_W], frame_tracks,
                           top_data[2*FITTED_W-1:0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_tracks <= '0;
            bank_free    <= '0;
        end
        else begin
            if (trailer_push) begin
                frame_tracks <= '0;
            end
            else if (track_push & (frame_tracks != '1)) begin
                frame_tracks <= frame_tracks + 1'b1;
            end
            bank_free[0] <= trailer_push & !top_bank;
            bank_free[1] <= trailer_push & top_bank;
        end
    end

    // ========================================================================
    // Track FIFO and port
    // ========================================================================

    logic                   out_valid;
    logic [TRAILER_W:0]     out_word;

    tfp_track_fifo #(
        .WIDTH (TRAILER_W + 1),
        .DEPTH (OUT_DEPTH)
    ) u_out (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push_valid (top_valid),
        .push_data  (top_marker ? {1'b1, trailer_word} : {1'b0, TRAILER_W'(track_word)}),
        .push_ready (out_ready),
        .pop_valid  (out_valid),
        .pop_data   (out_word),
        .pop_ready  (trk_ready & rst_n)
    );

    assign trk_valid = out_valid & rst_n;
    assign trk_eof   = out_word[TRAILER_W];
    assign trk_data  = {{(128 - TRAILER_W){1'b0}}, out_word[TRAILER_W-1:0]};

endmodule
