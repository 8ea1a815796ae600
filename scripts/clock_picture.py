#!/usr/bin/env python3
# ==============================================================================
# clock_picture.py
# The top's clock trunk, branches and region lines
# ==============================================================================

import argparse
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Layers of the drawing, bottom to top, with fill and frame colours
LAYERS = {
    "die":     (1,  0xffffff, 0x909090),
    "fence":   (2,  0xeef4ec, 0xd2e2ce),
    "block":   (3,  0xe9f0f8, 0xbfd0e4),
    "sram":    (4,  0xfbefe6, 0xe6c6ae),
    "leaf":    (5,  0xc8c8c8, 0xc8c8c8),
    "region":  (6,  0x2e9e3e, 0x2e9e3e),
    "trunk":   (7,  0xd42020, 0xd42020),
    "branch":  (8,  0x1f5fd0, 0x1f5fd0),
    "root":    (9,  0x2e9e3e, 0x0c4a16),
    "tap":     (10, 0x1f5fd0, 0x0a2a66),
    "latch":   (11, 0xa020c0, 0xa020c0),
    "pin":     (12, 0x000000, 0x000000),
    "legend":  (13, 0x303030, 0x303030),
}

# Sizes in pixels of the image, whatever its width. The branches are drawn
# narrower than the trunk and on top of it, because the south branch runs
# back down the trunk's own track and would hide it otherwise.
LINE_PX   = {"trunk": 5.0, "branch": 2.5, "region": 3.0}
CELL_PX   = {"trunk": 8.0, "branch": 6.0, "region": 6.0}
MARKER_PX = {"root": 10.0, "tap": 16.0, "latch": 3.5, "leaf": 1.5, "pin": 14.0}
SHAPES    = {"tap": "diamond", "pin": "triangle"}
MARGIN_PX = 6.0
TEXT_PX   = 10.0

# Cells by name
STRUCTURE = {
    "clktrunk_":  "trunk",
    "clkbranch_": "branch",
    "clkregion_": "region",
}
LATCH_PREFIX = "scan_lockup_"
LEAF_PREFIX  = "clkbuf_"
CLOCK_PIN    = "clk"

# Legend rows: layer, label, swatch size in pixels
LEGEND = [
    [("pin",   "clock pin",         10.0), ("trunk", "trunk",         8.0), ("tap", "branch, tap", 11.0)],
    [("root",  "region line, root",  8.0), ("latch", "lock-up latch", 5.0)],
]


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def kind_of(name):
    for prefix, kind in STRUCTURE.items():
        if name.startswith(prefix):
            return kind
    return None


def marker(centre, size, shape):
    x, y = centre
    half = size / 2
    if shape == "diamond":
        corners = [(x - half, y), (x, y + half), (x + half, y), (x, y - half)]
    elif shape == "triangle":
        corners = [(x - half, y - half), (x + half, y - half), (x, y + half)]
    else:
        corners = [(x - half, y - half), (x - half, y + half), (x + half, y + half), (x + half, y - half)]
    return db.DPolygon([db.DPoint(*corner) for corner in corners])


def main():
    parser = argparse.ArgumentParser(description="Picture of the top's clock structure")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes")
    parser.add_argument("--block", action="append", default=[], help="master drawn as a hardened block")
    parser.add_argument("--sram", action="append", default=[], help="master drawn as an SRAM")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=360)
    parser.add_argument("--leaves", action="store_true", help="draw the tree below the taps as dots")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    sizes = read_sizes(args.lef)
    scale = (die[2] - die[0]) / (args.width - 2 * MARGIN_PX)

    # Macros and clock cells
    centres = {}
    macros = []
    missing = set()
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
    for name, master, rest in component.findall(section(text, "COMPONENTS")):
        macro = master in args.block or master in args.sram
        if not macro and not (kind_of(name) or name.startswith((LATCH_PREFIX, LEAF_PREFIX))):
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", rest)
        if not place:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        if macro:
            macros.append(("block" if master in args.block else "sram", x, y, x + width, y + height))
        else:
            centres[name] = (x + width / 2, y + height / 2)
    if missing:
        sys.exit(f"clock_picture: no size for {sorted(missing)[:5]}")
    if not any(kind_of(name) == "trunk" for name in centres):
        sys.exit(f"clock_picture: no placed clktrunk_ cells in {args.def_file}")

    pin = None
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", body)
        if name == CLOCK_PIN and place:
            pin = (float(place.group(1)) / units, float(place.group(2)) / units)
    if pin is None:
        sys.exit(f"clock_picture: no placed pin {CLOCK_PIN} in {args.def_file}")

    # Driver to sink pairs within the structure
    edges = []
    drivers = set()
    for _, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.S | re.M):
        if not any(prefix in body for prefix in STRUCTURE):
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", body, maxsplit=1)[0])
        source = None
        driver = None
        sinks = []
        for instance, terminal in connections:
            if instance == "PIN" and terminal == CLOCK_PIN:
                source = pin
            elif instance in centres and kind_of(instance):
                if terminal == "Y":
                    source = centres[instance]
                    driver = instance
                else:
                    sinks.append(instance)
        if source is None or not sinks:
            continue
        edges += [(kind_of(sink), source, centres[sink]) for sink in sinks]
        if driver:
            drivers.add(driver)

    # Ends of the branches and of the region lines
    ends = [name for name in centres if kind_of(name) and name not in drivers]
    taps = [name for name in ends if kind_of(name) == "branch"]
    roots = [name for name in ends if kind_of(name) == "region"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CLOCK")
    index = {name: layout.layer(number, 0) for name, (number, _, _) in LAYERS.items()}

    def draw(layer, centre, pixels):
        top.shapes(index[layer]).insert(marker(centre, pixels * scale, SHAPES.get(layer, "square")))

    # Floorplan
    top.shapes(index["die"]).insert(db.DBox(*die))
    for _, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "REGIONS"), re.S | re.M):
        for x1, y1, x2, y2 in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body):
            top.shapes(index["fence"]).insert(db.DBox(*(float(value) / units for value in (x1, y1, x2, y2))))
    for kind, *corners in macros:
        top.shapes(index[kind]).insert(db.DBox(*corners))

    # Clock structure
    for kind, start, end in edges:
        width = LINE_PX[kind] * scale
        path = db.DPath([db.DPoint(*start), db.DPoint(*end)], width, width / 2, width / 2)
        top.shapes(index[kind]).insert(path.polygon())
    for name, centre in centres.items():
        kind = kind_of(name)
        if kind:
            draw(kind, centre, CELL_PX[kind])
        elif name.startswith(LATCH_PREFIX):
            draw("latch", centre, MARKER_PX["latch"])
        elif args.leaves:
            draw("leaf", centre, MARKER_PX["leaf"])
    for name in roots:
        draw("root", centres[name], MARKER_PX["root"])
    for name in taps:
        draw("tap", centres[name], MARKER_PX["tap"])
    draw("pin", pin, MARKER_PX["pin"])

    # Legend strip
    generator = db.TextGenerator.default_generator()
    step = TEXT_PX * scale
    for row, entries in enumerate(LEGEND):
        y = die[1] - (1.6 + 1.6 * row) * step
        x = die[0]
        for layer, label, swatch in entries:
            draw(layer, (x + step / 2, y), swatch)
            glyphs = generator.text(label, layout.dbu, step)
            glyphs.move(db.Vector(round((x + 1.5 * step) / layout.dbu), round((y - step / 2) / layout.dbu)))
            top.shapes(index["legend"]).insert(glyphs)
            x += 1.5 * step + glyphs.bbox().width() * layout.dbu + 1.5 * step
    bottom = die[1] - (0.8 + 1.6 * len(LEGEND)) * step

    with tempfile.TemporaryDirectory() as work:
        path = f"{work}/clock.oas"
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        for name, (number, fill, frame) in LAYERS.items():
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if name == "die" else 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        margin = MARGIN_PX * scale
        frame = db.DBox(die[0] - margin, bottom, die[2] + margin, die[3] + margin)
        height = round(args.width * frame.height() / frame.width())
        view.save_image_with_options(args.image, args.width, height, 0, 3, 0, frame, False)

    latches = sum(name.startswith(LATCH_PREFIX) for name in centres)
    print(f"clock_picture: {args.image}, {len(edges)} segments, {len(taps)} taps, "
          f"{len(roots)} region roots, {latches} lock-up latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
