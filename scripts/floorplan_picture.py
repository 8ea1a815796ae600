#!/usr/bin/env python3
# ==============================================================================
# floorplan_picture.py
# A floorplan picture of a placed level: blocks, fences, cells and pin groups
# ==============================================================================
#
# Draws from a DEF what a floorplan shows, and leaves the supply grid and the
# wires out: the die, every macro (hardened blocks and SRAMs in colours of
# their own), the fences, the level's own standard cells as a grey fill, and
# the pins coloured by group. Runs in a Python that has the klayout module.

import argparse
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Layers of the drawing, with fill and frame colours
LAYERS = {
    "die":    (1, 0xffffff, 0x000000),
    "cells":  (2, 0xc8c8c8, 0xc8c8c8),
    "fence":  (3, 0xb8e0b0, 0x2e7d32),
    "block":  (4, 0x9ec5e8, 0x1f4e79),
    "sram":   (5, 0xf4b183, 0x843c0c),
}
# Pin groups by name, first match wins
PIN_GROUPS = [
    ("hit_", 10, 0xd62728),
    ("arc_in_", 11, 0x9467bd),
    ("arc_out_", 12, 0x6a3d9a),
    ("trk_", 13, 0x8c564b),
    ("s_axi_", 14, 0x17becf),
    ("", 15, 0x000000),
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes")
    parser.add_argument("--block", action="append", default=[], help="master drawn as a hardened block")
    parser.add_argument("--sram", action="append", default=[], help="master drawn as an SRAM")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=360)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    sizes = read_sizes(args.lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("FLOORPLAN")
    index = {name: layout.layer(number, 0) for name, (number, _, _) in LAYERS.items()}
    for _, number, _ in PIN_GROUPS:
        index[number] = layout.layer(number, 0)

    def box(layer, x1, y1, x2, y2):
        top.shapes(index[layer]).insert(db.DBox(x1, y1, x2, y2))

    box("die", *die)

    counts = {"cells": 0, "block": 0, "sram": 0, "fence": 0, "pins": 0}
    missing = set()
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
    for _, master, rest in component.findall(section(text, "COMPONENTS")):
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
        kind = "block" if master in args.block else "sram" if master in args.sram else "cells"
        if kind == "cells" and re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        box(kind, x, y, x + width, y + height)
        counts[kind] += 1
    if missing:
        sys.exit(f"floorplan_picture: no size for {sorted(missing)[:5]}")

    for _, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "REGIONS"), re.S | re.M):
        for x1, y1, x2, y2 in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", body):
            box("fence", *(float(value) / units for value in (x1, y1, x2, y2)))
            counts["fence"] += 1

    # Each pin as a square of 4 um at its place, so that groups read at this scale
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "PINS"), re.S | re.M):
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", body)
        if not place or "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        number = next(number for prefix, number, _ in PIN_GROUPS if name.startswith(prefix))
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        top.shapes(index[number]).insert(db.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0))
        counts["pins"] += 1

    with tempfile.TemporaryDirectory() as work:
        path = f"{work}/floorplan.oas"
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        styles = [(number, fill, frame, 1 if name in ("die", "fence") else 0)
                  for name, (number, fill, frame) in LAYERS.items()]
        styles += [(number, colour, colour, 0) for _, number, colour in PIN_GROUPS]
        for number, fill, frame, hollow in styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = 2 if hollow else 1
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.max_hier()
        view.zoom_box(db.DBox(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 4))
        height = int(args.width * (die[3] - die[1] + 8) / (die[2] - die[0] + 8))
        view.save_image(args.image, args.width, height)

    print(f"floorplan_picture: {args.image}, {counts['block']} blocks, {counts['sram']} SRAMs, "
          f"{counts['fence']} fence boxes, {counts['cells']} cells, {counts['pins']} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
