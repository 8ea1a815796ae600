// ============================================================================
// tfp_tile.sv
// Triplet fit tile
// ============================================================================

module tfp_tile
    import tfp_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,
    input  logic [TILE_CHAINS-1:0] scan_in,
    output logic [TILE_CHAINS-1:0] scan_out,
    input  logic                   hold,
    input  logic                   iss_valid,
    input  logic                   iss_kind,
    input  logic                   iss_first,
    input  logic                   iss_last,
    input  logic                   iss_frame_end,
    input  logic                   iss_bank,
    input  logic [HIT_W-1:0]       iss_hit,
    input  logic [DOUBLET_W-1:0]   dbl_a_data,
    input  logic                   dbl_a_load,
    input  logic [DOUBLET_W-1:0]   dbl_b_data,
    input  logic                   dbl_b_load,
    input  logic                   cfg_valid,
    input  logic                   cfg_bank,
    input  logic [2:0]             cfg_addr,
    input  logic [WEIGHT_W-1:0]    cfg_data,
    output logic                   res_valid,
    output logic                   res_pass,
    output logic                   res_kind,
    output logic                   res_bank,
    output logic                   res_last,
    output logic                   res_frame_end,
    output logic [INDEX_W-1:0]     res_outer_index,
    output logic [INDEX_W-1:0]     res_h2_index,
    output logic [INDEX_W-1:0]     res_h3_index,
    output logic [CURV_W-1:0]      res_curv,
    output logic [CHI2_W-1:0]      res_chi2
);

    // Stage 0 is the input register and stage TILE_LATENCY the output register.
    localparam int TILE_LATENCY = 21;
    localparam int POINT_W      = HIT_W - INDEX_W;

    // Chains are stitched in the layout.
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Doublet registers
    // ------------------------------------------------------------------------

    logic                 doublet_load;
    logic                 swap;
    logic                 second_clock;
    logic                 current_clock;
    logic [DOUBLET_W-1:0] second_doublet;
    logic [DOUBLET_W-1:0] current_doublet;
    logic                 second_valid;
    logic                 current_valid;

    assign doublet_load = dbl_a_load | dbl_b_load;
    assign swap         = iss_first & ~hold;

    tfp_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (doublet_load),
        .test_enable (scan_en),
        .gated_clk   (second_clock)
    );

    tfp_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (swap),
        .test_enable (scan_en),
        .gated_clk   (current_clock)
    );

    always_ff @(posedge second_clock) begin
        second_doublet <= dbl_a_load ? dbl_a_data : dbl_b_data;
    end

    always_ff @(posedge current_clock) begin
        current_doublet <= second_doublet;
    end

    // A load in the cycle of a swap refills the second register.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            second_valid  <= 1'b0;
            current_valid <= 1'b0;
        end
        else begin
            if (doublet_load) begin
                second_valid <= 1'b1;
            end
            else if (swap) begin
                second_valid <= 1'b0;
            end
            if (swap) begin
                current_valid <= second_valid;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Configuration banks
    // ------------------------------------------------------------------------

    wire [1:0][4:0][WEIGHT_W-1:0] config_word;
    wire [1:0][1:0][WEIGHT_W-1:0] weight_phi;
    wire [1:0][1:0][WEIGHT_W-1:0] weight_theta;
    wire [1:0][CHI2_W-1:0]        chi2_cut;

    for (genvar b = 0; b < 2; b++) begin : g_bank
        for (genvar a = 0; a < 5; a++) begin : g_word
            logic                word_clock;
            logic [WEIGHT_W-1:0] word;

            tfp_clock_gate u_gate (
                .clk         (clk),
                .enable      (cfg_valid && cfg_bank == 1'(b) && cfg_addr == 3'(a)),
                .test_enable (scan_en),
                .gated_clk   (word_clock)
            );

            always_ff @(posedge word_clock) begin
                word <= cfg_data;
            end

            assign config_word[b][a] = word;
        end

        assign weight_phi[b][0]   = config_word[b][0];
        assign weight_theta[b][0] = config_word[b][1];
        assign weight_phi[b][1]   = config_word[b][2];
        assign weight_theta[b][1] = config_word[b][3];
        assign chi2_cut[b]        = config_word[b][4];
    end

    // ------------------------------------------------------------------------
    // Slot control
    // ------------------------------------------------------------------------

    logic                    fit;
    logic [TILE_LATENCY:0]   valid;
    logic [TILE_LATENCY:0]   last;
    logic [TILE_LATENCY:0]   frame_end;
    logic [TILE_LATENCY:0]   advance;
    logic [TILE_LATENCY-1:0] occupied;

    assign occupied   = valid[TILE_LATENCY-1:0] | last[TILE_LATENCY-1:0] | frame_end[TILE_LATENCY-1:0];
    assign advance[0] = (fit | iss_last | iss_frame_end) & ~hold;

    for (genvar k = 1; k <= TILE_LATENCY; k++) begin : g_advance
        assign advance[k] = occupied[k-1] & ~hold;
    end

    // The output strobes clear on a held edge, so a result is presented only
    // in the cycle after the output register loaded it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid     <= '0;
            last      <= '0;
            frame_end <= '0;
        end
        else if (!hold) begin
            valid     <= {valid[TILE_LATENCY-1:0], fit};
            last      <= {last[TILE_LATENCY-1:0], iss_last};
            frame_end <= {frame_end[TILE_LATENCY-1:0], iss_frame_end};
        end
        else begin
            valid[TILE_LATENCY]     <= 1'b0;
            last[TILE_LATENCY]      <= 1'b0;
            frame_end[TILE_LATENCY] <= 1'b0;
        end
    end

    logic [TILE_LATENCY:0] stage_clock;

    for (genvar k = 0; k <= TILE_LATENCY; k++) begin : g_gate
        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (advance[k]),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[k])
        );
    end

    // ------------------------------------------------------------------------
    // Stage 0: input register and hit order
    // ------------------------------------------------------------------------

    logic [DOUBLET_W-1:0] doublet;
    logic [HIT_W-1:0]     h2;
    logic [HIT_W-1:0]     h3;

    assign doublet = iss_first ? second_doublet : current_doublet;
    assign fit     = iss_valid & (iss_first ? second_valid : current_valid);
    assign h2      = doublet[HIT_W-1:0];
    assign h3      = doublet[DOUBLET_W-1:HIT_W];

    logic [POINT_W-1:0] point_a;
    logic [POINT_W-1:0] point_b;
    logic [POINT_W-1:0] point_c;

    always_ff @(posedge stage_clock[0]) begin
        point_a <= iss_kind ? h2[POINT_W-1:0] : iss_hit[POINT_W-1:0];
        point_b <= iss_kind ? h3[POINT_W-1:0] : h2[POINT_W-1:0];
        point_c <= iss_kind ? iss_hit[POINT_W-1:0] : h3[POINT_W-1:0];
    end

    // ------------------------------------------------------------------------
    // Slot fields
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic               kind;
        logic               bank;
        logic [INDEX_W-1:0] outer_index;
        logic [INDEX_W-1:0] h2_index;
        logic [INDEX_W-1:0] h3_index;
    } slot_t;

    slot_t slot_start;

    always_ff @(posedge stage_clock[0]) begin
        slot_start.kind        <= iss_kind;
        slot_start.bank        <= iss_bank;
        slot_start.outer_index <= iss_hit[HIT_W-1:POINT_W];
        slot_start.h2_index    <= h2[HIT_W-1:POINT_W];
        slot_start.h3_index    <= h3[HIT_W-1:POINT_W];
    end

    logic [TILE_LATENCY-1:0][$bits(slot_t)-1:0] slot_delay;

    tfp_delay_line #(
        .WIDTH  ($bits(slot_t)),
        .STAGES (TILE_LATENCY)
    ) u_slot_delay (
        .stage_clock (stage_clock[TILE_LATENCY:1]),
        .data        (slot_start),
        .stage_value (slot_delay)
    );

    slot_t weight_slot;
    slot_t cut_slot;
    slot_t output_slot;

    assign weight_slot = slot_t'(slot_delay[16]);
    assign cut_slot    = slot_t'(slot_delay[19]);
    assign output_slot = slot_t'(slot_delay[TILE_LATENCY-1]);

    // ------------------------------------------------------------------------
    // Fit units
    // ------------------------------------------------------------------------

    logic [17:0]        r1;
    logic [17:0]        r2;
    logic signed [16:0] dz1;
    logic signed [16:0] dz2;
    logic signed [21:0] phi;
    logic signed [17:0] kappa;
    logic signed [15:0] phi16;
    logic signed [15:0] theta16;
    logic [CHI2_W-1:0]  chi2;
    logic               pass;

    tfp_curvature u_curvature (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance[20:1]),
        .point_a (point_a),
        .point_b (point_b),
        .point_c (point_c),
        .r1      (r1),
        .r2      (r2),
        .dz1     (dz1),
        .dz2     (dz2),
        .phi     (phi),
        .kappa   (kappa)
    );

    tfp_kink u_kink (
        .clk     (clk),
        .scan_en (scan_en),
        .advance (advance[17:13]),
        .r1      (r1),
        .r2      (r2),
        .dz1     (dz1),
        .dz2     (dz2),
        .phi     (phi),
        .phi16   (phi16),
        .theta16 (theta16)
    );

    tfp_chi2_cut u_chi2_cut (
        .clk          (clk),
        .scan_en      (scan_en),
        .advance      (advance[20:18]),
        .phi16        (phi16),
        .theta16      (theta16),
        .kind         (weight_slot.kind),
        .bank         (weight_slot.bank),
        .cut_bank     (cut_slot.bank),
        .weight_phi   (weight_phi),
        .weight_theta (weight_theta),
        .chi2_cut     (chi2_cut),
        .chi2         (chi2),
        .pass         (pass)
    );

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic [CURV_W-1:0] curv_out;
    logic [CHI2_W-1:0] chi2_out;
    logic              pass_out;

    always_ff @(posedge stage_clock[TILE_LATENCY]) begin
        curv_out <= kappa;
        chi2_out <= chi2;
        pass_out <= pass;
    end

    assign res_valid       = valid[TILE_LATENCY];
    assign res_last        = last[TILE_LATENCY];
    assign res_frame_end   = frame_end[TILE_LATENCY];
    assign res_pass        = pass_out;
    assign res_kind        = output_slot.kind;
    assign res_bank        = output_slot.bank;
    assign res_outer_index = output_slot.outer_index;
    assign res_h2_index    = output_slot.h2_index;
    assign res_h3_index    = output_slot.h3_index;
    assign res_curv        = curv_out;
    assign res_chi2        = chi2_out;

endmodule
