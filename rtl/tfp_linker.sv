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

    // The hold register takes the backlog of the push in its own cycle, so
    // one more result, from the tile output register, arrives after it
    localparam int QUEUE_DEPTH     = 3;
    localparam int HOLD_ROUND_TRIP = 1;
    localparam int HOLD_THRESHOLD  = QUEUE_DEPTH - HOLD_ROUND_TRIP;

    localparam int LANE_W      = STORED_W + RESULT_W + 1;
    localparam int WORD_W      = LINK_W + 1;
    localparam int BODY_W      = LINK_W - 1;
    localparam int GROUP_DEPTH = 1;
    localparam int TRACK_W     = 90;
    localparam int TRAILER_W   = 112;
    localparam int OUT_DEPTH   = 2;
    localparam int SUM_W       = CURV_W + 1;
    localparam int SHARE_W     = COUNTS_W / GROUP_SIZE;

    // ========================================================================
    // Bank load
    // ========================================================================

    // Every group keeps its own copy of both windows beside its lanes
    logic [N_GROUPS-1:0][1:0][CURV_W-1:0] group_window;
    logic [1:0][INFO_W-1:0]               frame_info;

    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic              bank_clk;
        logic [INFO_W-1:0] info;

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (lnk_cfg_valid & (lnk_cfg_bank == b)),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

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
    // Lanes, group counts and hold
    // ========================================================================

    logic [N_TILES-1:0]                backlog;
    logic [N_TILES-1:0]                dropped;
    logic [N_TILES-1:0]                lane_valid;
    logic [N_TILES-1:0]                lane_marker;
    logic [N_TILES-1:0][LANE_W-1:0]    lane_data;
    logic [N_TILES-1:0]                lane_take;
    logic [N_GROUPS-1:0][COUNTS_W-1:0] group_counts;

    for (genvar t = 0; t < N_TILES; t++) begin : g_lane
        localparam int SHARE = t % GROUP_SIZE;

        logic [STORED_W-1:0] fields;
        logic [STORED_W-1:0] payload;
        logic                bank;
        logic [STORED_W-1:0] stored;
        logic [RESULT_W-1:0] result;

        // A frame marker carries the lane's 16-bit share of the group's
        // counts in place of the low result bits
        assign fields  = {res_chi2[t*CHI2_W +: CHI2_W],
                          res_curv[t*CURV_W +: CURV_W],
                          res_outer_index[t*INDEX_W +: INDEX_W]};
        assign payload = {fields[STORED_W-1:SHARE_W],
                          res_frame_end[t] ? group_counts[t / GROUP_SIZE][SHARE*SHARE_W +: SHARE_W]
                                           : fields[SHARE_W-1:0]};

        tfp_link_lane #(
            .QUEUE_DEPTH    (QUEUE_DEPTH),
            .HOLD_THRESHOLD (HOLD_THRESHOLD)
        ) u_lane (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .res_valid     (res_valid[t]),
            .res_pass      (res_pass[t]),
            .res_kind      (res_kind[t]),
            .res_bank      (res_bank[t]),
            .res_last      (res_last[t]),
            .res_frame_end (res_frame_end[t]),
            .res_payload   (payload),
            .res_doublet   ({res_h3_index[t*INDEX_W +: INDEX_W], res_h2_index[t*INDEX_W +: INDEX_W]}),
            .window        (group_window[t / GROUP_SIZE]),
            .dropped       (dropped[t]),
            .backlog       (backlog[t]),
            .out_valid     (lane_valid[t]),
            .out_marker    (lane_marker[t]),
            .out_bank      (bank),
            .out_stored    (stored),
            .out_result    (result),
            .out_take      (lane_take[t])
        );

        assign lane_data[t] = {bank, result, stored};
    end

    // The four lanes of a group see every frame-end marker in the same cycle
    // and no result in it, so one set of counts serves the group. The
    // strobes of a cycle are summed into a register first and added in the
    // next cycle, and a marker takes the counts with that last sum added.
    for (genvar g = 0; g < N_GROUPS; g++) begin : g_count
        logic [GROUP_SIZE-1:0] group_valid;
        logic [GROUP_SIZE-1:0] group_passing;
        logic [GROUP_SIZE-1:0] group_dropped;
        logic [2:0]            valid_sum;
        logic [2:0]            passing_sum;
        logic [2:0]            dropped_sum;
        logic [2:0]            valid_last;
        logic [2:0]            passing_last;
        logic [2:0]            dropped_last;
        logic [FITTED_W-1:0]   fitted_count;
        logic [FITTED_W-1:0]   passed_count;
        logic [DROPS_W-1:0]    drop_count;
        logic [FITTED_W-1:0]   fitted_next;
        logic [FITTED_W-1:0]   passed_next;
        logic [DROPS_W:0]      drop_total;
        logic [DROPS_W-1:0]    drop_next;

        assign group_valid   = res_valid[g*GROUP_SIZE +: GROUP_SIZE];
        assign group_passing = group_valid & res_pass[g*GROUP_SIZE +: GROUP_SIZE];
        assign group_dropped = dropped[g*GROUP_SIZE +: GROUP_SIZE];

        always_comb begin
            valid_sum   = '0;
            passing_sum = '0;
            dropped_sum = '0;
            for (int i = 0; i < GROUP_SIZE; i++) begin
                valid_sum   = valid_sum + 3'(group_valid[i]);
                passing_sum = passing_sum + 3'(group_passing[i]);
                dropped_sum = dropped_sum + 3'(group_dropped[i]);
            end
        end

        assign fitted_next = fitted_count + FITTED_W'(valid_last);
        assign passed_next = passed_count + FITTED_W'(passing_last);
        assign drop_total  = {1'b0, drop_count} + (DROPS_W + 1)'(dropped_last);
        assign drop_next   = drop_total[DROPS_W] ? '1 : drop_total[DROPS_W-1:0];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid_last   <= '0;
                passing_last <= '0;
                dropped_last <= '0;
                fitted_count <= '0;
                passed_count <= '0;
                drop_count   <= '0;
            end
            else begin
                valid_last   <= valid_sum;
                passing_last <= passing_sum;
                dropped_last <= dropped_sum;
                if (res_frame_end[g*GROUP_SIZE]) begin
                    fitted_count <= '0;
                    passed_count <= '0;
                    drop_count   <= '0;
                end
                else begin
                    fitted_count <= fitted_next;
                    passed_count <= passed_next;
                    drop_count   <= drop_next;
                end
            end
        end

        assign group_counts[g] = {drop_next, passed_next, fitted_next};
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

    // Each group's merge, track sums and near register sit beside its
    // lanes, its FIFO in the north band. Both ends of the long spine wires
    // are registers.
    logic [N_GROUPS-1:0]             spine_valid;
    logic [N_GROUPS-1:0]             spine_marker;
    logic [N_GROUPS-1:0][LINK_W-1:0] spine_data;
    logic [N_GROUPS-1:0]             spine_take;

    for (genvar g = 0; g < N_GROUPS; g++) begin : g_group
        logic              merge_valid;
        logic              merge_marker;
        logic [LANE_W-1:0] merge_data;
        logic              near_ready;
        logic              near_valid;
        logic [WORD_W-1:0] near_word;
        logic              far_ready;
        logic [WORD_W-1:0] far_word;

        tfp_track_merge #(
            .INPUTS (GROUP_SIZE),
            .WIDTH  (LANE_W)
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

        // Track fields of section 3.3: the stored kind-0 result gives
        // index1, the compared kind-1 result index4 and the doublet
        logic              bank;
        logic [INDEX_W-1:0] stored_outer;
        logic [CURV_W-1:0] stored_curv;
        logic [CHI2_W-1:0] stored_chi2;
        logic [INDEX_W-1:0] compared_outer;
        logic [CURV_W-1:0] compared_curv;
        logic [CHI2_W-1:0] compared_chi2;
        logic [INDEX_W-1:0] h2;
        logic [INDEX_W-1:0] h3;

        assign {bank, h3, h2, compared_chi2, compared_curv, compared_outer,
                stored_chi2, stored_curv, stored_outer} = merge_data;

        // Half the sum, ties away from zero: an odd non-negative sum is
        // rounded up after the shift. It always fits 18 bits, so the saturation of the
        // specification never acts.
        logic [SUM_W-1:0]   curv_sum;
        logic [CURV_W-1:0]  track_curv;
        logic [CHI2_W:0]    chi2_sum;
        logic [CHI2_W-1:0]  track_chi2;
        logic [COUNTS_W-1:0] counts;
        logic [BODY_W-1:0]  body;

        for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_share
            assign counts[i*SHARE_W +: SHARE_W] = lane_data[g*GROUP_SIZE + i][STORED_W +: SHARE_W];
        end

        assign curv_sum     = {stored_curv[CURV_W-1], stored_curv} + {compared_curv[CURV_W-1], compared_curv};
        assign track_curv   = curv_sum[SUM_W-1:1] + CURV_W'(curv_sum[0] & !curv_sum[SUM_W-1]);
        assign chi2_sum     = {1'b0, stored_chi2} + {1'b0, compared_chi2};
        assign track_chi2   = chi2_sum[CHI2_W] ? '1 : chi2_sum[CHI2_W-1:0];
        assign body         = merge_marker ? BODY_W'(counts)
                                           : {track_chi2, track_curv,
                                              compared_outer, h3, h2, stored_outer};

        // One register beside the lanes. Its ready comes from its own valid
        // bit and the far FIFO's registered ready, so the lanes see no logic
        // of the north band.
        logic near_clk;

        assign near_ready = !near_valid | far_ready;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                near_valid <= 1'b0;
            end
            else if (near_ready) begin
                near_valid <= merge_valid;
            end
        end

        tfp_clock_gate u_near_gate (
            .clk         (clk),
            .enable      (merge_valid & near_ready),
            .test_enable (scan_en),
            .gated_clk   (near_clk)
        );

        always_ff @(posedge near_clk) begin
            near_word <= {merge_marker, bank, body};
        end

        tfp_track_fifo #(
            .WIDTH (WORD_W),
            .DEPTH (GROUP_DEPTH)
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
        .INPUTS (N_GROUPS),
        .WIDTH  (LINK_W)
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

    // A frame has fewer than 2**22 triplets, so the fitted and passed sums
    // need no saturation
    logic [FITTED_W-1:0]                fitted_sum;
    logic [FITTED_W-1:0]                passed_sum;
    logic [DROPS_W+1:0]                 drops_sum;
    logic [DROPS_W-1:0]                 frame_drops;

    always_comb begin
        fitted_sum = '0;
        passed_sum = '0;
        drops_sum  = '0;
        for (int g = 0; g < N_GROUPS; g++) begin
            fitted_sum = fitted_sum + spine_data[g][FITTED_W-1:0];
            passed_sum = passed_sum + spine_data[g][FITTED_W +: FITTED_W];
            drops_sum  = drops_sum + (DROPS_W + 2)'(spine_data[g][2*FITTED_W +: DROPS_W]);
        end
    end

    assign frame_drops = (drops_sum > (DROPS_W + 2)'({DROPS_W{1'b1}})) ? '1 : drops_sum[DROPS_W-1:0];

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

    assign track_word   = {top_info[7:0], top_data[BODY_W-1:0]};
    assign trailer_word = {top_info[31:24], top_info[7:0], top_info[23:8],
                           frame_drops, frame_tracks, passed_sum, fitted_sum};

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

    logic               out_valid;
    logic [TRAILER_W:0] out_word;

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
