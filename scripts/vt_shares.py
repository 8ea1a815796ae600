#!/usr/bin/env python3
# ==============================================================================
# vt_shares.py
# Threshold-voltage shares by cell count
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

# Vt mix after the recovery, in every tile and in the top
SLVT_MAX = 35.0
RVT_MIN = 30.0


def masters_from_def(text):
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        sys.exit("vt_shares: no COMPONENTS in the DEF")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", block.group(1), re.M)


def masters_from_netlist(text):
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return match.group(1) if match else None


def shares(masters):
    counts = Counter(flavour(master) for master in masters)
    total = sum(counts[key] for key, _ in FLAVOURS)
    return total, {name: 100.0 * counts[key] / max(total, 1) for key, name in FLAVOURS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed DEF or netlist")
    parser.add_argument("--check", action="store_true",
                        help="exit 1 unless the logic cells meet the mix after the recovery")
    args = parser.parse_args()

    text = open(args.design).read()
    masters = masters_from_def(text) if re.search(r"^DESIGN ", text, re.M) else masters_from_netlist(text)
    logic = [master for master in masters if not PHYSICAL.match(master)]
    others = len(masters) - len([master for master in masters if flavour(master)])

    print(f"{'Cells':<22} {'Count':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7}")
    for label, group in (("logic", logic), ("with taps and fill", masters)):
        total, share = shares(group)
        print(f"{label:<22} {total:>8} {share['SLVT']:>6.1f}% {share['LVT']:>6.1f}% {share['RVT']:>6.1f}%")
    if others:
        print(f"{others} macros or cells of no flavour are not counted")

    total, share = shares(logic)
    met = share["SLVT"] <= SLVT_MAX and share["RVT"] >= RVT_MIN
    print(f"mix of logic cells {'meets' if met else 'misses'} the target: "
          f"SLVT {share['SLVT']:.1f}% (at most {SLVT_MAX:g}%), RVT {share['RVT']:.1f}% (at least {RVT_MIN:g}%)")
    return 1 if args.check and not met else 0


if __name__ == "__main__":
    sys.exit(main())
