// ============================================================================
// tfp_tile_tb.sv
// Self-checking testbench of one fit tile
// ============================================================================

`timescale 1ns/1ps

module tfp_tile_tb;

    // ========================================================================
    // Run options
    // ========================================================================

    localparam int    MAX_LATENCY   = 36;
    localparam int    LEARN_LIMIT   = 64;
    localparam real   SAMPLE_SKEW   = 0.01;
    localparam longint CYCLE_LIMIT  = 3_000_000;

    // Cases are played in this order, each with its own two banks.
    string case_names[$] = '{"tile_random", "tile_tracks"};

    string test_name;
    int    seed = 0;
    real   period_ns;

    bit    use_hold = '0;
    bit    use_bubbles = '0;
    bit    use_reset = '0;
    bit    late_loads = '0;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
        use_hold    = (test_name != "latency");
        use_bubbles = (test_name != "latency");
        use_reset   = (test_name == "reset");
        late_loads  = (test_name != "latency");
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

    function automatic logic [127:0] rand128();
        return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    // ========================================================================
    // Clock and DUT
    // ========================================================================

    logic         clk = 1'b0;
    logic         rst_n = '0;
    logic         hold = '0;
    logic         iss_valid = '0;
    logic         iss_kind = '0;
    logic         iss_first = '0;
    logic         iss_last = '0;
    logic         iss_frame_end = '0;
    logic         iss_bank = '0;
    logic [59:0]  iss_hit = '0;
    logic [119:0] dbl_a_data = '0;
    logic         dbl_a_load = '0;
    logic [119:0] dbl_b_data = '0;
    logic         dbl_b_load = '0;
    logic         cfg_valid = '0;
    logic         cfg_bank = '0;
    logic [2:0]   cfg_addr = '0;
    logic [15:0]  cfg_data = '0;
    logic [3:0]   scan_out;
    logic         res_valid;
    logic         res_pass;
    logic         res_kind;
    logic         res_bank;
    logic         res_last;
    logic         res_frame_end;
    logic [11:0]  res_outer_index;
    logic [11:0]  res_h2_index;
    logic [11:0]  res_h3_index;
    logic [17:0]  res_curv;
    logic [15:0]  res_chi2;

    initial begin
        #0.001;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    tfp_tile dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .scan_in         (4'b0),
        .scan_out        (scan_out),
        .hold            (hold),
        .iss_valid       (iss_valid),
        .iss_kind        (iss_kind),
        .iss_first       (iss_first),
        .iss_last        (iss_last),
        .iss_frame_end   (iss_frame_end),
        .iss_bank        (iss_bank),
        .iss_hit         (iss_hit),
        .dbl_a_data      (dbl_a_data),
        .dbl_a_load      (dbl_a_load),
        .dbl_b_data      (dbl_b_data),
        .dbl_b_load      (dbl_b_load),
        .cfg_valid       (cfg_valid),
        .cfg_bank        (cfg_bank),
        .cfg_addr        (cfg_addr),
        .cfg_data        (cfg_data),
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
    // Failure reporting
    // ========================================================================

    int     fail_count = 0;
    longint cycle = 0;

    task automatic fail(string message);
        fail_count++;
        if (fail_count <= 10) $display("BENCH FAIL %s (cycle %0d, t=%0.3f ns)", message, cycle, $realtime);
    endtask

    task automatic finish_run();
        if (fail_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d failures", fail_count);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Vector files
    // ========================================================================

    logic [183:0] vec_in[$];
    logic [34:0]  vec_out[$];
    int           vec_case[$];
    logic [79:0]  case_bank_cfg[$];
    int           case_first_vec[$];
    int           case_vec_count[$];

    function automatic int read_hex_file(string path, ref logic [191:0] values[$]);
        int          fd;
        string       line;
        logic [191:0] value;
        int          count;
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

    task automatic load_cases();
        logic [191:0] values_in[$];
        logic [191:0] values_cfg[$];
        logic [191:0] values_out[$];
        int           count_in;
        int           count_cfg;
        int           count_out;
        string        stem;
        string        override;
        if ($value$plusargs("case=%s", override)) begin
            case_names.delete();
            case_names.push_back(override);
        end
        foreach (case_names[c]) begin
            stem = {"tests/cases/", case_names[c]};
            values_in.delete();
            values_cfg.delete();
            values_out.delete();
            count_in  = read_hex_file({stem, ".in.hex"}, values_in);
            count_cfg = read_hex_file({stem, ".cfg.hex"}, values_cfg);
            count_out = read_hex_file({stem, ".out.hex"}, values_out);
            if (count_in <= 0 || count_cfg != 2 || count_out != count_in) begin
                $display("BENCH FAIL case %s missing or malformed (in %0d, cfg %0d, out %0d)",
                         case_names[c], count_in, count_cfg, count_out);
                $display("BENCH FAIL");
                $finish;
            end
            case_first_vec.push_back(vec_in.size());
            case_vec_count.push_back(count_in);
            case_bank_cfg.push_back(values_cfg[0][79:0]);
            case_bank_cfg.push_back(values_cfg[1][79:0]);
            for (int i = 0; i < count_in; i++) begin
                vec_in.push_back(values_in[i][183:0]);
                vec_out.push_back(values_out[i][34:0]);
                vec_case.push_back(c);
            end
            $display("case %s: %0d vectors", case_names[c], count_in);
        end
    endtask

    // ========================================================================
    // Slot program
    // ========================================================================

    // Rounds take one doublet each. A frame is a run of rounds in one bank,
    // closed by a frame-end slot.
    logic [119:0] round_doublet[$];
    bit           round_has_doublet[$];
    int           round_first_slot[$];

    logic [59:0]  slot_hit[$];
    bit           slot_kind[$];
    bit           slot_bank[$];
    bit           slot_first[$];
    bit           slot_last[$];
    bit           slot_frame_end[$];
    int           slot_round[$];
    int           slot_vector[$];
    int           slot_case[$];

    int           count_empty_rounds = 0;
    int           count_frames = 0;

    function automatic logic [119:0] doublet_of(int v);
        return vec_in[v][179:60];
    endfunction

    task automatic add_round(int vectors[$], bit has_doublet, int case_index, bit bank);
        int order;
        int picked[$];
        int kind0[$];
        int kind1[$];
        int r;
        r = round_doublet.size();
        round_doublet.push_back(has_doublet ? doublet_of(vectors[0]) : rand128()[119:0]);
        round_has_doublet.push_back(has_doublet);
        round_first_slot.push_back(slot_hit.size());

        // phase order: layer-1 first, layer-4 first, or mixed
        foreach (vectors[i]) begin
            if (vec_in[vectors[i]][180]) kind1.push_back(vectors[i]);
            else kind0.push_back(vectors[i]);
        end
        order = rand_range(0, 2);
        if (order == 0) begin
            picked = {kind0, kind1};
        end else if (order == 1) begin
            picked = {kind1, kind0};
        end else begin
            picked = vectors;
            for (int i = picked.size() - 1; i > 0; i--) begin
                int j;
                int t;
                j = rand_range(0, i);
                t = picked[i];
                picked[i] = picked[j];
                picked[j] = t;
            end
        end

        foreach (picked[i]) begin
            slot_hit.push_back(vec_in[picked[i]][59:0]);
            slot_kind.push_back(vec_in[picked[i]][180]);
            slot_bank.push_back(bank);
            slot_first.push_back(i == 0);
            slot_last.push_back(i == picked.size() - 1);
            slot_frame_end.push_back(1'b0);
            slot_round.push_back(r);
            slot_vector.push_back(has_doublet ? picked[i] : -1);
            slot_case.push_back(case_index);
        end
    endtask

    task automatic add_frame_end(int case_index, bit bank);
        slot_hit.push_back(rand128()[59:0]);
        slot_kind.push_back(rand32() % 2);
        slot_bank.push_back(bank);
        slot_first.push_back(1'b0);
        slot_last.push_back(1'b0);
        slot_frame_end.push_back(1'b1);
        slot_round.push_back(-1);
        slot_vector.push_back(-1);
        slot_case.push_back(case_index);
        count_frames++;
    endtask

    task automatic build_program();
        int  bank_list[2][$];
        int  chunk[$];
        int  group[$];
        bit  used[$];
        int  bank;
        int  size;
        int  max_round;
        bit  first_round;
        first_round = 1'b1;
        foreach (case_names[c]) begin
            bank_list[0].delete();
            bank_list[1].delete();
            for (int v = case_first_vec[c]; v < case_first_vec[c] + case_vec_count[c]; v++) begin
                bank_list[vec_in[v][181]].push_back(v);
            end
            bank = (bank_list[0].size() > 0) ? 0 : 1;
            while (bank_list[0].size() > 0 || bank_list[1].size() > 0) begin
                if (bank_list[bank].size() == 0) bank = 1 - bank;
                size = rand_range(4, 64);
                chunk.delete();
                while (size > 0 && bank_list[bank].size() > 0) begin
                    chunk.push_back(bank_list[bank].pop_front());
                    size--;
                end

                // group the chunk by doublet, in first-seen order
                used.delete();
                foreach (chunk[i]) used.push_back(1'b0);
                foreach (chunk[i]) begin
                    if (used[i]) continue;
                    group.delete();
                    max_round = rand_range(1, 24);
                    for (int j = i; j < chunk.size(); j++) begin
                        if (!used[j] && doublet_of(chunk[j]) == doublet_of(chunk[i]) && group.size() < max_round) begin
                            group.push_back(chunk[j]);
                            used[j] = 1'b1;
                        end
                    end
                    // An idle round (no doublet) reports only its last slot.
                    if (use_bubbles && !first_round && chance(4)) begin
                        add_round(group, 1'b0, c, bank);
                        count_empty_rounds++;
                    end
                    add_round(group, 1'b1, c, bank);
                    first_round = 1'b0;
                end
                add_frame_end(c, bank);
                bank = 1 - bank;
            end
        end
        $display("program: %0d slots, %0d rounds, %0d frames, %0d idle rounds",
                 slot_hit.size(), round_doublet.size(), count_frames, count_empty_rounds);
    endtask

    // ========================================================================
    // Expected output events
    // ========================================================================

    // One entry per taken slot that must produce a strobe. event_take is the
    // number of hold-free edges up to and including the edge that took it.
    longint event_take[$];
    int     event_slot[$];
    bit     event_fit[$];

    longint free_edges = 0;
    bit     hold_previous = '0;
    bit     reset_previous = 1'b1;
    int     latency = -1;
    int     results_checked = 0;
    int     markers_checked = 0;
    int     outstanding[2];

    task automatic check_outputs();
        bit          any_strobe;
        bit          due;
        int          s;
        int          v;
        logic [34:0] expected;
        if ($isunknown({res_valid, res_last, res_frame_end})) begin
            if (!reset_previous) fail("result strobes unknown");
            return;
        end
        any_strobe = res_valid || res_last || res_frame_end;
        if (reset_previous || hold_previous) begin
            if (any_strobe) fail(reset_previous ? "strobe after a reset edge" : "strobe after a held edge");
            return;
        end

        // the first strobe gives the latency
        if (latency < 0 && event_take.size() > 0) begin
            if (any_strobe) begin
                latency = int'(free_edges - event_take[0]);
                $display("tile latency %0d cycles", latency);
                if (latency < 1) fail("strobe before its slot was taken");
            end else if (free_edges - event_take[0] > LEARN_LIMIT) begin
                fail("no result strobe within 64 cycles of the first slot");
                latency = LEARN_LIMIT;
            end
        end
        while (latency >= 0 && event_take.size() > 0 && event_take[0] + latency < free_edges) begin
            fail($sformatf("slot %0d produced no strobe", event_slot[0]));
            s = event_slot.pop_front();
            void'(event_take.pop_front());
            if (event_fit.pop_front()) outstanding[slot_bank[s]]--;
        end
        due = latency >= 0 && event_take.size() > 0 && event_take[0] + latency == free_edges;
        if (!due) begin
            if (any_strobe) fail($sformatf("unexpected strobe valid=%b last=%b frame_end=%b", res_valid, res_last, res_frame_end));
            return;
        end

        s = event_slot.pop_front();
        void'(event_take.pop_front());
        if (event_fit.pop_front()) outstanding[slot_bank[s]]--;
        v = slot_vector[s];
        if (res_last !== slot_last[s]) fail($sformatf("slot %0d res_last %b, expected %b", s, res_last, slot_last[s]));
        if (res_frame_end !== slot_frame_end[s]) fail($sformatf("slot %0d res_frame_end %b, expected %b", s, res_frame_end, slot_frame_end[s]));
        markers_checked += int'(slot_last[s]) + int'(slot_frame_end[s]);
        if (res_valid !== (v >= 0)) begin
            fail($sformatf("slot %0d res_valid %b, expected %b", s, res_valid, v >= 0));
            return;
        end
        if (v < 0) return;
        expected = vec_out[v];
        if (res_curv !== expected[17:0] || res_chi2 !== expected[33:18] || res_pass !== expected[34]
            || res_kind !== vec_in[v][180] || res_bank !== vec_in[v][181]
            || res_outer_index !== vec_in[v][59:48] || res_h2_index !== vec_in[v][119:108]
            || res_h3_index !== vec_in[v][179:168]) begin
            fail($sformatf("vector %0d (case %s, line %0d): got curv %h chi2 %h pass %b kind %b bank %b index %h/%h/%h, expected curv %h chi2 %h pass %b kind %b bank %b index %h/%h/%h",
                           v, case_names[vec_case[v]], v - case_first_vec[vec_case[v]] + 1,
                           res_curv, res_chi2, res_pass, res_kind, res_bank, res_outer_index, res_h2_index, res_h3_index,
                           expected[17:0], expected[33:18], expected[34], vec_in[v][180], vec_in[v][181],
                           vec_in[v][59:48], vec_in[v][119:108], vec_in[v][179:168]));
        end
        results_checked++;
    endtask

    // ========================================================================
    // Stimulus state
    // ========================================================================

    int     next_slot = 0;
    int     swapped_round = 0;
    int     loaded_round = 0;
    int     bank_case[2];
    bit     scramble_wanted[2];
    int     cfg_step = 0;
    int     cfg_target_bank = 0;
    bit     cfg_scramble = '0;
    int     cfg_case = 0;
    bit     frame_open = '0;
    bit     active_bank = '0;
    int     hold_left = 0;
    bit     presenting = '0;
    bit     load_now = '0;
    bit     cfg_now = '0;
    int     next_case_of_bank[2][$];

    // hold coverage by phase
    int     hold_at_first = 0;
    int     hold_at_last = 0;
    int     hold_at_frame_end = 0;
    int     hold_at_load = 0;
    int     hold_at_cfg = 0;
    int     hold_at_result = 0;
    int     hold_at_bubble = 0;
    int     hold_pulses = 0;

    // Case that bank b must hold for the next slot at or after s that uses it.
    task automatic index_banks();
        for (int b = 0; b < 2; b++) begin
            next_case_of_bank[b].delete();
            for (int s = 0; s <= slot_hit.size(); s++) next_case_of_bank[b].push_back(-1);
            for (int s = slot_hit.size() - 1; s >= 0; s--) begin
                next_case_of_bank[b][s] = (slot_bank[s] == b) ? slot_case[s] : next_case_of_bank[b][s + 1];
            end
        end
    endtask

    task automatic reset_stimulus();
        next_slot        = 0;
        swapped_round    = -1;
        loaded_round     = -1;
        bank_case[0]     = -1;
        bank_case[1]     = -1;
        scramble_wanted  = '{1'b1, 1'b1};
        cfg_step         = -1;
        presenting       = 1'b0;
        frame_open       = 1'b0;
        outstanding[0]   = 0;
        outstanding[1]   = 0;
    endtask

    function automatic bit bank_ready(int s);
        return bank_case[slot_bank[s]] == slot_case[s] && !(cfg_step >= 0 && cfg_target_bank == slot_bank[s]);
    endfunction

    // A bank may be written once its frame is closed and its results are out.
    function automatic bit bank_writable(int b);
        if (outstanding[b] != 0) return 1'b0;
        if (frame_open && active_bank == b) return 1'b0;
        if (presenting && slot_bank[next_slot] == b && !slot_frame_end[next_slot]) return 1'b0;
        return 1'b1;
    endfunction

    task automatic drive_idle_buses();
        iss_valid     = 1'b0;
        iss_kind      = rand32() % 2;
        iss_first     = 1'b0;
        iss_last      = 1'b0;
        iss_frame_end = 1'b0;
        iss_bank      = rand32() % 2;
        iss_hit       = rand128()[59:0];
        dbl_a_load    = 1'b0;
        dbl_b_load    = 1'b0;
        dbl_a_data    = rand128()[119:0];
        dbl_b_data    = rand128()[119:0];
        cfg_valid     = 1'b0;
        cfg_bank      = rand32() % 2;
        cfg_addr      = rand32() % 8;
        cfg_data      = rand32();
    endtask

    task automatic drive_hold();
        if (!use_hold) begin
            hold = 1'b0;
        end else if (hold_left > 0) begin
            hold = 1'b1;
            hold_left--;
        end else if (chance(7)) begin
            hold = 1'b1;
            hold_left = rand_range(1, 10) - 1;
            hold_pulses++;
        end else begin
            hold = 1'b0;
        end
    endtask

    task automatic drive_cycle();
        int  r;
        int  s;
        int  wanted;
        bit  bus_b;
        drive_idle_buses();
        drive_hold();
        load_now = 1'b0;
        cfg_now  = 1'b0;

        // configuration loads into an idle bank
        if (cfg_step < 0) begin
            for (int b = 0; b < 2; b++) begin
                wanted = next_case_of_bank[b][next_slot];
                if (cfg_step < 0 && bank_writable(b)) begin
                    if (scramble_wanted[b]) begin
                        cfg_step        = 0;
                        cfg_target_bank = b;
                        cfg_scramble    = 1'b1;
                        scramble_wanted[b] = 1'b0;
                        bank_case[b]    = -1;
                    end else if (wanted >= 0 && bank_case[b] != wanted) begin
                        cfg_step        = 0;
                        cfg_target_bank = b;
                        cfg_scramble    = 1'b0;
                        cfg_case        = wanted;
                    end
                end
            end
        end
        if (cfg_step >= 0 && (!use_bubbles || chance(70))) begin
            cfg_valid = 1'b1;
            cfg_bank  = cfg_target_bank;
            cfg_addr  = cfg_step;
            cfg_data  = cfg_scramble ? 16'(rand32()) : case_bank_cfg[2 * cfg_case + cfg_target_bank][16 * cfg_step +: 16];
            cfg_now   = 1'b1;
        end

        // doublet loads, only after the previous swap and never on the edge of one
        r = swapped_round + 1;
        if (r < round_doublet.size() && loaded_round < r && round_has_doublet[r] && (!late_loads || chance(30))) begin
            bus_b = rand32() % 2;
            if (use_bubbles && chance(10)) begin
                // a stray load, overwritten by the real one on a later edge
                if (bus_b) dbl_b_load = 1'b1;
                else dbl_a_load = 1'b1;
            end else begin
                if (bus_b) begin
                    dbl_b_load = 1'b1;
                    dbl_b_data = round_doublet[r];
                end else begin
                    dbl_a_load = 1'b1;
                    dbl_a_data = round_doublet[r];
                end
                loaded_round = r;
            end
            load_now   = 1'b1;
        end

        // issue slots in order; a slot on the bus stays until taken
        if (next_slot < slot_hit.size()) begin
            s = next_slot;
            if (!presenting) begin
                presenting = 1'b1;
                if (slot_first[s]) begin
                    r = slot_round[s];
                    if (round_has_doublet[r] && loaded_round < r) presenting = 1'b0;
                    if (load_now) presenting = 1'b0;
                end
                if (!slot_frame_end[s] && !bank_ready(s)) presenting = 1'b0;
                if (use_bubbles && chance(8)) presenting = 1'b0;
            end
            if (presenting) begin
                iss_valid     = !slot_frame_end[s];
                iss_kind      = slot_kind[s];
                iss_first     = slot_first[s];
                iss_last      = slot_last[s];
                iss_frame_end = slot_frame_end[s];
                iss_bank      = slot_bank[s];
                iss_hit       = slot_hit[s];
            end
        end

        // hold coverage
        if (hold && !hold_previous) begin
            if (presenting && slot_first[next_slot]) hold_at_first++;
            if (presenting && slot_last[next_slot]) hold_at_last++;
            if (presenting && slot_frame_end[next_slot]) hold_at_frame_end++;
            if (!presenting) hold_at_bubble++;
            if (event_take.size() > 0 && latency > 0 && event_take[0] + latency <= free_edges + 2) hold_at_result++;
        end
        if (hold && load_now) hold_at_load++;
        if (hold && cfg_now) hold_at_cfg++;
    endtask

    // Account for the edge that closes this cycle.
    task automatic account_edge();
        bit taken;
        int s;
        taken = presenting && !hold && rst_n;
        if (!rst_n) begin
            event_take.delete();
            event_slot.delete();
            event_fit.delete();
            outstanding[0] = 0;
            outstanding[1] = 0;
        end
        if (!hold && rst_n) free_edges++;
        if (cfg_now && rst_n) begin
            if (cfg_step == 4) begin
                if (!cfg_scramble) bank_case[cfg_target_bank] = cfg_case;
                cfg_step = -1;
            end else begin
                cfg_step++;
            end
        end
        if (taken) begin
            s = next_slot;
            if (slot_first[s]) swapped_round = slot_round[s];
            if (slot_vector[s] >= 0 || slot_last[s] || slot_frame_end[s]) begin
                event_take.push_back(free_edges);
                event_slot.push_back(s);
                event_fit.push_back(slot_vector[s] >= 0);
                if (slot_vector[s] >= 0) outstanding[slot_bank[s]]++;
            end
            if (slot_frame_end[s]) begin
                frame_open = 1'b0;
                if (use_bubbles && chance(50)) scramble_wanted[slot_bank[s]] = 1'b1;
            end else begin
                frame_open  = 1'b1;
                active_bank = slot_bank[s];
            end
            next_slot++;
            presenting = 1'b0;
        end
        hold_previous  = hold;
        reset_previous = !rst_n;
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    longint reset_at = 0;
    int     reset_left = 0;
    int     idle_cycles = 0;

    initial begin
        rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'd2654435761);
        void'(rand32());
        fail_count = 0;
        cycle = 0;
        free_edges = 0;
        hold = 1'b0;
        hold_left = 0;
        rst_n = 1'b0;
        drive_idle_buses();
        #0.002;

        load_cases();
        build_program();
        index_banks();
        reset_stimulus();
        reset_at = use_reset ? rand_range(slot_hit.size() / 4, slot_hit.size() / 2) : -1;
        reset_left = 4;
        idle_cycles = 0;

        forever begin
            @(negedge clk);
            cycle++;

            // A reset drops everything in flight; the program then starts over.
            // Hold may still be high on the first reset edge, as the group's
            // hold register is cleared by that same edge.
            if (reset_at >= 0 && next_slot >= reset_at) begin
                $display("reset at slot %0d, cycle %0d", next_slot, cycle);
                reset_at = -1;
                reset_left = rand_range(2, 4);
                hold_left = 0;
            end
            if (reset_left > 0) begin
                rst_n = 1'b0;
                drive_idle_buses();
                hold = (rst_n === 1'b0 && reset_previous) ? 1'b0 : (use_hold && chance(50));
                reset_left--;
                if (reset_left == 0) reset_stimulus();
            end else begin
                rst_n = 1'b1;
                drive_cycle();
            end

            #(SAMPLE_SKEW);
            check_outputs();
            account_edge();

            if (next_slot >= slot_hit.size() && event_take.size() == 0 && reset_left == 0) begin
                idle_cycles++;
                if (idle_cycles > MAX_LATENCY + 20) break;
            end
            if (cycle > CYCLE_LIMIT) begin
                fail("watchdog: program not finished");
                break;
            end
        end

        // ====================================================================
        // Summary
        // ====================================================================

        $display("results checked %0d, markers checked %0d, hold pulses %0d", results_checked, markers_checked, hold_pulses);
        if (results_checked == 0) fail("no result checked");
        if (use_hold) begin
            $display("holds at: first %0d, last %0d, frame end %0d, load %0d, configuration %0d, result %0d, bubble %0d",
                     hold_at_first, hold_at_last, hold_at_frame_end, hold_at_load, hold_at_cfg, hold_at_result, hold_at_bubble);
            if (hold_at_first == 0 || hold_at_last == 0 || hold_at_frame_end == 0 || hold_at_load == 0
                || hold_at_cfg == 0 || hold_at_result == 0) fail("hold did not reach every phase");
        end
        if (latency > 0) begin
            $display("FIGURE tile_latency_cycles %0d", latency);
            if (latency > MAX_LATENCY) fail($sformatf("latency %0d above %0d", latency, MAX_LATENCY));
        end else begin
            fail("latency not measured");
        end
        finish_run();
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        #(100_000_000.0);
        $display("BENCH FAIL watchdog at %0.1f ns", $realtime);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
