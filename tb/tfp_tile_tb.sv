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
    // Reference arithmetic
    // ========================================================================

    // The fit of the specification, section 4, step by step. It is checked
    // against every model vector before it predicts the crafted vectors.
    longint seed_table[256];

    typedef struct {
        longint c_r1;
        longint p1_r2;
        longint phi_r3;
        longint dz1_r1;
        longint dz2_r2;
        longint phi;
        longint theta;
        longint kappa_rounded;
        longint theta16_rounded;
        longint chi2_sum;
        longint kappa;
        longint phi16;
        longint theta16;
        longint chi2;
        bit     pass;
    } fit_t;

    function automatic longint rnd(longint value, int shift);
        longint half;
        if (shift == 0) return value;
        half = longint'(1) << (shift - 1);
        if (value >= 0) return (value + half) >>> shift;
        return -((half - value) >>> shift);
    endfunction

    function automatic longint sat(longint value, int width);
        longint high;
        high = (longint'(1) << (width - 1)) - 1;
        if (value > high) return high;
        if (value < -high - 1) return -high - 1;
        return value;
    endfunction

    function automatic longint usat(longint value, int width);
        longint high;
        high = (longint'(1) << width) - 1;
        if (value > high) return high;
        if (value < 0) return 0;
        return value;
    endfunction

    task automatic fill_seed_table();
        real m;
        for (int i = 0; i < 256; i++) begin
            m = (1.0 + (real'(i % 128) + 0.5) / 128.0) * (i >= 128 ? 2.0 : 1.0);
            seed_table[i] = longint'($floor(131072.0 / $sqrt(m) + 0.5));
        end
    endtask

    function automatic longint rsqrt(longint s);
        int     p;
        int     odd;
        int     e;
        int     h;
        longint u;
        longint y;
        longint a;
        longint b;
        longint d;
        if (s == 0) return (longint'(1) << 18) - 1;
        p = 0;
        while ((s >> (p + 1)) != 0) p++;
        odd = p % 2;
        e = p - odd;
        h = e / 2;
        u = (e <= 16) ? (s << (16 - e)) : (s >> (e - 16));
        y = seed_table[odd * 128 + int'((u >> (9 + odd)) % 128)];
        repeat (2) begin
            a = (y * y) >>> 17;
            b = (u * a) >>> 16;
            d = 3 * (longint'(1) << 17) - b;
            if (d < 0) d = 0;
            y = usat((y * d) >>> 18, 18);
        end
        if (h <= 11) return usat(y << (11 - h), 18);
        return usat(rnd(y, h - 11), 18);
    endfunction

    function automatic longint coordinate(logic [59:0] hit, int field);
        return longint'($signed(hit[16 * field +: 16]));
    endfunction

    // bank_config holds w_phi and w_theta of kind 0, then of kind 1, then the cut
    function automatic fit_t fit_reference(logic [59:0] outer, logic [59:0] h2, logic [59:0] h3, bit kind, logic [79:0] bank_config);
        fit_t        f;
        logic [59:0] hit_a;
        logic [59:0] hit_b;
        logic [59:0] hit_c;
        longint      dx1;
        longint      dy1;
        longint      dz1;
        longint      dx2;
        longint      dy2;
        longint      dz2;
        longint      dx3;
        longint      dy3;
        longint      r1;
        longint      r2;
        longint      r3;
        longint      p1;
        longint      t1;
        longint      t2;
        longint      w_phi;
        longint      w_theta;
        hit_a = kind ? h2 : outer;
        hit_b = kind ? h3 : h2;
        hit_c = kind ? outer : h3;
        dx1 = coordinate(hit_b, 0) - coordinate(hit_a, 0);
        dy1 = coordinate(hit_b, 1) - coordinate(hit_a, 1);
        dz1 = coordinate(hit_b, 2) - coordinate(hit_a, 2);
        dx2 = coordinate(hit_c, 0) - coordinate(hit_b, 0);
        dy2 = coordinate(hit_c, 1) - coordinate(hit_b, 1);
        dz2 = coordinate(hit_c, 2) - coordinate(hit_b, 2);
        dx3 = coordinate(hit_c, 0) - coordinate(hit_a, 0);
        dy3 = coordinate(hit_c, 1) - coordinate(hit_a, 1);
        r1 = rsqrt(dx1 * dx1 + dy1 * dy1);
        r2 = rsqrt(dx2 * dx2 + dy2 * dy2);
        r3 = rsqrt(dx3 * dx3 + dy3 * dy3);

        // curvature
        f.c_r1          = (dx1 * dy2 - dy1 * dx2) * r1;
        p1              = sat(rnd(f.c_r1, 28), 20);
        f.p1_r2         = p1 * r2;
        f.phi           = sat(rnd(f.p1_r2, 8), 22);
        f.phi_r3        = f.phi * r3;
        f.kappa_rounded = rnd(f.phi_r3, 19);
        f.kappa         = sat(f.kappa_rounded, 18);

        // kink angles
        f.dz1_r1          = dz1 * r1;
        f.dz2_r2          = dz2 * r2;
        t1                = sat(rnd(f.dz1_r1, 8), 24);
        t2                = sat(rnd(f.dz2_r2, 8), 24);
        f.theta           = sat(t2 - t1, 22);
        f.phi16           = sat(rnd(f.phi, 4), 16);
        f.theta16_rounded = rnd(f.theta, 4);
        f.theta16         = sat(f.theta16_rounded, 16);

        // chi-square and cut
        w_phi      = longint'(bank_config[32 * kind +: 16]);
        w_theta    = longint'(bank_config[32 * kind + 16 +: 16]);
        f.chi2_sum = w_phi * f.phi16 * f.phi16 + w_theta * f.theta16 * f.theta16;
        f.chi2     = usat(rnd(f.chi2_sum, 24), 16);
        f.pass     = f.chi2 <= longint'(bank_config[79:64]);
        return f;
    endfunction

    function automatic logic [34:0] fit_word(fit_t f);
        return {f.pass, 16'(f.chi2), 18'(f.kappa)};
    endfunction

    task automatic check_reference();
        fit_t        f;
        logic [34:0] word;
        logic [79:0] setting;
        int          c;
        int          mismatches;
        mismatches = 0;
        foreach (vec_in[v]) begin
            c = vec_case[v];
            setting = case_bank_cfg[2 * c + (vec_in[v][181] ? 1 : 0)];
            f = fit_vector(vec_in[v], setting);
            word = fit_word(f);
            if (word !== vec_out[v]) begin
                mismatches++;
                if (mismatches <= 3) fail($sformatf("bench reference gives %h for vector %0d of case %s, the model %h",
                                                    word, v - case_first_vec[c] + 1, case_names[c], vec_out[v]));
            end
        end
        $display("reference: %0d model vectors, %0d differ", vec_in.size(), mismatches);
    endtask

    // ========================================================================
    // Crafted vectors
    // ========================================================================

    // Triplets chosen from a random search for being nearest to a rounding
    // tie of each step of section 4, on either sign, or at the saturation
    // limits of kappa and theta16. The cases' triplets reach these points
    // too rarely to show an error in a low bit of a partial product.
    localparam int CRAFT_SEARCH   = 300_000;
    localparam int CRAFT_KEEP     = 4;
    localparam int CRAFT_FAMILIES = 19;
    localparam int THETA_ATTEMPTS = 400;

    string        family_name[CRAFT_FAMILIES] = '{
        "p1 tie +", "p1 tie -", "phi tie +", "phi tie -", "kappa tie +", "kappa tie -",
        "t1 tie +", "t1 tie -", "t2 tie +", "t2 tie -", "phi16 tie +", "phi16 tie -",
        "theta16 tie +", "theta16 tie -", "chi2 tie", "kappa limit +", "kappa limit -",
        "kappa saturated +", "kappa saturated -"};
    longint       family_distance[CRAFT_FAMILIES][CRAFT_KEEP];
    logic [183:0] family_vector[CRAFT_FAMILIES][CRAFT_KEEP];
    logic [183:0] crafted[$];

    function automatic longint tie_distance(longint value, int shift);
        longint magnitude;
        longint remainder;
        magnitude = value < 0 ? -value : value;
        remainder = magnitude & ((longint'(1) << shift) - 1);
        remainder -= longint'(1) << (shift - 1);
        return remainder < 0 ? -remainder : remainder;
    endfunction

    function automatic logic [59:0] make_hit(longint x, longint y, longint z);
        return {12'(rand32()), 16'(sat(z, 16)), 16'(sat(y, 16)), 16'(sat(x, 16))};
    endfunction

    function automatic logic [183:0] make_vector(logic [59:0] hit_a, logic [59:0] hit_b, logic [59:0] hit_c, bit kind, bit bank);
        if (kind) return {2'b0, bank, kind, hit_b, hit_a, hit_c};
        return {2'b0, bank, kind, hit_c, hit_b, hit_a};
    endfunction

    function automatic fit_t fit_vector(logic [183:0] vector, logic [79:0] bank_config);
        return fit_reference(vector[59:0], vector[119:60], vector[179:120], vector[180], bank_config);
    endfunction

    task automatic keep_candidate(int family, longint distance, logic [183:0] vector);
        int worst;
        if (distance < 0) return;
        worst = 0;
        for (int k = 1; k < CRAFT_KEEP; k++) begin
            if (family_distance[family][k] > family_distance[family][worst]) worst = k;
        end
        if (distance < family_distance[family][worst]) begin
            family_distance[family][worst] = distance;
            family_vector[family][worst]   = vector;
        end
    endtask

    task automatic add_case(string name, logic [183:0] vectors[$], logic [79:0] configs[2]);
        fit_t f;
        int   c;
        c = case_names.size();
        case_names.push_back(name);
        case_first_vec.push_back(vec_in.size());
        case_vec_count.push_back(vectors.size());
        case_bank_cfg.push_back(configs[0]);
        case_bank_cfg.push_back(configs[1]);
        foreach (vectors[i]) begin
            f = fit_vector(vectors[i], configs[vectors[i][181]]);
            vec_in.push_back(vectors[i]);
            vec_out.push_back(fit_word(f));
            vec_case.push_back(c);
        end
        $display("case %s: %0d vectors", name, vectors.size());
    endtask

    // Inverse of an odd value modulo 2**bits, by Newton's iteration.
    function automatic longint inverse_odd(longint value, int bits);
        longint mask;
        longint x;
        longint t;
        mask = (longint'(1) << bits) - 1;
        x = value & mask;
        repeat (5) begin
            t = (value * x) & mask;
            t = (2 - t) & mask;
            x = (x * t) & mask;
        end
        return x;
    endfunction

    // The discarded part of phi * r3 is set to each offset of 2**j below and
    // above the tie, in magnitude and on either sign, so that the carry from
    // every bit into the rounding is seen. A and C lie on one long chord,
    // which fixes r3, and B is moved until phi takes the one value that
    // gives the offset.
    task automatic craft_kappa_offsets();
        logic [183:0] vectors[$];
        logic [79:0]  configs[2];
        logic [183:0] vector;
        fit_t         f;
        longint       half_chord;
        longint       ay;
        longint       r3;
        longint       residue;
        longint       phi_wanted;
        longint       low;
        longint       high;
        longint       middle;
        longint       bx;
        longint       direction;
        int           missing;
        bit           found;
        missing = 0;
        for (int b = 0; b < 2; b++) configs[b] = {16'(rand32()), 16'(rand32()), 16'(rand32()), 16'(rand32()), 16'(rand32())};
        for (int sign = 0; sign < 2; sign++) begin
            for (int side = 0; side < 2; side++) begin
                for (int j = 0; j < 18; j++) begin
                    found = 1'b0;
                    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
                        // an odd r3, so that phi follows from the wanted residue
                        do begin
                            half_chord = rand_range(28000, 32000);
                            r3 = rsqrt(4 * half_chord * half_chord);
                        end while (r3 % 2 == 0);
                        ay = rand_range(-4000, 4000);
                        residue = (longint'(1) << 18) + (side ? 1 : -1) * (longint'(1) << j);
                        if (sign) residue = (longint'(1) << 19) - residue;
                        phi_wanted = (residue * inverse_odd(r3, 19)) & ((longint'(1) << 19) - 1);
                        if (sign) phi_wanted -= longint'(1) << 19;
                        if (phi_wanted == 0) continue;

                        // B below the chord turns counter-clockwise, giving a positive phi
                        direction = phi_wanted > 0 ? -1 : 1;
                        for (int tries = 0; tries < 400 && !found; tries++) begin
                            bx = rand_range(-half_chord / 2, half_chord / 2);
                            low = 0;
                            high = 16000;
                            while (high - low > 1) begin
                                middle = (low + high) / 2;
                                vector = make_vector(make_hit(-half_chord, ay, 0), make_hit(bx, ay + direction * middle, 0),
                                                     make_hit(half_chord, ay, 0), 1'b0, 1'b0);
                                f = fit_vector(vector, configs[0]);
                                if ((f.phi < 0 ? -f.phi : f.phi) < (phi_wanted < 0 ? -phi_wanted : phi_wanted)) low = middle;
                                else high = middle;
                            end
                            for (longint h = low - 2; h <= low + 3 && !found; h++) begin
                                vector = make_vector(make_hit(-half_chord, ay, rand_range(-3000, 3000)),
                                                     make_hit(bx, ay + direction * h, rand_range(-3000, 3000)),
                                                     make_hit(half_chord, ay, rand_range(-3000, 3000)),
                                                     rand32() % 2, rand32() % 2);
                                f = fit_vector(vector, configs[vector[181]]);
                                if (f.phi == phi_wanted && f.kappa == f.kappa_rounded
                                    && ((f.phi_r3 < 0 ? -f.phi_r3 : f.phi_r3) & ((longint'(1) << 19) - 1))
                                       == (longint'(1) << 18) + (side ? 1 : -1) * (longint'(1) << j)) begin
                                    found = 1'b1;
                                    vectors.push_back(vector);
                                end
                            end
                        end
                    end
                    if (!found) missing++;
                end
            end
        end
        if (missing > 0) fail($sformatf("kappa offsets: %0d of 72 not reached", missing));
        add_case("kappa offsets", vectors, configs);
    endtask

    // The weights of each bank and kind are solved so that the sum of the
    // chi-square lies at the tie, or 2**j below or above it. Four offsets
    // fit in one case, one for each bank and kind.
    task automatic craft_chi2_offsets();
        longint       targets[$];
        logic [183:0] vectors[$];
        logic [79:0]  configs[2];
        logic [183:0] vector;
        fit_t         f;
        longint       square_phi;
        longint       square_theta;
        longint       inverse;
        longint       w_phi;
        longint       w_theta;
        longint       mask;
        int           slot;
        int           missing;
        bit           found;
        mask = (longint'(1) << 24) - 1;
        targets.push_back(longint'(1) << 23);
        for (int j = 0; j < 23; j++) begin
            targets.push_back((longint'(1) << 23) - (longint'(1) << j));
            targets.push_back((longint'(1) << 23) + (longint'(1) << j));
        end
        missing = 0;
        slot = 0;
        foreach (targets[t]) begin
            if (slot == 0) begin
                vectors.delete();
                for (int b = 0; b < 2; b++) configs[b] = {16'(rand32()), 64'h0};
            end
            found = 1'b0;
            for (int attempt = 0; attempt < 200 && !found; attempt++) begin
                vector = gentle_triplet(1'(slot % 2), 1'(slot / 2));
                f = fit_vector(vector, configs[slot / 2]);
                square_phi = f.phi16 * f.phi16;
                square_theta = f.theta16 * f.theta16;
                if (square_phi % 2 == 0 || square_phi + square_theta >= (longint'(1) << 24)) continue;
                inverse = inverse_odd(square_phi, 24);
                for (int tries = 0; tries < 4000 && !found; tries++) begin
                    w_theta = longint'(rand32() % 65536);
                    w_phi = (((targets[t] - w_theta * square_theta) & mask) * inverse) & mask;
                    if (w_phi < 65536) begin
                        configs[slot / 2][32 * (slot % 2) +: 32] = {16'(w_theta), 16'(w_phi)};
                        f = fit_vector(vector, configs[slot / 2]);
                        if ((f.chi2_sum & mask) == targets[t] && f.chi2 < 65535) found = 1'b1;
                    end
                end
            end
            if (found) begin
                vectors.push_back(vector);
                if (slot % 2 == 1) configs[slot / 2][79:64] = 16'(f.chi2);
                slot++;
            end else begin
                missing++;
            end
            if (slot == 4 || (t == targets.size() - 1 && slot > 0)) begin
                add_case($sformatf("chi2 offsets %0d", t / 4), vectors, configs);
                slot = 0;
            end
        end
        if (missing > 0) fail($sformatf("chi2 offsets: %0d of %0d not reached", missing, targets.size()));
    endtask

    // Random points at three scales, or a gentle arc of long chords.
    function automatic logic [183:0] random_triplet();
        longint ax;
        longint ay;
        longint bx;
        longint by;
        longint cx;
        longint cy;
        longint scale;
        real    angle;
        real    turn;
        real    length;
        if (chance(50)) begin
            scale = (rand32() % 3 == 0) ? 300 : ((rand32() % 2 == 0) ? 3000 : 30000);
            return make_vector(make_hit(rand_range(-scale, scale), rand_range(-scale, scale), rand_range(-scale, scale)),
                               make_hit(rand_range(-scale, scale), rand_range(-scale, scale), rand_range(-scale, scale)),
                               make_hit(rand_range(-scale, scale), rand_range(-scale, scale), rand_range(-scale, scale)),
                               rand32() % 2, rand32() % 2);
        end
        angle  = 6.283185 * real'(rand32() % 10000) / 10000.0;
        turn   = 0.6 * (real'(rand32() % 10000) / 10000.0 - 0.5);
        length = real'(rand_range(1500, 12000));
        ax = rand_range(-8000, 8000);
        ay = rand_range(-8000, 8000);
        bx = ax + longint'(length * $cos(angle));
        by = ay + longint'(length * $sin(angle));
        cx = bx + longint'(length * $cos(angle + turn));
        cy = by + longint'(length * $sin(angle + turn));
        return make_vector(make_hit(ax, ay, rand_range(-4000, 4000)),
                           make_hit(bx, by, rand_range(-4000, 4000)),
                           make_hit(cx, cy, rand_range(-4000, 4000)),
                           rand32() % 2, rand32() % 2);
    endfunction

    // A short stretch of a helix with a small turn and a small kink in dip.
    function automatic logic [183:0] gentle_triplet(bit kind, bit bank);
        real    angle;
        real    turn;
        real    length;
        real    slope;
        longint ax;
        longint ay;
        longint az;
        longint bx;
        longint by;
        longint bz;
        angle  = 6.283185 * real'(rand32() % 10000) / 10000.0;
        turn   = 0.08 * (real'(rand32() % 10000) / 10000.0 - 0.5);
        length = real'(rand_range(2000, 12000));
        slope  = 0.6 * (real'(rand32() % 10000) / 10000.0 - 0.5);
        ax = rand_range(-6000, 6000);
        ay = rand_range(-6000, 6000);
        az = rand_range(-6000, 6000);
        bx = ax + longint'(length * $cos(angle));
        by = ay + longint'(length * $sin(angle));
        bz = az + longint'(length * slope);
        return make_vector(make_hit(ax, ay, az), make_hit(bx, by, bz),
                           make_hit(bx + longint'(length * $cos(angle + turn)), by + longint'(length * $sin(angle + turn)),
                                    bz + longint'(length * (slope + 0.08 * (real'(rand32() % 10000) / 10000.0 - 0.5)))),
                           kind, bank);
    endfunction

    // Long, nearly straight chords; the third z is stepped until the rounded
    // theta16 takes each value next to its limits.
    task automatic craft_theta_limits(logic [79:0] configs[2]);
        longint targets[$];
        bit     found[$];
        longint ax;
        longint bx;
        longint cx;
        longint za;
        longint zb;
        longint center;
        longint dz1;
        int     left;
        logic [183:0] vector;
        fit_t   f;
        for (longint t = 32762; t <= 32769; t++) begin
            targets.push_back(t);
            targets.push_back(-t - 1);
        end
        foreach (targets[i]) found.push_back(1'b0);
        left = targets.size();
        for (int attempt = 0; attempt < THETA_ATTEMPTS && left > 0; attempt++) begin
            ax = rand_range(-31000, -28000);
            bx = rand_range(-1500, 1500);
            cx = rand_range(28000, 31000);
            za = rand_range(-1500, 1500);
            dz1 = rand_range(-2000, 2000);
            zb = za + dz1;
            foreach (targets[i]) begin
                if (found[i]) continue;
                center = zb + longint'(real'(cx - bx) * (real'(targets[i]) * 16.0 / 1048576.0 + real'(dz1) / real'(bx - ax)));
                for (longint zc = center - 12; zc <= center + 12; zc++) begin
                    vector = make_vector(make_hit(ax, rand_range(-300, 300), za), make_hit(bx, rand_range(-300, 300), zb),
                                         make_hit(cx, rand_range(-300, 300), zc), rand32() % 2, rand32() % 2);
                    f = fit_vector(vector, configs[vector[181]]);
                    for (int j = 0; j < targets.size(); j++) begin
                        if (!found[j] && f.theta16_rounded == targets[j]) begin
                            found[j] = 1'b1;
                            left--;
                            crafted.push_back(vector);
                        end
                    end
                end
            end
        end
        if (left > 0) fail($sformatf("theta16 limits: %0d of %0d values not reached", left, targets.size()));
    endtask

    task automatic add_crafted_case();
        logic [79:0] configs[2];
        logic [183:0] vector;
        fit_t        f;
        int          step;
        longint      product[7];
        int          shift[7];
        longint      chosen;

        // weights kept low enough that theta16 at its limit does not saturate chi2
        for (int b = 0; b < 2; b++) begin
            configs[b] = {16'hffff, 16'(rand_range(600, 1000)), 16'(rand_range(100, 1000)),
                          16'(rand_range(600, 1000)), 16'(rand_range(100, 1000))};
        end
        for (int family = 0; family < CRAFT_FAMILIES; family++) begin
            for (int k = 0; k < CRAFT_KEEP; k++) family_distance[family][k] = 64'h7fff_ffff_ffff_ffff;
        end

        // search
        shift = '{28, 8, 19, 8, 8, 4, 4};
        for (int n = 0; n < CRAFT_SEARCH; n++) begin
            vector = random_triplet();
            f = fit_vector(vector, configs[vector[181]]);
            product = '{f.c_r1, f.p1_r2, f.phi_r3, f.dz1_r1, f.dz2_r2, f.phi, f.theta};
            for (step = 0; step < 7; step++) begin
                if (step == 2 && f.kappa != f.kappa_rounded) continue;
                if (step == 6 && f.theta16 != f.theta16_rounded) continue;
                keep_candidate(2 * step + int'(product[step] < 0), tie_distance(product[step], shift[step]), vector);
            end
            if (f.chi2_sum < (longint'(65535) << 24)) keep_candidate(14, tie_distance(f.chi2_sum, 24), vector);
            if (f.kappa_rounded >= 0) keep_candidate(15, f.kappa_rounded > 131071 ? f.kappa_rounded - 131071 : 131071 - f.kappa_rounded, vector);
            else keep_candidate(16, f.kappa_rounded < -131072 ? -131072 - f.kappa_rounded : f.kappa_rounded + 131072, vector);
            if (f.kappa_rounded > 131071) keep_candidate(17, longint'(rand32()), vector);
            if (f.kappa_rounded < -131072) keep_candidate(18, longint'(rand32()), vector);
        end
        for (int family = 0; family < CRAFT_FAMILIES; family++) begin
            chosen = family_distance[family][0];
            for (int k = 0; k < CRAFT_KEEP; k++) begin
                if (family_distance[family][k] < chosen) chosen = family_distance[family][k];
                if (family_distance[family][k] != 64'h7fff_ffff_ffff_ffff) crafted.push_back(family_vector[family][k]);
            end
            if (chosen == 64'h7fff_ffff_ffff_ffff) fail($sformatf("crafted family %s not found", family_name[family]));
            else if (family < 17) $display("crafted %-14s nearest %0d", family_name[family], chosen);
        end
        craft_theta_limits(configs);

        // each bank's cut equals the chi2 of one of its vectors, so chi2 == cut is met
        for (int b = 0; b < 2; b++) begin
            longint cuts[$];
            foreach (crafted[i]) begin
                f = fit_vector(crafted[i], configs[b]);
                if (crafted[i][181] == b && f.chi2 < 65535) cuts.push_back(f.chi2);
            end
            if (cuts.size() > 0) configs[b][79:64] = 16'(cuts[rand_range(0, cuts.size() - 1)]);
        end

        add_case("crafted", crafted, configs);
        craft_kappa_offsets();
        craft_chi2_offsets();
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

        // a marker without a fit still carries its slot's kind, bank and outer index
        if (v < 0) begin
            if (res_kind !== slot_kind[s] || res_bank !== slot_bank[s] || res_outer_index !== slot_hit[s][59:48]) begin
                fail($sformatf("marker slot %0d: kind %b bank %b index %h, expected %b %b %h", s, res_kind, res_bank,
                               res_outer_index, slot_kind[s], slot_bank[s], slot_hit[s][59:48]));
            end
            return;
        end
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
    int     cfg_order[5] = '{0, 1, 2, 3, 4};
    int     stray_configs = 0;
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
        if (cfg_step == 0) begin
            for (int i = 4; i > 0; i--) begin
                int j;
                int t;
                j = rand_range(0, i);
                t = cfg_order[i];
                cfg_order[i] = cfg_order[j];
                cfg_order[j] = t;
            end
        end
        if (cfg_step >= 0 && (!use_bubbles || chance(70))) begin
            cfg_valid = 1'b1;
            cfg_bank  = cfg_target_bank;
            cfg_addr  = 3'(cfg_order[cfg_step]);
            cfg_data  = cfg_scramble ? 16'(rand32()) : case_bank_cfg[2 * cfg_case + cfg_target_bank][16 * cfg_order[cfg_step] +: 16];
            cfg_now   = 1'b1;
        end else if (use_bubbles && chance(4)) begin
            // addresses 5 to 7 change nothing, in either bank at any time
            cfg_valid = 1'b1;
            cfg_addr  = 3'(rand_range(5, 7));
            stray_configs++;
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
        fill_seed_table();
        check_reference();
        add_crafted_case();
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

        $display("results checked %0d, markers checked %0d, hold pulses %0d, stray configuration loads %0d",
                 results_checked, markers_checked, hold_pulses, stray_configs);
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
