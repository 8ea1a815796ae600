#!/usr/bin/env python3
# ==============================================================================
# vt_leakage.py
# Vt shares and leakage at TT of each partition, closed and recovered
# ==============================================================================
#
# Reads the routed DEFs of both levels before and after the Vt recovery, and
# the kit's TT Liberty. A standard cell's leakage is the sum of the Liberty's
# leakage_power groups that carry no condition (one for each supply pin),
# which the library gives as the mean over its input states. Taps, fill and
# decaps are left out of the counts and carry no leakage in the Liberty. An
# SRAM's leakage is its cell_leakage_power from the kit's only view of it, a
# typical one, so it is an estimate.

import argparse
import glob
import gzip
import re
import sys
from collections import Counter

from vt_shares import FLAVOURS, PHYSICAL, flavour, masters_from_def

CELL = re.compile(r'\scell\s*\(\s*"?([^")\s]+)"?\s*\)')
PLAIN_LEAKAGE = re.compile(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-0-9.eE+]+)\s*;\s*related_pg_pin\s*:\s*\w+\s*;\s*\}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_leakage_pw(paths):
    """Unconditional leakage of every cell, in pW."""
    leakage = {}
    for path in paths:
        text = read_text(path)
        if not re.search(r'leakage_power_unit\s*:\s*"1pW"', text):
            sys.exit(f"vt_leakage: {path} does not give leakage in pW")
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            leakage[name] = sum(float(value) for value in PLAIN_LEAKAGE.findall(text, start, end))
    if not leakage:
        sys.exit("vt_leakage: no cells read from the TT libraries")
    return leakage


def macro_leakage_uw(path, name):
    text = read_text(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    cell = re.search(r'\scell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)(.*?)cell_leakage_power\s*:\s*([-0-9.eE+]+)',
                     text, re.S)
    if not unit or not cell:
        sys.exit(f"vt_leakage: no leakage of {name} in {path}")
    scale = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3}.get(unit.group(1))
    if scale is None:
        sys.exit(f"vt_leakage: unknown leakage unit {unit.group(1)} in {path}")
    return float(cell.group(2)) * scale


def components(path):
    return masters_from_def(open(path).read())


class Partition:
    """Logic cells by flavour and their leakage in uW, scalable by copies."""

    def __init__(self, counts=None, leakage_uw=0.0, estimate=False):
        self.counts = Counter(counts or {})
        self.leakage_uw = leakage_uw
        self.estimate = estimate

    def plus(self, other, copies=1):
        counts = Counter(self.counts)
        for key, value in other.counts.items():
            counts[key] += copies * value
        return Partition(counts, self.leakage_uw + copies * other.leakage_uw, self.estimate or other.estimate)

    @property
    def cells(self):
        return sum(self.counts[key] for key, _ in FLAVOURS)

    def share(self, key):
        return 100.0 * self.counts[key] / self.cells if self.cells else 0.0


def logic_partition(masters, leakage, macros):
    counts = Counter()
    total = 0.0
    unknown = Counter()
    for master in masters:
        if master in macros or PHYSICAL.match(master):
            continue
        key = flavour(master)
        if key is None or master not in leakage:
            unknown[master] += 1
            continue
        counts[key] += 1
        total += leakage[master]
    if unknown:
        sys.exit(f"vt_leakage: cells without a flavour or TT leakage: {dict(unknown)}")
    return Partition(counts, total * 1e-6)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="the kit's NLDM Liberty folder")
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--sram", required=True, help="SRAM cell name")
    parser.add_argument("--tile", required=True, help="tile cell name")
    parser.add_argument("--tile-closed", required=True)
    parser.add_argument("--tile-recovered", required=True)
    parser.add_argument("--top-closed", required=True)
    parser.add_argument("--top-recovered", required=True)
    args = parser.parse_args()

    paths = sorted(path for vt in ("RVT", "LVT", "SLVT") for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
                   for path in glob.glob(f"{args.lib_dir}/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
    leakage = cell_leakage_pw(paths)
    macros = {args.sram, args.tile}
    sram_uw = macro_leakage_uw(args.sram_lib, args.sram)

    rows = {}
    for state, tile_def, top_def in (("closed", args.tile_closed, args.top_closed),
                                     ("recovered", args.tile_recovered, args.top_recovered)):
        top_masters = components(top_def)
        tiles = top_masters.count(args.tile)
        srams = top_masters.count(args.sram)
        if not tiles or not srams:
            sys.exit(f"vt_leakage: {top_def} holds {tiles} tiles and {srams} SRAMs")
        tile = logic_partition(components(tile_def), leakage, macros)
        top = logic_partition(top_masters, leakage, macros)
        memory = Partition(leakage_uw=srams * sram_uw, estimate=True)
        block = Partition().plus(tile, tiles).plus(top).plus(memory)
        rows[state] = [(f"tile (one of {tiles})", tile), ("top's own logic", top),
                       (f"SRAMs ({srams})", memory), (f"block ({tiles} tiles, top, {srams} SRAMs)", block)]

    print("Vt shares of logic cells and leakage at TT, before and after the Vt recovery")
    print("Taps, fill and decaps are left out. Leakage marked * rests on the SRAM's single")
    print("typical view and is an estimate.")
    print()
    header = f"{'Partition':<34} {'State':<10} {'Cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'Leakage uW':>11}"
    print(header)
    print("-" * len(header))
    for index in range(4):
        for state in ("closed", "recovered"):
            label, part = rows[state][index]
            mark = "*" if part.estimate else " "
            if part.cells:
                shares = " ".join(f"{part.share(key):>6.1f}%" for key, _ in FLAVOURS)
            else:
                shares = f"{'-':>7} {'-':>7} {'-':>7}"
            print(f"{label if state == 'closed' else '':<34} {state:<10} {part.cells:>8} {shares} "
                  f"{part.leakage_uw:>10.1f}{mark}")
        before = rows["closed"][index][1].leakage_uw
        after = rows["recovered"][index][1].leakage_uw
        saved = 100.0 * (1.0 - after / before) if before else 0.0
        print(f"{'':<34} {'saved':<10} {'':>8} {'':>7} {'':>7} {'':>7} {saved:>10.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
