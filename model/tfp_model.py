#!/usr/bin/env python3
# ============================================================================
# tfp_model.py
# Bit-exact transaction model of the triplet fit processor
# ============================================================================

import argparse
import functools
import heapq
import math
import random
import sys
from dataclasses import dataclass, field

# ============================================================================
# Sizes
# ============================================================================

N_LAYERS = 4
N_BINS = 32
BIN_SLOTS = 16
INDEX_LIMIT = 4096
GROUP_SIZE = 4
N_TILES = 12

CURV_W = 18
CHI2_W = 16
RSQRT_W = 18

MASK60 = (1 << 60) - 1
MASK64 = (1 << 64) - 1


# ============================================================================
# Rounding and clamps
# ============================================================================

def rnd(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def trunc(value, shift):
    return value >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def usat(value, width):
    return min(max(value, 0), (1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


# ============================================================================
# Reciprocal square root
# ============================================================================

def seed_entry(i):
    j = i % 128
    scale = 2 if i >= 128 else 1

    # 2**17 / sqrt(m) equals 2**21 / sqrt(n) with n = 256 * m, so the entry is
    # rounded half up in integers: floor((floor(2 * x) + 1) / 2).
    n = (257 + 2 * j) * scale
    twice = math.isqrt((1 << 44) // n)
    return (twice + 1) // 2


SEED = tuple(seed_entry(i) for i in range(256))


@functools.lru_cache(maxsize=1 << 18)
def rsqrt(s):
    if s == 0:
        return (1 << RSQRT_W) - 1

    # normalize
    p = s.bit_length() - 1
    odd = p % 2
    e = p - odd
    h = e // 2
    if e <= 16:
        u = s << (16 - e)
    else:
        u = trunc(s, e - 16)

    # seed and two Newton-Raphson steps
    y = SEED[odd * 128 + (trunc(u, 9 + odd) % 128)]
    for _ in range(2):
        a = trunc(y * y, 17)
        b = trunc(u * a, 16)
        d = max(3 * (1 << 17) - b, 0)
        y = usat(trunc(y * d, 18), 18)

    # denormalize
    if h <= 11:
        return usat(y << (11 - h), RSQRT_W)
    return usat(rnd(y, h - 11), RSQRT_W)


# ============================================================================
# Configuration
# ============================================================================

@dataclass(frozen=True)
class Config:
    w_phi_123: int = 0
    w_theta_123: int = 0
    w_phi_234: int = 0
    w_theta_234: int = 0
    chi2_cut: int = 0
    curv_window: int = 0

    def weights(self, kind):
        if kind == 0:
            return self.w_phi_123, self.w_theta_123
        return self.w_phi_234, self.w_theta_234

    def snapshot(self):
        return (self.w_phi_123
                | self.w_theta_123 << 16
                | self.w_phi_234 << 32
                | self.w_theta_234 << 48
                | self.chi2_cut << 64
                | self.curv_window << 80)

    def tile_word(self):
        return self.snapshot() & ((1 << 80) - 1)

    @staticmethod
    def from_snapshot(word):
        return Config(word & 0xFFFF,
                      word >> 16 & 0xFFFF,
                      word >> 32 & 0xFFFF,
                      word >> 48 & 0xFFFF,
                      word >> 64 & 0xFFFF,
                      word >> 80 & 0x3FFFF)


# ============================================================================
# Hits
# ============================================================================

@dataclass(frozen=True)
class Hit:
    x: int
    y: int
    z: int
    index: int

    def stored(self):
        return ((self.x & 0xFFFF)
                | (self.y & 0xFFFF) << 16
                | (self.z & 0xFFFF) << 32
                | (self.index & 0xFFF) << 48)

    @staticmethod
    def from_stored(word):
        return Hit(signed(word, 16),
                   signed(word >> 16, 16),
                   signed(word >> 32, 16),
                   word >> 48 & 0xFFF)


def port_hit(x, y, z, layer, bin_number, reserved=0):
    tag = (layer & 7) << 13 | (bin_number & 31) << 8 | (reserved & 0xFF)
    return (x & 0xFFFF) | (y & 0xFFFF) << 16 | (z & 0xFFFF) << 32 | tag << 48


# ============================================================================
# Fit
# ============================================================================

@dataclass(frozen=True)
class FitResult:
    kappa: int
    chi2: int
    passed: bool
    phi: int
    theta: int
    s1: int
    s2: int
    s3: int
    c: int

    def tile_word(self):
        return (self.kappa & 0x3FFFF) | self.chi2 << 18 | int(self.passed) << 34


def fit(outer, h2, h3, kind, config):
    if kind == 0:
        a, b, c = outer, h2, h3
    else:
        a, b, c = h2, h3, outer

    # chords
    dx1 = b.x - a.x
    dy1 = b.y - a.y
    dz1 = b.z - a.z
    dx2 = c.x - b.x
    dy2 = c.y - b.y
    dz2 = c.z - b.z
    dx3 = c.x - a.x
    dy3 = c.y - a.y
    s1 = dx1 * dx1 + dy1 * dy1
    s2 = dx2 * dx2 + dy2 * dy2
    s3 = dx3 * dx3 + dy3 * dy3
    cross = dx1 * dy2 - dy1 * dx2

    # curvature
    r1 = rsqrt(s1)
    r2 = rsqrt(s2)
    r3 = rsqrt(s3)
    p1 = sat(rnd(cross * r1, 28), 20)
    phi = sat(rnd(p1 * r2, 8), 22)
    kappa = sat(rnd(phi * r3, 19), CURV_W)

    # kinks
    t1 = sat(rnd(dz1 * r1, 8), 24)
    t2 = sat(rnd(dz2 * r2, 8), 24)
    theta = sat(t2 - t1, 22)
    phi16 = sat(rnd(phi, 4), 16)
    theta16 = sat(rnd(theta, 4), 16)

    # chi-square and cut
    w_phi, w_theta = config.weights(kind)
    chi2 = usat(rnd(w_phi * phi16 * phi16 + w_theta * theta16 * theta16, 24), CHI2_W)
    return FitResult(kappa, chi2, chi2 <= config.chi2_cut, phi, theta, s1, s2, s3, cross)


# ============================================================================
# Hit writer
# ============================================================================

@dataclass
class Frame:
    number: int
    bins: list = field(default_factory=lambda: [[[] for _ in range(N_BINS)] for _ in range(N_LAYERS)])
    words: int = 0
    hit_drops: int = 0
    malformed: int = 0

    def occupancy(self):
        return [[len(hits) for hits in layer] for layer in self.bins]


def store_hit(frame, word, index):
    tag = word >> 48 & 0xFFFF
    layer = tag >> 13
    if layer == 0:
        return
    bin_number = tag >> 8 & 31
    if layer > N_LAYERS or tag & 0xFF or index >= INDEX_LIMIT:
        frame.hit_drops = usat(frame.hit_drops + 1, 16)
        return
    slots = frame.bins[layer - 1][bin_number]
    if len(slots) >= BIN_SLOTS:
        frame.hit_drops = usat(frame.hit_drops + 1, 16)
        return
    slots.append(Hit(signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 16), index))


def write_hits(words):
    """Bins a stream of (sof, eof, data) port words.

    Returns the closed frames in order and the frame still open at the end
    of the stream, if any.
    """
    frames = []
    current = None
    stray = 0
    number = 0
    for sof, eof, data in words:
        if sof:
            if current is not None:
                current.malformed = usat(current.malformed + 1, 8)
                frames.append(current)
            current = Frame(number % 256)
            current.malformed = usat(stray, 8)
            stray = 0
            number += 1
        elif current is None:
            stray += 1
            continue

        beat = current.words
        store_hit(current, data & MASK64, 2 * beat)
        store_hit(current, data >> 64 & MASK64, 2 * beat + 1)
        current.words += 1

        if eof:
            frames.append(current)
            current = None
    return frames, current


# ============================================================================
# Enumeration
# ============================================================================

@dataclass
class Anchor:
    bin: int
    doublets: list
    outers: list

    def rounds(self):
        return [self.doublets[start:start + GROUP_SIZE]
                for start in range(0, len(self.doublets), GROUP_SIZE)]


def window(anchor_bin):
    return range(max(anchor_bin - 1, 0), min(anchor_bin + 1, N_BINS - 1) + 1)


def anchors(frame):
    layer1, layer2, layer3, layer4 = frame.bins
    for b in range(N_BINS):
        bins = window(b)
        doublets = [(h2, h3) for h2 in layer2[b] for w in bins for h3 in layer3[w]]
        outers = ([(o, 0) for w in bins for o in layer1[w]]
                  + [(o, 1) for w in bins for o in layer4[w]])
        if doublets and outers:
            yield Anchor(b, doublets, outers)


def anchor_work(occupancy):
    """(doublets, outer hits) of every anchor with work, from bin counts."""
    n1, n2, n3, n4 = occupancy
    work = []
    for b in range(N_BINS):
        bins = window(b)
        doublets = n2[b] * sum(n3[w] for w in bins)
        outers = sum(n1[w] + n4[w] for w in bins)
        if doublets and outers:
            work.append((doublets, outers))
    return work


def triplet_count(occupancy):
    return sum(d * o for d, o in anchor_work(occupancy))


# ============================================================================
# Linker
# ============================================================================

def link_doublet(results, window_size, first_kind=0):
    """Applies the pairing rule to one doublet's passing results.

    results holds (kind, outer, FitResult) in stream order, with every
    result of first_kind ahead of the other kind. Returns the matched
    (kind-0, kind-1) pairs in the order in which the lane forms them and
    the number of results dropped.
    """
    stored = []
    counts = [0, 0]
    drops = 0
    pairs = []
    for kind, outer, result in results:
        counts[kind] += 1
        if counts[kind] > 4:
            drops += 1
            continue
        if kind == first_kind:
            stored.append((outer, result))
            continue
        for entry_outer, entry in stored:
            if abs(entry.kappa - result.kappa) <= window_size:
                if kind == 1:
                    pairs.append(((entry_outer, entry), (outer, result)))
                else:
                    pairs.append(((outer, result), (entry_outer, entry)))
    return pairs, drops


def track_word(first, second, h2, h3, frame_number):
    outer1, result1 = first
    outer4, result4 = second
    curvature = sat(rnd(result1.kappa + result4.kappa, 1), CURV_W)
    chi2 = usat(result1.chi2 + result4.chi2, CHI2_W)
    return (outer1.index
            | h2.index << 12
            | h3.index << 24
            | outer4.index << 36
            | (curvature & 0x3FFFF) << 48
            | chi2 << 66
            | (frame_number & 0xFF) << 82)


def trailer_word(fitted, passed, tracks, pair_drops, hit_drops, frame_number, malformed):
    return (fitted
            | passed << 24
            | usat(tracks, 16) << 48
            | usat(pair_drops, 16) << 64
            | usat(hit_drops, 16) << 80
            | (frame_number & 0xFF) << 96
            | usat(malformed, 8) << 104)


# ============================================================================
# Frame processing
# ============================================================================

@dataclass
class FrameResult:
    number: int
    tracks: list
    trailer: int
    fitted: int
    passed: int
    pair_drops: int
    hit_drops: int
    malformed: int
    triplets: list = None

    def words(self):
        return [(0, word) for word in sorted(self.tracks)] + [(1, self.trailer)]


def run_frame(frame, config, keep_triplets=False):
    fitted = 0
    passed = 0
    pair_drops = 0
    tracks = []
    triplets = [] if keep_triplets else None
    for anchor in anchors(frame):
        for group_round in anchor.rounds():
            for h2, h3 in group_round:
                passing = []
                for outer, kind in anchor.outers:
                    result = fit(outer, h2, h3, kind, config)
                    fitted += 1
                    if keep_triplets:
                        triplets.append((outer, h2, h3, kind, result))
                    if result.passed:
                        passed += 1
                        passing.append((kind, outer, result))
                pairs, drops = link_doublet(passing, config.curv_window)
                pair_drops += drops
                tracks.extend(track_word(a, b, h2, h3, frame.number) for a, b in pairs)
    trailer = trailer_word(fitted, passed, len(tracks), pair_drops,
                           frame.hit_drops, frame.number, frame.malformed)
    return FrameResult(frame.number, tracks, trailer, fitted, passed, pair_drops,
                       frame.hit_drops, frame.malformed, triplets)


def run(words, configs):
    """Runs a hit-port stream with one configuration per started frame."""
    frames, open_frame = write_hits(words)
    if open_frame is not None:
        raise ValueError("stream ends inside a frame")
    if len(configs) < len(frames):
        raise ValueError("fewer configurations than frames")
    return [run_frame(frame, config) for frame, config in zip(frames, configs)]


def output_words(results):
    words = []
    for result in results:
        words.extend(result.words())
    return words


# ============================================================================
# Throughput
# ============================================================================

def schedule(frames_work, n_tiles=N_TILES):
    """Places anchors on groups of four tiles and returns (fits, cycles).

    A free group takes the next anchor of the frame stream. A round lasts one
    cycle per outer hit, and the frames follow one another without a gap.
    """
    groups = n_tiles // GROUP_SIZE
    free = [(0, g) for g in range(groups)]
    heapq.heapify(free)
    fits = 0
    for work in frames_work:
        for doublets, outers in work:
            start, group = heapq.heappop(free)
            rounds = -(-doublets // GROUP_SIZE)
            heapq.heappush(free, (start + rounds * outers, group))
            fits += doublets * outers
    cycles = max(end for end, _ in free)
    return fits, cycles


def poisson(rng, mean):
    limit = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def poisson_occupancy(rng, mean):
    return [[min(poisson(rng, mean), BIN_SLOTS) for _ in range(N_BINS)]
            for _ in range(N_LAYERS)]


def predicted_rate(mean, frames=2000, n_tiles=N_TILES, seed=1):
    rng = random.Random(seed)
    work = [anchor_work(poisson_occupancy(rng, mean)) for _ in range(frames)]
    fits, cycles = schedule(work, n_tiles)
    return fits / cycles


def frames_rate(frames, n_tiles=N_TILES):
    fits, cycles = schedule([anchor_work(frame.occupancy()) for frame in frames], n_tiles)
    return fits, cycles


# ============================================================================
# Command line
# ============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Triplet fit processor model")
    commands = parser.add_subparsers(dest="command", required=True)

    rate = commands.add_parser("rate", help="predicted fit rate at Poisson occupancy")
    rate.add_argument("--mean", type=float, nargs="+", default=[3.0, 2.0, 1.0])
    rate.add_argument("--tiles", type=int, default=N_TILES)
    rate.add_argument("--frames", type=int, default=2000)
    rate.add_argument("--seed", type=int, default=1)

    rsqrt_command = commands.add_parser("rsqrt", help="reciprocal square root of s")
    rsqrt_command.add_argument("s", type=int)

    args = parser.parse_args(argv)

    if args.command == "rate":
        print(f"{'mean':>6} {'tiles':>6} {'G fits/s':>9}")
        for mean in args.mean:
            value = predicted_rate(mean, args.frames, args.tiles, args.seed)
            print(f"{mean:6.2f} {args.tiles:6d} {value:9.3f}")
    elif args.command == "rsqrt":
        value = rsqrt(args.s)
        reference = 2 ** 28 / math.sqrt(args.s) if args.s else float("inf")
        print(f"rsqrt({args.s}) = {value}  (2**28/sqrt(s) = {reference:.3f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
