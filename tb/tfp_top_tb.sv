// ============================================================================
// tfp_top_tb.sv
// Self-checking testbench of the triplet fit processor
// ============================================================================

`timescale 1ns/1ps

module tfp_top_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real    SAMPLE_SKEW   = 0.01;
    localparam longint CYCLE_LIMIT   = 400_000;
    localparam int     AXI_TIMEOUT   = 200;

    localparam logic [7:0] ADDR_ID            = 8'h00;
    localparam logic [7:0] ADDR_COMMIT        = 8'h04;
    localparam logic [7:0] ADDR_FRAMES        = 8'h08;
    localparam logic [7:0] ADDR_W_PHI_123     = 8'h10;
    localparam logic [7:0] ADDR_CURV_WINDOW   = 8'h24;
    localparam logic [7:0] ADDR_C_W_PHI_123   = 8'h30;
    localparam logic [31:0] ID_VALUE          = 32'h5446_5001;

    localparam int RESP_OKAY   = 0;
    localparam int RESP_SLVERR = 2;
    localparam int RESP_ABORT  = -1;

    // ========================================================================
    // Run options
    // ========================================================================

    string test_name;
    int    seed = 0;
    real   period_ns;

    // A run may name several tests, separated by commas. Each one after the
    // first starts from both resets.
    string test_list[$];

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    end

    // ========================================================================
    // Random numbers
    // ========================================================================

    // Own generator, so that every simulator draws the same sequence.
    longint unsigned rng_state = 0;

    function automatic int unsigned rand32();
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 7;
        rng_state ^= rng_state << 17;
        return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function automatic int rand_range(int low, int high);
        return low + int'(rand32() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return (rand32() % 100) < percent;
    endfunction

    // ========================================================================
    // Clocks and DUT
    // ========================================================================

    logic         clk = 1'b0;
    logic         axi_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         axi_rst_n = 1'b0;

    logic         hit_valid = '0;
    logic         hit_ready;
    logic [127:0] hit_data = '0;
    logic         hit_sof = '0;
    logic         hit_eof = '0;
    logic         trk_valid;
    logic         trk_ready = '0;
    logic [127:0] trk_data;
    logic         trk_eof;
    logic         arc_in_valid = '0;
    logic [511:0] arc_in_data = '0;
    logic         arc_out_valid;
    logic [511:0] arc_out_data;

    logic [7:0]   s_axi_awaddr = '0;
    logic         s_axi_awvalid = '0;
    logic         s_axi_awready;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = '0;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_bready = '0;
    logic [7:0]   s_axi_araddr = '0;
    logic         s_axi_arvalid = '0;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic         s_axi_rready = '0;
    logic [31:0]  scan_out;

    // axi_clk rises with every second rising edge of clk.
    initial begin
        #0.001;
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    tfp_top dut (
        .clk           (clk),
        .axi_clk       (axi_clk),
        .rst_n         (rst_n),
        .axi_rst_n     (axi_rst_n),
        .hit_valid     (hit_valid),
        .hit_ready     (hit_ready),
        .hit_data      (hit_data),
        .hit_sof       (hit_sof),
        .hit_eof       (hit_eof),
        .trk_valid     (trk_valid),
        .trk_ready     (trk_ready),
        .trk_data      (trk_data),
        .trk_eof       (trk_eof),
        .arc_in_valid  (arc_in_valid),
        .arc_in_data   (arc_in_data),
        .arc_out_valid (arc_out_valid),
        .arc_out_data  (arc_out_data),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (32'b0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Failure reporting
    // ========================================================================

    int     fail_count = 0;
    bit     finishing = '0;
    longint cycle = 0;

    // A run stops at its twentieth failure, so a broken design fails fast.
    task automatic fail(string message);
        fail_count++;
        $display("BENCH FAIL %s (cycle %0d, t=%0.3f ns)", message, cycle, $realtime);
        if (fail_count >= 20) finish_run();
    endtask

    task automatic finish_run();
        if (finishing) return;
        finishing = 1'b1;
        if (fail_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d failures", fail_count);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Case files
    // ========================================================================

    // Every frame of every loaded case, in file order. A frame's words run
    // from the stray words charged to it up to the word before the next
    // frame's span, so any run of frames can be replayed on its own.
    string        case_name[$];
    logic [129:0] hit_word[$];
    logic [128:0] out_word[$];

    int           frame_case[$];
    int           frame_number_in_case[$];
    int           frame_word_start[$];
    int           frame_word_end[$];
    int           frame_out_start[$];
    int           frame_out_end[$];
    logic [97:0]  frame_config[$];
    bit           frame_clean[$];
    int           frame_hits[$];
    int           case_first_frame[$];
    int           case_frame_count[$];

    function automatic int read_hex_file(string path, ref logic [131:0] values[$]);
        int           fd;
        string        line;
        logic [131:0] value;
        int           count;
        fd = $fopen(path, "r");
        if (fd == 0) return -1;
        count = 0;
        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            if (line.len() < 1) continue;
            if (line.len() >= 2 && line.substr(0, 1) == "//") continue;
            if (line[0] == "\n" || line[0] == " " || line[0] == "\r") continue;
            value = '0;
            if ($sscanf(line, "%h", value) == 1) begin
                values.push_back(value);
                count++;
            end
        end
        $fclose(fd);
        return count;
    endfunction

    function automatic int count_hits(logic [127:0] data);
        int count;
        count = 0;
        if (data[63:61] != 3'd0) count++;
        if (data[127:125] != 3'd0) count++;
        return count;
    endfunction

    // Returns the index of the case's first frame.
    task automatic load_case(string name, output int first);
        logic [131:0] hits[$];
        logic [131:0] configs[$];
        logic [131:0] outputs[$];
        int           count_hits_file;
        int           count_configs;
        int           count_outputs;
        int           hit_base;
        int           out_base;
        int           frames;
        int           span_start;
        int           out_position;
        bit           is_open;
        bit           stray_seen;
        string        stem;

        foreach (case_name[c]) begin
            if (case_name[c] == name) begin
                first = case_first_frame[c];
                return;
            end
        end

        stem = {"tests/cases/", name};
        count_hits_file = read_hex_file({stem, ".hits.hex"}, hits);
        count_configs   = read_hex_file({stem, ".cfg.hex"}, configs);
        count_outputs   = read_hex_file({stem, ".out.hex"}, outputs);
        if (count_hits_file <= 0 || count_configs <= 0 || count_outputs <= 0) begin
            $display("BENCH FAIL case %s missing or empty (hits %0d, cfg %0d, out %0d)",
                     name, count_hits_file, count_configs, count_outputs);
            $display("BENCH FAIL");
            $finish;
        end

        case_name.push_back(name);
        first = frame_case.size();
        case_first_frame.push_back(first);
        hit_base = hit_word.size();
        out_base = out_word.size();
        foreach (hits[i]) hit_word.push_back(hits[i][129:0]);
        foreach (outputs[i]) out_word.push_back(outputs[i][128:0]);

        // split the stream into frame spans as the hit port frames it
        frames = 0;
        is_open = 1'b0;
        span_start = hit_base;
        stray_seen = 1'b0;
        for (int i = 0; i < count_hits_file; i++) begin
            logic [129:0] word;
            word = hits[i][129:0];
            if (word[129]) begin
                if (is_open) begin
                    frame_word_end.push_back(hit_base + i);
                    frame_clean[frame_clean.size() - 1] = 1'b0;
                    span_start = hit_base + i;
                end
                frame_case.push_back(case_name.size() - 1);
                frame_number_in_case.push_back(frames);
                frame_word_start.push_back(span_start);
                frame_clean.push_back(!stray_seen);
                frame_hits.push_back(0);
                stray_seen = 1'b0;
                frames++;
                is_open = 1'b1;
            end else if (!is_open) begin
                if (!stray_seen) span_start = hit_base + i;
                stray_seen = 1'b1;
                continue;
            end
            frame_hits[frame_hits.size() - 1] += count_hits(word[127:0]);
            if (word[128]) begin
                frame_word_end.push_back(hit_base + i + 1);
                span_start = hit_base + i + 1;
                is_open = 1'b0;
            end
        end
        if (is_open || stray_seen) begin
            $display("BENCH FAIL case %s ends inside a frame or with stray words", name);
            $display("BENCH FAIL");
            $finish;
        end

        // expected words: the tracks of each frame, then its trailer
        out_position = out_base;
        for (int f = first; f < first + frames; f++) begin
            frame_out_start.push_back(out_position);
            while (out_position < out_word.size() && !out_word[out_position][128]) out_position++;
            if (out_position >= out_word.size()) begin
                $display("BENCH FAIL case %s has fewer trailers than frames (%0d)", name, frames);
                $display("BENCH FAIL");
                $finish;
            end
            out_position++;
            frame_out_end.push_back(out_position);
        end
        if (out_position != out_word.size() || count_configs < frames) begin
            $display("BENCH FAIL case %s: %0d frames, %0d trailers words left, %0d configurations",
                     name, frames, out_word.size() - out_position, count_configs);
            $display("BENCH FAIL");
            $finish;
        end
        for (int f = 0; f < frames; f++) frame_config.push_back(configs[f][97:0]);
        case_frame_count.push_back(frames);
        $display("case %s: %0d words, %0d frames, %0d output words", name, count_hits_file, frames, count_outputs);
    endtask

    // ========================================================================
    // Play list and hit port
    // ========================================================================

    // The play list holds frame indices in sending order. play_go opens a
    // frame's start word once its configuration is committed.
    int     play_frame[$];
    bit     play_go[$];
    bit     play_sof_taken[$];
    longint play_sof_cycle[$];
    longint play_done_cycle[$];

    // Idle cycles before a frame's first word, by play list position. They
    // count from the edge that took the previous frame's last word.
    int     play_gap[int];

    int     send_index = 0;
    int     send_word = 0;
    bit     hit_presenting = '0;
    bit     block_start_words = '0;
    int     hit_valid_percent = 100;
    longint first_hit_cycle = -1;
    int     frames_since_reset = 0;
    int     words_accepted = 0;

    // Expected output, one entry per accepted start word.
    int     expect_play[$];
    int     expect_number[$];
    int     tracks_pending[logic [127:0]];
    int     tracks_left = 0;
    bit     expect_loaded = '0;
    longint fitted_total = 0;
    longint last_trailer_cycle = -1;
    longint trailer_cycle[$];
    longint trailer_fitted[$];
    int     frames_checked = 0;
    int     tracks_checked = 0;

    // reset pins seen at the last two edges of each clock
    logic   core_pin_last = '0;
    logic   core_pin_before = '0;
    logic   axi_pin_last = '0;
    logic   axi_pin_before = '0;
    longint core_edges = 0;
    longint axi_edges = 0;

    always @(posedge clk) begin
        core_pin_before <= core_pin_last;
        core_pin_last   <= rst_n;
        core_edges      <= core_edges + 1;
    end

    always @(posedge axi_clk) begin
        axi_pin_before <= axi_pin_last;
        axi_pin_last   <= axi_rst_n;
        axi_edges      <= axi_edges + 1;
    end

    // Logic behind a port is in reset in a cycle when the pin was low two edges back.
    function automatic bit core_in_reset();
        return core_edges >= 2 && core_pin_before === 1'b0;
    endfunction

    function automatic bit axi_in_reset();
        return axi_edges >= 2 && axi_pin_before === 1'b0;
    endfunction

    // Port checks of a domain start once its synchronized reset has been
    // asserted, because its registers hold arbitrary values until then.
    bit     core_reset_seen = '0;
    bit     axi_reset_seen = '0;

    function automatic logic [127:0] patch_frame(logic [128:0] word, int number);
        logic [127:0] data;
        data = word[127:0];
        if (word[128]) data[103:96] = number[7:0];
        else data[89:82] = number[7:0];
        return data;
    endfunction

    // A hit port that had run out of frames goes on with this one.
    task automatic play_add(int frame);
        if (send_index >= play_frame.size()) begin
            send_index = play_frame.size();
            send_word = frame_word_start[frame];
        end
        play_frame.push_back(frame);
        play_go.push_back(1'b0);
        play_sof_taken.push_back(1'b0);
        play_sof_cycle.push_back(-1);
        play_done_cycle.push_back(-1);
    endtask

    function automatic int find_case(string name);
        foreach (case_name[c]) if (case_name[c] == name) return c;
        return -1;
    endfunction

    logic hit_ready_before = '0;

    function automatic bit in_play_gap();
        if (send_index == 0 || !play_gap.exists(send_index)) return 1'b0;
        if (send_word != frame_word_start[play_frame[send_index]]) return 1'b0;
        return cycle <= play_done_cycle[send_index - 1] + play_gap[send_index];
    endfunction

    task automatic drive_hit_port();
        int           f;
        logic [129:0] word;
        hit_ready_before = hit_ready;
        if (rst_n === 1'b0) begin
            // valid stays high through reset, so a ready that is not masked shows
            hit_valid = 1'b1;
            hit_data  = {rand32(), rand32(), rand32(), rand32()};
            hit_sof   = rand32() % 2;
            hit_eof   = rand32() % 2;
            hit_presenting = 1'b0;
            return;
        end
        if (!hit_presenting && send_index < play_frame.size()) begin
            f = play_frame[send_index];
            word = hit_word[send_word];
            if (!in_play_gap() && !(word[129] && (!play_go[send_index] || block_start_words)) && (rand32() % 100) < hit_valid_percent) hit_presenting = 1'b1;
        end
        if (hit_presenting) begin
            word = hit_word[send_word];
            hit_valid = 1'b1;
            hit_data  = word[127:0];
            hit_sof   = word[129];
            hit_eof   = word[128];
        end else begin
            hit_valid = 1'b0;
            hit_data  = {rand32(), rand32(), rand32(), rand32()};
            hit_sof   = rand32() % 2;
            hit_eof   = rand32() % 2;
        end
    endtask

    task automatic sample_hit_port();
        int           f;
        logic [129:0] word;
        if (!core_reset_seen) return;
        if (rst_n === 1'b1 && !core_in_reset() && $isunknown(hit_ready)) fail("hit_ready unknown");
        if (core_in_reset()) begin
            if (hit_ready !== 1'b0) fail("hit_ready high while the core logic is in reset");
            return;
        end
        if (hit_ready !== hit_ready_before) fail("hit_ready changed with hit_valid inside a cycle");
        if (!(hit_presenting && hit_ready === 1'b1)) return;
        f = play_frame[send_index];
        word = hit_word[send_word];
        words_accepted++;
        if (first_hit_cycle < 0) first_hit_cycle = cycle;
        if (word[129]) begin
            play_sof_taken[send_index] = 1'b1;
            play_sof_cycle[send_index] = cycle;
            expect_play.push_back(send_index);
            expect_number.push_back(frames_since_reset % 256);
            frames_since_reset++;
        end
        hit_presenting = 1'b0;
        send_word++;
        if (send_word >= frame_word_end[f]) begin
            play_done_cycle[send_index] = cycle;
            send_index++;
            if (send_index < play_frame.size()) send_word = frame_word_start[play_frame[send_index]];
        end
    endtask

    // ========================================================================
    // Track port
    // ========================================================================

    int     trk_ready_percent = 100;
    bit     trk_long_stalls = '0;
    bit     trk_force_low = '0;
    int     trk_stall_left = 0;
    bit     trk_hold_pending = '0;
    logic [128:0] trk_held_word = '0;

    task automatic drive_track_port();
        if (trk_force_low) begin
            trk_ready = 1'b0;
        end else if (trk_stall_left > 0) begin
            trk_stall_left--;
            trk_ready = 1'b0;
        end else if (trk_long_stalls && chance(1) && chance(20)) begin
            trk_stall_left = rand_range(100, 1500);
            trk_ready = 1'b0;
        end else begin
            trk_ready = (rand32() % 100) < trk_ready_percent;
        end
    endtask

    task automatic load_expected_frame();
        int p;
        int f;
        logic [127:0] data;
        tracks_pending.delete();
        tracks_left = 0;
        p = expect_play[0];
        f = play_frame[p];
        for (int i = frame_out_start[f]; i < frame_out_end[f] - 1; i++) begin
            data = patch_frame(out_word[i], expect_number[0]);
            if (tracks_pending.exists(data)) tracks_pending[data]++;
            else tracks_pending[data] = 1;
            tracks_left++;
        end
        expect_loaded = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Merge order among the groups
    // ------------------------------------------------------------------------

    // A frame of the case merge_order has three equal anchors, one for each
    // group, which keep every group's path to the frame merge full. Round
    // robin then lets no anchor wait long for its turn.
    localparam int MERGE_GAP_LIMIT = 24;

    int merge_sequence[$];

    function automatic int hit_bin(int f, int index);
        int           first_word;
        logic [129:0] word;
        first_word = frame_word_start[f];
        while (!hit_word[first_word][129]) first_word++;
        word = hit_word[first_word + index / 2];
        return (index % 2) ? int'(word[124:120]) : int'(word[60:56]);
    endfunction

    task automatic check_merge_order(int f);
        int total[int];
        int sent[int];
        int last_seen[int];
        int gap[int];
        int open_from;
        int open_to;
        string summary;

        // tracks of each anchor, by the bin of their layer-2 hit
        for (int i = frame_out_start[f]; i < frame_out_end[f] - 1; i++) begin
            int number;
            number = hit_bin(f, int'(out_word[i][23:12]));
            total[number] = total.exists(number) ? total[number] + 1 : 1;
        end
        if (total.num() != 3) begin
            fail($sformatf("merge order: frame %0d has %0d anchors, not 3", frame_number_in_case[f], total.num()));
            return;
        end

        // from the first track that every anchor has sent to the last track
        // of the anchor that ends first
        open_from = 0;
        open_to = merge_sequence.size();
        foreach (total[number]) begin
            sent[number] = 0;
            gap[number] = 0;
        end
        foreach (merge_sequence[i]) begin
            int number;
            number = merge_sequence[i];
            if (!sent.exists(number)) continue;
            if (sent[number] == 0 && i > open_from) open_from = i;
            sent[number]++;
            if (sent[number] == total[number] && i < open_to) open_to = i;
        end
        foreach (total[number]) last_seen[number] = -1;
        for (int i = 0; i <= open_to && i < merge_sequence.size(); i++) begin
            int number;
            number = merge_sequence[i];
            if (i >= open_from) begin
                foreach (last_seen[other]) begin
                    if (other != number && last_seen[other] >= 0 && i - last_seen[other] > gap[other]) gap[other] = i - last_seen[other];
                end
            end
            last_seen[number] = i;
        end
        summary = "";
        foreach (total[number]) summary = {summary, $sformatf(" bin %0d: %0d tracks, longest wait %0d;", number, total[number], gap[number])};
        $display("merge order: frame %0d, tracks %0d to %0d of %0d with every anchor open,%s",
                 frame_number_in_case[f], open_from, open_to, merge_sequence.size(), summary);
        foreach (gap[number]) begin
            if (gap[number] > MERGE_GAP_LIMIT) begin
                fail($sformatf("merge order: frame %0d, the anchor in bin %0d waited %0d tracks while every anchor had tracks left",
                               frame_number_in_case[f], number, gap[number]));
            end
        end
        merge_sequence.delete();
    endtask

    task automatic sample_track_port();
        logic [127:0] expected;
        int           f;
        if (!core_reset_seen) return;
        if (core_in_reset()) begin
            if (trk_valid !== 1'b0) fail("trk_valid high while the core logic is in reset");
            trk_hold_pending = 1'b0;
            return;
        end
        if (rst_n === 1'b1 && $isunknown(trk_valid)) fail("trk_valid unknown");

        // valid and data stay until taken
        if (trk_hold_pending && rst_n === 1'b1) begin
            if (trk_valid !== 1'b1 || {trk_eof, trk_data} !== trk_held_word) fail("track word changed or withdrawn before it was taken");
        end
        trk_hold_pending = trk_valid === 1'b1 && trk_ready !== 1'b1;
        trk_held_word = {trk_eof, trk_data};
        if (!(trk_valid === 1'b1 && trk_ready === 1'b1)) return;

        if (expect_play.size() == 0) begin
            fail($sformatf("output word %h (eof %b) with no frame expected", trk_data, trk_eof));
            return;
        end
        if (!expect_loaded) load_expected_frame();
        f = play_frame[expect_play[0]];
        if (trk_eof === 1'b0) begin
            if (tracks_pending.exists(trk_data) && tracks_pending[trk_data] > 0) begin
                tracks_pending[trk_data]--;
                tracks_left--;
                tracks_checked++;
                if (case_name[frame_case[f]] == "merge_order") merge_sequence.push_back(hit_bin(f, int'(trk_data[23:12])));
            end else begin
                fail($sformatf("case %s frame %0d: unexpected track %h", case_name[frame_case[f]], frame_number_in_case[f], trk_data));
            end
            return;
        end
        expected = patch_frame(out_word[frame_out_end[f] - 1], expect_number[0]);
        if (trk_data !== expected) begin
            fail($sformatf("case %s frame %0d: trailer %h, expected %h", case_name[frame_case[f]], frame_number_in_case[f], trk_data, expected));
        end
        if (tracks_left != 0) begin
            foreach (tracks_pending[key]) begin
                if (tracks_pending[key] > 0) begin
                    fail($sformatf("case %s frame %0d: trailer before %0d tracks, one missing is %h",
                                   case_name[frame_case[f]], frame_number_in_case[f], tracks_left, key));
                    break;
                end
            end
        end
        if (case_name[frame_case[f]] == "merge_order") check_merge_order(f);
        fitted_total += trk_data[23:0];
        last_trailer_cycle = cycle;
        trailer_cycle.push_back(cycle);
        trailer_fitted.push_back(longint'(trk_data[23:0]));
        frames_checked++;
        void'(expect_play.pop_front());
        void'(expect_number.pop_front());
        expect_loaded = 1'b0;
    endtask

    // ========================================================================
    // Archive bus
    // ========================================================================

    logic         arc_history_valid[4];
    logic [511:0] arc_history_data[4];
    int           arc_valid_percent = 80;
    longint       arc_words_checked = 0;

    task automatic drive_archive();
        logic [511:0] data;
        for (int i = 0; i < 16; i++) data[32 * i +: 32] = rand32();
        arc_in_valid = (rand32() % 100) < arc_valid_percent;
        arc_in_data  = data;
        arc_history_valid[cycle % 4] = arc_in_valid;
        arc_history_data[cycle % 4]  = data;
    endtask

    task automatic sample_archive();
        int earlier;
        if (cycle < 4) return;
        earlier = (cycle - 2) % 4;
        if (arc_out_valid !== arc_history_valid[earlier]) begin
            fail($sformatf("arc_out_valid %b, expected %b from two cycles earlier", arc_out_valid, arc_history_valid[earlier]));
        end else if (arc_out_valid === 1'b1) begin
            if (arc_out_data !== arc_history_data[earlier]) fail("arc_out_data differs from arc_in_data two cycles earlier");
            arc_words_checked++;
        end
    endtask

    // ========================================================================
    // AXI4-Lite master
    // ========================================================================

    // Requests are served in order. A request of kind 2 issues a write and a
    // read in the same cycle.
    typedef struct {
        int          kind;        // 0 write, 1 read, 2 both
        logic [7:0]  write_addr;
        logic [31:0] write_data;
        logic [3:0]  write_strobe;
        logic [7:0]  read_addr;
        int          aw_delay;
        int          w_delay;
        int          ar_delay;
    } axi_request_t;

    axi_request_t axi_queue[$];
    int           axi_issued = 0;
    int           axi_completed = 0;
    int           axi_bresp[int];
    int           axi_rresp[int];
    logic [31:0]  axi_rdata[int];
    longint       axi_read_edge[int];
    longint       axi_apply_edge[int];
    bit           b_seen = '0;

    bit           axi_active = '0;
    axi_request_t axi_current;
    int           axi_current_id = 0;
    bit           aw_done = '0;
    bit           w_done = '0;
    bit           ar_done = '0;
    bit           b_done = '0;
    bit           r_done = '0;
    int           axi_age = 0;
    int           bready_wait = 0;
    int           rready_wait = 0;
    bit           axi_random_ready = '0;
    bit           axi_random_delays = '0;
    bit           b_hold_pending = '0;
    bit           r_hold_pending = '0;
    logic [1:0]   b_held = '0;
    logic [33:0]  r_held = '0;
    bit           commit_seen = '0;
    longint       commit_start_cycle = 0;

    function automatic int axi_push(axi_request_t request);
        axi_queue.push_back(request);
        axi_issued++;
        return axi_issued - 1;
    endfunction

    function automatic axi_request_t make_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strobe);
        axi_request_t request;
        request.kind         = 0;
        request.write_addr   = addr;
        request.write_data   = data;
        request.write_strobe = strobe;
        request.read_addr    = 8'h00;
        request.aw_delay     = axi_random_delays ? rand_range(0, 4) : 0;
        request.w_delay      = axi_random_delays ? rand_range(0, 4) : 0;
        request.ar_delay     = 0;
        return request;
    endfunction

    function automatic axi_request_t make_read(logic [7:0] addr);
        axi_request_t request;
        request.kind         = 1;
        request.write_addr   = 8'h00;
        request.write_data   = 32'h0;
        request.write_strobe = 4'h0;
        request.read_addr    = addr;
        request.aw_delay     = 0;
        request.w_delay      = 0;
        request.ar_delay     = axi_random_delays ? rand_range(0, 3) : 0;
        return request;
    endfunction

    task automatic axi_wait(int id);
        wait (axi_completed > id);
    endtask

    task automatic axi_write(logic [7:0] addr, logic [31:0] data, logic [3:0] strobe, output int resp);
        int id;
        id = axi_push(make_write(addr, data, strobe));
        axi_wait(id);
        resp = axi_bresp[id];
    endtask

    task automatic axi_read(logic [7:0] addr, output logic [31:0] data, output int resp);
        int id;
        id = axi_push(make_read(addr));
        axi_wait(id);
        data = axi_rdata[id];
        resp = axi_rresp[id];
    endtask

    task automatic axi_finish(int result_b, int result_r);
        axi_bresp[axi_current_id] = result_b;
        axi_rresp[axi_current_id] = result_r;
        if (!axi_rdata.exists(axi_current_id)) axi_rdata[axi_current_id] = 32'h0;
        axi_active = 1'b0;
        axi_completed++;
    endtask

    task automatic drive_axi();
        bit write_part;
        bit read_part;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_awaddr  = rand32();
        s_axi_wdata   = rand32();
        s_axi_wstrb   = rand32();
        s_axi_araddr  = rand32();
        s_axi_bready  = 1'b0;
        s_axi_rready  = 1'b0;

        // Valids stay high through reset, so a ready that is not masked shows.
        // The request in flight is dropped, as the reset clears its state.
        if (axi_rst_n === 1'b0) begin
            if (axi_active) axi_finish(RESP_ABORT, RESP_ABORT);
            while (axi_queue.size() > 0) begin
                void'(axi_queue.pop_front());
                axi_current_id = axi_completed;
                axi_active = 1'b1;
                axi_finish(RESP_ABORT, RESP_ABORT);
            end
            s_axi_awvalid = 1'b1;
            s_axi_wvalid  = 1'b1;
            s_axi_arvalid = 1'b1;
            s_axi_awaddr  = ADDR_W_PHI_123;
            s_axi_wstrb   = 4'hF;
            s_axi_araddr  = ADDR_ID;
            s_axi_bready  = 1'b1;
            s_axi_rready  = 1'b1;
            return;
        end

        if (!axi_active && axi_queue.size() > 0) begin
            axi_current    = axi_queue.pop_front();
            axi_current_id = axi_completed;
            axi_active     = 1'b1;
            aw_done        = axi_current.kind == 1;
            w_done         = axi_current.kind == 1;
            ar_done        = axi_current.kind == 0;
            b_done         = axi_current.kind == 1;
            r_done         = axi_current.kind == 0;
            axi_age        = 0;
            b_seen         = 1'b0;
            bready_wait    = axi_random_ready ? rand_range(0, 3) : 0;
            rready_wait    = axi_random_ready ? rand_range(0, 3) : 0;
            if (axi_current.kind != 1 && axi_current.write_addr == ADDR_COMMIT) begin
                commit_seen = 1'b1;
                commit_start_cycle = cycle;
            end
        end
        if (!axi_active) return;

        write_part = axi_current.kind != 1;
        read_part  = axi_current.kind != 0;
        if (write_part && !aw_done) begin
            if (axi_current.aw_delay > 0) axi_current.aw_delay--;
            else s_axi_awvalid = 1'b1;
            s_axi_awaddr = axi_current.write_addr;
        end
        if (write_part && !w_done) begin
            if (axi_current.w_delay > 0) axi_current.w_delay--;
            else s_axi_wvalid = 1'b1;
            s_axi_wdata = axi_current.write_data;
            s_axi_wstrb = axi_current.write_strobe;
        end
        if (read_part && !ar_done) begin
            if (axi_current.ar_delay > 0) axi_current.ar_delay--;
            else s_axi_arvalid = 1'b1;
            s_axi_araddr = axi_current.read_addr;
        end
        if (write_part && aw_done && w_done && !b_done) begin
            if (bready_wait > 0) bready_wait--;
            else s_axi_bready = 1'b1;
        end
        if (read_part && ar_done && !r_done) begin
            if (rready_wait > 0) rready_wait--;
            else s_axi_rready = 1'b1;
        end
    endtask

    task automatic sample_axi();
        bit aw_before;
        bit w_before;
        bit ar_before;
        if (!axi_reset_seen) return;
        if (axi_in_reset()) begin
            if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0) begin
                fail($sformatf("AXI handshake open while its logic is in reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
            end
            b_hold_pending = 1'b0;
            r_hold_pending = 1'b0;
            return;
        end
        if (axi_rst_n !== 1'b1) return;
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
            fail("AXI ready or valid unknown");
            return;
        end

        // responses stay until taken
        if (b_hold_pending && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_held)) fail("write response changed or withdrawn before it was taken");
        if (r_hold_pending && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held)) fail("read data changed or withdrawn before it was taken");
        b_hold_pending = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
        r_hold_pending = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
        b_held = s_axi_bresp;
        r_held = {s_axi_rresp, s_axi_rdata};

        if (!axi_active) begin
            if (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1) fail("AXI response with no request");
            return;
        end
        axi_age++;
        if (axi_age > AXI_TIMEOUT) begin
            fail($sformatf("AXI request to %h/%h not answered", axi_current.write_addr, axi_current.read_addr));
            axi_finish(RESP_ABORT, RESP_ABORT);
            return;
        end

        aw_before = aw_done;
        w_before  = w_done;
        ar_before = ar_done;
        if (s_axi_awvalid && s_axi_awready === 1'b1) aw_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1) w_done = 1'b1;
        if (s_axi_arvalid && s_axi_arready === 1'b1 && !ar_done) begin
            ar_done = 1'b1;
            axi_read_edge[axi_current_id] = axi_edges + 1;
        end
        if (s_axi_bvalid === 1'b1 && !b_seen) begin
            b_seen = 1'b1;
            axi_apply_edge[axi_current_id] = axi_edges;
        end
        if (s_axi_bvalid === 1'b1 && !(aw_before && w_before)) fail("write response before address and data were taken");
        if (s_axi_rvalid === 1'b1 && !ar_before) fail("read data before the address was taken");
        if (s_axi_bvalid === 1'b1 && s_axi_bready && !b_done) begin
            b_done = 1'b1;
            axi_bresp[axi_current_id] = s_axi_bresp;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready && !r_done) begin
            r_done = 1'b1;
            axi_rresp[axi_current_id] = s_axi_rresp;
            axi_rdata[axi_current_id] = s_axi_rdata;
        end
        if (b_done && r_done) begin
            axi_active = 1'b0;
            axi_completed++;
        end
    endtask

    // ========================================================================
    // Cycle loop
    // ========================================================================

    // Inputs change at the falling edge of clk. Outputs are sampled shortly
    // after, which gives the values that the next rising edge sees.
    initial begin
        cycle = 0;
        hit_valid = 1'b0;
        trk_ready = 1'b0;
        arc_in_valid = 1'b0;
        arc_in_data = '0;
        forever begin
            bit axi_phase;
            @(negedge clk);
            cycle++;
            axi_phase = (axi_clk == 1'b0);
            drive_hit_port();
            drive_track_port();
            drive_archive();
            if (axi_phase) drive_axi();
            #(SAMPLE_SKEW);
            if (core_in_reset()) core_reset_seen = 1'b1;
            if (axi_in_reset()) axi_reset_seen = 1'b1;
            sample_hit_port();
            sample_track_port();
            sample_archive();
            if (axi_phase) sample_axi();
            if (cycle > CYCLE_LIMIT) begin
                fail("watchdog: run did not finish");
                finish_run();
            end
        end
    end

    // ========================================================================
    // Configuration agent
    // ========================================================================

    // Commits frame p's set, then opens its start word. The commit waits for
    // the previous frame's start word to be taken, so that frame keeps its own.
    int  config_next = 0;
    int  config_policy;        // 0 at once, 1 at a random cycle in the previous frame
    bit  config_pause = '0;
    int  config_generation = 0;
    bit  config_busy = '0;
    int  committed_play = -1;
    bit  committed_valid = '0;
    int  axi_resets = 0;

    function automatic logic [31:0] config_field(logic [97:0] snapshot, int register);
        if (register == 5) return {14'b0, snapshot[97:80]};
        return {16'b0, snapshot[16 * register +: 16]};
    endfunction

    initial begin
        config_next = 0;
        forever begin
            int         p;
            int         generation;
            int         resp;
            bit         aborted;
            logic [97:0] snapshot;
            wait (!config_pause && config_next < play_frame.size() && rst_n === 1'b1 && axi_rst_n === 1'b1);
            p = config_next;
            generation = config_generation;
            config_busy = 1'b1;

            // staging writes may begin before the previous start word is taken
            if (config_policy == 1 && p > 0) begin
                repeat (rand_range(0, 40)) @(negedge clk);
            end
            snapshot = frame_config[play_frame[p]];
            aborted = 1'b0;
            for (int register = 0; register < 6 && !aborted; register++) begin
                if (config_generation != generation) begin
                    aborted = 1'b1;
                    break;
                end
                axi_write(ADDR_W_PHI_123 + 8'(4 * register), config_field(snapshot, register), 4'hF, resp);
                if (resp != RESP_OKAY) aborted = 1'b1;
                if (resp != RESP_OKAY && resp != RESP_ABORT) fail($sformatf("staging write answered %0d", resp));
            end
            if (!aborted && p > 0) begin
                wait (play_sof_taken[p - 1] || config_generation != generation);
                if (config_policy == 1 && config_generation == generation) begin
                    repeat (rand_range(0, 3 * (frame_word_end[play_frame[p - 1]] - frame_word_start[play_frame[p - 1]]) / 2)) @(negedge clk);
                end
            end
            if (!aborted && config_generation == generation) begin
                int resets_before;
                resets_before = axi_resets;
                axi_write(ADDR_COMMIT, 32'h1, 4'hF, resp);
                if (resp != RESP_OKAY && resp != RESP_ABORT) fail($sformatf("COMMIT answered %0d", resp));
                if (resp == RESP_OKAY && axi_resets == resets_before) begin
                    committed_play = p;
                    committed_valid = 1'b1;
                end
                aborted = resp != RESP_OKAY;
            end
            config_busy = 1'b0;
            if (!aborted && config_generation == generation && config_next == p) begin
                play_go[p] = 1'b1;
                config_next = p + 1;
            end else begin
                @(negedge clk);
            end
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    // Asserts a pin at a random point of a clk cycle, away from the edges.
    task automatic async_delay();
        real offset;
        @(negedge clk);
        offset = 0.02 + (period_ns - 0.04) * real'(rand32() % 1000) / 1000.0;
        if (offset > period_ns / 2.0 - 0.02 && offset < period_ns / 2.0 + 0.02) offset = period_ns / 2.0 + 0.03;
        #(offset);
    endtask

    // After rst_n alone the frame whose set is committed is sent again first,
    // and numbering starts over.
    task automatic restart_after_core_reset();
        int restart;
        config_generation++;
        restart = committed_play >= 0 ? committed_play : 0;
        play_frame = play_frame[restart:$];
        play_go.delete();
        play_sof_taken.delete();
        play_sof_cycle.delete();
        play_done_cycle.delete();
        foreach (play_frame[i]) begin
            play_go.push_back(i == 0 && committed_valid && committed_play >= 0);
            play_sof_taken.push_back(1'b0);
            play_sof_cycle.push_back(-1);
            play_done_cycle.push_back(-1);
        end
        config_next = (committed_valid && committed_play >= 0) ? 1 : 0;
        committed_play = committed_valid && committed_play >= 0 ? 0 : -1;
        send_index = 0;
        send_word = play_frame.size() > 0 ? frame_word_start[play_frame[0]] : 0;
        hit_presenting = 1'b0;
        expect_play.delete();
        expect_number.delete();
        expect_loaded = 1'b0;
        frames_since_reset = 0;
    endtask

    // After axi_rst_n the committed set is back at its reset value, so every
    // frame not yet started needs its set again.
    task automatic restart_after_axi_reset();
        int first_open;
        config_generation++;
        first_open = play_frame.size();
        for (int i = 0; i < play_frame.size(); i++) begin
            if (!play_sof_taken[i]) begin
                first_open = i;
                break;
            end
        end
        for (int i = first_open; i < play_frame.size(); i++) play_go[i] = 1'b0;
        config_next = first_open;
        committed_valid = 1'b0;
    endtask

    task automatic wait_axi_idle();
        wait (!axi_active && axi_queue.size() == 0 && !config_busy);
    endtask

    // The configuration agent leaves whatever it waits for once the
    // generation moves, so it cannot hang on a frame that the reset lost.
    task automatic assert_resets(bit core, bit axi);
        config_pause = 1'b1;
        config_generation++;
        async_delay();
        if (axi) begin
            axi_resets++;
            restart_after_axi_reset();
            axi_rst_n = 1'b0;
        end
        if (core) rst_n = 1'b0;
    endtask

    // rst_n alone for length_ns. The restarted frame's start word is offered
    // from the first cycle after the pin rises.
    task automatic core_reset(real length_ns);
        assert_resets(1'b1, 1'b0);
        #(length_ns);
        wait_axi_idle();
        restart_after_core_reset();
        rst_n = 1'b1;
        config_pause = 1'b0;
    endtask

    // axi_rst_n alone for length_ns. A read is queued before the pin rises,
    // so the first access comes in the first cycle after the reset ends.
    task automatic axi_reset(real length_ns);
        int          id;
        logic [31:0] data;
        assert_resets(1'b0, 1'b1);
        #(length_ns);
        id = axi_push(make_read(ADDR_C_W_PHI_123 + 8'h14));
        axi_rst_n = 1'b1;
        restart_after_axi_reset();
        axi_wait(id);
        if (axi_rresp[id] != RESP_OKAY || axi_rdata[id] != 32'h0) fail($sformatf("first read after axi_rst_n gave %h (%0d)", axi_rdata[id], axi_rresp[id]));
        check_reset_values();
    endtask

    // Stops new start words, and waits until none is on the port.
    task automatic block_starts();
        block_start_words = 1'b1;
        do begin
            @(negedge clk);
            #(2 * SAMPLE_SKEW);
        end while (hit_presenting && hit_word[send_word][129]);
    endtask

    task automatic check_reset_values();
        logic [31:0] data;
        int          resp;
        for (int register = 0; register < 6; register++) begin
            axi_read(ADDR_W_PHI_123 + 8'(4 * register), data, resp);
            if (resp != RESP_OKAY || data != 32'h0) fail($sformatf("staging register %0d reads %h (%0d) after reset", register, data, resp));
            axi_read(ADDR_C_W_PHI_123 + 8'(4 * register), data, resp);
            if (resp != RESP_OKAY || data != 32'h0) fail($sformatf("committed register %0d reads %h (%0d) after reset", register, data, resp));
        end
    endtask

    task automatic check_committed(logic [97:0] snapshot);
        logic [31:0] data;
        int          resp;
        for (int register = 0; register < 6; register++) begin
            axi_read(ADDR_C_W_PHI_123 + 8'(4 * register), data, resp);
            if (resp != RESP_OKAY || data != config_field(snapshot, register)) begin
                fail($sformatf("committed register %0d reads %h (%0d), expected %h", register, data, resp, config_field(snapshot, register)));
            end
        end
    endtask

    // ========================================================================
    // Run helpers
    // ========================================================================

    task automatic wait_played(int limit_cycles, output bit done);
        longint start;
        start = cycle;
        done = 1'b0;
        while (!(send_index >= play_frame.size() && expect_play.size() == 0)) begin
            @(negedge clk);
            if (cycle - start > limit_cycles) begin
                fail($sformatf("frames not finished: sent %0d of %0d, %0d frames without trailer",
                               send_index, play_frame.size(), expect_play.size()));
                return;
            end
        end
        done = 1'b1;
    endtask

    task automatic check_frames_register();
        logic [31:0] data;
        int          resp;
        axi_read(ADDR_FRAMES, data, resp);
        if (resp != RESP_OKAY || data != 32'(frames_since_reset % 65536)) begin
            fail($sformatf("FRAMES reads %h (%0d), expected %h", data, resp, frames_since_reset));
        end
    endtask

    task automatic check_identifier();
        logic [31:0] data;
        int          resp;
        axi_read(ADDR_ID, data, resp);
        if (resp != RESP_OKAY || data != ID_VALUE) fail($sformatf("ID reads %h (%0d)", data, resp));
    endtask

    task automatic power_on_reset();
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (4) @(negedge clk);
    endtask

    // ========================================================================
    // AXI register test
    // ========================================================================

    function automatic logic [31:0] field_mask(int register);
        return register == 5 ? 32'h0003_FFFF : 32'h0000_FFFF;
    endfunction

    function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    logic [31:0] staging_model[6];
    logic [31:0] committed_model[6];

    task automatic check_all_registers(string when);
        logic [31:0] data;
        int          resp;
        check_identifier();
        for (int register = 0; register < 6; register++) begin
            axi_read(ADDR_W_PHI_123 + 8'(4 * register), data, resp);
            if (resp != RESP_OKAY || data !== staging_model[register]) begin
                fail($sformatf("%s: staging register %0d reads %h (%0d), expected %h", when, register, data, resp, staging_model[register]));
            end
            axi_read(ADDR_C_W_PHI_123 + 8'(4 * register), data, resp);
            if (resp != RESP_OKAY || data !== committed_model[register]) begin
                fail($sformatf("%s: committed register %0d reads %h (%0d), expected %h", when, register, data, resp, committed_model[register]));
            end
        end
    endtask

    task automatic axi_register_test();
        logic [31:0] data;
        logic [31:0] value;
        logic [3:0]  strobe;
        int          resp;
        int          id_write;
        int          register;
        axi_request_t request;
        logic [7:0]  read_only[$];
        logic [7:0]  unmapped[$];
        int          same_edge_reads;

        read_only = '{8'h00, 8'h08, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44};
        unmapped  = '{8'h0C, 8'h28, 8'h2C, 8'h48, 8'h4C, 8'h80, 8'hFC};
        for (int r = 0; r < 6; r++) begin
            staging_model[r] = 32'h0;
            committed_model[r] = 32'h0;
        end
        check_all_registers("reset values");
        check_frames_register();

        // writes with every strobe pattern
        for (int i = 0; i < 48; i++) begin
            register = i % 6;
            value = rand32();
            strobe = (i < 16) ? 4'(i) : 4'(rand32());
            axi_write(ADDR_W_PHI_123 + 8'(4 * register), value, strobe, resp);
            if (resp != RESP_OKAY) fail($sformatf("staging write answered %0d", resp));
            staging_model[register] = ((staging_model[register] & ~strobe_mask(strobe)) | (value & strobe_mask(strobe))) & field_mask(register);
            axi_read(ADDR_W_PHI_123 + 8'(4 * register), data, resp);
            if (resp != RESP_OKAY || data !== staging_model[register]) begin
                fail($sformatf("staging register %0d after strobe %b reads %h, expected %h", register, strobe, data, staging_model[register]));
            end
        end

        // read-only, write-only and unmapped addresses
        foreach (read_only[i]) begin
            axi_write(read_only[i], rand32(), 4'hF, resp);
            if (resp != RESP_SLVERR) fail($sformatf("write to read-only %h answered %0d", read_only[i], resp));
        end
        foreach (unmapped[i]) begin
            axi_write(unmapped[i], rand32(), 4'hF, resp);
            if (resp != RESP_SLVERR) fail($sformatf("write to unmapped %h answered %0d", unmapped[i], resp));
            axi_read(unmapped[i], data, resp);
            if (resp != RESP_SLVERR || data != 32'h0) fail($sformatf("read of unmapped %h gave %h (%0d)", unmapped[i], data, resp));
        end
        axi_read(ADDR_COMMIT, data, resp);
        if (resp != RESP_SLVERR || data != 32'h0) fail($sformatf("read of COMMIT gave %h (%0d)", data, resp));
        check_all_registers("after refused writes");

        // COMMIT takes effect only with bit 0 written as one
        axi_write(ADDR_COMMIT, 32'hFFFF_FFFE, 4'hF, resp);
        if (resp != RESP_OKAY) fail($sformatf("COMMIT of zero answered %0d", resp));
        axi_write(ADDR_COMMIT, 32'h1, 4'hE, resp);
        if (resp != RESP_OKAY) fail($sformatf("COMMIT without byte 0 answered %0d", resp));
        check_all_registers("after COMMIT without effect");
        axi_write(ADDR_COMMIT, 32'h1, 4'h1, resp);
        if (resp != RESP_OKAY) fail($sformatf("COMMIT answered %0d", resp));
        for (int r = 0; r < 6; r++) committed_model[r] = staging_model[r];
        check_all_registers("after COMMIT");

        // channel orders and slow response takers
        axi_random_delays = 1'b1;
        axi_random_ready  = 1'b1;
        for (int i = 0; i < 40; i++) begin
            register = rand_range(0, 5);
            value = rand32();
            axi_write(ADDR_W_PHI_123 + 8'(4 * register), value, 4'hF, resp);
            if (resp != RESP_OKAY) fail($sformatf("staging write answered %0d", resp));
            staging_model[register] = value & field_mask(register);
            axi_read(ADDR_W_PHI_123 + 8'(4 * register), data, resp);
            if (resp != RESP_OKAY || data !== staging_model[register]) fail($sformatf("staging register %0d reads %h, expected %h", register, data, staging_model[register]));
        end

        // write and read in one cycle: the read returns the old or the new value
        same_edge_reads = 0;
        for (int i = 0; i < 24; i++) begin
            logic [31:0] old_value;
            logic [31:0] expected_read;
            int          read_register;
            register = rand_range(0, 5);
            read_register = (i % 2 == 0) ? register : rand_range(0, 5);
            value = rand32();
            old_value = staging_model[read_register];
            request = make_write(ADDR_W_PHI_123 + 8'(4 * register), value, 4'hF);
            request.kind = 2;
            request.read_addr = ADDR_W_PHI_123 + 8'(4 * read_register);
            request.aw_delay = 0;
            request.w_delay = 0;
            request.ar_delay = 0;
            id_write = axi_push(request);
            axi_wait(id_write);
            staging_model[register] = value & field_mask(register);
            if (axi_bresp[id_write] != RESP_OKAY || axi_rresp[id_write] != RESP_OKAY) fail("write with read in one cycle not OKAY");
            // a read taken up to the edge that applies the write sees the old value
            if (read_register != register || axi_read_edge[id_write] <= axi_apply_edge[id_write]) begin
                expected_read = old_value;
            end else begin
                expected_read = staging_model[register];
            end
            if (axi_rdata[id_write] !== expected_read) begin
                fail($sformatf("read of register %0d beside a write to %0d reads %h, expected %h (read edge %0d, write applied %0d)",
                               read_register, register, axi_rdata[id_write], expected_read,
                               axi_read_edge[id_write], axi_apply_edge[id_write]));
            end
            if (read_register == register && axi_read_edge[id_write] <= axi_apply_edge[id_write]) same_edge_reads++;
        end
        if (same_edge_reads == 0) fail("no read met a write to its register");
        check_all_registers("after mixed traffic");

        // address bits 1:0 are ignored
        for (int i = 0; i < 12; i++) begin
            register = rand_range(0, 5);
            value = rand32();
            axi_write(ADDR_W_PHI_123 + 8'(4 * register) + 8'(rand_range(0, 3)), value, 4'hF, resp);
            if (resp != RESP_OKAY) fail($sformatf("unaligned staging write answered %0d", resp));
            staging_model[register] = value & field_mask(register);
            axi_read(ADDR_W_PHI_123 + 8'(4 * register) + 8'(rand_range(0, 3)), data, resp);
            if (resp != RESP_OKAY || data !== staging_model[register]) fail($sformatf("unaligned read of register %0d gave %h, expected %h", register, data, staging_model[register]));
        end
        axi_read(ADDR_ID + 8'h3, data, resp);
        if (resp != RESP_OKAY || data != ID_VALUE) fail($sformatf("unaligned ID read gave %h (%0d)", data, resp));
        axi_random_delays = 1'b0;
        axi_random_ready  = 1'b0;
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic add_case_frames(string name, int first_index, int count);
        int first;
        int c;
        load_case(name, first);
        c = find_case(name);
        for (int i = first_index; i < first_index + count && i < case_frame_count[c]; i++) play_add(first + i);
    endtask

    task automatic add_whole_case(string name);
        int c;
        int first;
        load_case(name, first);
        c = find_case(name);
        add_case_frames(name, 0, case_frame_count[c]);
    endtask

    task automatic start_play();
        send_index = 0;
        send_word = frame_word_start[play_frame[0]];
    endtask

    // Plays the list from where it stands, then checks FRAMES.
    task automatic play_and_check(int limit_cycles);
        bit done;
        wait_played(limit_cycles, done);
        if (!done) finish_run();
        wait_axi_idle();
        check_frames_register();
    endtask

    task automatic report_frame_shapes();
        int odd_frames;
        int empty_frames;
        odd_frames = 0;
        empty_frames = 0;
        foreach (play_frame[i]) begin
            if (frame_hits[play_frame[i]] == 0) empty_frames++;
            else if (frame_hits[play_frame[i]] % 2 == 1) odd_frames++;
        end
        $display("frames played %0d: %0d with an odd hit count, %0d empty", play_frame.size(), odd_frames, empty_frames);
        if (odd_frames == 0 || empty_frames == 0) fail("no frame with an odd hit count or no empty frame");
    endtask

    // The sustained rate counts the triplets of frames 2 to N over the time
    // between the trailers of frames 1 and N. The end-to-end figure also
    // holds the first frame's writing and the pipeline's fill and drain.
    task automatic run_workload();
        real    elapsed_ns;
        real    sustained_ns;
        longint sustained_fitted;
        int     frames;
        add_whole_case("workload");
        start_play();
        play_and_check(200_000);
        frames = trailer_cycle.size();
        if (frames < 3 || frames != play_frame.size()) begin
            fail($sformatf("rate needs a trailer for each of at least three frames, got %0d of %0d", frames, play_frame.size()));
            return;
        end
        sustained_fitted = 0;
        for (int i = 1; i < frames; i++) sustained_fitted += trailer_fitted[i];
        sustained_ns = real'(trailer_cycle[frames - 1] - trailer_cycle[0]) * period_ns;
        elapsed_ns = real'(last_trailer_cycle - first_hit_cycle) * period_ns;
        if (sustained_fitted == 0 || sustained_ns <= 0.0 || first_hit_cycle < 0) begin
            fail("no rate measured");
            return;
        end
        $display("frames 2 to %0d: %0d triplets in %0.1f ns between the trailers of frames 1 and %0d",
                 frames, sustained_fitted, sustained_ns, frames);
        $display("all frames: %0d triplets in %0.1f ns from the first hit word, of which %0.1f ns load the first frame",
                 fitted_total, elapsed_ns, real'(play_done_cycle[0] - first_hit_cycle) * period_ns);
        $display("FIGURE fit_rate_gfps %0.3f", real'(sustained_fitted) / sustained_ns);
        $display("FIGURE fit_rate_end_to_end_gfps %0.3f", real'(fitted_total) / elapsed_ns);
    endtask

    // Frames 0 and 1 are short and their tracks wait. Frames 2 and 3 are
    // committed with different sets while frame 2 waits for its bank.
    task automatic run_held_banks();
        int start;
        int short_frames[$];
        int long_frames[$];
        longint deadline;
        int c;
        int first;
        load_case("low_occupancy", first);
        c = find_case("low_occupancy");
        for (int i = 0; i < case_frame_count[c]; i++) begin
            if (frame_clean[first + i]) short_frames.push_back(first + i);
        end
        short_frames.sort() with (frame_word_end[item] - frame_word_start[item]);
        load_case("workload", first);
        c = find_case("workload");
        for (int i = 0; i < case_frame_count[c] - 1; i++) begin
            if (frame_config[first + i] != frame_config[first + i + 1]) begin
                long_frames.push_back(first + i);
                long_frames.push_back(first + i + 1);
                break;
            end
        end
        if (short_frames.size() < 2 || long_frames.size() < 2) begin
            fail("held-bank case: frames not found");
            return;
        end
        trk_force_low = 1'b1;
        if (play_frame.size() % 2 == 1) play_add(short_frames[2]);
        start = play_frame.size();
        play_add(short_frames[0]);
        play_add(short_frames[1]);
        play_add(long_frames[0]);
        play_add(long_frames[1]);
        deadline = cycle + 6000;
        wait (play_sof_taken[start + 3] || cycle > deadline);
        $display("held banks: start words of frames 2 and 3 %0s, %0s while tracks were held",
                 play_sof_taken[start + 2] ? "taken" : "not taken", play_sof_taken[start + 3] ? "taken" : "not taken");
        if (!play_sof_taken[start + 2]) fail("held banks: frame 2 did not start while tracks were held");
        repeat (200) @(negedge clk);
        trk_force_low = 1'b0;
    endtask

    task automatic run_reset_core();
        add_whole_case("low_occupancy");
        add_case_frames("workload", 0, 4);
        start_play();
        for (int i = 0; i < 3; i++) begin
            repeat (rand_range(300, 1500)) @(negedge clk);
            $display("rst_n alone at cycle %0d, frame %0d of %0d", cycle, send_index, play_frame.size());
            core_reset(period_ns * real'(rand_range(4, 20)));
            if (i == 0) check_committed(frame_config[play_frame[0]]);
        end
        play_and_check(200_000);
    endtask

    task automatic run_reset_axi();
        add_whole_case("low_occupancy");
        add_case_frames("workload", 0, 3);
        config_policy = 1;
        start_play();
        for (int i = 0; i < 3; i++) begin
            repeat (rand_range(300, 1500)) @(negedge clk);
            block_starts();
            $display("axi_rst_n alone at cycle %0d, frame %0d of %0d", cycle, send_index, play_frame.size());
            axi_reset(2.0 * period_ns * real'(rand_range(4, 12)));
            block_start_words = 1'b0;
            config_pause = 1'b0;
        end
        play_and_check(200_000);
    endtask

    // Minimum-length resets, alone and together, in each cycle of a commit.
    task automatic run_reset_min();
        int kinds[$];
        int offsets[$];
        int c;
        int first;
        int clean[$];
        load_case("low_occupancy", first);
        c = find_case("low_occupancy");
        for (int i = 0; i < case_frame_count[c]; i++) if (frame_clean[first + i]) clean.push_back(first + i);
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 9; offset++) begin
                kinds.push_back(kind);
                offsets.push_back(offset);
            end
        end
        for (int i = 0; i < kinds.size() + 12; i++) play_add(clean[i % clean.size()]);
        start_play();

        foreach (kinds[i]) begin
            int  kind;
            int  offset;
            kind = kinds[i];
            offset = offsets[i];

            // wait for a commit, then reset at a chosen cycle of it
            commit_seen = 1'b0;
            wait (commit_seen);
            repeat (offset) @(negedge clk);
            assert_resets(kind != 1, kind != 0);
            $display("reset %0s at cycle %0d, %0d cycles after the COMMIT request started",
                     kind == 0 ? "rst_n" : (kind == 1 ? "axi_rst_n" : "both"), cycle, cycle - commit_start_cycle);
            fork
                begin
                    if (kind != 1) begin
                        #(4.0 * period_ns);
                        if (kind == 0) wait_axi_idle();
                        restart_after_core_reset();
                        rst_n = 1'b1;
                    end
                end
                begin
                    if (kind != 0) begin
                        #(8.0 * period_ns);
                        axi_rst_n = 1'b1;
                        restart_after_axi_reset();
                    end
                end
            join
            if (kind == 0) check_committed(frame_config[play_frame[0]]);
            else check_reset_values();
            config_pause = 1'b0;
        end
        play_and_check(300_000);
    endtask

    // Commits the set of the first frame not yet open, once in a test, and
    // opens every frame of the list, so that start words do not wait for the
    // configuration agent. Every frame must use that set.
    logic [97:0] single_set = '0;
    bit          single_set_written = '0;

    task automatic open_with_single_set();
        int resp;
        foreach (play_frame[p]) begin
            if (play_go[p]) continue;
            if (!single_set_written) begin
                single_set = frame_config[play_frame[p]];
                for (int register = 0; register < 6; register++) begin
                    axi_write(ADDR_W_PHI_123 + 8'(4 * register), config_field(single_set, register), 4'hF, resp);
                    if (resp != RESP_OKAY) fail($sformatf("staging write answered %0d", resp));
                end
                axi_write(ADDR_COMMIT, 32'h1, 4'hF, resp);
                if (resp != RESP_OKAY) fail($sformatf("COMMIT answered %0d", resp));
                single_set_written = 1'b1;
            end
            if (frame_config[play_frame[p]] !== single_set) begin
                fail($sformatf("case %s frame %0d needs a set of its own", case_name[frame_case[play_frame[p]]],
                               frame_number_in_case[play_frame[p]]));
            end
            play_go[p] = 1'b1;
        end
    endtask

    // Frame 1 follows frame 0 with no idle cycle, and trk_ready stays high.
    // A block that stops shows as frames without their trailer.
    task automatic run_held_group();
        bit done;
        int start;
        int tracks_before;
        int frames_before;
        start = play_frame.size();
        tracks_before = tracks_checked;
        frames_before = frames_checked;
        add_whole_case("held_group");
        open_with_single_set();
        wait_played(10_000, done);
        if (!done) begin
            fail($sformatf("held group: stopped after %0d tracks and %0d trailers, hit_ready %b, trk_valid %b",
                           tracks_checked - tracks_before, frames_checked - frames_before, hit_ready, trk_valid));
            finish_run();
            return;
        end
        $display("held group: frame 0 taken on edges %0d to %0d, frame 1 on %0d to %0d, last trailer at %0d",
                 play_sof_cycle[start], play_done_cycle[start], play_sof_cycle[start + 1], play_done_cycle[start + 1],
                 last_trailer_cycle);
        if (play_sof_cycle[start + 1] != play_done_cycle[start] + 1) fail("held group: frame 1 did not start on the edge after frame 0 ended");
        wait_axi_idle();
        check_frames_register();
    endtask

    // Every pair goes in alone, with 0 to 3 idle cycles before its second
    // start word, first with frame 0 of the pair in buffer 0 and then, after
    // the empty frame, in buffer 1.
    task automatic run_start_drops();
        int     first;
        int     c;
        int     pairs;
        int     position;
        bit     done;
        longint spacing;
        load_case("start_drops", first);
        c = find_case("start_drops");
        pairs = (case_frame_count[c] - 1) / 2;
        for (int parity = 0; parity < 2; parity++) begin
            if (parity == 1) begin
                play_add(first + 2 * pairs);
                open_with_single_set();
                wait_played(1_000, done);
                if (!done) begin
                    finish_run();
                    return;
                end
            end
            for (int pair = 0; pair < pairs; pair++) begin
                for (int gap = 0; gap < 4; gap++) begin
                    position = play_frame.size();
                    play_add(first + 2 * pair);
                    play_add(first + 2 * pair + 1);
                    play_gap[position + 1] = gap;
                    open_with_single_set();
                    wait_played(1_000, done);
                    if (!done) begin
                        finish_run();
                        return;
                    end
                    spacing = play_sof_cycle[position + 1] - play_done_cycle[position];
                    if (spacing != gap + 1) begin
                        fail($sformatf("start drops: pair %0d with gap %0d, second start word taken %0d edges after the first word",
                                       pair, gap, spacing));
                    end
                end
            end
        end
        $display("start drops: %0d pairs, each with idle gaps 0 to 3 and in both buffers", pairs);
        wait_axi_idle();
        check_frames_register();
    endtask

    // Both resets as at power-up, and a clean play list and port state, so
    // that the next test of a run starts as the first one did.
    task automatic restart_bench();
        wait_axi_idle();
        assert_resets(1'b1, 1'b1);

        // play list and expected output
        play_frame.delete();
        play_go.delete();
        play_sof_taken.delete();
        play_sof_cycle.delete();
        play_done_cycle.delete();
        play_gap.delete();
        send_index = 0;
        send_word = 0;
        hit_presenting = 1'b0;
        expect_play.delete();
        expect_number.delete();
        expect_loaded = 1'b0;
        tracks_pending.delete();
        tracks_left = 0;
        frames_since_reset = 0;
        trailer_cycle.delete();
        trailer_fitted.delete();
        fitted_total = 0;
        first_hit_cycle = -1;
        last_trailer_cycle = -1;

        // configuration
        config_next = 0;
        committed_play = -1;
        committed_valid = 1'b0;
        single_set_written = 1'b0;

        // port behaviour
        config_policy = 0;
        hit_valid_percent = 100;
        trk_ready_percent = 100;
        trk_long_stalls = 1'b0;
        trk_force_low = 1'b0;
        trk_stall_left = 0;
        block_start_words = 1'b0;
        axi_random_delays = 1'b0;
        axi_random_ready = 1'b0;

        repeat (10) @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (4) @(negedge clk);
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    initial begin
        rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'd2654435761);
        void'(rand32());
        #0.002;
        fail_count = 0;
        config_policy = 0;
        config_pause = 1'b1;
        trk_ready_percent = 100;
        hit_valid_percent = 100;
        send_index = 0;
        send_word = 0;
        core_pin_last = 1'b0;
        core_pin_before = 1'b0;
        axi_pin_last = 1'b0;
        axi_pin_before = 1'b0;
        core_edges = 0;
        axi_edges = 0;
        core_reset_seen = 1'b0;
        axi_reset_seen = 1'b0;
        power_on_reset();

        split_names(test_name, test_list);
        foreach (test_list[t]) begin
            if (t > 0) restart_bench();
            run_test(test_list[t]);
        end

        repeat (20) @(negedge clk);
        $display("test %s: %0d frames and %0d tracks checked, %0d archive words checked, %0d words accepted",
                 test_name, frames_checked, tracks_checked, arc_words_checked, words_accepted);
        if (frames_checked == 0) fail("no frame checked");
        if (arc_words_checked == 0) fail("no archive word checked");
        finish_run();
    end

    // ========================================================================
    // Tests
    // ========================================================================

    function automatic void split_names(string names, ref string list[$]);
        int start;
        start = 0;
        for (int i = 0; i <= names.len(); i++) begin
            if (i == names.len() || names[i] == ",") begin
                list.push_back(names.substr(start, i - 1));
                start = i + 1;
            end
        end
    endfunction

    task automatic run_test(string name);
        case (name)
            "workload": begin
                config_pause = 1'b0;
                check_identifier();
                run_workload();
            end
            "low_occupancy": begin
                hit_valid_percent = 90;
                trk_ready_percent = 90;
                add_whole_case("low_occupancy");
                start_play();
                config_pause = 1'b0;
                play_and_check(200_000);
            end
            "random": begin
                hit_valid_percent = 60;
                trk_ready_percent = 60;
                trk_long_stalls = 1'b1;
                config_policy = 1;
                add_whole_case("random");
                add_whole_case("buffer_reuse");
                add_whole_case("same_layer");
                start_play();
                config_pause = 1'b0;
                play_and_check(300_000);
            end
            "limits": begin
                hit_valid_percent = 85;
                trk_ready_percent = 80;
                trk_long_stalls = 1'b1;
                add_whole_case("limits");
                add_case_frames("workload", 0, 1);
                start_play();
                report_frame_shapes();
                config_pause = 1'b0;
                play_and_check(300_000);
            end
            "open_cut": begin
                hit_valid_percent = 90;
                trk_ready_percent = 90;
                config_policy = 1;
                add_whole_case("open_cut");
                add_whole_case("merge_order");
                start_play();
                config_pause = 1'b0;
                play_and_check(100_000);
            end
            "pair_drops": begin
                add_whole_case("pair_drops");
                start_play();
                config_pause = 1'b0;
                play_and_check(100_000);
            end
            "config": begin
                hit_valid_percent = 95;
                trk_ready_percent = 95;
                config_policy = 1;
                axi_random_delays = 1'b1;
                add_case_frames("workload", 0, 5);
                add_case_frames("random", 0, 4);
                add_case_frames("low_occupancy", 0, 3);
                start_play();
                config_pause = 1'b0;
                play_and_check(200_000);
                config_policy = 0;
                run_held_banks();
                play_and_check(200_000);
            end
            "axi": begin
                axi_register_test();
                add_case_frames("low_occupancy", 0, 3);
                start_play();
                config_pause = 1'b0;
                play_and_check(100_000);
                check_identifier();
            end
            "reset_core": begin
                trk_long_stalls = 1'b0;
                trk_ready_percent = 85;
                config_pause = 1'b0;
                run_reset_core();
            end
            "reset_axi": begin
                trk_ready_percent = 85;
                config_pause = 1'b0;
                run_reset_axi();
            end
            "reset_min": begin
                config_pause = 1'b0;
                run_reset_min();
            end
            "held_group": begin
                run_held_group();
            end
            "start_drops": begin
                run_start_drops();
            end
            default: begin
                fail($sformatf("unknown test %s", name));
            end
        endcase
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        #(1_000_000.0);
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
