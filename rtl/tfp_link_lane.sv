// ============================================================================
// tfp_link_lane.sv
// Result queue, pairing and track expansion of one tile
// ============================================================================

module tfp_link_lane
    import tfp_pkg::*;
#(
    parameter int QUEUE_DEPTH    = 6,
    parameter int HOLD_THRESHOLD = 4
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
    input  logic [INDEX_W-1:0]     res_outer_index,
    input  logic [INDEX_W-1:0]     res_h2_index,
    input  logic [INDEX_W-1:0]     res_h3_index,
    input  logic [CURV_W-1:0]      res_curv,
    input  logic [CHI2_W-1:0]      res_chi2,

    input  logic [1:0][CURV_W-1:0] window,
    output logic                   backlog,

    output logic                   out_valid,
    output logic                   out_marker,
    output logic [LINK_W-1:0]      out_data,
    input  logic                   out_take
);

    localparam int LEVEL_W   = $clog2(QUEUE_DEPTH + 1);
    localparam int BODY_W    = 3 * INDEX_W + CURV_W + CHI2_W;
    localparam int MARKER_W  = 2 * FITTED_W + DROPS_W;
    localparam int SUM_W     = CURV_W + 1;

    // A marker entry carries the frame's counts in place of the result
    // fields
    typedef struct packed {
        logic                marker;
        logic                kind;
        logic                bank;
        logic [1:0]          slot;
        logic [CHI2_W-1:0]   chi2;
        logic [CURV_W-1:0]   curv;
        logic [INDEX_W-1:0]  h3;
        logic [INDEX_W-1:0]  h2;
        logic [INDEX_W-1:0]  outer;
    } entry_t;

    // ========================================================================
    // Pairing rule and frame counts
    // ========================================================================

    // The enumerator issues every kind-0 result of a round before its kind-1
    // results, so kind-0 entries are stored and kind-1 entries compared. A
    // kind-1 result cannot pair in a round without stored entries, so it is
    // queued only when there are some, with the slot of the last one.

    logic [2:0]          stored_count;
    logic [2:0]          compared_count;
    logic [FITTED_W-1:0] fitted_count;
    logic [FITTED_W-1:0] passed_count;
    logic [DROPS_W-1:0]  drop_count;

    logic                passing;
    logic                store_first;
    logic                take_second;
    logic                store_second;
    logic                dropped;
    logic                push;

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

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fitted_count <= '0;
            passed_count <= '0;
            drop_count   <= '0;
        end
        else if (res_frame_end) begin
            fitted_count <= '0;
            passed_count <= '0;
            drop_count   <= '0;
        end
        else begin
            fitted_count <= fitted_count + res_valid;
            passed_count <= passed_count + passing;
            if (dropped & (drop_count != '1)) begin
                drop_count <= drop_count + 1'b1;
            end
        end
    end

    entry_t write_entry;

    always_comb begin
        write_entry.marker = res_frame_end;
        write_entry.kind   = res_kind;
        write_entry.bank   = res_bank;
        write_entry.slot   = res_kind ? stored_count[1:0] - 2'd1 : stored_count[1:0];
        if (res_frame_end) begin
            {write_entry.chi2, write_entry.curv, write_entry.h3, write_entry.h2, write_entry.outer} =
                BODY_W'({drop_count, passed_count, fitted_count});
        end
        else begin
            {write_entry.chi2, write_entry.curv, write_entry.h3, write_entry.h2, write_entry.outer} =
                {res_chi2, res_curv, res_h3_index, res_h2_index, res_outer_index};
        end
    end

    // ========================================================================
    // Result queue
    // ========================================================================

    // A shift queue, so the head is a register for the comparison and the
    // track sums
    entry_t              entries [QUEUE_DEPTH];
    logic [LEVEL_W-1:0]  count;
    logic                pop;

    entry_t              head;
    logic                head_valid;
    logic [MARKER_W-1:0] head_counts;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= '0;
        end
        else begin
            count <= count + push - pop;
        end
    end

    // The slot decodes come from the count register, so a late pop only
    // selects between them
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
        logic   fill;
        logic   shift;
        logic   entry_clk;
        entry_t value;

        assign fill = push & (pop ? (count == LEVEL_W'(i + 1)) : (count == LEVEL_W'(i)));

        if (i < QUEUE_DEPTH - 1) begin : g_shift
            assign shift = pop & (count > LEVEL_W'(i + 1));
        end
        else begin : g_last
            assign shift = 1'b0;
        end

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (fill | shift),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        if (i < QUEUE_DEPTH - 1) begin : g_load
            always_ff @(posedge entry_clk) begin
                value <= fill ? write_entry : entries[i+1];
            end
        end
        else begin : g_load
            always_ff @(posedge entry_clk) begin
                value <= write_entry;
            end
        end

        assign entries[i] = value;
    end

    assign head        = entries[0];
    assign head_valid  = count != '0;
    assign head_counts = MARKER_W'({head.chi2, head.curv, head.h3, head.h2, head.outer});
    assign backlog     = count >= LEVEL_W'(HOLD_THRESHOLD);

    // The hold round trip is counted into the threshold, so a push into a
    // full queue means that count is wrong
    assert property (@(posedge clk) disable iff (!rst_n) !(push & !pop & (count == LEVEL_W'(QUEUE_DEPTH))));

    // ========================================================================
    // Pairing buffer
    // ========================================================================

    logic [INDEX_W-1:0] pair_outer [4];
    logic [CURV_W-1:0]  pair_curv [4];
    logic [CHI2_W-1:0]  pair_chi2 [4];
    logic               head_store;

    for (genvar i = 0; i < 4; i++) begin : g_pair
        logic               pair_clk;
        logic [INDEX_W-1:0] outer;
        logic [CURV_W-1:0]  curv;
        logic [CHI2_W-1:0]  chi2;

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (head_store & (head.slot == i)),
            .test_enable (scan_en),
            .gated_clk   (pair_clk)
        );

        always_ff @(posedge pair_clk) begin
            outer <= head.outer;
            curv  <= head.curv;
            chi2  <= head.chi2;
        end

        assign pair_outer[i] = outer;
        assign pair_curv[i]  = curv;
        assign pair_chi2[i]  = chi2;
    end

    // ========================================================================
    // Comparison and track expansion
    // ========================================================================

    // A kind-1 head stays at the head while it is compared with the stored
    // entries in order, one a cycle, and a match leaves as a track in the
    // same cycle
    logic [1:0]         step;
    logic               last_step;
    logic               head_marker;
    logic               head_compare;
    logic               out_free;
    logic               match;
    logic               emit;
    logic               advance;
    logic               pop_marker;

    logic [INDEX_W-1:0] step_outer;
    logic [CURV_W-1:0]  step_curv;
    logic [CHI2_W-1:0]  step_chi2;
    logic [CURV_W-1:0]  head_window;

    assign step_outer  = pair_outer[step];
    assign step_curv   = pair_curv[step];
    assign step_chi2   = pair_chi2[step];
    assign head_window = window[head.bank];

    // Both differences against the window, each as one three-input sum
    logic [CURV_W+1:0] window_wide;
    logic [CURV_W+1:0] head_wide;
    logic [CURV_W+1:0] step_wide;
    logic [CURV_W+1:0] upper;
    logic [CURV_W+1:0] lower;

    assign window_wide = {2'b00, head_window};
    assign head_wide   = {{2{head.curv[CURV_W-1]}}, head.curv};
    assign step_wide   = {{2{step_curv[CURV_W-1]}}, step_curv};
    assign upper       = window_wide + head_wide - step_wide;
    assign lower       = window_wide - head_wide + step_wide;
    assign match       = !upper[CURV_W+1] & !lower[CURV_W+1];

    assign out_free     = !out_valid | out_take;
    assign head_marker  = head_valid & head.marker;
    assign head_store   = head_valid & !head.marker & !head.kind;
    assign head_compare = head_valid & !head.marker & head.kind;
    assign last_step    = step == head.slot;
    assign emit         = head_compare & match & out_free;
    assign advance      = head_compare & (!match | out_free);
    assign pop_marker   = head_marker & out_free;
    assign pop          = pop_marker | head_store | (advance & last_step);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step <= '0;
        end
        else if (advance) begin
            step <= last_step ? 2'd0 : step + 2'd1;
        end
    end

    // Half the sum, ties away from zero: a non-negative sum takes the copy
    // with one added before the shift. The result always fits 18 bits, so
    // the saturation of the specification never acts.
    logic [SUM_W-1:0]  curv_sum;
    logic [SUM_W-1:0]  curv_sum_up;
    logic [CURV_W-1:0] track_curv;
    logic [CHI2_W:0]   chi2_sum;
    logic [CHI2_W-1:0] track_chi2;

    assign curv_sum    = {head.curv[CURV_W-1], head.curv} + {step_curv[CURV_W-1], step_curv};
    assign curv_sum_up = {head.curv[CURV_W-1], head.curv} + {step_curv[CURV_W-1], step_curv} + 1'b1;
    assign track_curv  = CURV_W'((curv_sum[SUM_W-1] ? curv_sum : curv_sum_up) >> 1);
    assign chi2_sum    = {1'b0, head.chi2} + {1'b0, step_chi2};
    assign track_chi2  = chi2_sum[CHI2_W] ? '1 : chi2_sum[CHI2_W-1:0];

    // ========================================================================
    // Output register
    // ========================================================================

    logic out_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end
        else if (emit | pop_marker) begin
            out_valid <= 1'b1;
        end
        else if (out_take) begin
            out_valid <= 1'b0;
        end
    end

    tfp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (emit | pop_marker),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_marker <= !emit;
        if (emit) begin
            out_data <= {head.bank, track_chi2, track_curv, head.outer, head.h3, head.h2, step_outer};
        end
        else begin
            out_data <= {head.bank, (LINK_W - 1)'(head_counts)};
        end
    end

endmodule
