// ============================================================================
// tfp_link_lane.sv
// Result queue and pairing of one tile
// ============================================================================

module tfp_link_lane
    import tfp_pkg::*;
#(
    parameter int QUEUE_DEPTH    = 3,
    parameter int HOLD_THRESHOLD = 2
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   res_valid,
    input  logic                   res_pass,
    input  logic                   res_kind,
    input  logic                   res_bank,
    input  logic                   res_last,
    input  logic                   res_frame_end,
    input  logic [STORED_W-1:0]    res_payload,
    input  logic [2*INDEX_W-1:0]   res_doublet,

    input  logic [1:0][CURV_W-1:0] window,
    output logic                   dropped,
    output logic                   backlog,

    output logic                   out_valid,
    output logic                   out_marker,
    output logic                   out_bank,
    output logic [STORED_W-1:0]    out_stored,
    output logic [RESULT_W-1:0]    out_result,
    input  logic                   out_take
);

    localparam int LEVEL_W = $clog2(QUEUE_DEPTH + 1);
    localparam int ENTRY_W = STORED_W + 6;

    // The payload is {chi2, curv, outer} for a result, and the lane's share
    // of the group's frame counts for a marker. The doublet of a kind-1
    // entry is kept once per round, in the register that its tag names.
    typedef struct packed {
        logic                marker;
        logic                kind;
        logic                bank;
        logic [1:0]          slot;
        logic                tag;
        logic [STORED_W-1:0] payload;
    } entry_t;

    // ========================================================================
    // Pairing rule
    // ========================================================================

    // Every kind-0 result of a round comes before its kind-1 results, so
    // kind-0 entries are stored and kind-1 entries compared. A kind-1 result
    // cannot pair in a round without stored entries and is not queued.
    logic [2:0] stored_count;
    logic [2:0] compared_count;
    logic       passing;
    logic       store_first;
    logic       take_second;
    logic       store_second;
    logic       push;

    assign passing      = res_valid & res_pass;
    assign store_first  = passing & !res_kind & !stored_count[2];
    assign take_second  = passing & res_kind & !compared_count[2];
    assign store_second = take_second & (stored_count != 3'd0);
    assign dropped      = passing & (res_kind ? compared_count[2] : stored_count[2]);
    assign push         = store_first | store_second | res_frame_end;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stored_count   <= '0;
            compared_count <= '0;
        end
        else if (res_last) begin
            stored_count   <= '0;
            compared_count <= '0;
        end
        else begin
            stored_count   <= stored_count + store_first;
            compared_count <= compared_count + take_second;
        end
    end

    // Only kind-1 entries need the doublet, and a kind-0 entry of the later
    // round lies between the kind-1 entries of two rounds. A queue of up to
    // four therefore holds kind-1 entries of at most two rounds, and two
    // registers, taken in turn, cover them.
    logic                          first_second;
    logic                          input_tag;
    logic [1:0][2*INDEX_W-1:0]     doublet;

    assign first_second = store_second & (compared_count == 3'd0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_tag <= 1'b0;
        end
        else if (first_second) begin
            input_tag <= !input_tag;
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_doublet
        logic                 doublet_clk;
        logic [2*INDEX_W-1:0] value;

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (first_second & (input_tag != i)),
            .test_enable (scan_en),
            .gated_clk   (doublet_clk)
        );

        always_ff @(posedge doublet_clk) begin
            value <= res_doublet;
        end

        assign doublet[i] = value;
    end

    // A kind-0 entry carries its pairing slot, a kind-1 entry the last slot
    // that it is compared with
    entry_t write_entry;

    assign write_entry.marker  = res_frame_end;
    assign write_entry.kind    = res_kind;
    assign write_entry.bank    = res_bank;
    assign write_entry.slot    = res_kind ? stored_count[1:0] - 2'd1 : stored_count[1:0];
    assign write_entry.tag     = input_tag ^ first_second;
    assign write_entry.payload = res_payload;

    // ========================================================================
    // Result queue
    // ========================================================================

    // A ring, so a push loads one entry straight from the tile and the head
    // is chosen by a one-hot read pointer. No clock gate waits for the pop.
    entry_t             entries [QUEUE_DEPTH];
    logic [LEVEL_W-1:0] count;
    logic [QUEUE_DEPTH-1:0] write_slot;
    logic [QUEUE_DEPTH-1:0] read_slot;
    logic               pop;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count      <= '0;
            write_slot <= QUEUE_DEPTH'(1);
            read_slot  <= QUEUE_DEPTH'(1);
        end
        else begin
            count <= count + push - pop;
            if (push) begin
                write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
            end
            if (pop) begin
                read_slot <= {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};
            end
        end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        logic   entry_clk;
        entry_t value;

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (push & write_slot[i]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            value <= write_entry;
        end

        assign entries[i] = value;
    end

    entry_t head;
    logic   head_valid;

    always_comb begin
        head = '0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            head = head | ({ENTRY_W{read_slot[i]}} & entries[i]);
        end
    end

    assign head_valid = count != '0;

    // The backlog looks one edge ahead, so the hold register takes the push
    // of this cycle. Of the pops it counts only that of a kind-0 head, which
    // never waits, so it never counts fewer entries than there will be. The
    // push comes late from the tile and passes only the last gates.
    logic               head_store;
    logic [LEVEL_W-1:0] count_kept;

    assign head_store = head_valid & !head.marker & !head.kind;
    assign count_kept = count - LEVEL_W'(head_store);
    assign backlog    = (count_kept >= LEVEL_W'(HOLD_THRESHOLD))
                      | (push & (count_kept == LEVEL_W'(HOLD_THRESHOLD - 1)));

    // The hold round trip is counted into the depth, so a push into a full
    // queue means that the count is wrong. The checks wait for a known high
    // reset, since the synchronized reset is unknown for two edges after
    // power-up.
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push & !pop & (count == LEVEL_W'(QUEUE_DEPTH))));

    // A doublet register is written only when no queued kind-1 entry names
    // it, except a head that leaves on that edge
    logic tag_in_use;

    always_comb begin
        tag_in_use = 1'b0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            for (int k = 0; k < QUEUE_DEPTH; k++) begin
                if (read_slot[i] & (LEVEL_W'(k) < count) & !(k == 0 & pop)
                    & entries[(i + k) % QUEUE_DEPTH].kind & !entries[(i + k) % QUEUE_DEPTH].marker
                    & (entries[(i + k) % QUEUE_DEPTH].tag != input_tag)) begin
                    tag_in_use = 1'b1;
                end
            end
        end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(first_second & tag_in_use));

    // ========================================================================
    // Pairing buffer
    // ========================================================================

    logic [3:0][STORED_W-1:0] pair;

    for (genvar i = 0; i < 4; i++) begin : g_pair
        logic                pair_clk;
        logic [STORED_W-1:0] value;

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (head_store & (head.slot == i)),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            value <= head.payload;
        end

        assign pair[i] = value;
    end

    // ========================================================================
    // Comparison
    // ========================================================================

    // A kind-1 head is compared with the stored entries in slot order, one a
    // cycle. A match stays offered to the group merge until it is taken,
    // and the step stays on its entry, so one one-hot select serves the
    // comparison and the track fields.
    logic [3:0]          step;
    logic [3:0]          last_slot;
    logic                last_step;
    logic                offered;
    logic                head_marker;
    logic                head_compare;
    logic                compare;
    logic                match;
    logic                step_done;
    logic [STORED_W-1:0] selected;

    always_comb begin
        selected = '0;
        for (int i = 0; i < 4; i++) begin
            selected = selected | ({STORED_W{step[i]}} & pair[i]);
        end
    end

    assign last_slot    = 4'b0001 << head.slot;
    assign last_step    = (step & last_slot) != '0;
    assign head_marker  = head_valid & head.marker;
    assign head_compare = head_valid & !head.marker & head.kind;
    assign compare      = head_compare & !offered;

    // Both differences against the window, each as one three-input sum
    logic [CURV_W-1:0] head_curv;
    logic [CURV_W-1:0] step_curv;
    logic [CURV_W-1:0] head_window;
    logic [CURV_W+1:0] upper;
    logic [CURV_W+1:0] lower;

    assign head_curv   = head.payload[INDEX_W +: CURV_W];
    assign step_curv   = selected[INDEX_W +: CURV_W];
    assign head_window = window[head.bank];
    assign upper       = {2'b00, head_window} + {{2{head_curv[CURV_W-1]}}, head_curv}
                       - {{2{step_curv[CURV_W-1]}}, step_curv};
    assign lower       = {2'b00, head_window} - {{2{head_curv[CURV_W-1]}}, head_curv}
                       + {{2{step_curv[CURV_W-1]}}, step_curv};
    assign match       = !upper[CURV_W+1] & !lower[CURV_W+1];

    assign step_done = (compare & !match) | (offered & out_take);
    assign pop       = head_store | (head_marker & out_take) | (step_done & last_step);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step    <= 4'b0001;
            offered <= 1'b0;
        end
        else begin
            if (step_done) begin
                step <= last_step ? 4'b0001 : {step[2:0], 1'b0};
            end
            if (compare & match) begin
                offered <= 1'b1;
            end
            else if (out_take) begin
                offered <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Group merge side
    // ========================================================================

    assign out_valid  = offered | head_marker;
    assign out_marker = head.marker;
    assign out_bank   = head.bank;
    assign out_stored = selected;
    assign out_result = {doublet[head.tag], head.payload};

endmodule
