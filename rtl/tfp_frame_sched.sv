// ============================================================================
// tfp_frame_sched.sv
// Frame buffers, bank loads and anchor claims
// ============================================================================

module tfp_frame_sched
    import tfp_pkg::*;
(
    input  logic                    clk,
    input  logic                    rst_n,

    // buffers and banks
    input  logic [1:0]              frame_ready,
    output logic [1:0]              frame_release,
    input  logic [1:0]              bank_free,
    input  logic [OCC_W-1:0]        occ_0,
    input  logic [OCC_W-1:0]        occ_1,
    input  logic [INFO_W-1:0]       frame_info_0,
    input  logic [INFO_W-1:0]       frame_info_1,
    input  logic [SNAP_W-1:0]       snap_0,
    input  logic [SNAP_W-1:0]       snap_1,

    // bank loads
    output logic                    cfg_valid,
    output logic                    cfg_bank,
    output logic [2:0]              cfg_addr,
    output logic [WEIGHT_W-1:0]     cfg_data,
    output logic                    lnk_cfg_valid,
    output logic                    lnk_cfg_bank,
    output logic [CURV_W-1:0]       lnk_cfg_window,
    output logic [INFO_W-1:0]       lnk_cfg_info,

    // claims and frame ends of the groups
    input  logic [N_GROUPS-1:0]     claim_request,
    input  logic [N_GROUPS-1:0]     end_sent,
    input  logic [N_GROUPS-1:0]     end_bank,
    output logic [N_GROUPS-1:0]     desc_write,
    output logic [4:0]              desc_bin,
    output logic                    desc_bank,
    output logic                    desc_end_before,
    output logic                    desc_end_only,
    output logic [7:0]              desc_rounds,
    output logic [14:0]             desc_l1_counts,
    output logic [4:0]              desc_l2_count,
    output logic [14:0]             desc_l3_counts,
    output logic [14:0]             desc_l4_counts
);

    function automatic logic [COUNT_W-1:0] bin_count(input logic [OCC_W-1:0] occ, input int layer, input int bin);
        if (bin < 0 || bin >= N_BINS) begin
            return '0;
        end
        return occ[(layer * N_BINS + bin) * COUNT_W +: COUNT_W];
    endfunction

    function automatic logic [4:0] lowest(input logic [N_BINS-1:0] mask);
        for (int b = N_BINS - 1; b >= 0; b--) begin
            if (mask[b]) begin
                lowest = 5'(b);
            end
        end
        if (mask == '0) begin
            lowest = 5'd0;
        end
    endfunction

    // --------------------------------------------------------------------
    // Frame opening and bank load
    // --------------------------------------------------------------------

    logic [1:0]        open;
    logic [1:0]        bank_busy;
    logic [1:0]        wait_low;
    logic              next_buffer;
    logic              loading;
    logic [2:0]        load_step;
    logic              load_buffer;
    logic              start;

    logic [N_BINS-1:0] anchors [2];
    logic [N_BINS-1:0] fresh_anchors;
    logic              anchors_take;
    logic              claim_bank;
    logic              occ_buffer;
    logic [OCC_W-1:0]  selected_occ;
    logic [SNAP_W-1:0] load_snap;

    logic [N_GROUPS-1:0] claimed_end [2];
    logic [N_GROUPS-1:0] sent_end    [2];
    logic [1:0]          finished;

    assign start     = !loading && frame_ready[next_buffer] && !open[next_buffer] && !bank_busy[next_buffer] && !wait_low[next_buffer];
    assign load_snap = load_buffer ? snap_1 : snap_0;

    // The anchor mask of a new frame and the counts of a claim share one
    // selection of the bin counts. No claim is granted in the cycle before
    // the mask is taken, so the two never meet.
    assign anchors_take = loading && load_step == 3'd4;
    assign occ_buffer   = anchors_take ? load_buffer : claim_bank;
    assign selected_occ = occ_buffer ? occ_1 : occ_0;

    // An anchor is worth a group only with doublets and outer hits.
    always_comb begin
        for (int a = 0; a < N_BINS; a++) begin
            logic l2_any;
            logic l3_any;
            logic outer_any;
            l2_any    = bin_count(selected_occ, 1, a) != '0;
            l3_any    = 1'b0;
            outer_any = 1'b0;
            for (int offset = -1; offset <= 1; offset++) begin
                l3_any    = l3_any || bin_count(selected_occ, 2, a + offset) != '0;
                outer_any = outer_any || bin_count(selected_occ, 0, a + offset) != '0 || bin_count(selected_occ, 3, a + offset) != '0;
            end
            fresh_anchors[a] = l2_any && l3_any && outer_any;
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_finished
        assign finished[b] = open[b] && sent_end[b] == '1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open          <= 2'b00;
            bank_busy     <= 2'b00;
            wait_low      <= 2'b00;
            next_buffer   <= 1'b0;
            loading       <= 1'b0;
            load_step     <= '0;
            frame_release <= 2'b00;
            cfg_valid     <= 1'b0;
            lnk_cfg_valid <= 1'b0;
        end else begin
            cfg_valid     <= loading;
            lnk_cfg_valid <= loading && load_step == 3'd0;

            if (start) begin
                loading     <= 1'b1;
                load_step   <= 3'd0;
                load_buffer <= next_buffer;
            end else if (loading) begin
                load_step <= load_step + 3'd1;
                if (load_step == 3'd4) begin
                    loading     <= 1'b0;
                    next_buffer <= !load_buffer;
                end
            end

            for (int b = 0; b < 2; b++) begin
                frame_release[b] <= finished[b];
                if (loading && load_step == 3'd4 && load_buffer == b[0]) begin
                    open[b]      <= 1'b1;
                    bank_busy[b] <= 1'b1;
                end else begin
                    if (finished[b]) begin
                        open[b] <= 1'b0;
                    end
                    if (bank_free[b]) begin
                        bank_busy[b] <= 1'b0;
                    end
                end
                if (finished[b]) begin
                    wait_low[b] <= 1'b1;
                end else if (!frame_ready[b]) begin
                    wait_low[b] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (loading) begin
            cfg_bank <= load_buffer;
            cfg_addr <= load_step;
            cfg_data <= load_snap[load_step*WEIGHT_W +: WEIGHT_W];
        end
        if (loading && load_step == 3'd0) begin
            lnk_cfg_bank   <= load_buffer;
            lnk_cfg_window <= load_snap[5*WEIGHT_W +: CURV_W];
            lnk_cfg_info   <= load_buffer ? frame_info_1 : frame_info_0;
        end
    end

    // --------------------------------------------------------------------
    // Claim selection
    // --------------------------------------------------------------------

    // group_buffer is the buffer whose frame a group works on. A group that
    // finds it empty ends that frame and moves to the other buffer, taking
    // the next frame's first free anchor if that frame is open.
    logic [N_GROUPS-1:0] group_buffer;
    logic [N_GROUPS-1:0] claim_busy;
    logic [N_GROUPS-1:0] eligible;
    logic [N_GROUPS-1:0] grant;
    logic [1:0]          grant_index;
    logic                grant_any;

    for (genvar g = 0; g < N_GROUPS; g++) begin : g_eligible
        assign eligible[g] = claim_request[g] && !claim_busy[g] && open[group_buffer[g]] && !claimed_end[group_buffer[g]][g] && !(loading && load_step == 3'd3);
    end

    tfp_round_robin #(
        .WIDTH   (N_GROUPS),
        .INDEX_W (2)
    ) u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (eligible),
        .accept      (1'b1),
        .grant       (grant),
        .grant_index (grant_index),
        .grant_any   (grant_any)
    );

    logic       own_buffer;
    logic       own_any;
    logic       next_any;
    logic [4:0] own_lowest;
    logic [4:0] next_lowest;
    logic       take_own;
    logic       take_next;

    assign own_buffer  = group_buffer[grant_index];
    assign own_any     = anchors[own_buffer] != '0;
    assign next_any    = open[!own_buffer] && !claimed_end[!own_buffer][grant_index] && anchors[!own_buffer] != '0;
    assign own_lowest  = lowest(anchors[own_buffer]);
    assign next_lowest = lowest(anchors[!own_buffer]);
    assign take_own    = grant_any && own_any;
    assign take_next   = grant_any && !own_any && next_any;

    logic              claim_valid;
    logic [1:0]        claim_group;
    logic [4:0]        claim_bin;
    logic       claim_end_before;
    logic       claim_end_only;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_buffer <= '0;
            claim_valid  <= 1'b0;
            for (int b = 0; b < 2; b++) begin
                anchors[b]     <= '0;
                claimed_end[b] <= '0;
                sent_end[b]    <= '0;
            end
        end else begin
            claim_valid <= grant_any;

            for (int b = 0; b < 2; b++) begin
                if (anchors_take && load_buffer == b[0]) begin
                    anchors[b]     <= fresh_anchors;
                    claimed_end[b] <= '0;
                    sent_end[b]    <= '0;
                end else begin
                    if (take_own && own_buffer == b[0]) begin
                        anchors[b][own_lowest] <= 1'b0;
                    end
                    if (take_next && own_buffer != b[0]) begin
                        anchors[b][next_lowest] <= 1'b0;
                    end
                    if (grant_any && !own_any && own_buffer == b[0]) begin
                        claimed_end[b][grant_index] <= 1'b1;
                    end
                    for (int g = 0; g < N_GROUPS; g++) begin
                        if (end_sent[g] && end_bank[g] == b[0]) begin
                            sent_end[b][g] <= 1'b1;
                        end
                    end
                end
            end

            if (grant_any && !own_any) begin
                group_buffer[grant_index] <= !own_buffer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (grant_any) begin
            claim_group      <= grant_index;
            claim_bin        <= take_own ? own_lowest : next_lowest;
            claim_bank       <= take_own ? own_buffer : (take_next ? !own_buffer : own_buffer);
            claim_end_before <= take_next;
            claim_end_only   <= !take_own && !take_next;
        end
    end

    // --------------------------------------------------------------------
    // Descriptor
    // --------------------------------------------------------------------

    logic             count_valid;
    logic [1:0]       count_group;
    logic [4:0]       count_bin;
    logic             count_bank;
    logic             count_end_before;
    logic             count_end_only;
    logic [14:0]      count_l1;
    logic [4:0]       count_l2;
    logic [14:0]      count_l3;
    logic [6:0]       count_l3_total;
    logic [14:0]      count_l4;

    logic [4:0]       window_l2;
    logic [14:0]      window_l1;
    logic [14:0]      window_l3;
    logic [14:0]      window_l4;

    // Bin records {l4, l3, l2, l1} with an empty record on either side. A
    // shift by the anchor, one stage a bit, leaves bins a-1 to a+1 lowest.
    localparam int RECORD_W = N_LAYERS * COUNT_W;

    logic [(N_BINS+2)*RECORD_W-1:0] bin_records;
    logic [(N_BINS+2)*RECORD_W-1:0] window_records;

    always_comb begin
        bin_records = '0;
        for (int b = 0; b < N_BINS; b++) begin
            for (int l = 0; l < N_LAYERS; l++) begin
                bin_records[(b + 1) * RECORD_W + l * COUNT_W +: COUNT_W] = bin_count(selected_occ, l, b);
            end
        end
    end

    always_comb begin
        window_records = bin_records;
        for (int k = 4; k >= 0; k--) begin
            if (claim_bin[k]) begin
                window_records = window_records >> (RECORD_W << k);
            end
        end
    end

    always_comb begin
        window_l2 = window_records[RECORD_W + COUNT_W +: COUNT_W];
        for (int offset = 0; offset < 3; offset++) begin
            window_l1[offset*5 +: 5] = window_records[offset * RECORD_W +: COUNT_W];
            window_l3[offset*5 +: 5] = window_records[offset * RECORD_W + 2 * COUNT_W +: COUNT_W];
            window_l4[offset*5 +: 5] = window_records[offset * RECORD_W + 3 * COUNT_W +: COUNT_W];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
            claim_busy  <= '0;
        end else begin
            count_valid <= claim_valid;
            for (int g = 0; g < N_GROUPS; g++) begin
                if (grant[g]) begin
                    claim_busy[g] <= 1'b1;
                end else if (count_valid && count_group == 2'(g)) begin
                    claim_busy[g] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (claim_valid) begin
            count_group      <= claim_group;
            count_bin        <= claim_bin;
            count_bank       <= claim_bank;
            count_end_before <= claim_end_before;
            count_end_only   <= claim_end_only;
            count_l2         <= window_l2;
            count_l1         <= window_l1;
            count_l3         <= window_l3;
            count_l3_total   <= 7'(window_l3[4:0]) + 7'(window_l3[9:5]) + 7'(window_l3[14:10]);
            count_l4         <= window_l4;
        end
    end

    logic [10:0] doublets;

    // the layer-3 total is summed a stage early, off the product's path
    assign doublets = 11'(count_l2) * 11'(count_l3_total);

    for (genvar g = 0; g < N_GROUPS; g++) begin : g_write
        assign desc_write[g] = count_valid && count_group == 2'(g);
    end

    assign desc_bin        = count_bin;
    assign desc_bank       = count_bank;
    assign desc_end_before = count_end_before;
    assign desc_end_only   = count_end_only;
    assign desc_rounds     = 8'((doublets + 11'd3) >> 2);
    assign desc_l1_counts  = count_l1;
    assign desc_l2_count   = count_l2;
    assign desc_l3_counts  = count_l3;
    assign desc_l4_counts  = count_l4;

endmodule
