// ============================================================================
// tfp_hit_writer.sv
// Hit port, frame rules and binning into SRAM
// ============================================================================

module tfp_hit_writer
    import tfp_pkg::*;
(
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,

    input  logic                        hit_valid,
    output logic                        hit_ready,
    input  logic [127:0]                hit_data,
    input  logic                        hit_sof,
    input  logic                        hit_eof,

    output logic [1:0]                  frame_ready,
    input  logic [1:0]                  frame_release,
    output logic [OCC_W-1:0]            occ_0,
    output logic [OCC_W-1:0]            occ_1,
    output logic [INFO_W-1:0]           frame_info_0,
    output logic [INFO_W-1:0]           frame_info_1,
    output logic [1:0]                  snap_take,
    output logic [15:0]                 frames_accepted,

    output logic                        wr_buf,
    output logic [N_LAYERS-1:0]         wr_ce,
    output logic [N_LAYERS-1:0]         wr_we,
    output logic [N_LAYERS*8-1:0]       wr_addr,
    output logic [N_LAYERS*128-1:0]     wr_wdata,
    // Bits 63:60 of a stored hit are zero, so they are not read back
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2*N_LAYERS*64-1:0]    sram_low
    /* verilator lint_on UNUSEDSIGNAL */
);

    // Port slot: {bad, layer select, bin, z, y, x}
    localparam int SLOT_W  = 58;
    localparam int INPUT_W = 2 * SLOT_W + 2;
    localparam int ENTRY_W = 5 + HIT_W;

    logic [1:0]          release_take;
    logic [1:0]          queue_count [N_LAYERS];
    logic [N_LAYERS-1:0] queue_pop;
    logic [N_LAYERS-1:0] queue_idle;
    logic [N_LAYERS-1:0] queue_drop;

    assign release_take = frame_release & frame_ready;

    // ========================================================================
    // Port and buffer claims
    // ========================================================================

    // A start word claims the next frame's buffer and snapshot. Outside a
    // frame hit_ready waits for that buffer, so the claim is made on the
    // edge that accepts the word. A start word inside a frame is taken
    // whatever the buffer, so its claim may wait. hit_ready then stays low
    // until the buffer is free and the claim is made.

    logic        ready_q;
    logic        accept;
    logic        port_open;
    logic        open_next;
    logic        pending;
    logic        pending_next;
    logic        claim;
    logic        claim_buffer;
    logic        next_buffer;
    logic [1:0]  buffer_free;
    logic [1:0]  free_next;
    logic [1:0]  input_count;
    logic [1:0]  input_count_next;
    logic        input_pop;

    assign hit_ready = ready_q & rst_n;
    assign accept    = hit_valid & hit_ready;

    assign claim        = ((accept & hit_sof) | pending) & buffer_free[claim_buffer];
    assign pending_next = ((accept & hit_sof) | pending) & !buffer_free[claim_buffer];
    assign open_next    = accept ? (hit_sof | port_open) & !hit_eof : port_open;
    assign next_buffer  = claim_buffer ^ claim;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_free
        assign free_next[buffer] = (buffer_free[buffer] & !(claim & (claim_buffer == 1'(buffer))))
                                 | release_take[buffer];
    end

    assign input_count_next = input_count + {1'b0, accept} - {1'b0, input_pop};

    // FRAMES counts a claim one edge later, from its snapshot strobe, to keep
    // the 16-bit increment off the path from the port.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q         <= 1'b0;
            port_open       <= 1'b0;
            pending         <= 1'b0;
            frames_accepted <= '0;
            claim_buffer    <= 1'b0;
            buffer_free     <= 2'b11;
            snap_take       <= 2'b00;
            input_count     <= '0;
        end
        else begin
            ready_q         <= (input_count_next <= 2'd1) & !pending_next & (open_next | free_next[next_buffer]);
            port_open       <= open_next;
            pending         <= pending_next;
            claim_buffer    <= next_buffer;
            if (snap_take != 2'b00) begin
                frames_accepted <= frames_accepted + 16'd1;
            end
            buffer_free     <= free_next;
            snap_take[0]    <= claim & !claim_buffer;
            snap_take[1]    <= claim & claim_buffer;
            input_count     <= input_count_next;
        end
    end

    // ========================================================================
    // Input buffer (two words)
    // ========================================================================

    logic [INPUT_W-1:0] input_word;
    logic [INPUT_W-1:0] input_head;
    logic [INPUT_W-1:0] input_tail;
    logic [SLOT_W-1:0]  port_slot [2];
    logic               head_load;
    logic               tail_load;
    logic               head_clk;
    logic               tail_clk;

    // Tag check and layer decode at the port
    for (genvar slot = 0; slot < 2; slot++) begin : g_port_slot
        logic [15:0]         tag;
        logic [2:0]          code;
        logic                present;
        logic                legal;
        logic [N_LAYERS-1:0] layer_select;

        assign tag     = hit_data[64*slot+48 +: 16];
        assign code    = tag[15:13];
        assign present = code != 3'd0;
        assign legal   = (code <= 3'd4) & (tag[7:0] == 8'd0);

        for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_layer
            assign layer_select[layer] = legal & (code == 3'(layer + 1));
        end

        assign port_slot[slot] = {present & !legal, layer_select, tag[12:8], hit_data[64*slot +: 48]};
    end

    assign input_word = {hit_sof, hit_eof, port_slot[1], port_slot[0]};

    assign head_load = (accept & ((input_count == 2'd0) | ((input_count == 2'd1) & input_pop)))
                     | (input_pop & (input_count == 2'd2));
    assign tail_load = accept & (input_count == 2'd1) & !input_pop;

    tfp_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    tfp_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
        input_head <= (input_count == 2'd2) ? input_tail : input_word;
    end

    always_ff @(posedge tail_clk) begin
        input_tail <= input_word;
    end

    // ========================================================================
    // Frame rules at the buffer head
    // ========================================================================

    // A start word that meets an open frame first ends that frame and stays
    // at the head. It then starts its own frame once the frame before it has
    // drained and its claim has been made, exactly like a start word that
    // follows an end word.

    logic              head_valid;
    logic              head_sof;
    logic              head_eof;
    logic [SLOT_W-1:0] head_slot [2];
    logic              head_claimed;

    logic              frame_open;
    logic              draining;
    logic              drain_done;
    logic [11:0]       beat;
    logic [11:0]       beat_word;
    logic [7:0]        decode_frame;
    logic [7:0]        pending_malformed;

    logic [1:0]        slot_bad;
    logic [N_LAYERS-1:0] slot_layer [2];
    logic [ENTRY_W-1:0] slot_entry [2];
    logic [1:0]        push [N_LAYERS];
    logic              room;

    logic              close_open;
    logic              start_go;
    logic              inside_go;
    logic              stray_go;
    logic              word_go;
    logic              frame_end;

    assign head_valid = input_count != 2'd0;
    assign {head_sof, head_eof, head_slot[1], head_slot[0]} = input_head;

    // While a claim is pending, its start word is the youngest in the buffer
    assign head_claimed = !(pending & (input_count == 2'd1));

    // The index of a slot is 2 * beat + slot. Bit 11 of the beat marks a
    // beat past the index range and stays set to the end of the frame.
    assign beat_word = head_sof ? 12'd0 : beat;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic [N_LAYERS-1:0] layer_select;

        assign layer_select     = head_slot[slot][53 +: N_LAYERS];
        assign slot_bad[slot]   = head_slot[slot][SLOT_W-1] | ((layer_select != '0) & beat_word[11]);
        assign slot_layer[slot] = layer_select & {N_LAYERS{!beat_word[11]}};
        assign slot_entry[slot] = {head_slot[slot][48 +: 5], beat_word[10:0], 1'(slot), head_slot[slot][47:0]};
    end

    // A word moves on only if every queue it feeds has room for its hits,
    // counting the hit that leaves the queue on the same edge
    always_comb begin
        room = 1'b1;
        for (int layer = 0; layer < N_LAYERS; layer++) begin
            push[layer] = {slot_layer[1][layer], slot_layer[0][layer]};
            if (3'(queue_count[layer]) + 3'(push[layer][0]) + 3'(push[layer][1]) > 3'd2 + 3'(queue_pop[layer])) begin
                room = 1'b0;
            end
        end
    end

    assign close_open = head_valid & head_sof & frame_open;
    assign start_go   = head_valid & head_sof & !frame_open & !draining & head_claimed & room;
    assign inside_go  = head_valid & !head_sof & frame_open & room;
    assign stray_go   = head_valid & !head_sof & !frame_open;
    assign word_go    = start_go | inside_go;
    assign frame_end  = (word_go & head_eof) | close_open;
    assign input_pop  = word_go | stray_go;

    assign drain_done = draining & (&queue_idle);

    function automatic logic [7:0] add_saturate_8(input logic [7:0] value);
        return (value == 8'hFF) ? value : value + 8'd1;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_open        <= 1'b0;
            draining          <= 1'b0;
            wr_buf            <= 1'b0;
            frame_ready       <= 2'b00;
            beat              <= '0;
            decode_frame      <= '0;
            pending_malformed <= '0;
        end
        else begin
            if (frame_end) begin
                frame_open <= 1'b0;
            end
            else if (start_go) begin
                frame_open <= 1'b1;
            end

            if (frame_end) begin
                draining <= 1'b1;
            end
            else if (drain_done) begin
                draining <= 1'b0;
            end

            for (int buffer = 0; buffer < 2; buffer++) begin
                if (drain_done & (wr_buf == 1'(buffer))) begin
                    frame_ready[buffer] <= 1'b1;
                end
                else if (release_take[buffer]) begin
                    frame_ready[buffer] <= 1'b0;
                end
            end

            if (word_go) begin
                beat <= beat_word + {11'd0, !beat_word[11]};
            end

            if (start_go) begin
                wr_buf            <= decode_frame[0];
                decode_frame      <= decode_frame + 8'd1;
                pending_malformed <= '0;
            end
            else if (stray_go) begin
                pending_malformed <= add_saturate_8(pending_malformed);
            end
        end
    end

    // ========================================================================
    // Write queues, one a layer
    // ========================================================================

    for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_queue
        logic [HIT_W-1:0] read_low;
        logic [1:0]       take;

        assign read_low = wr_buf ? sram_low[(2*layer+1)*64 +: HIT_W] : sram_low[(2*layer)*64 +: HIT_W];
        assign take     = push[layer] & {2{word_go}};

        tfp_write_queue #(
            .ENTRY_W (ENTRY_W)
        ) u_queue (
            .clk         (clk),
            .rst_n       (rst_n),
            .scan_en     (scan_en),
            .buffer      (wr_buf),
            .clear       (release_take),
            .occupancy_0 (occ_0[layer*N_BINS*COUNT_W +: N_BINS*COUNT_W]),
            .occupancy_1 (occ_1[layer*N_BINS*COUNT_W +: N_BINS*COUNT_W]),
            .push        (take),
            .slot_entry  ({slot_entry[1], slot_entry[0]}),
            .count       (queue_count[layer]),
            .pop         (queue_pop[layer]),
            .idle        (queue_idle[layer]),
            .drop        (queue_drop[layer]),
            .read_low    (read_low),
            .sram_ce     (wr_ce[layer]),
            .sram_we     (wr_we[layer]),
            .sram_addr   (wr_addr[layer*8 +: 8]),
            .sram_wdata  (wr_wdata[layer*128 +: 128])
        );
    end

    // ========================================================================
    // Frame information
    // ========================================================================

    // Tag and index drops are counted as their word moves on, full-bin drops
    // one cycle after they leave their queue. The last of them lands on the
    // edge that hands the buffer over. An ended frame counts nothing after
    // that edge, since wr_buf still names it when the next start word moves.
    logic [7:0]  info_frame [2];
    logic [15:0] info_drops [2];
    logic [7:0]  info_malformed [2];
    logic [2:0]  word_drops;
    logic [2:0]  drops;

    assign word_drops = {2'd0, word_go & slot_bad[0]} + {2'd0, word_go & slot_bad[1]};
    assign drops      = word_drops + 3'(queue_drop[0]) + 3'(queue_drop[1]) + 3'(queue_drop[2]) + 3'(queue_drop[3]);

    function automatic logic [15:0] add_saturate_16(input logic [15:0] value, input logic [2:0] amount);
        logic [16:0] sum;
        sum = {1'b0, value} + {14'd0, amount};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int buffer = 0; buffer < 2; buffer++) begin
                info_frame[buffer]     <= '0;
                info_drops[buffer]     <= '0;
                info_malformed[buffer] <= '0;
            end
        end
        else begin
            for (int buffer = 0; buffer < 2; buffer++) begin
                if (start_go & (decode_frame[0] == 1'(buffer))) begin
                    info_frame[buffer]     <= decode_frame;
                    info_drops[buffer]     <= {13'd0, word_drops};
                    info_malformed[buffer] <= pending_malformed;
                end
                else if ((wr_buf == 1'(buffer)) & (frame_open | draining)) begin
                    info_drops[buffer] <= add_saturate_16(info_drops[buffer], drops);
                    if (close_open) begin
                        info_malformed[buffer] <= add_saturate_8(info_malformed[buffer]);
                    end
                end
            end
        end
    end

    assign frame_info_0 = {info_malformed[0], info_drops[0], info_frame[0]};
    assign frame_info_1 = {info_malformed[1], info_drops[1], info_frame[1]};

endmodule
