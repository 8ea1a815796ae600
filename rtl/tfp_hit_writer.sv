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
    input  logic [2*N_LAYERS*64-1:0]    sram_low
);

    localparam int CELLS       = N_LAYERS * N_BINS;
    localparam int QUEUE_DEPTH = 4;

    logic [COUNT_W-1:0]  bin_count [2][CELLS];
    logic [6:0]          bin_cell [2];
    logic [COUNT_W-1:0]  count_first;
    logic [COUNT_W-1:0]  count_second;
    logic [1:0]          store;
    logic [COUNT_W-1:0]  slot_count [2];
    logic [1:0]          drops;
    logic [$clog2(QUEUE_DEPTH):0] queue_count [N_LAYERS];
    logic [N_LAYERS-1:0] queue_idle;
    logic [N_LAYERS-1:0] push_first_q;
    logic [N_LAYERS-1:0] push_second_q;
    logic                draining;
    logic                stall;

    // ========================================================================
    // Port and frame roles
    // ========================================================================

    // Every accepted word gets its role here. A start word outside a frame
    // opens one. A start word inside a frame closes that frame as malformed
    // and is itself dropped, because the next frame's snapshot and buffer
    // cannot be claimed once the word is already accepted.

    logic        ready_q;
    logic        accept;
    logic        port_open;
    logic        open_next;
    logic        role_start;
    logic        role_close;
    logic        role_inside;
    logic        role_end;
    logic        start_taken;
    logic        next_buffer;
    logic [1:0]  buffer_free;
    logic [1:0]  free_next;
    logic [1:0]  release_take;
    logic [1:0]  input_count;
    logic [1:0]  input_count_next;
    logic        input_pop;

    assign hit_ready = ready_q & rst_n;
    assign accept    = hit_valid & hit_ready;

    assign role_start  = hit_sof & !port_open;
    assign role_close  = hit_sof & port_open;
    assign role_inside = !hit_sof & port_open;
    assign role_end    = hit_eof & (role_start | role_inside);

    assign start_taken = accept & role_start;
    assign open_next   = accept ? (role_start | role_inside) & !hit_eof : port_open;

    assign next_buffer  = frames_accepted[0] ^ start_taken;
    assign release_take = frame_release & frame_ready;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_free
        assign free_next[buffer] = (buffer_free[buffer] & !(start_taken & (frames_accepted[0] == buffer)))
                                 | release_take[buffer];
    end

    assign input_count_next = input_count + {1'b0, accept} - {1'b0, input_pop};

    // Ready is registered. It stays low while the input buffer could fill,
    // and between frames while the next frame's buffer is still in use.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_q         <= 1'b0;
            port_open       <= 1'b0;
            frames_accepted <= '0;
            buffer_free     <= 2'b11;
            snap_take       <= 2'b00;
            input_count     <= '0;
        end
        else begin
            ready_q         <= (input_count_next <= 2'd1) & (open_next | free_next[next_buffer]);
            port_open       <= open_next;
            if (start_taken) begin
                frames_accepted <= frames_accepted + 16'd1;
            end
            buffer_free     <= free_next;
            snap_take[0]    <= start_taken & !frames_accepted[0];
            snap_take[1]    <= start_taken & frames_accepted[0];
            input_count     <= input_count_next;
        end
    end

    // ========================================================================
    // Input buffer (two words)
    // ========================================================================

    // Entry: {start, end, drop, close, data}
    localparam int INPUT_W = 132;

    logic [INPUT_W-1:0] input_word;
    logic [INPUT_W-1:0] input_head;
    logic [INPUT_W-1:0] input_tail;
    logic               head_load;
    logic               tail_load;
    logic               head_clk;
    logic               tail_clk;

    assign input_word = {role_start, role_end, !(role_start | role_inside), role_close, hit_data};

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
    // Decode stage
    // ========================================================================

    logic                     head_start;
    logic                     head_end;
    logic                     head_drop;
    logic                     head_close;
    logic [127:0]             head_data;
    logic                     decode_take;

    logic [11:0]              beat;
    logic [11:0]              beat_word;
    logic [7:0]               decode_frame;

    logic                     stage_valid;
    logic                     stage_start;
    logic                     stage_end;
    logic                     stage_drop;
    logic                     stage_close;
    logic                     stage_buffer;
    logic [7:0]               stage_frame;
    logic [1:0]               stage_ok;
    logic [1:0]               stage_bad;
    logic [1:0]               stage_layer [2];
    logic [4:0]               stage_bin [2];
    logic [63:0]              stage_hit [2];
    logic                     stage_same;
    logic [1:0]               stage_need [N_LAYERS];
    logic                     stage_advance;

    logic [1:0]               slot_ok;
    logic [1:0]               slot_bad;
    logic [1:0]               slot_layer [2];
    logic [4:0]               slot_bin [2];
    logic [63:0]              slot_hit [2];
    logic [1:0]               slot_need [N_LAYERS];
    logic [6:0]               slot_cell [2];
    logic [COUNT_W-1:0]       slot_seen [2];
    logic                     word_buffer;
    logic [COUNT_W-1:0]       stage_count [2];

    assign {head_start, head_end, head_drop, head_close, head_data} = input_head;

    assign decode_take = (input_count != 2'd0) & (!stage_valid | stage_advance);
    assign input_pop   = decode_take;

    // The index of a slot is 2 * beat + slot. Bit 11 of the beat marks a
    // beat past the index range and stays set to the end of the frame.
    assign beat_word = head_start ? 12'd0 : beat;

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        logic [15:0] tag;
        logic [2:0]  code;
        logic        present;
        logic        legal;

        assign tag     = head_data[64*slot+48 +: 16];
        assign code    = tag[15:13];
        assign present = (code != 3'd0) & !head_drop;
        assign legal   = (code <= 3'd4) & (tag[7:0] == 8'd0) & !beat_word[11];

        assign slot_ok[slot]    = present & legal;
        assign slot_bad[slot]   = present & !legal;
        assign slot_layer[slot] = code[1:0] - 2'd1;
        assign slot_bin[slot]   = tag[12:8];
        assign slot_cell[slot]  = {slot_layer[slot], slot_bin[slot]};
        assign slot_hit[slot]   = {4'd0, beat_word[10:0], 1'(slot), head_data[64*slot +: 48]};
    end

    for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_need
        assign slot_need[layer] = {1'b0, slot_ok[0] & (slot_layer[0] == layer)}
                                + {1'b0, slot_ok[1] & (slot_layer[1] == layer)};
    end

    // Bin occupancy is looked up here and corrected by the word that leaves
    // the bin stage on the same edge. A start word's buffer was cleared when
    // it was returned, so it starts from zero.
    assign word_buffer = head_start ? decode_frame[0] : !decode_frame[0];

    for (genvar slot = 0; slot < 2; slot++) begin : g_lookup
        logic [COUNT_W-1:0] lookup;
        logic               forward_first;
        logic               forward_second;

        assign lookup         = bin_count[word_buffer][slot_cell[slot]];
        assign forward_first  = stage_advance & store[0] & (bin_cell[0] == slot_cell[slot]);
        assign forward_second = stage_advance & store[1] & (bin_cell[1] == slot_cell[slot]);

        always_comb begin
            if (head_start) begin
                slot_seen[slot] = '0;
            end
            else if (forward_second) begin
                slot_seen[slot] = count_second + 1'b1;
            end
            else if (forward_first) begin
                slot_seen[slot] = count_first + 1'b1;
            end
            else begin
                slot_seen[slot] = lookup;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid  <= 1'b0;
            beat         <= '0;
            decode_frame <= '0;
        end
        else begin
            if (decode_take) begin
                stage_valid <= 1'b1;
            end
            else if (stage_advance) begin
                stage_valid <= 1'b0;
            end

            if (decode_take & !head_drop) begin
                beat <= beat_word + {11'd0, !beat_word[11]};
            end

            if (decode_take & head_start) begin
                decode_frame <= decode_frame + 8'd1;
            end
        end
    end

    logic stage_clk;

    tfp_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (decode_take),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_start  <= head_start;
        stage_end    <= head_end;
        stage_drop   <= head_drop;
        stage_close  <= head_close;
        stage_buffer <= word_buffer;
        stage_frame  <= decode_frame;
        stage_ok     <= slot_ok;
        stage_bad    <= slot_bad;
        stage_same   <= (slot_ok == 2'b11) & (slot_bin[0] == slot_bin[1]) & (slot_layer[0] == slot_layer[1]);
        for (int slot = 0; slot < 2; slot++) begin
            stage_layer[slot] <= slot_layer[slot];
            stage_bin[slot]   <= slot_bin[slot];
            stage_hit[slot]   <= slot_hit[slot];
            stage_count[slot] <= slot_seen[slot];
        end
        for (int layer = 0; layer < N_LAYERS; layer++) begin
            stage_need[layer] <= slot_need[layer];
        end
    end

    // ========================================================================
    // Bin stage
    // ========================================================================

    // A word waits until every queue it needs has room for its hits on top
    // of the entries already queued and those in the push stage.
    always_comb begin
        stall = stage_start & draining;
        for (int layer = 0; layer < N_LAYERS; layer++) begin
            if (4'(queue_count[layer]) + 4'(push_first_q[layer]) + 4'(push_second_q[layer])
                + 4'(stage_need[layer]) > 4'(QUEUE_DEPTH)) begin
                stall = 1'b1;
            end
        end
    end

    assign stage_advance = stage_valid & !stall;

    // The second slot sees the first when both go to one bin
    assign bin_cell[0] = {stage_layer[0], stage_bin[0]};
    assign bin_cell[1] = {stage_layer[1], stage_bin[1]};

    assign count_first  = stage_count[0];
    assign store[0]     = stage_ok[0] & !count_first[COUNT_W-1];
    assign count_second = (stage_same & store[0]) ? count_first + 1'b1 : stage_count[1];
    assign store[1]     = stage_ok[1] & !count_second[COUNT_W-1];

    assign slot_count[0] = count_first;
    assign slot_count[1] = count_second;

    assign drops = {1'b0, stage_bad[0] | (stage_ok[0] & !store[0])}
                 + {1'b0, stage_bad[1] | (stage_ok[1] & !store[1])};

    // Counts are cleared when the enumerator returns the buffer
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_count
        for (genvar index = 0; index < CELLS; index++) begin : g_cell
            always_ff @(posedge clk) begin
                if (!rst_n | release_take[buffer]) begin
                    bin_count[buffer][index] <= '0;
                end
                else if (stage_advance & (stage_buffer == 1'(buffer))) begin
                    if (store[1] & (bin_cell[1] == index)) begin
                        bin_count[buffer][index] <= count_second + 1'b1;
                    end
                    else if (store[0] & (bin_cell[0] == index)) begin
                        bin_count[buffer][index] <= count_first + 1'b1;
                    end
                end
            end

            if (buffer == 0) begin : g_occ_0
                assign occ_0[index*COUNT_W +: COUNT_W] = bin_count[0][index];
            end
            else begin : g_occ_1
                assign occ_1[index*COUNT_W +: COUNT_W] = bin_count[1][index];
            end
        end
    end

    // ========================================================================
    // Write queues
    // ========================================================================

    logic [72:0] slot_entry [2];
    logic [72:0] push_entry [2];
    logic        push_clk;

    assign slot_entry[0] = {slot_count[0][0], stage_bin[0], slot_count[0][3:1], stage_hit[0]};
    assign slot_entry[1] = {slot_count[1][0], stage_bin[1], slot_count[1][3:1], stage_hit[1]};

    // Push stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            push_first_q  <= '0;
            push_second_q <= '0;
        end
        else begin
            for (int layer = 0; layer < N_LAYERS; layer++) begin
                push_first_q[layer]  <= stage_advance & store[0] & (stage_layer[0] == 2'(layer));
                push_second_q[layer] <= stage_advance & store[1] & (stage_layer[1] == 2'(layer));
            end
        end
    end

    tfp_clock_gate u_push_gate (
        .clk         (clk),
        .enable      (stage_advance),
        .test_enable (scan_en),
        .gated_clk   (push_clk)
    );

    always_ff @(posedge push_clk) begin
        push_entry[0] <= slot_entry[0];
        push_entry[1] <= slot_entry[1];
    end

    for (genvar layer = 0; layer < N_LAYERS; layer++) begin : g_queue
        logic        take_first;
        logic        take_second;
        logic [63:0] read_low;

        assign take_first  = push_first_q[layer];
        assign take_second = push_second_q[layer];

        assign read_low = wr_buf ? sram_low[(2*layer+1)*64 +: 64] : sram_low[(2*layer)*64 +: 64];

        tfp_write_queue #(
            .DEPTH (QUEUE_DEPTH)
        ) u_queue (
            .clk          (clk),
            .rst_n        (rst_n),
            .scan_en      (scan_en),
            .push_first   (take_first | take_second),
            .first_entry  (take_first ? push_entry[0] : push_entry[1]),
            .push_second  (take_first & take_second),
            .second_entry (push_entry[1]),
            .count        (queue_count[layer]),
            .idle         (queue_idle[layer]),
            .read_low     (read_low),
            .sram_ce      (wr_ce[layer]),
            .sram_we      (wr_we[layer]),
            .sram_addr    (wr_addr[layer*8 +: 8]),
            .sram_wdata   (wr_wdata[layer*128 +: 128])
        );
    end

    // ========================================================================
    // Frame information and buffer hand-off
    // ========================================================================

    logic [7:0]  pending_malformed;
    logic [7:0]  info_frame [2];
    logic [15:0] info_drops [2];
    logic [7:0]  info_malformed [2];
    logic        frame_word;
    logic        drain_done;

    assign frame_word = stage_advance & !stage_drop;
    assign drain_done = draining & (&queue_idle) & !(|push_first_q) & !(|push_second_q);

    function automatic logic [7:0] add_saturate_8(input logic [7:0] value);
        return (value == 8'hFF) ? value : value + 8'd1;
    endfunction

    function automatic logic [15:0] add_saturate_16(input logic [15:0] value, input logic [1:0] amount);
        logic [16:0] sum;
        sum = {1'b0, value} + {15'd0, amount};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_buf            <= 1'b0;
            draining          <= 1'b0;
            frame_ready       <= 2'b00;
            pending_malformed <= '0;
        end
        else begin
            if (stage_advance & stage_start) begin
                wr_buf            <= stage_buffer;
                pending_malformed <= '0;
            end
            else if (stage_advance & stage_drop) begin
                pending_malformed <= add_saturate_8(pending_malformed);
            end

            if (stage_advance & (stage_end | stage_close)) begin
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
        end
    end

    // Frame information of each buffer, written only while it is filled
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
                if (frame_word & stage_start & (stage_buffer == 1'(buffer))) begin
                    info_frame[buffer]     <= stage_frame;
                    info_drops[buffer]     <= {14'd0, drops};
                    info_malformed[buffer] <= pending_malformed;
                end
                else if (stage_advance & (wr_buf == 1'(buffer))) begin
                    if (!stage_drop) begin
                        info_drops[buffer] <= add_saturate_16(info_drops[buffer], drops);
                    end
                    if (stage_close) begin
                        info_malformed[buffer] <= add_saturate_8(info_malformed[buffer]);
                    end
                end
            end
        end
    end

    assign frame_info_0 = {info_malformed[0], info_drops[0], info_frame[0]};
    assign frame_info_1 = {info_malformed[1], info_drops[1], info_frame[1]};

endmodule
