#!/usr/bin/env python3
# ==============================================================================
# check_clock_targets.py
# The top's clock and hold buffer targets after its ECO stage
# ==============================================================================

import argparse
import re
import sys


def last_column(path, label):
    """Last number of the first row that starts with label, in a column table."""
    with open(path) as handle:
        for line in handle:
            if line.startswith(label):
                fields = line[len(label):].split()
                if fields and all(re.fullmatch(r"-?\d+(\.\d+)?", field) for field in fields):
                    return float(fields[-1])
                raise ValueError(f"{path}: row '{label}' has no figures: {line.strip()}")
    raise ValueError(f"{path}: no row '{label}'")


def section(path, title):
    lines = open(path).read().split("\n")
    if title not in lines:
        raise ValueError(f"{path}: no section '{title}'")
    start = lines.index(title) + 2
    end = start
    while end < len(lines) and lines[end].strip():
        end += 1
    return lines[start:end]


def key_value(path, key):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == key:
                return float(fields[-1])
    raise ValueError(f"{path}: no line '{key}'")


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--breakdown", required=True, help="cell breakdown of the top, ECO stage last")
    parser.add_argument("--links", required=True, help="scan link report of the ECO stage")
    parser.add_argument("--trunk", required=True, help="trunk report of the ECO stage")
    parser.add_argument("--pending", required=True, help="signoff/pending: own keys there stay open")
    parser.add_argument("--hold-buffers", type=int, required=True)
    parser.add_argument("--scan-links", type=int, required=True)
    parser.add_argument("--crossing-buffers", type=int, required=True)
    parser.add_argument("--tap-spread-ps", type=float, required=True)
    args = parser.parse_args()

    try:
        crossing = 0
        for row in section(args.breakdown, "Hold buffers by the clocks that launch and capture their paths"):
            label = re.split(r"\s{2,}", row.strip())[0]
            clocks = set(re.findall(r"axi_clk|(?<!axi_)clk", label))
            if {"clk", "axi_clk"} <= clocks:
                crossing += int(row.split()[-1])
        figures = [
            ("hold_buffers", last_column(args.breakdown, "hold buffers"), args.hold_buffers),
            ("scan_links_with_hold_buffers", key_value(args.links, "links_with_hold_buffers"), args.scan_links),
            ("crossing_hold_buffers", crossing, args.crossing_buffers),
            ("tap_spread_late_ps", key_value(args.trunk, "tap_spread_late_ps"), args.tap_spread_ps),
            ("tap_spread_early_ps", key_value(args.trunk, "tap_spread_early_ps"), args.tap_spread_ps),
        ]
        pending = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"check_clock_targets: {error}")
        return 1

    failed = 0
    for key, value, limit in figures:
        met = value <= limit
        if met and key in pending:
            verdict = "FAIL"
            note = "met, but listed in signoff/pending"
            failed += 1
        elif met:
            verdict, note = "PASS", ""
        elif key in pending:
            verdict, note = "OPEN", "listed in signoff/pending"
        else:
            verdict, note = "FAIL", ""
            failed += 1
        print(f"{verdict:<5} {key:<30} {value:>10g}  at most {limit:g}  {note}".rstrip())
    print(f"check_clock_targets: {failed} failed" if failed else "check_clock_targets: passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
