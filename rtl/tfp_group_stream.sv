// ============================================================================
// tfp_group_stream.sv
// Anchor queue, outer-hit stream and issue register of a group
// ============================================================================

module tfp_group_stream
    import tfp_pkg::*;
#(
    parameter int WINDOW_INDEX_W = 2,
    parameter int QUEUE_PAIRS    = 3
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               hold,

    // anchor claim
    output logic               claim_request,
    input  logic               desc_write,
    input  logic [4:0]         desc_bin,
    input  logic               desc_bank,
    input  logic               desc_end_before,
    input  logic               desc_end_only,
    input  logic [7:0]         desc_rounds,
    input  logic [14:0]        desc_l1_counts,
    input  logic [4:0]         desc_l2_count,
    input  logic [14:0]        desc_l3_counts,
    input  logic [14:0]        desc_l4_counts,

    // doublet loads
    output logic               load_request,
    output logic               load_wait,
    output logic [4:0]         load_bin,
    output logic               load_bank,
    output logic [4:0]         load_l2_count,
    output logic [14:0]        load_l3_counts,
    input  logic               load_grant,
    input  logic               load_anchor_done,
    input  logic               load_done,

    // outer-hit reads, data ordered {L4 word, L1 word}
    output logic               fetch_request,
    output logic               fetch_layer,
    output logic               fetch_bank,
    output logic [7:0]         fetch_address,
    input  logic               fetch_grant,
    input  logic [4*HIT_W-1:0] outer_rdata,

    // frame end seen by the scheduler
    output logic               end_sent,
    output logic               end_bank,

    // issue register
    output logic               iss_valid,
    output logic               iss_kind,
    output logic               iss_first,
    output logic               iss_last,
    output logic               iss_frame_end,
    output logic               iss_bank,
    output logic [HIT_W-1:0]   iss_hit
);

    localparam int QUEUE_DEPTH  = 2 * QUEUE_PAIRS;
    localparam int QUEUE_PTR_W  = $clog2(QUEUE_DEPTH);

    // --------------------------------------------------------------------
    // Bin helpers
    // --------------------------------------------------------------------

    function automatic logic any_hits(input logic [14:0] counts);
        return counts != 15'd0;
    endfunction

    function automatic logic [1:0] first_bin(input logic [9:0] low_counts);
        if (low_counts[4:0] != 5'd0) begin
            return 2'd0;
        end
        if (low_counts[9:5] != 5'd0) begin
            return 2'd1;
        end
        return 2'd2;
    endfunction

    function automatic logic later_bin(input logic [9:0] high_counts, input logic [1:0] bin);
        case (bin)
            2'd0:    return high_counts != 10'd0;
            2'd1:    return high_counts[9:5] != 5'd0;
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic [1:0] next_bin(input logic [4:0] middle_count, input logic [1:0] bin);
        if (bin == 2'd0 && middle_count != 5'd0) begin
            return 2'd1;
        end
        return 2'd2;
    endfunction

    // --------------------------------------------------------------------
    // Anchor descriptor queue
    // --------------------------------------------------------------------

    // Two entries, read by the doublet loads (load_pointer), the fetch
    // (fetch_pointer) and the emitter (emit_pointer), in that order of lead.
    logic [4:0]  anchor_bin        [2];
    logic        anchor_bank       [2];
    logic        anchor_end_before [2];
    logic        anchor_end_only   [2];
    logic [7:0]  anchor_rounds     [2];
    logic [14:0] anchor_l1         [2];
    logic [4:0]  anchor_l2         [2];
    logic [14:0] anchor_l3         [2];
    logic [14:0] anchor_l4         [2];

    logic [1:0] write_pointer;
    logic [1:0] load_pointer;
    logic [1:0] fetch_pointer;
    logic [1:0] emit_pointer;

    logic       load_has;
    logic       load_skip;
    logic       release_anchor;

    for (genvar a = 0; a < 2; a++) begin : g_anchor
        logic anchor_clk;

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (desc_write && write_pointer[0] == 1'(a)),
            .test_enable (scan_en),
            .gated_clk   (anchor_clk)
        );

        logic [4:0]  bin;
        logic        bank;
        logic        end_before;
        logic        end_only;
        logic [7:0]  rounds;
        logic [14:0] l1;
        logic [4:0]  l2;
        logic [14:0] l3;
        logic [14:0] l4;

        always_ff @(posedge anchor_clk) begin
            bin        <= desc_bin;
            bank       <= desc_bank;
            end_before <= desc_end_before;
            end_only   <= desc_end_only;
            rounds     <= desc_rounds;
            l1         <= desc_l1_counts;
            l2         <= desc_l2_count;
            l3         <= desc_l3_counts;
            l4         <= desc_l4_counts;
        end

        assign anchor_bin[a]        = bin;
        assign anchor_bank[a]       = bank;
        assign anchor_end_before[a] = end_before;
        assign anchor_end_only[a]   = end_only;
        assign anchor_rounds[a]     = rounds;
        assign anchor_l1[a]         = l1;
        assign anchor_l2[a]         = l2;
        assign anchor_l3[a]         = l3;
        assign anchor_l4[a]         = l4;
    end

    // A claim is asked for once every queued anchor has been loaded, so a
    // group holds at most one anchor beyond the one it is issuing.
    assign claim_request = (write_pointer - emit_pointer) != 2'd2 && load_pointer == write_pointer;

    assign load_has  = load_pointer != write_pointer;
    assign load_skip = load_has && anchor_end_only[load_pointer[0]];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            load_pointer  <= '0;
            emit_pointer  <= '0;
        end else begin
            if (desc_write) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (load_skip || load_anchor_done) begin
                load_pointer <= load_pointer + 2'd1;
            end
            if (release_anchor) begin
                emit_pointer <= emit_pointer + 2'd1;
            end
        end
    end

    // --------------------------------------------------------------------
    // Doublet load handshake
    // --------------------------------------------------------------------

    // second_free tracks the tiles' second doublet registers. It clears when
    // the next round's load is granted and sets on the edge at which the
    // tiles take the round's iss_first slot; swap_marker follows the middle
    // register of the issue pipeline under the same hold. A load may be
    // granted in the cycle before that edge, because its first strobe reaches
    // the tiles five edges later.
    logic second_free;
    logic load_ready;
    logic swap_marker;
    logic emit_hit;
    logic emit_first;

    // A request that rests on the swap marker stands only while hold is low.
    // The generator applies that after its arbiter, to keep hold off the
    // grant's data path.
    assign load_request   = (second_free || swap_marker) && load_has && !anchor_end_only[load_pointer[0]];
    assign load_wait      = !second_free && hold;
    assign load_bin       = anchor_bin[load_pointer[0]];
    assign load_bank      = anchor_bank[load_pointer[0]];
    assign load_l2_count  = anchor_l2[load_pointer[0]];
    assign load_l3_counts = anchor_l3[load_pointer[0]];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            swap_marker <= 1'b0;
            second_free <= 1'b1;
            load_ready  <= 1'b0;
        end else begin
            if (!hold) begin
                swap_marker <= iss_valid && iss_first;
            end

            if (load_grant) begin
                second_free <= 1'b0;
            end else if (swap_marker && !hold) begin
                second_free <= 1'b1;
            end

            if (load_done) begin
                load_ready <= 1'b1;
            end else if (emit_first) begin
                load_ready <= 1'b0;
            end
        end
    end

    // --------------------------------------------------------------------
    // Window walk
    // --------------------------------------------------------------------

    // The walk prepares the next word of the window in the fetch command
    // register, so the port arbiters see only registered requests.

    logic        fetch_restart;
    logic        fetch_end_done;
    logic [7:0]  fetch_round;
    logic        fetch_phase_q;
    logic [1:0]  fetch_bin_q;
    logic [2:0]  fetch_word_q;
    logic [4:0]  fetch_index_q;

    logic        fetch_entry;
    logic        fetch_has;
    logic [14:0] l1_counts;
    logic [14:0] l4_counts;
    logic        start_phase;
    logic        phase;
    logic [14:0] phase_counts;
    logic [1:0]  bin;
    logic [2:0]  word;
    logic [4:0]  index;
    logic [4:0]  bin_count;
    logic        last_word_of_bin;
    logic        more_bins;
    logic        single;
    logic        round_done;
    logic        anchor_done;
    logic        from_sram;
    logic        keep_word;
    logic        end_only;
    logic        end_fetch;
    logic        two_hits;
    logic [4:0]  absolute_bin;
    logic        walk_go;
    logic        fetch_go;

    assign fetch_entry  = fetch_pointer[0];
    assign fetch_has    = fetch_pointer != write_pointer;
    assign l1_counts    = anchor_l1[fetch_entry];
    assign l4_counts    = anchor_l4[fetch_entry];
    assign start_phase  = !any_hits(l1_counts);
    assign phase        = fetch_restart ? start_phase : fetch_phase_q;
    assign phase_counts = phase ? l4_counts : l1_counts;
    assign bin          = fetch_restart ? first_bin(phase_counts[9:0]) : fetch_bin_q;
    assign word         = fetch_restart ? 3'd0 : fetch_word_q;
    assign index        = fetch_restart ? 5'd0 : fetch_index_q;
    assign bin_count    = phase_counts[bin*5 +: 5];

    // word position inside the round
    assign last_word_of_bin = {1'b0, word} == 4'((bin_count - 5'd1) >> 1);
    assign single           = last_word_of_bin && bin_count[0];
    assign more_bins        = later_bin(phase_counts[14:5], bin);
    assign round_done       = last_word_of_bin && !more_bins && (phase || !any_hits(l4_counts));
    assign anchor_done      = round_done && (fetch_round == anchor_rounds[fetch_entry] - 8'd1);

    // Round 0 reads the SRAM and keeps the first words of each layer; later
    // rounds reread only the words beyond the buffer.
    assign from_sram    = fetch_round == 8'd0 || index[4:WINDOW_INDEX_W] != '0;
    assign keep_word    = fetch_round == 8'd0 && index[4:WINDOW_INDEX_W] == '0 && anchor_rounds[fetch_entry] != 8'd1;
    assign absolute_bin = anchor_bin[fetch_entry] - 5'd1 + {3'd0, bin};

    // frame-end slot ahead of the anchor, or alone
    assign end_only  = anchor_end_only[fetch_entry];
    assign end_fetch = end_only || (anchor_end_before[fetch_entry] && !fetch_end_done);
    assign two_hits  = !end_fetch && !single;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_pointer  <= '0;
            fetch_restart  <= 1'b1;
            fetch_end_done <= 1'b0;
            fetch_round    <= '0;
        end else if (walk_go) begin
            if (end_fetch && end_only) begin
                fetch_pointer  <= fetch_pointer + 2'd1;
                fetch_end_done <= 1'b0;
            end else if (end_fetch) begin
                fetch_end_done <= 1'b1;
            end else if (anchor_done) begin
                fetch_pointer  <= fetch_pointer + 2'd1;
                fetch_restart  <= 1'b1;
                fetch_end_done <= 1'b0;
                fetch_round    <= '0;
            end else if (round_done) begin
                fetch_restart <= 1'b1;
                fetch_round   <= fetch_round + 8'd1;
            end else begin
                fetch_restart <= 1'b0;
            end
        end
    end

    // next word of the round
    always_ff @(posedge clk) begin
        if (walk_go && !end_fetch && !round_done) begin
            if (!last_word_of_bin) begin
                fetch_phase_q <= phase;
                fetch_bin_q   <= bin;
                fetch_word_q  <= word + 3'd1;
                fetch_index_q <= index + 5'd1;
            end else if (more_bins) begin
                fetch_phase_q <= phase;
                fetch_bin_q   <= next_bin(phase_counts[9:5], bin);
                fetch_word_q  <= 3'd0;
                fetch_index_q <= index + 5'd1;
            end else begin
                fetch_phase_q <= 1'b1;
                fetch_bin_q   <= first_bin(l4_counts[9:0]);
                fetch_word_q  <= 3'd0;
                fetch_index_q <= 5'd0;
            end
        end
    end

    // --------------------------------------------------------------------
    // Fetch command
    // --------------------------------------------------------------------

    logic                      command_valid;
    logic                      command_end;
    logic                      command_release;
    logic                      command_sram;
    logic                      command_layer;
    logic                      command_bank;
    logic [7:0]                command_address;
    logic [WINDOW_INDEX_W-1:0] command_index;
    logic                      command_two;
    logic                      command_first;
    logic                      command_last;
    logic                      command_keep;
    logic [QUEUE_PTR_W:0]      reserved;
    logic                      queue_pop;
    logic                      credit_ok;
    logic                      fetch_ready;

    assign walk_go = fetch_has && (!command_valid || fetch_go);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_valid <= 1'b0;
        end else if (walk_go || fetch_go) begin
            command_valid <= walk_go;
        end
    end

    always_ff @(posedge clk) begin
        if (walk_go) begin
            command_end     <= end_fetch;
            command_release <= end_fetch ? end_only : anchor_done;
            command_sram    <= !end_fetch && from_sram;
            command_layer   <= phase;
            command_bank    <= (end_fetch && !end_only) ? !anchor_bank[fetch_entry] : anchor_bank[fetch_entry];
            command_address <= {absolute_bin, word};
            command_index   <= index[WINDOW_INDEX_W-1:0];
            command_two     <= two_hits;
            command_first   <= !end_fetch && fetch_restart;
            command_last    <= !end_fetch && round_done;
            command_keep    <= !end_fetch && keep_word;
        end
    end

    // A hit leaving the queue in this cycle frees its entry for this fetch,
    // because the word lands three edges later at the earliest.
    assign credit_ok     = (QUEUE_PTR_W + 2)'(reserved) + (command_two ? (QUEUE_PTR_W + 2)'(2) : (QUEUE_PTR_W + 2)'(1)) <= (QUEUE_PTR_W + 2)'(QUEUE_DEPTH) + (QUEUE_PTR_W + 2)'(queue_pop);
    assign fetch_ready   = command_valid && !hold && credit_ok;
    assign fetch_request = fetch_ready && command_sram;
    assign fetch_layer   = command_layer;
    assign fetch_bank    = command_bank;
    assign fetch_address = command_address;
    assign fetch_go      = fetch_ready && (!command_sram || fetch_grant);

    // --------------------------------------------------------------------
    // Read stages
    // --------------------------------------------------------------------

    // Two stages match the registered SRAM port and the read; they never
    // stall, so a read in flight always lands in the queue.
    logic                      read_valid   [2];
    logic                      read_end     [2];
    logic                      read_release [2];
    logic                      read_sram    [2];
    logic                      read_layer   [2];
    logic                      read_bank    [2];
    logic [WINDOW_INDEX_W-1:0] read_index   [2];
    logic                      read_two     [2];
    logic                      read_first   [2];
    logic                      read_last    [2];
    logic                      read_keep    [2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid[0] <= 1'b0;
            read_valid[1] <= 1'b0;
        end else begin
            read_valid[0] <= fetch_go;
            read_valid[1] <= read_valid[0];
        end
    end

    always_ff @(posedge clk) begin
        if (fetch_go) begin
            read_end[0]     <= command_end;
            read_release[0] <= command_release;
            read_sram[0]    <= command_sram;
            read_layer[0]   <= command_layer;
            read_bank[0]    <= command_bank;
            read_index[0]   <= command_index;
            read_two[0]     <= command_two;
            read_first[0]   <= command_first;
            read_last[0]    <= command_last;
            read_keep[0]    <= command_keep;
        end
        if (read_valid[0]) begin
            read_end[1]     <= read_end[0];
            read_release[1] <= read_release[0];
            read_sram[1]    <= read_sram[0];
            read_layer[1]   <= read_layer[0];
            read_bank[1]    <= read_bank[0];
            read_index[1]   <= read_index[0];
            read_two[1]     <= read_two[0];
            read_first[1]   <= read_first[0];
            read_last[1]    <= read_last[0];
            read_keep[1]    <= read_keep[0];
        end
    end

    logic [2*HIT_W-1:0]    sram_word;
    logic [2*HIT_W-1:0]    kept_word;
    logic [2*HIT_W-1:0]    fetched_word;

    assign sram_word    = read_layer[1] ? outer_rdata[2*HIT_W +: 2*HIT_W] : outer_rdata[0 +: 2*HIT_W];
    assign fetched_word = read_sram[1] ? sram_word : kept_word;

    tfp_window_buffer #(
        .INDEX_W (WINDOW_INDEX_W),
        .WORD_W  (2 * HIT_W)
    ) u_window (
        .clk         (clk),
        .scan_en     (scan_en),
        .write       (read_valid[1] && read_keep[1]),
        .write_layer (read_layer[1]),
        .write_index (read_index[1]),
        .write_data  (fetched_word),
        .read_layer  (read_layer[1]),
        .read_index  (read_index[1]),
        .read_data   (kept_word)
    );

    // --------------------------------------------------------------------
    // Hit queue
    // --------------------------------------------------------------------

    // entry: {release, bank, frame end, last, first, kind, hit}
    localparam int ENTRY_W = HIT_W + 6;

    logic [ENTRY_W-1:0]     queue_entry [1 << QUEUE_PTR_W];
    logic [QUEUE_PTR_W-1:0] queue_write;
    logic [QUEUE_PTR_W-1:0] queue_read;
    logic [QUEUE_PTR_W:0]   queue_count;
    logic [QUEUE_PTR_W-1:0] queue_second;
    logic [ENTRY_W-1:0]     low_entry;
    logic [ENTRY_W-1:0]     high_entry;

    assign queue_second = (queue_write == QUEUE_PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
    assign low_entry    = {read_release[1] && !read_two[1], read_bank[1], read_end[1], read_last[1] && !read_two[1], read_first[1], read_layer[1], fetched_word[0 +: HIT_W]};
    assign high_entry   = {read_release[1], read_bank[1], 1'b0, read_last[1], 1'b0, read_layer[1], fetched_word[HIT_W +: HIT_W]};

    // The depth is even, so the low and high hits of a word always go to
    // entries of opposite parity, and each parity has one write bus.
    logic [ENTRY_W-1:0] even_entry;
    logic [ENTRY_W-1:0] odd_entry;

    assign even_entry = queue_write[0] ? high_entry : low_entry;
    assign odd_entry  = queue_write[0] ? low_entry : high_entry;

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
        logic               entry_clk;
        logic               write_low;
        logic               write_high;
        logic [ENTRY_W-1:0] entry;

        assign write_low  = read_valid[1] && queue_write == QUEUE_PTR_W'(e);
        assign write_high = read_valid[1] && read_two[1] && queue_second == QUEUE_PTR_W'(e);

        tfp_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_low || write_high),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= (e % 2 == 1) ? odd_entry : even_entry;
        end

        assign queue_entry[e] = entry;
    end

    for (genvar e = QUEUE_DEPTH; e < (1 << QUEUE_PTR_W); e++) begin : g_unused_entry
        assign queue_entry[e] = '0;
    end

    logic [ENTRY_W-1:0] head;
    logic               head_release;
    logic               head_bank;
    logic               head_end;
    logic               head_last;
    logic               head_first;
    logic               head_kind;
    logic [HIT_W-1:0]   head_hit;

    assign head = queue_entry[queue_read];
    assign {head_release, head_bank, head_end, head_last, head_first, head_kind, head_hit} = head;

    logic [QUEUE_PTR_W:0] queue_in;
    logic [QUEUE_PTR_W:0] queue_out;
    logic [QUEUE_PTR_W:0] reserve_in;

    logic [QUEUE_PTR_W:0]   queue_write_sum;
    logic [QUEUE_PTR_W-1:0] queue_write_next;
    logic [QUEUE_PTR_W-1:0] queue_read_next;

    // pointers wrap at the queue depth
    assign queue_write_sum  = (QUEUE_PTR_W + 1)'(queue_write) + queue_in;
    assign queue_write_next = (queue_write_sum >= (QUEUE_PTR_W + 1)'(QUEUE_DEPTH)) ? QUEUE_PTR_W'(queue_write_sum - (QUEUE_PTR_W + 1)'(QUEUE_DEPTH)) : QUEUE_PTR_W'(queue_write_sum);
    assign queue_read_next  = !queue_pop ? queue_read : (queue_read == QUEUE_PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 1'b1;

    assign queue_in   = read_valid[1] ? (read_two[1] ? (QUEUE_PTR_W + 1)'(2) : (QUEUE_PTR_W + 1)'(1)) : '0;
    assign queue_out  = queue_pop ? (QUEUE_PTR_W + 1)'(1) : '0;
    assign reserve_in = fetch_go ? (command_two ? (QUEUE_PTR_W + 1)'(2) : (QUEUE_PTR_W + 1)'(1)) : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read  <= '0;
            queue_count <= '0;
            reserved    <= '0;
        end else begin
            queue_write <= queue_write_next;
            queue_read  <= queue_read_next;
            queue_count <= queue_count + queue_in - queue_out;
            reserved    <= reserved + reserve_in - queue_out;
        end
    end

    // --------------------------------------------------------------------
    // Emitter
    // --------------------------------------------------------------------

    logic head_valid;
    logic emit_end;

    // The round's first hit waits for its doublets, so the tiles' second
    // registers are full before they swap.
    assign head_valid     = queue_count != '0;
    assign emit_end       = !hold && head_valid && head_end;
    assign emit_hit       = !hold && head_valid && !head_end && (!head_first || load_ready);
    assign emit_first     = emit_hit && head_first;
    assign queue_pop      = emit_end || emit_hit;
    assign release_anchor = queue_pop && head_release;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            iss_valid     <= 1'b0;
            iss_first     <= 1'b0;
            iss_last      <= 1'b0;
            iss_frame_end <= 1'b0;
            iss_kind      <= 1'b0;
            iss_bank      <= 1'b0;
            end_sent      <= 1'b0;
        end else begin
            end_sent <= emit_end;
            if (!hold) begin
                iss_valid     <= emit_hit;
                iss_first     <= emit_first;
                iss_last      <= emit_hit && head_last;
                iss_frame_end <= emit_end;
            end
            if (queue_pop) begin
                iss_kind <= head_kind;
                iss_bank <= head_bank;
            end
        end
    end

    // the frame-end slot's bank is the issue register's
    assign end_bank = iss_bank;

    logic hit_clk;

    tfp_clock_gate u_hit_gate (
        .clk         (clk),
        .enable      (emit_hit),
        .test_enable (scan_en),
        .gated_clk   (hit_clk)
    );

    always_ff @(posedge hit_clk) begin
        iss_hit <= head_hit;
    end

endmodule
