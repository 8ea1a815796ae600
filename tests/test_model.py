# ============================================================================
# test_model.py
# Self-checks of the fixed-point model
# ============================================================================

import filecmp
import math
import os
import random
import sys
from fractions import Fraction

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import gen_cases  # noqa: E402
import tfp_model as model  # noqa: E402
from tfp_model import Config, FitResult, Hit, rnd, sat, trunc, usat  # noqa: E402

OPEN = Config(w_phi_123=100, w_theta_123=100, w_phi_234=100, w_theta_234=100,
              chi2_cut=0xFFFF, curv_window=0x3FFFF)


# ============================================================================
# Rounding and clamps
# ============================================================================

def test_rnd_ties_away_from_zero():
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == -1
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -2
    assert rnd(6, 2) == 2
    assert rnd(-6, 2) == -2
    assert rnd(5, 2) == 1
    assert rnd(-5, 2) == -1
    assert rnd(-7, 0) == -7


def test_rnd_against_exact_fractions():
    for shift in range(1, 7):
        for value in range(-3000, 3001):
            exact = Fraction(value, 1 << shift)
            magnitude = math.floor(abs(exact) + Fraction(1, 2))
            assert rnd(value, shift) == (magnitude if value >= 0 else -magnitude)


def test_trunc_is_floor():
    assert trunc(15, 4) == 0
    assert trunc(-1, 4) == -1
    assert trunc(-16, 4) == -1
    assert trunc(-17, 4) == -2


def test_saturation_at_both_ends():
    assert sat(1 << 19, 20) == (1 << 19) - 1
    assert sat(-(1 << 19) - 1, 20) == -(1 << 19)
    assert sat(-(1 << 19), 20) == -(1 << 19)
    assert sat(12345, 20) == 12345
    assert usat(-5, 16) == 0
    assert usat(1 << 16, 16) == 0xFFFF
    assert usat(0xFFFF, 16) == 0xFFFF


# ============================================================================
# Reciprocal square root
# ============================================================================

def test_seed_table_matches_formula():
    for i in range(256):
        scale = 2 if i >= 128 else 1
        m = (1 + ((i % 128) + 0.5) / 128) * scale
        assert model.SEED[i] == math.floor(2 ** 17 / math.sqrt(m) + 0.5)
        assert model.SEED[i] < 1 << 18


def test_rsqrt_within_stated_error():
    # |r - 2**28/sqrt(s)| <= 0.5 + 2**-15 * 2**28/sqrt(s) for s >= 2**20
    rng = random.Random(11)
    samples = [int(2 ** rng.uniform(20, 33)) for _ in range(40000)]
    samples += [(1 << k) + d for k in range(20, 34) for d in (-1, 0, 1)]
    samples += list(range(1 << 20, (1 << 20) + 5000))
    for s in samples:
        if s < 1 << 20:
            continue
        reference = 2 ** 28 / math.sqrt(s)
        assert abs(model.rsqrt(s) - reference) <= 0.5 + reference * 2 ** -15, s


def rsqrt_by_division(s):
    if s == 0:
        return 2 ** 18 - 1
    p = len(bin(s)) - 3
    e = p - p % 2
    u = s * 2 ** (16 - e) if e <= 16 else s // 2 ** (e - 16)
    y = model.SEED[(p % 2) * 128 + (u // 2 ** (9 + p % 2)) % 128]
    y = min(y * max(3 * 2 ** 17 - u * (y * y // 2 ** 17) // 2 ** 16, 0) // 2 ** 18, 2 ** 18 - 1)
    y = min(y * max(3 * 2 ** 17 - u * (y * y // 2 ** 17) // 2 ** 16, 0) // 2 ** 18, 2 ** 18 - 1)
    h = e // 2
    if h <= 11:
        return min(y * 2 ** (11 - h), 2 ** 18 - 1)
    scaled = Fraction(y, 2 ** (h - 11))
    return min(math.floor(scaled + Fraction(1, 2)), 2 ** 18 - 1)


def test_rsqrt_bit_exact_to_straight_transcription():
    rng = random.Random(10)
    samples = [rng.randrange(1 << rng.randint(1, 33)) for _ in range(20000)]
    samples += [0, 1, 2, 3, (1 << 20) - 1, 1 << 20, (1 << 33) - 1]
    for s in samples:
        assert model.rsqrt(s) == rsqrt_by_division(s), s
    assert model.rsqrt(1 << 20) == 262142


def test_rsqrt_saturates_for_short_chords():
    assert model.rsqrt(0) == (1 << 18) - 1
    for s in (1, 2, 3, 1000, 999999, (1 << 20) - 1):
        assert model.rsqrt(s) == (1 << 18) - 1


# ============================================================================
# Curvature and kinks against floating point
# ============================================================================

def circle_triplets(rng, count):
    triplets = []
    while len(triplets) < count:
        radius = 2 ** rng.uniform(12, 19)
        centre_angle = rng.uniform(-math.pi, math.pi)
        centre = (radius * math.cos(centre_angle), radius * math.sin(centre_angle))
        start = rng.uniform(-math.pi, math.pi)
        step = rng.uniform(1200, 20000) / radius
        sense = rng.choice((-1, 1))
        points = []
        for k in range(3):
            angle = start + sense * k * step * rng.uniform(0.7, 1.3)
            points.append((round(centre[0] + radius * math.cos(angle)),
                           round(centre[1] + radius * math.sin(angle)),
                           rng.randint(-20000, 20000)))
        if any(abs(v) > 32767 for point in points for v in point[:2]):
            continue
        hits = [Hit(x, y, z, k) for k, (x, y, z) in enumerate(points)]
        chords = [math.dist((hits[i].x, hits[i].y), (hits[j].x, hits[j].y))
                  for i, j in ((0, 1), (1, 2), (0, 2))]
        if min(chords) < 1100:
            continue
        triplets.append(hits)
    return triplets


def circumcircle(a, b, c):
    d = 2 * (a.x * (b.y - c.y) + b.x * (c.y - a.y) + c.x * (a.y - b.y))
    ux = ((a.x ** 2 + a.y ** 2) * (b.y - c.y) + (b.x ** 2 + b.y ** 2) * (c.y - a.y)
          + (c.x ** 2 + c.y ** 2) * (a.y - b.y)) / d
    uy = ((a.x ** 2 + a.y ** 2) * (c.x - b.x) + (b.x ** 2 + b.y ** 2) * (a.x - c.x)
          + (c.x ** 2 + c.y ** 2) * (b.x - a.x)) / d
    return math.hypot(a.x - ux, a.y - uy)


def test_curvature_matches_circle_fit():
    rng = random.Random(12)
    for a, b, c in circle_triplets(rng, 3000):
        result = model.fit(a, b, c, 0, OPEN)
        if result.c == 0:
            continue
        sense = 1 if result.c > 0 else -1
        reference = sense * 2 ** 28 / circumcircle(a, b, c)
        r2 = model.rsqrt(result.s2)
        r3 = model.rsqrt(result.s3)
        tolerance = 4 * 2 ** -15 * abs(reference) + r2 * r3 / 2 ** 27 + 1
        assert abs(result.kappa - sat(round(reference), 18)) <= tolerance, (a, b, c)


def test_kinks_match_floating_point():
    rng = random.Random(13)
    for a, b, c in circle_triplets(rng, 3000):
        result = model.fit(a, b, c, 0, OPEN)
        l1 = math.sqrt(result.s1)
        l2 = math.sqrt(result.s2)
        phi = result.c / (l1 * l2) * 2 ** 20
        slope1 = (b.z - a.z) / l1 * 2 ** 20
        slope2 = (c.z - b.z) / l2 * 2 ** 20
        theta = max(min(slope2 - slope1, 2 ** 21 - 1), -2 ** 21)
        phi_tolerance = 4 * 2 ** -15 * abs(phi) + model.rsqrt(result.s2) / 512 + 1
        theta_tolerance = 2 * 2 ** -15 * (abs(slope1) + abs(slope2)) + 1.5
        assert abs(result.phi - phi) <= phi_tolerance, (a, b, c)
        if abs(slope1) < 2 ** 23 and abs(slope2) < 2 ** 23:
            assert abs(result.theta - theta) <= theta_tolerance, (a, b, c)


def test_chi2_matches_floating_point():
    rng = random.Random(14)
    for a, b, c in circle_triplets(rng, 1000):
        config = Config(rng.randrange(1 << 12), rng.randrange(1 << 12), 0, 0, 0x8000, 0)
        result = model.fit(a, b, c, 0, config)
        limit = 0.5 - 2 ** -16
        phi = max(min(result.phi / 2 ** 20, limit), -0.5)
        theta = max(min(result.theta / 2 ** 20, limit), -0.5)
        reference = 16 * 16 * (config.w_phi_123 * phi ** 2 + config.w_theta_123 * theta ** 2)
        if reference < 60000:
            assert abs(result.chi2 - reference) <= 1e-3 * reference + 1
            assert result.passed == (result.chi2 <= 0x8000)
        else:
            assert result.chi2 >= 0.99 * min(reference, 0xFFFF)


def test_fit_saturates_at_both_ends():
    heavy = Config(0xFFFF, 0xFFFF, 0, 0, 0xFFFE, 0)
    left = model.fit(Hit(0, 0, 0, 0), Hit(2000, 0, 0, 0), Hit(2000, 2000, 30000, 0), 0, heavy)
    right = model.fit(Hit(0, 0, 0, 0), Hit(2000, 0, 0, 0), Hit(2000, -2000, -30000, 0), 0, heavy)
    assert left.kappa == (1 << 17) - 1
    assert right.kappa == -(1 << 17)
    assert left.chi2 == 0xFFFF and not left.passed

    # theta at both rails of its 22-bit range
    steep = model.fit(Hit(0, 0, -32768, 0), Hit(1100, 0, 32767, 0), Hit(2200, 0, -32768, 0), 0, heavy)
    assert steep.theta == -(1 << 21)
    steep = model.fit(Hit(0, 0, 32767, 0), Hit(1100, 0, -32768, 0), Hit(2200, 0, 32767, 0), 0, heavy)
    assert steep.theta == (1 << 21) - 1

    # zero weights give zero chi-square, which passes a zero cut
    straight = model.fit(Hit(0, 0, 0, 0), Hit(20000, 0, 5, 0), Hit(9000, 3000, 9, 0), 1,
                         Config(0xFFFF, 0xFFFF, 0, 0, 0, 0))
    assert straight.chi2 == 0 and straight.passed


def test_kind_orders_hits():
    outer = Hit(-9000, 100, 50, 1)
    h2 = Hit(0, 0, 0, 2)
    h3 = Hit(9000, 800, -70, 3)
    kind0 = model.fit(outer, h2, h3, 0, OPEN)
    kind1 = model.fit(h3, outer, h2, 1, OPEN)
    assert kind0 == kind1


# ============================================================================
# Hit writer
# ============================================================================

def hit_word(layer, number, x=1, y=2, z=3, reserved=0):
    return model.port_hit(x, y, z, layer, number, reserved)


def test_hit_writer_drops_and_indices():
    full = [hit_word(2, 5, x=k) for k in range(17)]
    data = gen_cases.pair_words(full + [hit_word(5, 5), hit_word(1, 5, reserved=1), 0, hit_word(3, 31)])
    frames, open_frame = model.write_hits(gen_cases.frame_words(data))
    assert open_frame is None
    frame = frames[0]
    assert frame.hit_drops == 3
    assert [hit.x for hit in frame.bins[1][5]] == list(range(16))
    assert [hit.index for hit in frame.bins[1][5]] == list(range(16))
    assert frame.bins[2][31][0].index == 20
    assert sum(map(sum, frame.occupancy())) == 17


def test_hit_writer_index_limit():
    data = [0] * 2050
    data[2047] = hit_word(1, 0) | hit_word(2, 0) << 64
    data[2048] = hit_word(3, 0) | 0 << 64
    frames, _ = model.write_hits(gen_cases.frame_words(data))
    assert [hit.index for layer in frames[0].bins for hit in layer[0]] == [4094, 4095]
    assert frames[0].hit_drops == 1


def test_framing_faults():
    words = [(0, 0, hit_word(1, 0)), (0, 1, 0)]
    words += [(1, 0, hit_word(1, 0)), (0, 0, 0)]
    words += [(1, 1, 0)]
    words += [(0, 0, 0)] * 300
    words += [(1, 1, hit_word(2, 0))]
    frames, open_frame = model.write_hits(words)
    assert open_frame is None
    assert [frame.number for frame in frames] == [0, 1, 2]
    assert [frame.malformed for frame in frames] == [3, 0, 255]
    assert [frame.words for frame in frames] == [2, 1, 1]


def test_frame_number_wraps():
    frames, _ = model.write_hits([(1, 1, 0)] * 258)
    assert [frame.number for frame in frames[254:]] == [254, 255, 0, 1]


# ============================================================================
# Enumeration
# ============================================================================

def random_frame(rng, mean):
    hits = []
    for layer in range(1, 5):
        for number in range(32):
            for _ in range(min(model.poisson(rng, mean), 16)):
                hits.append(hit_word(layer, number, rng.randint(-30000, 30000),
                                     rng.randint(-30000, 30000), rng.randint(-30000, 30000)))
    rng.shuffle(hits)
    frames, _ = model.write_hits(gen_cases.frame_words(gen_cases.pair_words(hits)))
    return frames[0]


def layer_bin(frame):
    placed = {}
    for layer in range(4):
        for number in range(32):
            for hit in frame.bins[layer][number]:
                placed[hit.index] = (layer + 1, number)
    return placed


@pytest.mark.parametrize("mean", [0.3, 1.0, 3.0])
def test_every_triplet_fitted_once(mean):
    rng = random.Random(int(mean * 10))
    for _ in range(4):
        frame = random_frame(rng, mean)
        result = model.run_frame(frame, OPEN, keep_triplets=True)
        seen = [(outer.index, h2.index, h3.index, kind) for outer, h2, h3, kind, _ in result.triplets]
        assert len(seen) == len(set(seen))

        # brute force over every hit combination in the window
        placed = layer_bin(frame)
        expected = set()
        for i2, (l2, b2) in placed.items():
            if l2 != 2:
                continue
            for i3, (l3, b3) in placed.items():
                if l3 != 3 or abs(b3 - b2) > 1:
                    continue
                for io, (lo, bo) in placed.items():
                    if lo in (1, 4) and abs(bo - b2) <= 1:
                        expected.add((io, i2, i3, 0 if lo == 1 else 1))
        assert set(seen) == expected
        assert len(seen) == model.triplet_count(frame.occupancy())
        assert result.trailer & 0xFFFFFF == len(seen)


def test_stream_order_within_round():
    rng = random.Random(5)
    frame = random_frame(rng, 3.0)
    result = model.run_frame(frame, OPEN, keep_triplets=True)
    position = 0
    for anchor in model.anchors(frame):
        kinds = [kind for _, kind in anchor.outers]
        assert kinds == sorted(kinds)
        for doublet in anchor.doublets:
            stream = result.triplets[position:position + len(anchor.outers)]
            assert all((h2, h3) == doublet for _, h2, h3, _, _ in stream)
            position += len(anchor.outers)
    assert position == len(result.triplets)


# ============================================================================
# Linker
# ============================================================================

def passing(kind, kappa, index, chi2=10):
    return (kind, Hit(0, 0, 0, index), FitResult(kappa, chi2, True, 0, 0, 0, 0, 0, 0))


def rule_pairs(results, window_size):
    first = [r for r in results if r[0] == 0][:4]
    second = [r for r in results if r[0] == 1][:4]
    return {(a[1].index, b[1].index) for a in first for b in second
            if abs(a[2].kappa - b[2].kappa) <= window_size}


def as_set(pairs):
    return {(a[0].index, b[0].index) for a, b in pairs}


def test_linker_five_results_both_phase_orders():
    layer1 = [passing(0, kappa, 100 + k) for k, kappa in enumerate((10, 20, 30, 40, 50, 60))]
    layer4 = [passing(1, kappa, 200 + k) for k, kappa in enumerate((12, 100, 41, 25, 55))]
    forward, forward_drops = model.link_doublet(layer1 + layer4, 5, first_kind=0)
    reverse, reverse_drops = model.link_doublet(layer4 + layer1, 5, first_kind=1)
    expected = {(100, 200), (103, 202), (101, 203), (102, 203)}
    assert as_set(forward) == expected
    assert as_set(reverse) == expected
    assert rule_pairs(layer1 + layer4, 5) == expected
    assert forward_drops == reverse_drops == 3
    assert [(a[0].index, b[0].index) for a, b in forward] == [(100, 200), (103, 202), (101, 203), (102, 203)]


def test_linker_random_streams_match_rule():
    rng = random.Random(21)
    for _ in range(500):
        layer1 = [passing(0, rng.randint(-50, 50), k) for k in range(rng.randint(0, 7))]
        layer4 = [passing(1, rng.randint(-50, 50), 100 + k) for k in range(rng.randint(0, 7))]
        window_size = rng.randint(0, 30)
        forward, drops = model.link_doublet(layer1 + layer4, window_size)
        reverse, _ = model.link_doublet(layer4 + layer1, window_size, first_kind=1)
        expected = rule_pairs(layer1 + layer4, window_size)
        assert as_set(forward) == expected
        assert as_set(reverse) == expected
        assert drops == max(len(layer1) - 4, 0) + max(len(layer4) - 4, 0)


def test_track_fields():
    first = (Hit(0, 0, 0, 0xABC), FitResult(-3, 40000, True, 0, 0, 0, 0, 0, 0))
    second = (Hit(0, 0, 0, 0x123), FitResult(-2, 30000, True, 0, 0, 0, 0, 0, 0))
    word = model.track_word(first, second, Hit(0, 0, 0, 0x456), Hit(0, 0, 0, 0x789), 0x5A)
    assert word & 0xFFF == 0xABC
    assert word >> 12 & 0xFFF == 0x456
    assert word >> 24 & 0xFFF == 0x789
    assert word >> 36 & 0xFFF == 0x123
    assert model.signed(word >> 48, 18) == -3
    assert word >> 66 & 0xFFFF == 0xFFFF
    assert word >> 82 & 0xFF == 0x5A
    assert word >> 90 == 0

    first = (first[0], FitResult((1 << 17) - 1, 1, True, 0, 0, 0, 0, 0, 0))
    second = (second[0], FitResult((1 << 17) - 1, 2, True, 0, 0, 0, 0, 0, 0))
    word = model.track_word(first, second, Hit(0, 0, 0, 0), Hit(0, 0, 0, 0), 0)
    assert model.signed(word >> 48, 18) == (1 << 17) - 1
    assert word >> 66 & 0xFFFF == 3


def test_pairing_overflow_in_a_frame():
    hits = [hit_word(2, 7, 0, 12500), hit_word(3, 7, 0, 18750)]
    hits += [hit_word(1, 6 + k % 3, 200 * k, 6250) for k in range(6)]
    hits += [hit_word(4, 6 + k % 3, 300 * k, 25000) for k in range(5)]
    frames, _ = model.write_hits(gen_cases.frame_words(gen_cases.pair_words(hits)))
    result = model.run_frame(frames[0], OPEN)
    assert result.fitted == 11
    assert result.passed == 11
    assert result.pair_drops == 3
    assert len(result.tracks) == 16

    # stream order is bin then slot, so the first four are k = 0, 3, 1, 4
    assert {word & 0xFFF for word in result.tracks} == {2, 5, 3, 6}
    assert {word >> 36 & 0xFFF for word in result.tracks} == {8, 11, 9, 12}
    trailer = result.trailer
    assert trailer >> 48 & 0xFFFF == 16
    assert trailer >> 64 & 0xFFFF == 3


# ============================================================================
# Throughput
# ============================================================================

def test_rate_without_idle_tiles():
    occupancy = [[4] * 32 for _ in range(4)]
    fits, cycles = model.schedule([model.anchor_work(occupancy)] * 30)
    assert fits / cycles > 11.9


def test_rate_with_three_idle_tiles():
    occupancy = [[1] * 32, [1] * 32, [0] * 32, [1] * 32]
    occupancy[2][5] = 1
    work = model.anchor_work(occupancy)
    assert [d for d, _ in work] == [1, 1, 1]
    fits, cycles = model.schedule([work] * 40)
    assert fits / cycles == pytest.approx(3.0, rel=0.02)


def test_design_occupancy_rate():
    assert 11.0 < model.predicted_rate(3.0, frames=300) < 12.0


# ============================================================================
# Generated cases
# ============================================================================

def test_cases_are_reproducible(tmp_path):
    committed = os.path.join(HERE, "cases")
    gen_cases.generate(str(tmp_path))
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(committed) if not name.startswith("."))
    match, mismatch, errors = filecmp.cmpfiles(committed, str(tmp_path), names, shallow=False)
    assert mismatch == [] and errors == []


def test_case_files_are_consistent():
    committed = os.path.join(HERE, "cases")

    def lines(name):
        with open(os.path.join(committed, name)) as handle:
            return [line.strip() for line in handle if not line.startswith("//")]

    words = [(int(line, 16) >> 129 & 1, int(line, 16) >> 128 & 1, int(line, 16) & ((1 << 128) - 1))
             for line in lines("workload.hits.hex")]
    configs = [Config.from_snapshot(int(line, 16)) for line in lines("workload.cfg.hex")]
    output = model.output_words(model.run(words, configs))
    assert [eof << 128 | data for eof, data in output] == [int(line, 16) for line in lines("workload.out.hex")]

    for line_in, line_out in zip(lines("tile_random.in.hex"), lines("tile_random.out.hex")):
        value = int(line_in, 16)
        banks = [Config.from_snapshot(int(line, 16)) for line in lines("tile_random.cfg.hex")]
        result = model.fit(Hit.from_stored(value & model.MASK60),
                           Hit.from_stored(value >> 60 & model.MASK60),
                           Hit.from_stored(value >> 120 & model.MASK60),
                           value >> 180 & 1, banks[value >> 181 & 1])
        assert result.tile_word() == int(line_out, 16)


def committed_case(name):
    def lines(suffix):
        with open(os.path.join(HERE, "cases", f"{name}.{suffix}")) as handle:
            return [int(line, 16) for line in handle if not line.startswith("//")]
    words = [(value >> 129 & 1, value >> 128 & 1, value & ((1 << 128) - 1)) for value in lines("hits.hex")]
    configs = [Config.from_snapshot(value) for value in lines("cfg.hex")]
    frames, _ = model.write_hits(words)
    return frames, configs


def test_open_cut_links_every_result():
    frames, configs = committed_case("open_cut")
    linked = 0
    tracks = 0
    for frame, config in zip(frames, configs):
        assert config.chi2_cut == 0xFFFF and config.curv_window == 0x3FFFF
        result = model.run_frame(frame, config)
        assert result.pair_drops == 0
        assert result.passed == result.fitted

        # every result pairs with every result of the other kind
        for anchor in model.anchors(frame):
            kinds = [kind for _, kind in anchor.outers]
            assert 1 <= kinds.count(0) <= 4 and 1 <= kinds.count(1) <= 4
            linked += len(anchor.doublets) * kinds.count(0) * kinds.count(1)
        assert all(word >> 66 & 0xFFFF < 0xFFFF for word in result.tracks)
        tracks += len(result.tracks)
    assert tracks == linked


def test_pair_drops_saturate():
    frames, configs = committed_case("pair_drops")
    first = list(model.anchors(frames[0]))
    second = list(model.anchors(frames[1]))
    assert len(first) == 3 and len(second) == 1

    # one anchor's drops alone stay below the limit, all three exceed it by
    # less than 4096, and the last anchor alone exceeds it
    def drops(anchor):
        kinds = [kind for _, kind in anchor.outers]
        return len(anchor.doublets) * (max(kinds.count(0) - 4, 0) + max(kinds.count(1) - 4, 0))
    assert all(4096 <= drops(anchor) < 0xFFFF for anchor in first)
    assert 0xFFFF < sum(map(drops, first)) < 0xFFFF + 4096
    assert drops(second[0]) > 0xFFFF
    for frame, config in zip(frames, configs):
        assert model.run_frame(frame, config).trailer >> 64 & 0xFFFF == 0xFFFF
