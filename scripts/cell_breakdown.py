#!/usr/bin/env python3
# ==============================================================================
# cell_breakdown.py
# Cells of a level by unit and by kind
# ==============================================================================

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIBERTY_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
LIBERTY_FLAVOURS = ("RVT", "LVT", "SLVT")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
             for flavour in ("R", "L", "SL")]

PHYSICAL = (("taps", re.compile(r"^TAPCELL")),
            ("fill", re.compile(r"^FILLER")),
            ("decap", re.compile(r"^DECAP")))

# Cells that the layout adds, by the names that its steps give them. A cell
# that is neither synthesized nor matched here stops the script, so that the
# cells of a new step are named here before they are counted.
ADDED_KINDS = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|clkdelay_|clktrunk_|clkbranch_|clkregion_)")),
    ("clock gate copies", re.compile(r"^\S+_part\d+$")),
    ("scan lock-up latches", re.compile(r"^scan_lockup_\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan enable buffers", re.compile(r"^scan_en_port_buffer\d*$")),
    ("setup repair buffers", re.compile(r"^rebuffer\d+$")),
    ("slew and load buffers", re.compile(r"^(load_slew|max_cap)\d+$")),
    ("restructured logic", re.compile(r"^remap\d+$")),
)
# Repair buffers on the scan enable tree are counted with it.
SCAN_TREE_KINDS = ("setup repair buffers", "slew and load buffers", "port buffers")

KIND_ORDER = (
    "synthesized logic", "synthesized flops", "synthesized clock gates", "synthesized tie cells",
    "restructured logic", "setup repair buffers", "slew and load buffers", "port buffers",
    "scan enable buffers", "tie cells", "clock tree", "clock gate copies", "scan lock-up latches", "hold buffers",
)
BLOCK_KINDS = ("hardened blocks", "SRAM macros")
PHYSICAL_KINDS = tuple(name for name, _ in PHYSICAL)

ANONYMOUS = re.compile(r"^_\d+_$")
SCAN_PINS = {"SI": "flop scan inputs", "SE": "flop scan enables"}


# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.directions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.block = False

    def direction(self, pin):
        plain = pin.replace("\\", "")
        return self.directions.get(plain) or self.directions.get(re.sub(r"\[\d+\]$", "", plain))


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path, masters):
    depth = 0
    cell = None
    pin = None
    pin_depth = 0
    with open_text(path) as handle:
        for line in handle:
            text = line.strip()
            if depth == 1:
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = masters.setdefault(match.group(1), Master(match.group(1)))
            elif cell is not None and depth == 2:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match:
                    pin = match.group(2)
                    pin_depth = 3
                elif re.match(r"area\s*:", text):
                    cell.area = float(re.search(r":\s*([\d.eE+-]+)", text).group(1))
                elif re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", text):
                    cell.sequential = True
                elif re.match(r"clock_gating_integrated_cell\s*:", text):
                    cell.clock_gate = True
            elif cell is not None and pin is not None and depth == pin_depth:
                match = re.match(r'direction\s*:\s*"?(\w+)', text)
                if match:
                    cell.directions[pin] = match.group(1)
                if re.match(r"clock\s*:\s*true", text):
                    cell.clock_pins.add(pin)
            depth += text.count("{") - text.count("}")
            if depth < pin_depth:
                pin = None
                pin_depth = 0
            if depth < 2:
                cell = None


def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], Master(words[1]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.block = words[1] == "BLOCK"
            elif words[0] == "SIZE" and macro.area is None:
                macro.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro.directions.setdefault(re.sub(r"\[\d+\]$", "", pin), words[1].lower())
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macro = None


def read_libraries(macro_lefs):
    masters = {}
    for flavour in LIBERTY_FLAVOURS:
        for group in LIBERTY_GROUPS:
            pattern = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*")
            found = glob.glob(pattern)
            if not found:
                sys.exit(f"cell_breakdown: no Liberty file {pattern}")
            for path in found:
                read_liberty(path, masters)
    for path in CELL_LEFS + list(macro_lefs):
        read_lef(path, masters)
    return masters


def area_of(masters, master):
    entry = masters.get(master)
    if entry is None or entry.area is None:
        sys.exit(f"cell_breakdown: no area for {master}")
    return entry.area


def physical_kind(master):
    for kind, pattern in PHYSICAL:
        if pattern.match(master):
            return kind
    return None


# ------------------------------------------------------------------------------
# Designs
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.path = path
        self.cells = {}                  # name -> (master, source)
        self.physical = Counter()
        self.physical_area = Counter()
        self.ports = {}                  # port -> direction
        self.pins = defaultdict(list)    # net -> [(cell or None for a port, pin)]

    def connect(self, masters):
        missing = sorted({master for master, _ in self.cells.values() if master not in masters})
        if missing:
            sys.exit(f"cell_breakdown: no library cell for {', '.join(missing)}")
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, pins in self.pins.items():
            for cell, pin in pins:
                if cell is None:
                    direction = self.ports.get(unescape(pin))
                    if direction == "input":
                        self.drivers[net].append((None, pin))
                    elif direction == "output":
                        self.loads[net].append((None, pin))
                    continue
                if cell not in self.cells:
                    continue
                if masters[self.cells[cell][0]].direction(pin) == "output":
                    self.drivers[net].append((cell, pin))
                    self.outputs[cell].append(net)
                else:
                    self.loads[net].append((cell, pin))
                    self.inputs[cell].append((net, pin))


def read_def(path, masters):
    design = Design(path)
    section = None
    expected = None
    net = None
    collecting = False
    port = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
                if section == "COMPONENTS":
                    expected = int(line.split()[1])
                continue
            if line.startswith("END "):
                section = None
                continue

            if section == "COMPONENTS":
                words = line.split()
                if not words or words[0] != "-":
                    continue
                name, master = words[1], words[2]
                kind = physical_kind(master)
                if kind:
                    design.physical[kind] += 1
                    design.physical_area[kind] += area_of(masters, master)
                    continue
                source = words[words.index("SOURCE") + 1] if "SOURCE" in words else "NETLIST"
                design.cells[name] = (master, source)

            elif section == "PINS":
                words = line.split()
                if words and words[0] == "-":
                    port = unescape(words[1])
                if port and "DIRECTION" in words:
                    design.ports[port] = words[words.index("DIRECTION") + 1].lower()
                    port = None

            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1]
                    collecting = True
                    words = words[2:]
                elif collecting:
                    words = stripped.split()
                else:
                    continue
                index = 0
                while collecting and index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        collecting = False
                    elif word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        owner, pin = words[index + 1], words[index + 2]
                        design.pins[net].append((None if owner == "PIN" else owner, pin))
                        index += 3
                    index += 1
    if len(design.cells) + sum(design.physical.values()) != expected:
        sys.exit(f"cell_breakdown: read {len(design.cells)} of {expected} components in {path}")
    design.connect(masters)
    return design


def read_verilog(path, masters):
    design = Design(path)
    text = open(path).read()
    module = re.search(r"^module\s+\w+\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"cell_breakdown: no module in {path}")
    body = module.group(1)

    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    design.ports[f"{name}[{bit}]"] = direction
            else:
                design.ports[name] = direction

    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for master, name, pins in instance.findall(body):
        name = name.lstrip("\\")
        kind = physical_kind(master)
        if kind:
            design.physical[kind] += 1
            design.physical_area[kind] += area_of(masters, master)
            continue
        design.cells[name] = (master, "NETLIST")
        for pin, value in connection.findall(pins):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in value.strip("{} ").split(",")]
                for offset, bit in enumerate(reversed(bits)):
                    design.pins[bit].append((name, f"{pin}[{offset}]"))
            elif value:
                design.pins[value.lstrip("\\")].append((name, pin))
    for port in design.ports:
        if port in design.pins:
            design.pins[port].append((None, port))
    expected = len(re.findall(r"^\s*\w+\s+\S+\s*\(\s*$", body, re.M))
    if len(design.cells) + sum(design.physical.values()) != expected:
        sys.exit(f"cell_breakdown: read {len(design.cells)} of {expected} instances in {path}")
    design.connect(masters)
    return design


# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

def synthesized_name(name):
    plain = unescape(name)
    return bool(ANONYMOUS.match(plain)) or "." in plain or "$" in plain


def kind_of(name, master, source, masters):
    entry = masters[master]
    if entry.block:
        return "SRAM macros" if master.startswith("fakeram") else "hardened blocks"
    plain = unescape(name)
    for kind, pattern in ADDED_KINDS:
        if pattern.match(plain):
            return kind
    if source == "NETLIST" and synthesized_name(name):
        if entry.clock_gate:
            return "synthesized clock gates"
        if entry.sequential:
            return "synthesized flops"
        if master.startswith("TIE"):
            return "synthesized tie cells"
        return "synthesized logic"
    if master.startswith("TIE"):
        return "tie cells"
    return None


def scan_enable_tree(design):
    """Buffers and inverters reached from the scan_en port through buffers and inverters alone."""
    tree = set()
    nets = [net for net, pins in design.drivers.items() if (None, "scan_en") in pins]
    while nets:
        for cell, _ in design.loads.get(nets.pop(), ()):
            if cell is None or cell in tree or not re.match(r"^(BUF|INV|CKINV|HB)", design.cells[cell][0]):
                continue
            tree.add(cell)
            nets.extend(design.outputs[cell])
    return tree


def classify(design, masters):
    scan_tree = scan_enable_tree(design)
    kinds = {}
    unknown = Counter()
    examples = {}
    for name, (master, source) in design.cells.items():
        kind = kind_of(name, master, source, masters)
        if kind in SCAN_TREE_KINDS and name in scan_tree:
            kind = "scan enable buffers"
        if kind is None:
            key = (re.sub(r"\d+", "N", unescape(name)), master, source)
            unknown[key] += 1
            examples.setdefault(key, unescape(name))
            continue
        kinds[name] = kind
    return kinds, unknown, examples


# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

def clock_domains(design, masters):
    """Clock port of every register and clock gate, and the nets of the clock trees."""
    root_of = {}

    def trace(net):
        path = []
        root = None
        while True:
            if net in root_of:
                root = root_of[net]
                break
            path.append(net)
            sources = design.drivers.get(net, [])
            if len(sources) != 1:
                break
            cell, pin = sources[0]
            if cell is None:
                root = pin
                break
            entry = masters[design.cells[cell][0]]
            nets = design.inputs[cell]
            if entry.clock_gate:
                nets = [(input_net, input_pin) for input_net, input_pin in nets if input_pin in entry.clock_pins]
            if len(nets) != 1:
                break
            net = nets[0][0]
        for step in path:
            root_of[step] = root
        return root

    domain = {}
    for cell, (master, _) in design.cells.items():
        entry = masters[master]
        if entry.sequential or entry.clock_gate:
            for net, pin in design.inputs[cell]:
                if pin in entry.clock_pins:
                    domain[cell] = trace(net)
    roots = {root for root in domain.values() if root}

    # block pins on the same trees are clock pins too
    for cell, (master, _) in design.cells.items():
        if masters[master].block:
            for net, _ in design.inputs[cell]:
                trace(net)
    clock_nets = {net for net, root in root_of.items() if root in roots}
    return domain, clock_nets


# ------------------------------------------------------------------------------
# Units: flops and clock gates carry their unit in their names, and other
# synthesized cells are charged to the unit of the loads that they drive
# ------------------------------------------------------------------------------

def unit_of_name(name):
    plain = unescape(name)
    if ANONYMOUS.match(plain):
        return None
    if "." not in plain:
        return "(level itself)" if "$" in plain else None
    return re.sub(r"\[\d+\]$", "[*]", plain.split(".")[0])


def topological(cells, successors):
    waiting = Counter()
    for cell in cells:
        for successor in successors.get(cell, ()):
            waiting[successor] += 1
    ready = [cell for cell in cells if waiting[cell] == 0]
    order = []
    while ready:
        cell = ready.pop()
        order.append(cell)
        for successor in successors.get(cell, ()):
            waiting[successor] -= 1
            if waiting[successor] == 0:
                ready.append(successor)
    seen = set(order)
    order.extend(sorted(cell for cell in cells if cell not in seen))
    return order


def logic_successors(design, cells):
    successors = defaultdict(set)
    for cell in cells:
        for net in design.outputs[cell]:
            for load, _ in design.loads.get(net, ()):
                if load in cells:
                    successors[cell].add(load)
    return successors


def attribute_units(design, masters):
    unit = {}
    free = set()
    for cell, (master, _) in design.cells.items():
        if masters[master].block:
            continue
        named = unit_of_name(cell)
        if named:
            unit[cell] = named
        else:
            free.add(cell)
    successors = logic_successors(design, free)

    # A register's output inverter belongs to the register: the flops have
    # only an inverted output, and charged to its loads, every such inverter
    # would move to the next unit down the data flow.
    for cell in free:
        if len(design.inputs[cell]) != 1:
            continue
        drivers = design.drivers.get(design.inputs[cell][0][0], ())
        if len(drivers) == 1 and drivers[0][0] in unit and masters[design.cells[drivers[0][0]][0]].sequential:
            unit[cell] = unit[drivers[0][0]]
    free -= set(unit)

    # loads first, from the registers back
    for cell in reversed(topological(free, successors)):
        votes = Counter()
        for net in design.outputs[cell]:
            for load, _ in design.loads.get(net, ()):
                if load in unit:
                    votes[unit[load]] += 1
        if votes:
            unit[cell] = max(sorted(votes), key=votes.get)

    # logic that feeds only blocks or ports, by its drivers
    rest = {cell for cell in free if cell not in unit}
    for cell in topological(rest, logic_successors(design, rest)):
        votes = Counter()
        for net, _ in design.inputs[cell]:
            for driver, _ in design.drivers.get(net, ()):
                if driver in unit:
                    votes[unit[driver]] += 1
        if votes:
            unit[cell] = max(sorted(votes), key=votes.get)
    return unit


def unit_report(design, masters):
    unit = attribute_units(design, masters)
    rows = defaultdict(Counter)
    areas = Counter()
    for cell, (master, _) in design.cells.items():
        entry = masters[master]
        if entry.block:
            rows["SRAM macros" if master.startswith("fakeram") else "hardened blocks"]["cells"] += 1
            continue
        name = unit.get(cell, "(unattributed)")
        rows[name]["cells"] += 1
        if entry.clock_gate:
            rows[name]["clock gates"] += 1
        elif entry.sequential:
            rows[name]["flops"] += 1
        else:
            rows[name]["logic"] += 1
        areas[name] += area_of(masters, master)

    lines = [f"Synthesized cells by unit: {design.path}",
             f"{'Unit':<28} {'Cells':>8} {'Flops':>8} {'Gates':>7} {'Logic':>8} {'Area um2':>10}"]
    own = Counter()
    for name in sorted((name for name in rows if name not in BLOCK_KINDS), key=lambda key: -rows[key]["cells"]):
        row = rows[name]
        lines.append(f"{name:<28} {row['cells']:>8} {row['flops']:>8} {row['clock gates']:>7} "
                     f"{row['logic']:>8} {areas[name]:>10.1f}")
        own.update(row)
    lines.append(f"{'own cells':<28} {own['cells']:>8} {own['flops']:>8} {own['clock gates']:>7} "
                 f"{own['logic']:>8} {sum(areas.values()):>10.1f}")
    for name in BLOCK_KINDS:
        if rows[name]["cells"]:
            lines.append(f"{name + ' (apart)':<28} {rows[name]['cells']:>8}")
    return lines


# ------------------------------------------------------------------------------
# Hold buffers: clocks and units at the two ends of the paths through them
# ------------------------------------------------------------------------------

def hold_report(design, masters, kinds):
    domain, clock_nets = clock_domains(design, masters)
    labels = []

    def bit(label):
        if label not in labels:
            labels.append(label)
        return 1 << labels.index(label)

    def decode(mask):
        return ", ".join(label for index, label in enumerate(labels) if mask >> index & 1) or "none"

    logic = {cell for cell, (master, _) in design.cells.items()
             if not (masters[master].block or masters[master].sequential or masters[master].clock_gate)}
    launch = defaultdict(int)
    capture = defaultdict(int)
    captured_in = defaultdict(int)
    captured_at = defaultdict(int)

    def block(cell):
        return "SRAM" if design.cells[cell][0].startswith("fakeram") else "block"

    # path ends
    for net in design.pins:
        if net in clock_nets:
            continue
        for cell, _ in design.drivers.get(net, ()):
            if cell is None:
                launch[net] |= bit("input ports")
            elif masters[design.cells[cell][0]].block:
                launch[net] |= bit(f"{block(cell)} outputs")
            elif cell not in logic:
                launch[net] |= bit(domain.get(cell) or "no clock")
            elif design.cells[cell][0].startswith("TIE"):
                launch[net] |= bit("constants")
        for cell, pin in design.loads.get(net, ()):
            if cell is None:
                capture[net] |= bit("output ports")
                captured_in[net] |= bit("output ports")
                captured_at[net] |= bit("output ports")
            elif masters[design.cells[cell][0]].block:
                capture[net] |= bit(f"{block(cell)} inputs")
                captured_in[net] |= bit(f"{block(cell)} inputs")
                captured_at[net] |= bit(f"{block(cell)} inputs")
            elif cell not in logic:
                capture[net] |= bit(domain.get(cell) or "no clock")
                captured_in[net] |= bit(unit_of_name(cell) or "(level itself)")
                if masters[design.cells[cell][0]].clock_gate:
                    captured_at[net] |= bit("clock gate enables")
                else:
                    captured_at[net] |= bit(SCAN_PINS.get(pin, "flop data inputs"))

    order = topological(logic, logic_successors(design, logic))
    for cell in order:
        mask = 0
        for net, _ in design.inputs[cell]:
            if net not in clock_nets:
                mask |= launch[net]
        for net in design.outputs[cell]:
            launch[net] |= mask
    for cell in reversed(order):
        clocks = 0
        units = 0
        pins = 0
        for net in design.outputs[cell]:
            clocks |= capture[net]
            units |= captured_in[net]
            pins |= captured_at[net]
        for net, _ in design.inputs[cell]:
            capture[net] |= clocks
            captured_in[net] |= units
            captured_at[net] |= pins

    crossings = Counter()
    by_unit = Counter()
    by_pin = Counter()
    for cell, kind in kinds.items():
        if kind != "hold buffers":
            continue
        source = design.inputs[cell][0][0]
        target = design.outputs[cell][0]
        pins = decode(captured_at[target])
        path = f"{decode(launch[source])} to {decode(capture[target])}"
        crossings[path + (" scan inputs" if pins == SCAN_PINS["SI"] else "")] += 1
        units = decode(captured_in[target])
        by_unit["several units" if "," in units else units] += 1
        by_pin[pins] += 1
    return crossings, by_unit, by_pin


# ------------------------------------------------------------------------------
# Kinds table
# ------------------------------------------------------------------------------

def count_kinds(design, masters, kinds):
    count = Counter(kinds.values())
    area = Counter()
    for name, kind in kinds.items():
        area[kind] += area_of(masters, design.cells[name][0])
    count.update(design.physical)
    area.update(design.physical_area)
    return count, area


def column_table(title, labels, columns, names, total=None):
    names = [name for name in names if any(column[name] for column in columns)]
    width = max([12] + [len(label) for label in labels])
    first = max([32] + [len(name) + 2 for name in names])

    def row(name, values):
        return f"{name:<{first}}" + "".join(f" {value:>{width}}" for value in values)

    lines = [title, row("", labels)]
    for name in names:
        lines.append(row(name, [column[name] for column in columns]))
    if total:
        lines.append(row(total, [round(sum(column[name] for name in names), 1) for column in columns]))
    return lines


def by_size(columns):
    return sorted({name for column in columns for name in column}, key=lambda name: (-columns[-1][name], name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="synthesized netlist, for the cells by unit")
    parser.add_argument("--def", dest="defs", action="append", default=[],
                        help="placed or routed DEF, one column of the tables each")
    parser.add_argument("--label", dest="labels", action="append", default=[],
                        help="column heading of each --def, in the same order")
    parser.add_argument("--hold", action="store_true",
                        help="trace every hold buffer to the clocks and units at the ends of its paths")
    parser.add_argument("--lef", dest="lefs", action="append", default=[], help="LEF of a macro or hardened block")
    args = parser.parse_args()
    if not args.netlist and not args.defs:
        parser.error("give --netlist or --def")

    masters = read_libraries(args.lefs)
    output = []
    if args.netlist:
        output += unit_report(read_verilog(args.netlist, masters), masters) + [""]

    # one design at a time, to keep the memory of the routed ones low
    counts = []
    areas = []
    crossings = []
    units = []
    pins = []
    failed = False
    for path in args.defs:
        design = read_def(path, masters)
        kinds, unknown, examples = classify(design, masters)
        if unknown:
            failed = True
            print(f"cell_breakdown: {sum(unknown.values())} cells of {path} fit no kind:", file=sys.stderr)
            for key, count in unknown.most_common():
                pattern, master, source = key
                print(f"  {count:>7}  {pattern:<36} {master:<24} {source:<8} e.g. {examples[key]}", file=sys.stderr)
            continue
        count, area = count_kinds(design, masters, kinds)
        counts.append(count)
        areas.append(Counter({kind: round(value, 1) for kind, value in area.items()}))
        if args.hold:
            crossing, unit, pin = hold_report(design, masters, kinds)
            crossings.append(crossing)
            units.append(unit)
            pins.append(pin)
        del design
    if failed:
        return 1

    if args.defs:
        labels = args.labels + [os.path.basename(path) for path in args.defs[len(args.labels):]]
        output += column_table("Cells by kind", labels, counts, KIND_ORDER, "own cells")
        output += [""] + column_table("Counted apart", labels, counts, BLOCK_KINDS + PHYSICAL_KINDS)
        output += [""] + column_table("Area by kind, um2", labels, areas, KIND_ORDER, "own cells") + [""]
        if args.hold:
            output += column_table("Hold buffers by the clocks that launch and capture their paths",
                                   labels, crossings, by_size(crossings), "all") + [""]
            output += column_table("Hold buffers by the unit in which their paths end",
                                   labels, units, by_size(units), "all") + [""]
            output += column_table("Hold buffers by the pins at the ends of their paths",
                                   labels, pins, by_size(pins), "all") + [""]

    print("\n".join(output).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
