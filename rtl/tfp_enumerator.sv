// ============================================================================
// tfp_enumerator.sv
// Triplet enumerator of the read buffer
// ============================================================================

module tfp_enumerator
    import tfp_pkg::*;
#(
    parameter int WINDOW_INDEX_W = 2,
    parameter int QUEUE_PAIRS    = 3
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,

    // buffers from the hit writer
    input  logic [1:0]                 frame_ready,
    output logic [1:0]                 frame_release,
    input  logic [OCC_W-1:0]           occ_0,
    input  logic [OCC_W-1:0]           occ_1,
    input  logic [INFO_W-1:0]          frame_info_0,
    input  logic [INFO_W-1:0]          frame_info_1,
    input  logic [SNAP_W-1:0]          snap_0,
    input  logic [SNAP_W-1:0]          snap_1,

    // SRAM read ports
    output logic [7:0]                 rd_ce,
    output logic [63:0]                rd_addr,
    // the top four bits of every stored hit are zero
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1023:0]              sram_rdata,
    // verilator lint_on UNUSEDSIGNAL

    // group issue buses
    output logic [N_GROUPS-1:0]        iss_valid,
    output logic [N_GROUPS-1:0]        iss_kind,
    output logic [N_GROUPS-1:0]        iss_first,
    output logic [N_GROUPS-1:0]        iss_last,
    output logic [N_GROUPS-1:0]        iss_frame_end,
    output logic [N_GROUPS-1:0]        iss_bank,
    output logic [N_GROUPS*HIT_W-1:0]  iss_hit,

    // load buses
    output logic [DOUBLET_W-1:0]       dbl_a_data,
    output logic [N_TILES-1:0]         dbl_a_load,
    output logic [DOUBLET_W-1:0]       dbl_b_data,
    output logic [N_TILES-1:0]         dbl_b_load,
    output logic                       cfg_valid,
    output logic                       cfg_bank,
    output logic [2:0]                 cfg_addr,
    output logic [WEIGHT_W-1:0]        cfg_data,

    // linker
    output logic                       lnk_cfg_valid,
    output logic                       lnk_cfg_bank,
    output logic [CURV_W-1:0]          lnk_cfg_window,
    output logic [INFO_W-1:0]          lnk_cfg_info,
    input  logic [N_GROUPS-1:0]        hold,
    input  logic [1:0]                 bank_free
);

    // --------------------------------------------------------------------
    // Frame scheduler
    // --------------------------------------------------------------------

    logic [N_GROUPS-1:0] claim_request;
    logic [N_GROUPS-1:0] end_sent;
    logic [N_GROUPS-1:0] end_bank;
    logic [N_GROUPS-1:0] desc_write;
    logic [4:0]          desc_bin;
    logic                desc_bank;
    logic                desc_end_before;
    logic                desc_end_only;
    logic [7:0]          desc_rounds;
    logic [14:0]         desc_l1_counts;
    logic [4:0]          desc_l2_count;
    logic [14:0]         desc_l3_counts;
    logic [14:0]         desc_l4_counts;

    tfp_frame_sched u_frame_sched (
        .clk             (clk),
        .rst_n           (rst_n),
        .frame_ready     (frame_ready),
        .frame_release   (frame_release),
        .bank_free       (bank_free),
        .occ_0           (occ_0),
        .occ_1           (occ_1),
        .frame_info_0    (frame_info_0),
        .frame_info_1    (frame_info_1),
        .snap_0          (snap_0),
        .snap_1          (snap_1),
        .cfg_valid       (cfg_valid),
        .cfg_bank        (cfg_bank),
        .cfg_addr        (cfg_addr),
        .cfg_data        (cfg_data),
        .lnk_cfg_valid   (lnk_cfg_valid),
        .lnk_cfg_bank    (lnk_cfg_bank),
        .lnk_cfg_window  (lnk_cfg_window),
        .lnk_cfg_info    (lnk_cfg_info),
        .claim_request   (claim_request),
        .end_sent        (end_sent),
        .end_bank        (end_bank),
        .desc_write      (desc_write),
        .desc_bin        (desc_bin),
        .desc_bank       (desc_bank),
        .desc_end_before (desc_end_before),
        .desc_end_only   (desc_end_only),
        .desc_rounds     (desc_rounds),
        .desc_l1_counts  (desc_l1_counts),
        .desc_l2_count   (desc_l2_count),
        .desc_l3_counts  (desc_l3_counts),
        .desc_l4_counts  (desc_l4_counts)
    );

    // --------------------------------------------------------------------
    // Doublet generator
    // --------------------------------------------------------------------

    logic [N_GROUPS-1:0]    load_request;
    logic [N_GROUPS-1:0]    load_wait;
    logic [N_GROUPS*5-1:0]  load_bin;
    logic [N_GROUPS-1:0]    load_bank;
    logic [N_GROUPS*5-1:0]  load_l2_count;
    logic [N_GROUPS*15-1:0] load_l3_counts;
    logic [N_GROUPS-1:0]    load_grant;
    logic [N_GROUPS-1:0]    load_anchor_done;
    logic [N_GROUPS-1:0]    load_done;
    logic [7:0]             l2_addr;
    logic [7:0]             l3_addr;

    tfp_doublet_gen u_doublet_gen (
        .clk              (clk),
        .rst_n            (rst_n),
        .load_request     (load_request),
        .load_wait        (load_wait),
        .load_bin         (load_bin),
        .load_bank        (load_bank),
        .load_l2_count    (load_l2_count),
        .load_l3_counts   (load_l3_counts),
        .load_grant       (load_grant),
        .load_anchor_done (load_anchor_done),
        .load_done        (load_done),
        .l2_ce            (rd_ce[3:2]),
        .l2_addr          (l2_addr),
        .l3_ce            (rd_ce[5:4]),
        .l3_addr          (l3_addr),
        .l2_rdata         (sram_rdata[511:256]),
        .l3_rdata         (sram_rdata[767:512]),
        .dbl_a_data       (dbl_a_data),
        .dbl_a_load       (dbl_a_load),
        .dbl_b_data       (dbl_b_data),
        .dbl_b_load       (dbl_b_load)
    );

    // Both buffers of a layer share one address register; only the buffer
    // whose rd_ce is high reads it.
    assign rd_addr[23:16] = l2_addr;
    assign rd_addr[31:24] = l2_addr;
    assign rd_addr[39:32] = l3_addr;
    assign rd_addr[47:40] = l3_addr;

    // --------------------------------------------------------------------
    // Outer-hit ports, SRAM 0, 1 (layer 1) and 6, 7 (layer 4)
    // --------------------------------------------------------------------

    // One read a layer a cycle, from either buffer, so every group selects
    // its word by layer alone.
    logic [N_GROUPS-1:0]    fetch_request;
    logic [N_GROUPS-1:0]    fetch_layer;
    logic [N_GROUPS-1:0]    fetch_bank;
    logic [N_GROUPS*8-1:0]  fetch_address;
    logic [N_GROUPS-1:0]    port_grant [2];
    logic [N_GROUPS-1:0]    fetch_grant;
    logic [4*HIT_W-1:0]     outer_rdata;

    for (genvar p = 0; p < 2; p++) begin : g_port
        localparam int SRAM = 6 * p;

        logic [N_GROUPS-1:0] port_request;
        logic                data_bank;
        logic [2*HIT_W-1:0]  bank_0_word;
        logic [2*HIT_W-1:0]  bank_1_word;

        for (genvar g = 0; g < N_GROUPS; g++) begin : g_request
            assign port_request[g] = fetch_request[g] && fetch_layer[g] == p[0];
        end

        tfp_outer_port #(
            .GROUPS (N_GROUPS)
        ) u_port (
            .clk       (clk),
            .rst_n     (rst_n),
            .request   (port_request),
            .bank      (fetch_bank),
            .address   (fetch_address),
            .grant     (port_grant[p]),
            .rd_ce     (rd_ce[SRAM +: 2]),
            .rd_addr   (rd_addr[SRAM*8 +: 8]),
            .data_bank (data_bank)
        );

        assign rd_addr[(SRAM+1)*8 +: 8] = rd_addr[SRAM*8 +: 8];

        // slot s of a word sits at bit 64 * s
        assign bank_0_word = {sram_rdata[SRAM*128 + 64 +: HIT_W], sram_rdata[SRAM*128 +: HIT_W]};
        assign bank_1_word = {sram_rdata[(SRAM+1)*128 + 64 +: HIT_W], sram_rdata[(SRAM+1)*128 +: HIT_W]};

        assign outer_rdata[p*2*HIT_W +: 2*HIT_W] = data_bank ? bank_1_word : bank_0_word;
    end

    assign fetch_grant = port_grant[0] | port_grant[1];

    // --------------------------------------------------------------------
    // Group streams
    // --------------------------------------------------------------------

    for (genvar g = 0; g < N_GROUPS; g++) begin : g_group
        tfp_group_stream #(
            .WINDOW_INDEX_W (WINDOW_INDEX_W),
            .QUEUE_PAIRS    (QUEUE_PAIRS)
        ) u_stream (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .hold             (hold[g]),
            .claim_request    (claim_request[g]),
            .desc_write       (desc_write[g]),
            .desc_bin         (desc_bin),
            .desc_bank        (desc_bank),
            .desc_end_before  (desc_end_before),
            .desc_end_only    (desc_end_only),
            .desc_rounds      (desc_rounds),
            .desc_l1_counts   (desc_l1_counts),
            .desc_l2_count    (desc_l2_count),
            .desc_l3_counts   (desc_l3_counts),
            .desc_l4_counts   (desc_l4_counts),
            .load_request     (load_request[g]),
            .load_wait        (load_wait[g]),
            .load_bin         (load_bin[g*5 +: 5]),
            .load_bank        (load_bank[g]),
            .load_l2_count    (load_l2_count[g*5 +: 5]),
            .load_l3_counts   (load_l3_counts[g*15 +: 15]),
            .load_grant       (load_grant[g]),
            .load_anchor_done (load_anchor_done[g]),
            .load_done        (load_done[g]),
            .fetch_request    (fetch_request[g]),
            .fetch_layer      (fetch_layer[g]),
            .fetch_bank       (fetch_bank[g]),
            .fetch_address    (fetch_address[g*8 +: 8]),
            .fetch_grant      (fetch_grant[g]),
            .outer_rdata      (outer_rdata),
            .end_sent         (end_sent[g]),
            .end_bank         (end_bank[g]),
            .iss_valid        (iss_valid[g]),
            .iss_kind         (iss_kind[g]),
            .iss_first        (iss_first[g]),
            .iss_last         (iss_last[g]),
            .iss_frame_end    (iss_frame_end[g]),
            .iss_bank         (iss_bank[g]),
            .iss_hit          (iss_hit[g*HIT_W +: HIT_W])
        );
    end

endmodule
