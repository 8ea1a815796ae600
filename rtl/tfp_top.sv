// ============================================================================
// tfp_top.sv
// Triplet fit processor top level
// ============================================================================

module tfp_top
    import tfp_pkg::*;
(
    input  logic                  clk,
    input  logic                  axi_clk,
    input  logic                  rst_n,
    input  logic                  axi_rst_n,

    input  logic                  hit_valid,
    output logic                  hit_ready,
    input  logic [127:0]          hit_data,
    input  logic                  hit_sof,
    input  logic                  hit_eof,

    output logic                  trk_valid,
    input  logic                  trk_ready,
    output logic [127:0]          trk_data,
    output logic                  trk_eof,

    input  logic                  arc_in_valid,
    input  logic [511:0]          arc_in_data,
    output logic                  arc_out_valid,
    output logic [511:0]          arc_out_data,

    input  logic [7:0]            s_axi_awaddr,
    input  logic                  s_axi_awvalid,
    output logic                  s_axi_awready,
    input  logic [31:0]           s_axi_wdata,
    input  logic [3:0]            s_axi_wstrb,
    input  logic                  s_axi_wvalid,
    output logic                  s_axi_wready,
    output logic [1:0]            s_axi_bresp,
    output logic                  s_axi_bvalid,
    input  logic                  s_axi_bready,
    input  logic [7:0]            s_axi_araddr,
    input  logic                  s_axi_arvalid,
    output logic                  s_axi_arready,
    output logic [31:0]           s_axi_rdata,
    output logic [1:0]            s_axi_rresp,
    output logic                  s_axi_rvalid,
    input  logic                  s_axi_rready,

    input  logic                  scan_en,
    input  logic                  test_mode,
    // Chains 24 to 31 are stitched in the layout, so their inputs are open here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [TOP_CHAINS-1:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [TOP_CHAINS-1:0] scan_out
);

    localparam int SRAMS      = 2 * N_LAYERS;
    localparam int TILE_PAIRS = N_TILES / 2;

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    // The hit and track ports each have their own synchronizer of rst_n,
    // placed beside the port. It masks that port's handshake and resets the
    // unit behind it, so no reset wire crosses the die into a port's output
    // path. The three copies sample the pin far apart on the die, so the
    // ports and the core can enter and leave reset up to one clk edge apart.
    logic core_rst_n;
    logic hit_rst_n;
    logic track_rst_n;
    logic axi_core_rst_n;

    tfp_reset_select u_core_reset (
        .clk       (clk),
        .test_mode (test_mode),
        .pin_n     (rst_n),
        .rst_n     (core_rst_n)
    );

    tfp_reset_select u_hit_reset (
        .clk       (clk),
        .test_mode (test_mode),
        .pin_n     (rst_n),
        .rst_n     (hit_rst_n)
    );

    tfp_reset_select u_track_reset (
        .clk       (clk),
        .test_mode (test_mode),
        .pin_n     (rst_n),
        .rst_n     (track_rst_n)
    );

    tfp_reset_select u_axi_reset (
        .clk       (axi_clk),
        .test_mode (test_mode),
        .pin_n     (axi_rst_n),
        .rst_n     (axi_core_rst_n)
    );

    // ========================================================================
    // Hit writer and configuration
    // ========================================================================

    logic [1:0]                frame_ready;
    logic [1:0]                frame_release;
    logic [OCC_W-1:0]          occ_0;
    logic [OCC_W-1:0]          occ_1;
    logic [INFO_W-1:0]         frame_info_0;
    logic [INFO_W-1:0]         frame_info_1;
    logic [1:0]                snap_take;
    logic [15:0]               frames_accepted;
    logic [SNAP_W-1:0]         snap_0;
    logic [SNAP_W-1:0]         snap_1;

    logic                      wr_buf;
    logic [N_LAYERS-1:0]       wr_ce;
    logic [N_LAYERS-1:0]       wr_we;
    logic [N_LAYERS*8-1:0]     wr_addr;
    logic [N_LAYERS*128-1:0]   wr_wdata;
    logic [SRAMS-1:0]          rd_ce;
    logic [SRAMS*8-1:0]        rd_addr;
    logic [SRAMS*128-1:0]      sram_rdata;
    logic [SRAMS*64-1:0]       sram_low;

    tfp_hit_writer u_hit_writer (
        .clk             (clk),
        .rst_n           (hit_rst_n),
        .scan_en         (scan_en),
        .hit_valid       (hit_valid),
        .hit_ready       (hit_ready),
        .hit_data        (hit_data),
        .hit_sof         (hit_sof),
        .hit_eof         (hit_eof),
        .frame_ready     (frame_ready),
        .frame_release   (frame_release),
        .occ_0           (occ_0),
        .occ_1           (occ_1),
        .frame_info_0    (frame_info_0),
        .frame_info_1    (frame_info_1),
        .snap_take       (snap_take),
        .frames_accepted (frames_accepted),
        .wr_buf          (wr_buf),
        .wr_ce           (wr_ce),
        .wr_we           (wr_we),
        .wr_addr         (wr_addr),
        .wr_wdata        (wr_wdata),
        .sram_low        (sram_low)
    );

    tfp_config u_config (
        .axi_clk         (axi_clk),
        .axi_rst_n       (axi_core_rst_n),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .snap_take       (snap_take),
        .frames_accepted (frames_accepted),
        .snap_0          (snap_0),
        .snap_1          (snap_1)
    );

    // ========================================================================
    // SRAMs
    // ========================================================================

    // SRAM k holds layer k/2 + 1 of buffer k mod 2. The enumerator owns it
    // while its buffer is ready, the writer while it names the buffer.
    logic [SRAMS-1:0]     sram_ce;
    logic [SRAMS-1:0]     sram_we;
    logic [SRAMS*8-1:0]   sram_addr;
    logic [SRAMS*128-1:0] sram_wdata;

    for (genvar k = 0; k < SRAMS; k++) begin : g_sram_port
        localparam int LAYER  = k / 2;
        localparam int BUFFER = k % 2;

        logic read_owner;
        logic write_owner;

        assign read_owner  = frame_ready[BUFFER];
        assign write_owner = !frame_ready[BUFFER] & (wr_buf == 1'(BUFFER));

        assign sram_ce[k]               = read_owner ? rd_ce[k] : write_owner & wr_ce[LAYER];
        assign sram_we[k]               = write_owner & wr_we[LAYER];
        assign sram_addr[k*8 +: 8]      = read_owner ? rd_addr[k*8 +: 8] : wr_addr[LAYER*8 +: 8];
        assign sram_wdata[k*128 +: 128] = wr_wdata[LAYER*128 +: 128];
        assign sram_low[k*64 +: 64]     = sram_rdata[k*128 +: 64];
    end

    tfp_sram_256x128 u_sram [SRAMS-1:0] (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_addr),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
    );

    // ========================================================================
    // Enumerator and issue pipeline
    // ========================================================================

    logic [N_GROUPS-1:0]       hold;
    logic [1:0]                bank_free;

    logic [N_GROUPS-1:0]       iss_valid;
    logic [N_GROUPS-1:0]       iss_kind;
    logic [N_GROUPS-1:0]       iss_first;
    logic [N_GROUPS-1:0]       iss_last;
    logic [N_GROUPS-1:0]       iss_frame_end;
    logic [N_GROUPS-1:0]       iss_bank;
    logic [N_GROUPS*HIT_W-1:0] iss_hit;
    logic [DOUBLET_W-1:0]      dbl_a_data;
    logic [N_TILES-1:0]        dbl_a_load;
    logic [DOUBLET_W-1:0]      dbl_b_data;
    logic [N_TILES-1:0]        dbl_b_load;
    logic                      cfg_valid;
    logic                      cfg_bank;
    logic [2:0]                cfg_addr;
    logic [WEIGHT_W-1:0]       cfg_data;

    logic                      lnk_cfg_valid;
    logic                      lnk_cfg_bank;
    logic [CURV_W-1:0]         lnk_cfg_window;
    logic [INFO_W-1:0]         lnk_cfg_info;

    tfp_enumerator u_enumerator (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .frame_ready    (frame_ready),
        .frame_release  (frame_release),
        .occ_0          (occ_0),
        .occ_1          (occ_1),
        .frame_info_0   (frame_info_0),
        .frame_info_1   (frame_info_1),
        .snap_0         (snap_0),
        .snap_1         (snap_1),
        .rd_ce          (rd_ce),
        .rd_addr        (rd_addr),
        .sram_rdata     (sram_rdata),
        .iss_valid      (iss_valid),
        .iss_kind       (iss_kind),
        .iss_first      (iss_first),
        .iss_last       (iss_last),
        .iss_frame_end  (iss_frame_end),
        .iss_bank       (iss_bank),
        .iss_hit        (iss_hit),
        .dbl_a_data     (dbl_a_data),
        .dbl_a_load     (dbl_a_load),
        .dbl_b_data     (dbl_b_data),
        .dbl_b_load     (dbl_b_load),
        .cfg_valid      (cfg_valid),
        .cfg_bank       (cfg_bank),
        .cfg_addr       (cfg_addr),
        .cfg_data       (cfg_data),
        .lnk_cfg_valid  (lnk_cfg_valid),
        .lnk_cfg_bank   (lnk_cfg_bank),
        .lnk_cfg_window (lnk_cfg_window),
        .lnk_cfg_info   (lnk_cfg_info),
        .hold           (hold),
        .bank_free      (bank_free)
    );

    logic [N_TILES-1:0]        tile_iss_valid;
    logic [N_TILES-1:0]        tile_iss_kind;
    logic [N_TILES-1:0]        tile_iss_first;
    logic [N_TILES-1:0]        tile_iss_last;
    logic [N_TILES-1:0]        tile_iss_frame_end;
    logic [N_TILES-1:0]        tile_iss_bank;
    logic [N_TILES*HIT_W-1:0]  tile_iss_hit;
    logic [DOUBLET_W-1:0]      tile_dbl_a_data;
    logic [N_TILES-1:0]        tile_dbl_a_load;
    logic [DOUBLET_W-1:0]      tile_dbl_b_data;
    logic [N_TILES-1:0]        tile_dbl_b_load;
    logic                      tile_cfg_valid;
    logic                      tile_cfg_bank;
    logic [2:0]                tile_cfg_addr;
    logic [WEIGHT_W-1:0]       tile_cfg_data;

    tfp_issue_pipe u_issue_pipe (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .hold               (hold),
        .iss_valid          (iss_valid),
        .iss_kind           (iss_kind),
        .iss_first          (iss_first),
        .iss_last           (iss_last),
        .iss_frame_end      (iss_frame_end),
        .iss_bank           (iss_bank),
        .iss_hit            (iss_hit),
        .dbl_a_data         (dbl_a_data),
        .dbl_a_load         (dbl_a_load),
        .dbl_b_data         (dbl_b_data),
        .dbl_b_load         (dbl_b_load),
        .cfg_valid          (cfg_valid),
        .cfg_bank           (cfg_bank),
        .cfg_addr           (cfg_addr),
        .cfg_data           (cfg_data),
        .tile_iss_valid     (tile_iss_valid),
        .tile_iss_kind      (tile_iss_kind),
        .tile_iss_first     (tile_iss_first),
        .tile_iss_last      (tile_iss_last),
        .tile_iss_frame_end (tile_iss_frame_end),
        .tile_iss_bank      (tile_iss_bank),
        .tile_iss_hit       (tile_iss_hit),
        .tile_dbl_a_data    (tile_dbl_a_data),
        .tile_dbl_a_load    (tile_dbl_a_load),
        .tile_dbl_b_data    (tile_dbl_b_data),
        .tile_dbl_b_load    (tile_dbl_b_load),
        .tile_cfg_valid     (tile_cfg_valid),
        .tile_cfg_bank      (tile_cfg_bank),
        .tile_cfg_addr      (tile_cfg_addr),
        .tile_cfg_data      (tile_cfg_data)
    );

    // ========================================================================
    // Tiles
    // ========================================================================

    logic [N_TILES-1:0]             tile_hold;
    logic [N_TILES*TILE_CHAINS-1:0] tile_scan_in;
    logic [N_TILES*TILE_CHAINS-1:0] tile_scan_out;

    logic [N_TILES-1:0]             res_valid;
    logic [N_TILES-1:0]             res_pass;
    logic [N_TILES-1:0]             res_kind;
    logic [N_TILES-1:0]             res_bank;
    logic [N_TILES-1:0]             res_last;
    logic [N_TILES-1:0]             res_frame_end;
    logic [N_TILES*INDEX_W-1:0]     res_outer_index;
    logic [N_TILES*INDEX_W-1:0]     res_h2_index;
    logic [N_TILES*INDEX_W-1:0]     res_h3_index;
    logic [N_TILES*CURV_W-1:0]      res_curv;
    logic [N_TILES*CHI2_W-1:0]      res_chi2;

    for (genvar tile = 0; tile < N_TILES; tile++) begin : g_tile_hold
        assign tile_hold[tile] = hold[tile / GROUP_SIZE];
    end

    // Top chain j runs through chain j mod 4 of tile 2(j/4), then of tile
    // 2(j/4) + 1.
    for (genvar pair = 0; pair < TILE_PAIRS; pair++) begin : g_scan_pair
        for (genvar chain = 0; chain < TILE_CHAINS; chain++) begin : g_chain
            localparam int TOP_CHAIN = pair * TILE_CHAINS + chain;
            localparam int FIRST     = (2 * pair) * TILE_CHAINS + chain;
            localparam int SECOND    = (2 * pair + 1) * TILE_CHAINS + chain;

            assign tile_scan_in[FIRST]  = scan_in[TOP_CHAIN];
            assign tile_scan_in[SECOND] = tile_scan_out[FIRST];
            assign scan_out[TOP_CHAIN]  = tile_scan_out[SECOND];
        end
    end

    assign scan_out[TOP_CHAINS-1:TILE_PAIRS*TILE_CHAINS] = '0;

    tfp_tile u_tile [N_TILES-1:0] (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .scan_in         (tile_scan_in),
        .scan_out        (tile_scan_out),
        .hold            (tile_hold),
        .iss_valid       (tile_iss_valid),
        .iss_kind        (tile_iss_kind),
        .iss_first       (tile_iss_first),
        .iss_last        (tile_iss_last),
        .iss_frame_end   (tile_iss_frame_end),
        .iss_bank        (tile_iss_bank),
        .iss_hit         (tile_iss_hit),
        .dbl_a_data      (tile_dbl_a_data),
        .dbl_a_load      (tile_dbl_a_load),
        .dbl_b_data      (tile_dbl_b_data),
        .dbl_b_load      (tile_dbl_b_load),
        .cfg_valid       (tile_cfg_valid),
        .cfg_bank        (tile_cfg_bank),
        .cfg_addr        (tile_cfg_addr),
        .cfg_data        (tile_cfg_data),
        .res_valid       (res_valid),
        .res_pass        (res_pass),
        .res_kind        (res_kind),
        .res_bank        (res_bank),
        .res_last        (res_last),
        .res_frame_end   (res_frame_end),
        .res_outer_index (res_outer_index),
        .res_h2_index    (res_h2_index),
        .res_h3_index    (res_h3_index),
        .res_curv        (res_curv),
        .res_chi2        (res_chi2)
    );

    // ========================================================================
    // Linker
    // ========================================================================

    tfp_linker u_linker (
        .clk             (clk),
        .rst_n           (track_rst_n),
        .scan_en         (scan_en),
        .res_valid       (res_valid),
        .res_pass        (res_pass),
        .res_kind        (res_kind),
        .res_bank        (res_bank),
        .res_last        (res_last),
        .res_frame_end   (res_frame_end),
        .res_outer_index (res_outer_index),
        .res_h2_index    (res_h2_index),
        .res_h3_index    (res_h3_index),
        .res_curv        (res_curv),
        .res_chi2        (res_chi2),
        .lnk_cfg_valid   (lnk_cfg_valid),
        .lnk_cfg_bank    (lnk_cfg_bank),
        .lnk_cfg_window  (lnk_cfg_window),
        .lnk_cfg_info    (lnk_cfg_info),
        .hold            (hold),
        .bank_free       (bank_free),
        .trk_valid       (trk_valid),
        .trk_ready       (trk_ready),
        .trk_data        (trk_data),
        .trk_eof         (trk_eof)
    );

    // ========================================================================
    // Archive bus
    // ========================================================================

    // One stage near the west edge and one near the east edge. Neither is
    // reset, so archive words pass through a core reset unchanged.
    logic         archive_mid_valid;
    logic [511:0] archive_mid_data;

    tfp_archive_pipe u_archive_west (
        .clk       (clk),
        .scan_en   (scan_en),
        .in_valid  (arc_in_valid),
        .in_data   (arc_in_data),
        .out_valid (archive_mid_valid),
        .out_data  (archive_mid_data)
    );

    tfp_archive_pipe u_archive_east (
        .clk       (clk),
        .scan_en   (scan_en),
        .in_valid  (archive_mid_valid),
        .in_data   (archive_mid_data),
        .out_valid (arc_out_valid),
        .out_data  (arc_out_data)
    );

endmodule
