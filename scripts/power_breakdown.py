#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Power of a level's own cells by kind, from a sign-off run
# ==============================================================================

import argparse
import json
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_breakdown  # noqa: E402

# Kinds of cell_breakdown.py, gathered as the power report gives them
GROUPS = (
    ("clock tree and gates", ("clock tree", "synthesized clock gates", "clock gate copies")),
    ("hold buffers", ("hold buffers",)),
    ("flops and latches", ("synthesized flops", "scan lock-up latches")),
    ("other logic", ("synthesized logic", "synthesized tie cells", "restructured logic",
                     "setup repair buffers", "slew and load buffers", "port buffers",
                     "scan enable buffers", "tie cells")),
)
APART = cell_breakdown.BLOCK_KINDS + cell_breakdown.PHYSICAL_KINDS


def read_instances(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"power_breakdown: {path} has no instance, cell and total_w columns")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"power_breakdown: {path}:{number}: {len(fields)} fields, not {len(header)}")
            power[cell_breakdown.unescape(fields[0])] = float(fields[column])
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder, with report.json and power/")
    parser.add_argument("--lef", dest="lefs", action="append", default=[], help="LEF of a macro or hardened block")
    parser.add_argument("--label", default="", help="heading of the table")
    args = parser.parse_args()

    report = json.load(open(os.path.join(args.signoff, "report.json")))
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    needed = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    missing = [name for name in needed if figures.get(name, {}).get("value") is None]
    if missing:
        raise SystemExit(f"power_breakdown: the run's power check gives no {', '.join(missing)}")
    value = {name: figures[name]["value"] for name in needed}

    masters = cell_breakdown.read_libraries(args.lefs)
    design = cell_breakdown.read_def(os.path.join(args.signoff, "layout", "final.def"), masters)
    kinds, unknown, examples = cell_breakdown.classify(design, masters)
    if unknown:
        raise SystemExit(f"power_breakdown: {sum(unknown.values())} cells fit no kind, e.g. "
                         f"{next(iter(examples.values()))}")
    power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))

    by_kind = Counter()
    unpowered = []
    for name, kind in kinds.items():
        if kind in APART:
            continue
        name = cell_breakdown.unescape(name)
        if name not in power:
            unpowered.append(name)
            continue
        by_kind[kind] += power[name] * 1e3
    if unpowered:
        raise SystemExit(f"power_breakdown: {len(unpowered)} own cells have no power line, e.g. {unpowered[0]}")

    own = sum(by_kind.values())
    lines = [f"Power of the own cells at the power check's corner, mW {args.label}".rstrip()]
    for group, members in GROUPS:
        total = sum(by_kind[kind] for kind in members)
        lines.append(f"{group:<28} {total:8.2f}  {100 * total / own:5.1f}%")
        for kind in members:
            if by_kind[kind]:
                lines.append(f"  {kind:<26} {by_kind[kind]:8.2f}")
    lines.append(f"{'own cells':<28} {own:8.2f}")
    lines.append("")
    lines.append("Sign-off's figures, mW")
    for name in needed:
        lines.append(f"{name:<28} {value[name]:8.2f}")
    lines.append(f"{'power less macros':<28} {value['power_mw'] - value['macro_power_mw']:8.2f}")
    print("\n".join(lines))

    # the own cells and the sign-off's total less its macros must agree
    difference = own - (value["power_mw"] - value["macro_power_mw"])
    if abs(difference) > 0.01 * own:
        print(f"power_breakdown: own cells sum to {own:.2f} mW, {difference:+.2f} mW off the sign-off's total "
              "less macros", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
