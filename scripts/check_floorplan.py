#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design against the floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
             for flavour in ("R", "L", "SL")]

# Utilization of the placed tile: 58% is set at the floorplan, and port
# buffers and repair add about two points.
UTILIZATION_TARGET = 58.0
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 4.0

CHANNEL_LIMIT = 12.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Pin sides: port pattern, edge and the share of that edge it may use.
PIN_SIDES = {
    "tfp_tile": [
        (r".*", "east", 0.0, 1.0),
    ],
    "tfp_top": [
        (r"hit_.*", "west", 0.0, 0.5),
        (r"arc_in_.*", "west", 0.0, 1.0),
        (r"trk_.*", "east", 0.5, 1.0),
        (r"arc_out_.*", "east", 0.0, 1.0),
        (r"s_axi_.*", "south", 0.0, 1.0),
        (r"(clk|axi_clk|rst_n|axi_rst_n|test_mode|scan_en|scan_in.*|scan_out.*)", "south", 0.0, 1.0),
    ],
}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    pin_layers = defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "LAYER" and pin and macro:
                pin_layers[(macro, pin)].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, classes, pin_layers


def sections(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    return units, die, found, rows


def statements(block):
    for statement in block.split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].split()


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    if not os.path.exists(args.def_path):
        print(f"FAIL  {args.def_path} does not exist")
        return 1

    settings = read_settings(args.settings)
    macro_lefs = [path.replace("$(FLOW_HOME)", os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                      .replace("$(SRAM_DIR)", PLATFORM)
                      .replace("$(TILE_VIEWS)", settings.get("TILE_VIEWS", ""))
                  for path in settings.get("MACRO_LEFS", "").split()]
    sizes, classes, pin_layers = read_lef_sizes(CELL_LEFS + macro_lefs)
    units, die, found, rows = sections(args.def_path)
    report = Report()
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    print(f"      {args.level}: die {die_width:.3f} x {die_height:.3f} um")

    # components
    components = {}
    for words in statements(found["COMPONENTS"]):
        name, master = plain(words[0]), words[1]
        location, orientation = None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                orientation = words[index + 5]
        components[name] = (master, location, orientation)

    macros = {name: value for name, value in components.items()
              if classes.get(value[0]) == "BLOCK"}
    unplaced = [name for name, value in components.items() if value[1] is None]
    report.result(not unplaced, f"every component placed ({len(unplaced)} not)")

    def box(name):
        master, (x, y), orientation = components[name]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # utilization
    core_area = 0.0
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = float(x) / units, float(y) / units
        width = int(count_x) * float(step_x) / units
        height = 0.270
        core = [min(core[0], x), min(core[1], y), max(core[2], x + width), max(core[3], y + height)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(sizes[master][0] * sizes[master][1]
                    for master, _, _ in components.values()
                    if master in sizes and classes.get(master) != "BLOCK")
    macro_area = sum(sizes[value[0]][0] * sizes[value[0]][1] for value in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if args.level == "tfp_tile":
        low = UTILIZATION_TARGET - UTILIZATION_BELOW
        high = UTILIZATION_TARGET + UTILIZATION_ABOVE
        report.result(low <= utilization <= high,
                      f"utilization {utilization:.1f}% within {low:.0f} to {high:.0f}% "
                      f"(target {UTILIZATION_TARGET:.0f}%)")
        setting = float(settings.get("CORE_UTILIZATION", 0))
        report.result(setting == UTILIZATION_TARGET, f"CORE_UTILIZATION is {setting:g}")
    else:
        print(f"      utilization {utilization:.1f}% of the core, macros included")

    # keep-outs
    halo = float(settings.get("MACRO_HALO", 0))
    intrusions = []
    macro_boxes = [(name, box(name)) for name in macros]
    for name, (master, location, orientation) in components.items():
        if name in macros or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        x0, y0, x1, y1 = location[0], location[1], location[0] + width, location[1] + height
        for macro, (mx0, my0, mx1, my1) in macro_boxes:
            if x1 > mx0 - halo + 1e-6 and x0 < mx1 + halo - 1e-6 and \
               y1 > my0 - halo + 1e-6 and y0 < my1 + halo - 1e-6:
                intrusions.append(f"{name} at {macro}")
    if macros:
        report.result(not intrusions and halo >= 2.0,
                      f"no cell within the {halo:g} um keep-out of {len(macros)} macros"
                      + (f" ({len(intrusions)} do, such as {intrusions[0]})" if intrusions else ""))

    # pins
    pins = {}
    for words in statements(found["PINS"]):
        name = plain(words[0])
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[name] = (layer, use, location)

    def edge(location):
        x, y = location
        if abs(x - die[0]) < 0.5:
            return "west", (y - die[1]) / die_height
        if abs(x - die[2]) < 0.5:
            return "east", (y - die[1]) / die_height
        if abs(y - die[1]) < 0.5:
            return "south", (x - die[0]) / die_width
        if abs(y - die[3]) < 0.5:
            return "north", (x - die[0]) / die_width
        return "inside", 0.0

    misplaced = []
    for name, (layer, use, location) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            misplaced.append(f"{name} unplaced")
            continue
        side, share = edge(location)
        for pattern, wanted, low, high in PIN_SIDES[args.level]:
            if re.fullmatch(pattern, name.split("[")[0]) or re.fullmatch(pattern, name):
                if side != wanted or not low - 0.01 <= share <= high + 0.01:
                    misplaced.append(f"{name} on the {side} edge at {share:.2f}, not {wanted} "
                                     f"{low:.1f}-{high:.1f}")
                break
        else:
            misplaced.append(f"{name} has no side")
    signal_pins = sum(1 for value in pins.values() if value[1] not in ("POWER", "GROUND"))
    report.result(not misplaced, f"{signal_pins} signal pins on their edges"
                  + (f" ({len(misplaced)} not, such as {misplaced[0]})" if misplaced else ""))

    # layers
    top_layer = settings.get("MAX_ROUTING_LAYER")
    wanted_top = {"tfp_tile": "M6", "tfp_top": "M7"}[args.level]
    report.result(top_layer == wanted_top, f"signal routing up to {top_layer}, limit {wanted_top}")
    high_pins = [name for name, (layer, use, _) in pins.items()
                 if use not in ("POWER", "GROUND") and layer
                 and LAYER_ORDER.index(layer) > LAYER_ORDER.index(wanted_top)]
    report.result(not high_pins, f"signal pins at or below {wanted_top}")
    supply_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)\b", found["SPECIALNETS"]))
    if args.level == "tfp_tile":
        highest = max(supply_layers, key=LAYER_ORDER.index) if supply_layers else None
        supply_pin_layers = {layer for layer, use, _ in pins.values() if use in ("POWER", "GROUND")}
        report.result(highest == "M6" and supply_pin_layers == {"M6"},
                      f"supply grid up to {highest}, supply pins on {sorted(supply_pin_layers)}")
    else:
        report.result({"M8", "M9"} <= supply_layers,
                      f"supply mesh on {sorted(supply_layers & {'M7', 'M8', 'M9'})}")

    # array, channels and SRAM pairs
    if args.level == "tfp_top":
        tiles = sorted((box(name) + (components[name][2], name) for name in macros
                        if components[name][0] == settings.get("TILE_MASTER")),
                       key=lambda entry: (entry[1], entry[0]))
        axis = (die[0] + die[2]) / 2.0
        facing = [name for x0, y0, x1, y1, orientation, name in tiles
                  if (orientation == "N" and x1 > axis) or (orientation == "FN" and x0 < axis)]
        report.result(len(tiles) == 12 and not facing,
                      f"{len(tiles)} tiles, left column R0 and right column MY facing the spine")
        row_bottoms = sorted({round(entry[1], 3) for entry in tiles})
        row_tops = sorted({round(entry[3], 3) for entry in tiles})
        channels = [bottom - top for top, bottom in zip(row_tops, row_bottoms[1:])]
        report.result(bool(channels) and max(channels) <= CHANNEL_LIMIT + 1e-6,
                      f"channels between tile rows {', '.join(f'{c:.2f}' for c in channels)} um, "
                      f"at most {CHANNEL_LIMIT:g}")
        left = [entry for entry in tiles if entry[4] == "N"]
        right = [entry for entry in tiles if entry[4] == "FN"]
        if left and right:
            print(f"      spine {min(e[0] for e in right) - max(e[2] for e in left):.3f} um wide")

        srams = sorted((box(name) + (components[name][2], name) for name in macros
                        if components[name][0] == settings.get("SRAM_MASTER")))
        wrong = []
        for first, second in zip(srams[0::2], srams[1::2]):
            # fakeram pins lie on the macro's own west edge: east after MY (FN)
            if first[4] != "FN" or second[4] != "N":
                wrong.append(f"{first[5]} {first[4]} / {second[5]} {second[4]}")
        report.result(len(srams) == 8 and not wrong,
                      f"{len(srams)} SRAMs in pairs with pin edges facing their channel"
                      + (f" ({wrong[0]})" if wrong else ""))

    # scan
    report_scan(report, args.level, settings, components, found["NETS"])

    print(f"{report.failures} failed" if report.failures else "floorplan check passed")
    return 1 if report.failures else 0


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

def report_scan(report, level, settings, components, nets_block):
    pin_net = {}
    net_pins = defaultdict(list)
    for words in statements(nets_block):
        net = plain(words[0])
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                owner, pin = plain(words[index + 1]), plain(words[index + 2])
                pin_net[(owner, pin)] = net
                net_pins[net].append((owner, pin))

    plain_flops = [name for name, value in components.items() if value[0].startswith("DFF")]
    report.result(not plain_flops, f"no plain flops left ({len(plain_flops)})")

    scan_flops = {name for name, value in components.items() if value[0].startswith("SDF")}

    def driver(net):
        for owner, pin in net_pins.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_in") or pin in ("clk", "axi_clk"):
                    return owner, pin
            elif pin in ("Y", "QN", "GCLK"):
                return owner, pin
        return None

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            feed = "CLK" if (owner, "CLK") in pin_net else "A"
            net = pin_net.get((owner, feed))
        return None

    def source(net):
        # the flop or port behind a net, through the buffers, inverters and
        # lock-up latches that the flow adds
        for _ in range(64):
            drivers = [(owner, pin) for owner, pin in net_pins.get(net, [])
                       if (owner == "PIN" and pin.startswith("scan_in")) or pin in ("Y", "QN", "Q")]
            if not drivers:
                return None
            owner, pin = drivers[0]
            if owner == "PIN":
                return pin
            if pin == "QN":
                return owner
            if components[owner][0].startswith("DLL"):
                net = pin_net.get((owner, "D"))
            elif components[owner][0].startswith(("BUF", "INV", "CKINV")):
                net = pin_net.get((owner, "A"))
            else:
                return None
        return None

    following = {}
    for flop in scan_flops:
        previous = source(pin_net.get((flop, "SI")))
        if previous is not None:
            following.setdefault(previous, []).append(flop)

    chains = settings.get("SCAN_CHAINS", "")
    words = re.findall(r"\{[^}]*\}|\S+", chains)
    expected = {}
    for clock, numbers in zip(words[0::2], words[1::2]):
        for number in numbers.strip("{}").split():
            expected[int(number)] = clock

    first_stage = settings.get("SCAN_SYNC_STAGES", "").split()[:1]
    stitched = 0
    covered = set()
    for number, clock in sorted(expected.items()):
        members = []
        clocks = set()
        current = f"scan_in[{number}]"
        while len(following.get(current, [])) == 1 and following[current][0] not in covered:
            current = following[current][0]
            covered.add(current)
            members.append(current)
            clocks.add(clock_of(current))
        forks = len(following.get(current, [])) > 1
        last = source(pin_net.get(("PIN", f"scan_out[{number}]")))
        ends_here = bool(members) and last == members[-1]
        bad_end = bool(members) and bool(first_stage) and f".{first_stage[0]}" in members[-1]
        ok = ends_here and clocks == {clock} and not bad_end and not forks
        report.result(ok, f"chain {number}: {len(members)} flops on {sorted(c or '?' for c in clocks)}, "
                          f"from scan_in[{number}] to scan_out[{number}]"
                          + ("" if ends_here else ", not closed")
                          + (", forks" if forks else "")
                          + (", ends on a synchronizer's first stage" if bad_end else ""))
        stitched += ok
    left_out = [name for name in scan_flops if name not in covered]
    report.result(not left_out,
                  f"{stitched} of {len(expected)} chains stitched, "
                  f"{len(scan_flops) - len(left_out)} of {len(scan_flops)} scan flops on them")


if __name__ == "__main__":
    sys.exit(main())
