// ============================================================================
// tfp_doublet_gen.sv
// Doublet generation onto the two load buses
// ============================================================================

module tfp_doublet_gen
    import tfp_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,

    // round loads asked for by the groups
    input  logic [N_GROUPS-1:0]        load_request,
    input  logic [N_GROUPS-1:0]        load_wait,
    input  logic [N_GROUPS*5-1:0]      load_bin,
    input  logic [N_GROUPS-1:0]        load_bank,
    input  logic [N_GROUPS*5-1:0]      load_l2_count,
    input  logic [N_GROUPS*15-1:0]     load_l3_counts,
    output logic [N_GROUPS-1:0]        load_grant,
    output logic [N_GROUPS-1:0]        load_anchor_done,
    output logic [N_GROUPS-1:0]        load_done,

    // layer-2 and layer-3 SRAM ports, buffer 0 and 1
    output logic [1:0]                 l2_ce,
    output logic [7:0]                 l2_addr,
    output logic [1:0]                 l3_ce,
    output logic [7:0]                 l3_addr,
    input  logic [255:0]               l2_rdata,
    input  logic [255:0]               l3_rdata,

    // load buses
    output logic [DOUBLET_W-1:0]       dbl_a_data,
    output logic [N_TILES-1:0]         dbl_a_load,
    output logic [DOUBLET_W-1:0]       dbl_b_data,
    output logic [N_TILES-1:0]         dbl_b_load
);

    localparam int TILE_W = 4;

    function automatic logic [1:0] first_bin(input logic [9:0] low_counts);
        if (low_counts[4:0] != 5'd0) begin
            return 2'd0;
        end
        if (low_counts[9:5] != 5'd0) begin
            return 2'd1;
        end
        return 2'd2;
    endfunction

    // --------------------------------------------------------------------
    // Group selection
    // --------------------------------------------------------------------

    logic                busy;
    logic                finish;
    logic                accept;
    logic [N_GROUPS-1:0] grant;
    logic [1:0]          grant_index;
    logic                grant_any;
    logic                grant_wait;
    logic                start;

    assign accept = !busy || finish;

    tfp_round_robin #(
        .WIDTH   (N_GROUPS),
        .INDEX_W (2)
    ) u_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (load_request),
        .accept      (accept),
        .grant       (grant),
        .grant_index (grant_index),
        .grant_any   (grant_any)
    );

    // A granted group whose request must wait loses the cycle, and the
    // pointer still passes it. A held group would otherwise win every cycle
    // and keep the other groups from their round loads.
    assign grant_wait = |(grant & load_wait);
    assign start      = accept && grant_any && !grant_wait;
    assign load_grant = start ? grant : '0;

    // --------------------------------------------------------------------
    // Cursor
    // --------------------------------------------------------------------

    // Doublet order is layer-2 slot, then layer-3 bin, then layer-3 slot.
    // A group's cursor is parked between its rounds.
    logic [4:0]  saved_l2_slot [N_GROUPS];
    logic [1:0]  saved_l3_bin  [N_GROUPS];
    logic [3:0]  saved_l3_slot [N_GROUPS];
    logic        saved_fresh   [N_GROUPS];

    logic [1:0]  group;
    logic [4:0]  anchor;
    logic        bank;
    logic [4:0]  l2_count;
    logic [14:0] l3_counts;
    logic [4:0]  l2_slot;
    logic [1:0]  l3_bin;
    logic [3:0]  l3_slot;
    logic [1:0]  tile;

    logic [4:0]  l3_count;
    logic        pair;
    logic [4:0]  l3_slot_next;
    logic        bin_done;
    logic        later_bin;
    logic [1:0]  l3_bin_later;
    logic        anchor_done;
    logic        round_done;
    logic [4:0]  next_l2_slot;
    logic [1:0]  next_l3_bin;
    logic [3:0]  next_l3_slot;

    assign l3_count     = l3_counts[l3_bin*5 +: 5];
    assign pair         = !l3_slot[0] && ({1'b0, l3_slot} + 5'd1 < l3_count) && tile != 2'd3;
    assign l3_slot_next = {1'b0, l3_slot} + (pair ? 5'd2 : 5'd1);
    assign bin_done     = l3_slot_next >= l3_count;
    assign later_bin    = (l3_bin == 2'd0 && l3_counts[14:5] != 10'd0) || (l3_bin == 2'd1 && l3_counts[14:10] != 5'd0);
    assign l3_bin_later = (l3_bin == 2'd0 && l3_counts[9:5] != 5'd0) ? 2'd1 : 2'd2;
    assign anchor_done  = bin_done && !later_bin && l2_slot + 5'd1 == l2_count;
    assign round_done   = anchor_done || tile == 2'd3 || (tile == 2'd2 && pair);
    assign finish       = busy && round_done;

    always_comb begin
        next_l2_slot = l2_slot;
        next_l3_bin  = l3_bin;
        next_l3_slot = l3_slot_next[3:0];
        if (bin_done && later_bin) begin
            next_l3_bin  = l3_bin_later;
            next_l3_slot = 4'd0;
        end else if (bin_done) begin
            next_l2_slot = l2_slot + 5'd1;
            next_l3_bin  = first_bin(l3_counts[9:0]);
            next_l3_slot = 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (accept) begin
            busy <= start;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            group     <= grant_index;
            anchor    <= load_bin[grant_index*5 +: 5];
            bank      <= load_bank[grant_index];
            l2_count  <= load_l2_count[grant_index*5 +: 5];
            l3_counts <= load_l3_counts[grant_index*15 +: 15];
            tile      <= 2'd0;
            if (saved_fresh[grant_index]) begin
                l2_slot <= 5'd0;
                l3_bin  <= first_bin(load_l3_counts[grant_index*15 +: 10]);
                l3_slot <= 4'd0;
            end else begin
                l2_slot <= saved_l2_slot[grant_index];
                l3_bin  <= saved_l3_bin[grant_index];
                l3_slot <= saved_l3_slot[grant_index];
            end
        end else if (busy) begin
            l2_slot <= next_l2_slot;
            l3_bin  <= next_l3_bin;
            l3_slot <= next_l3_slot;
            tile    <= tile + (pair ? 2'd2 : 2'd1);
        end
    end

    for (genvar g = 0; g < N_GROUPS; g++) begin : g_cursor
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                saved_fresh[g] <= 1'b1;
            end else if (finish && group == 2'(g)) begin
                saved_fresh[g]   <= anchor_done;
                saved_l2_slot[g] <= next_l2_slot;
                saved_l3_bin[g]  <= next_l3_bin;
                saved_l3_slot[g] <= next_l3_slot;
            end
        end

        assign load_anchor_done[g] = finish && anchor_done && group == 2'(g);
    end

    // --------------------------------------------------------------------
    // SRAM reads
    // --------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_ce <= 2'b00;
            l3_ce <= 2'b00;
        end else begin
            l2_ce <= {busy && bank, busy && !bank};
            l3_ce <= {busy && bank, busy && !bank};
        end
    end

    always_ff @(posedge clk) begin
        if (busy) begin
            l2_addr <= {anchor, l2_slot[3:1]};
            l3_addr <= {anchor - 5'd1 + {3'd0, l3_bin}, l3_slot[3:1]};
        end
    end

    // --------------------------------------------------------------------
    // Read stages and load buses
    // --------------------------------------------------------------------

    logic              read_valid     [2];
    logic [TILE_W-1:0] read_tile      [2];
    logic              read_pair      [2];
    logic              read_l2_half   [2];
    logic              read_l3_half   [2];
    logic              read_bank      [2];
    logic              read_round_end [2];
    logic [1:0]        read_group     [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid[0] <= 1'b0;
            read_valid[1] <= 1'b0;
        end else begin
            read_valid[0] <= busy;
            read_valid[1] <= read_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        if (busy) begin
            read_tile[0]      <= TILE_W'(group) * TILE_W'(GROUP_SIZE) + TILE_W'(tile);
            read_pair[0]      <= pair;
            read_l2_half[0]   <= l2_slot[0];
            read_l3_half[0]   <= l3_slot[0];
            read_bank[0]      <= bank;
            read_round_end[0] <= round_done;
            read_group[0]     <= group;
        end
        if (read_valid[0]) begin
            read_tile[1]      <= read_tile[0];
            read_pair[1]      <= read_pair[0];
            read_l2_half[1]   <= read_l2_half[0];
            read_l3_half[1]   <= read_l3_half[0];
            read_bank[1]      <= read_bank[0];
            read_round_end[1] <= read_round_end[0];
            read_group[1]     <= read_group[0];
        end
    end

    logic [HIT_W-1:0] hit2;
    logic [HIT_W-1:0] hit3_a;
    logic [HIT_W-1:0] hit3_b;

    // slot s of a word sits at bit 64 * s
    assign hit2   = l2_rdata[{read_bank[1], read_l2_half[1]}*64 +: HIT_W];
    assign hit3_a = l3_rdata[{read_bank[1], read_l3_half[1] && !read_pair[1]}*64 +: HIT_W];
    assign hit3_b = l3_rdata[{read_bank[1], 1'b1}*64 +: HIT_W];

    // The round is complete when its last strobe enters the output register,
    // which is the edge at which the group may next issue iss_first.
    for (genvar g = 0; g < N_GROUPS; g++) begin : g_done
        assign load_done[g] = read_valid[1] && read_round_end[1] && read_group[1] == 2'(g);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            dbl_a_load <= '0;
            dbl_b_load <= '0;
        end else begin
            for (int t = 0; t < N_TILES; t++) begin
                dbl_a_load[t] <= read_valid[1] && read_tile[1] == TILE_W'(t);
                dbl_b_load[t] <= read_valid[1] && read_pair[1] && read_tile[1] + TILE_W'(1) == TILE_W'(t);
            end
        end
    end

    // Bus B is loaded only together with bus A and carries the same layer-2
    // hit, so it takes that half from bus A's register.
    logic [HIT_W-1:0] pair_hit3;

    always_ff @(posedge clk) begin
        if (read_valid[1]) begin
            dbl_a_data <= {hit3_a, hit2};
        end
        if (read_valid[1] && read_pair[1]) begin
            pair_hit3 <= hit3_b;
        end
    end

    assign dbl_b_data = {pair_hit3, dbl_a_data[HIT_W-1:0]};

endmodule
