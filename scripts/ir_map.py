#!/usr/bin/env python3
# ==============================================================================
# ir_map.py
# Static IR drop and load maps of a level
# ==============================================================================

import argparse
import csv
import glob
import hashlib
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

NOMINAL_V = 0.7
RAILS = ("VDD", "VSS")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SWAPPED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def fail(message):
    sys.exit(f"ir_map: error: {message}")


def require(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{path}: empty")
    return path


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: cannot parse '{text}' as a number") from None
    if not math.isfinite(value):
        raise InputError(f"{path}:{line}: '{text}' is not a finite number")
    return value


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(require(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                sizes[master] = [None, None, "CORE"]
            elif master and words[0] == "SIZE" and len(words) >= 4:
                sizes[master][0] = float(words[1])
                sizes[master][1] = float(words[3])
            elif master and words[0] == "CLASS" and len(words) > 1:
                sizes[master][2] = words[1]
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return {name: tuple(entry) for name, entry in sizes.items() if entry[0] is not None}


def read_def(path):
    statement = re.compile(r"-\s+(\S+)\s+(\S+)\s*(.*);\s*$")
    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
    design = None
    dbu = None
    die = None
    declared = None
    components = {}
    pending = ""
    pending_line = 0
    state = "head"
    with open(require(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if state == "head":
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;$", text)
                    if not match:
                        raise InputError(f"{path}:{line_number}: cannot parse the units line")
                    dbu = int(match.group(1))
                elif text.startswith("DIEAREA"):
                    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
                    if not match:
                        raise InputError(f"{path}:{line_number}: cannot parse the die area (a rectangle is expected)")
                    die = tuple(int(value) for value in match.groups())
                elif text.startswith("COMPONENTS "):
                    match = re.match(r"COMPONENTS (\d+) ;$", text)
                    if not match:
                        raise InputError(f"{path}:{line_number}: cannot parse the COMPONENTS line")
                    declared = int(match.group(1))
                    state = "components"
                continue
            if text.startswith("END COMPONENTS"):
                state = "done"
                break
            if not text:
                continue
            if not pending:
                if not text.startswith("-"):
                    raise InputError(f"{path}:{line_number}: cannot parse component line '{text[:80]}'")
                pending_line = line_number
            pending = f"{pending} {text}" if pending else text
            if not text.endswith(";"):
                continue
            match = statement.match(pending)
            if not match:
                raise InputError(f"{path}:{pending_line}: cannot parse component '{pending[:80]}'")
            name, master, rest = match.groups()
            where = placement.search(rest)
            if where:
                status, x, y, orient = where.groups()
                components[plain(name)] = (master, int(x), int(y), orient)
            elif "UNPLACED" in rest:
                components[plain(name)] = (master, None, None, None)
            else:
                raise InputError(f"{path}:{pending_line}: cannot parse the placement of '{name}'")
            pending = ""
    if dbu is None or die is None or design is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA line before COMPONENTS")
    if state != "done":
        raise InputError(f"{path}: the COMPONENTS section is missing or not closed (file cut short?)")
    if len(components) != declared:
        raise InputError(f"{path}: {len(components)} components read, the section declares {declared}")
    scale = 1.0 / dbu
    die_um = tuple(value * scale for value in die)
    return design, scale, die_um, components


def read_power(path):
    rows = []
    with open(require(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"{path}:1: header is {header}, expected {POWER_HEADER}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{line_number}: cannot parse '{line.rstrip()[:80]}' (6 tab-separated fields expected)")
            total = number(fields[5], path, line_number)
            for field in fields[2:5]:
                number(field, path, line_number)
            if total < 0:
                raise InputError(f"{path}:{line_number}: negative power {total}")
            rows.append((plain(fields[0]), fields[1], total))
    if not rows:
        raise InputError(f"{path}: no instances after the header")
    return rows


def read_voltages(path, rail):
    names = []
    points = []
    with open(require(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: header is {header}, expected {VOLTAGE_HEADER}")
        for row in reader:
            line = reader.line_num
            if len(row) != 6 or not row[0]:
                raise InputError(f"{path}:{line}: cannot parse {row} (6 comma-separated fields expected)")
            if row[1] != rail:
                raise InputError(f"{path}:{line}: terminal {row[1]} on the {rail} rail")
            points.append((number(row[3], path, line), number(row[4], path, line), number(row[5], path, line)))
            names.append(plain(row[0]))
    if not points:
        raise InputError(f"{path}: no voltages after the header")
    table = np.array(points)
    if np.any(table[:, 2] < -0.05) or np.any(table[:, 2] > NOMINAL_V + 0.05):
        raise InputError(f"{path}: voltages outside -0.05 to {NOMINAL_V + 0.05} V, not a {rail} solution")
    return names, table


def read_config(path):
    config = tomllib.load(open(require(path), "rb"))
    merged = {}
    include = config.get("include")
    if include:
        merged = tomllib.load(open(require(include), "rb"))
    power = dict(merged.get("power", {}))
    power.update(config.get("power", {}))
    limits = dict(merged.get("limits", {}))
    limits.update(config.get("limits", {}))
    limit_pct = limits.get("ir_drop_pct")
    macro_mw = power.get("macro_mw", {})
    sources = {}
    for rail in RAILS:
        feeds = power.get("sources", {}).get(rail, [])
        sources[rail] = np.array([[float(feed[1]), float(feed[2])] for feed in feeds]) if feeds else np.zeros((0, 2))
    return macro_mw, sources, limit_pct


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def partition_power_mw(signoff_dir, master):
    report = os.path.join(os.path.dirname(os.path.abspath(signoff_dir)), master, "report.json")
    if not os.path.isfile(report):
        return None, report
    figures = json.load(open(report)).get("checks", {}).get("power", {}).get("figures", {})
    value = figures.get("power_mw", {}).get("value")
    return (float(value) if value is not None else None), report


# ------------------------------------------------------------------------------
# Names to cell kinds
# ------------------------------------------------------------------------------

def kind(name):
    if "." in name:
        return re.sub(r"\[.*$", "", name.split(".", 1)[0])
    if re.match(r"u_\w+\[\d+\]$", name):
        return re.sub(r"\[.*$", "", name)
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group(0) if match else "unnamed"


# ------------------------------------------------------------------------------
# Binning
# ------------------------------------------------------------------------------

class Grid:
    def __init__(self, die, square):
        self.x0, self.y0, self.x1, self.y1 = die
        self.square = square
        self.nx = math.ceil((self.x1 - self.x0) / square - 1e-9)
        self.ny = math.ceil((self.y1 - self.y0) / square - 1e-9)

    def index(self, x, y):
        ix = np.clip(((np.asarray(x) - self.x0) // self.square).astype(int), 0, self.nx - 1)
        iy = np.clip(((np.asarray(y) - self.y0) // self.square).astype(int), 0, self.ny - 1)
        return iy * self.nx + ix

    def ranges(self, cell):
        iy, ix = divmod(cell, self.nx)
        left = self.x0 + ix * self.square
        bottom = self.y0 + iy * self.square
        return left, min(left + self.square, self.x1), bottom, min(bottom + self.square, self.y1)

    def overlap(self, left, bottom, right, top):
        xs = self.x0 + np.arange(self.nx + 1) * self.square
        ys = self.y0 + np.arange(self.ny + 1) * self.square
        wx = np.clip(np.minimum(xs[1:], right) - np.maximum(xs[:-1], left), 0, None)
        wy = np.clip(np.minimum(ys[1:], top) - np.maximum(ys[:-1], bottom), 0, None)
        return np.outer(wy, wx).ravel() / ((right - left) * (top - bottom))


def bin_load(grid, rows, components, sizes, scale, macro_mw, signoff_dir):
    cells = grid.nx * grid.ny
    kinds = {}
    contributions = []
    macros = []
    notes = []
    partitions = {}
    powered = {}
    listed = {name for name, _, _ in rows}
    unlisted = [name for name in components if name not in listed]
    if unlisted:
        raise InputError(f"{len(unlisted)} components of the DEF have no power line, first {unlisted[0]} (power file cut short?)")
    for name, master, total_w in rows:
        size = sizes.get(master)
        is_macro = size is not None and size[2] == "BLOCK"
        power_mw = total_w * 1e3
        if is_macro:
            power_mw += float(macro_mw.get(master, 0.0))
            if total_w == 0:
                if master not in partitions:
                    partitions[master] = partition_power_mw(signoff_dir, master)
                value, report = partitions[master]
                if value is None:
                    raise InputError(f"{name} ({master}) has no power listed and {report} gives none")
                power_mw = value
        if power_mw <= 0:
            continue
        if name not in components:
            raise InputError(f"{name} draws {power_mw:.4g} mW but is not a component of the DEF")
        placed_master, x, y, orient = components[name]
        if placed_master != master:
            raise InputError(f"{name} is a {placed_master} in the DEF and a {master} in the power file")
        if x is None:
            raise InputError(f"{name} draws {power_mw:.4g} mW but is unplaced in the DEF")
        if size is None:
            raise InputError(f"no LEF size for {master} ({name}); give its LEF with --lef")
        width, height = (size[1], size[0]) if orient in SWAPPED else (size[0], size[1])
        left, bottom = x * scale, y * scale
        kind_id = kinds.setdefault(kind(name), len(kinds))
        powered[name] = power_mw
        if is_macro:
            share = grid.overlap(left, bottom, left + width, bottom + height)
            contributions.append((np.nonzero(share)[0], share[share > 0] * power_mw, kind_id))
            macros.append((name, master, left, bottom, left + width, bottom + height, power_mw))
        else:
            contributions.append((grid.index(left + width / 2, bottom + height / 2), power_mw, kind_id))
    for master, (value, report) in partitions.items():
        notes.append(f"{master}: {value:.3f} mW each, from {os.path.relpath(report)}")
    for master, value in macro_mw.items():
        notes.append(f"{master}: {float(value):.3f} mW added to each, from the configuration's power.macro_mw")

    cell_ids = []
    kind_ids = []
    weights = []
    for where, power_mw, kind_id in contributions:
        where = np.atleast_1d(where)
        cell_ids.append(where)
        kind_ids.append(np.full(where.shape, kind_id))
        weights.append(np.broadcast_to(power_mw, where.shape))
    cell_ids = np.concatenate(cell_ids)
    kind_ids = np.concatenate(kind_ids)
    weights = np.concatenate(weights).astype(float)
    load = np.bincount(cell_ids, weights, minlength=cells)
    by_kind = np.bincount(cell_ids * len(kinds) + kind_ids, weights, minlength=cells * len(kinds))
    names = [None] * len(kinds)
    for label, kind_id in kinds.items():
        names[kind_id] = label
    return load, by_kind.reshape(cells, len(kinds)), names, macros, notes, powered


def bin_drop(grid, names, table, rail):
    x, y, volts = table[:, 0], table[:, 1], table[:, 2]
    outside = (x < grid.x0) | (x > grid.x1) | (y < grid.y0) | (y > grid.y1)
    if np.any(outside):
        first = int(np.argmax(outside))
        raise InputError(f"{rail}: {int(outside.sum())} points lie outside the die, first {names[first]} at ({x[first]}, {y[first]})")
    drop_mv = ((NOMINAL_V - volts) if rail == "VDD" else volts) * 1e3
    cells = grid.nx * grid.ny
    where = grid.index(x, y)
    count = np.bincount(where, minlength=cells)
    mean = np.bincount(where, drop_mv, minlength=cells) / np.maximum(count, 1)
    order = np.lexsort((-drop_mv, where))
    first = np.searchsorted(where[order], np.arange(cells))
    worst_point = np.where(count > 0, order[np.minimum(first, len(order) - 1)], -1)
    worst = np.where(count > 0, drop_mv[np.maximum(worst_point, 0)], np.nan)
    mean[count == 0] = np.nan
    return worst, mean, count, worst_point, drop_mv


def feed_distance(feeds, x, y):
    if len(feeds) == 0:
        return float("nan")
    return float(np.min(np.hypot(feeds[:, 0] - x, feeds[:, 1] - y)))


# ------------------------------------------------------------------------------
# Text report
# ------------------------------------------------------------------------------

def leading_kinds(by_kind, kind_names, cell, count=3):
    shares = by_kind[cell]
    order = np.argsort(shares)[::-1][:count]
    return ", ".join(f"{kind_names[i]} {shares[i]:.3f}" for i in order if shares[i] > 0)


def square_table(grid, cells, load, by_kind, kind_names, drops, sources):
    lines = [f"{'x um':>13} {'y um':>13} {'mW':>6} {'VDD worst':>9} {'VDD mean':>8} {'VSS worst':>9} "
             f"{'VSS mean':>8} {'feed um':>7}  kinds by mW"]
    for rail, cell in cells:
        left, right, bottom, top = grid.ranges(cell)
        worst_vdd, mean_vdd, _, _, _ = drops["VDD"]
        worst_vss, mean_vss, _, _, _ = drops["VSS"]
        point = drops[rail][3]
        table = drops[rail + "_table"]
        if point[cell] >= 0:
            feed = feed_distance(sources[rail], table[point[cell], 0], table[point[cell], 1])
        else:
            feed = feed_distance(sources[rail], (left + right) / 2, (bottom + top) / 2)
        lines.append(f"{left:6.1f}-{right:6.1f} {bottom:6.1f}-{top:6.1f} {load[cell]:6.3f} "
                     f"{worst_vdd[cell]:9.2f} {mean_vdd[cell]:8.2f} {worst_vss[cell]:9.2f} {mean_vss[cell]:8.2f} "
                     f"{feed:7.1f}  {leading_kinds(by_kind, kind_names, cell)}")
    return lines


# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# viridis, sampled at nine points
COLOURS = np.array([
    [68, 1, 84], [71, 44, 122], [59, 81, 139], [44, 113, 142], [33, 144, 141],
    [39, 173, 129], [92, 200, 99], [170, 220, 50], [253, 231, 37]], dtype=float)
NO_DATA = (205, 205, 205)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


def colour(values, top):
    position = np.clip(np.nan_to_num(values, nan=0.0) / top, 0, 1) * (len(COLOURS) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(COLOURS) - 1)
    fraction = (position - low)[..., None]
    return (COLOURS[low] * (1 - fraction) + COLOURS[high] * fraction).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.image = np.full((height, width, 3), 255, dtype=np.uint8)
        try:
            import klayout.db as db
            import klayout.lay as lay
        except ImportError:
            fail("the klayout Python module is needed for the pictures' text")
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("TEXT")
        self.shapes = self.cell.shapes(self.layout.layer(1, 0))

        # The view draws no text in a cell without a box, so one is kept far outside the window.
        self.cell.shapes(self.layout.layer(2, 0)).insert(db.DBox(-1000, -1000, -999, -999))
        self.view = lay.LayoutView()
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.show_layout(self.layout, True)
        self.view.max_hier()
        layer = self.view.begin_layers()
        while not layer.at_end():
            node = layer.current().dup()
            node.frame_color = 0x000000
            node.fill_color = 0x000000
            self.view.set_layer_properties(layer, node)
            layer.next()

    def rect(self, left, top, right, bottom, rgb):
        left, right = sorted((int(round(left)), int(round(right))))
        top, bottom = sorted((int(round(top)), int(round(bottom))))
        self.image[max(top, 0):max(bottom, 0), max(left, 0):max(right, 0)] = rgb

    def outline(self, left, top, right, bottom, rgb, width=1):
        self.rect(left, top, right, top + width, rgb)
        self.rect(left, bottom - width, right, bottom, rgb)
        self.rect(left, top, left + width, bottom, rgb)
        self.rect(right - width, top, right, bottom, rgb)

    def glyphs(self, string):
        width, height, below = 9 * len(string) + 12, 30, 8
        self.shapes.clear()
        self.shapes.insert(self.db.DText(string, self.db.DTrans()))
        self.view.zoom_box(self.db.DBox(-2, -below, width - 2, height - below))
        pixels = self.view.get_pixels(width, height)
        ink = np.array([[255 - (pixels.pixel(x, y) & 0xFF) for x in range(width)] for y in range(height)]) / 255.0

        # the view marks the text's origin with a dot
        ink[height - below - 3:, :5] = 0
        rows = np.nonzero(ink.any(axis=1))[0]
        columns = np.nonzero(ink.any(axis=0))[0]
        if len(rows) == 0:
            return np.zeros((1, 1))
        return ink[max(rows[0] - 1, 0):rows[-1] + 2, columns[0]:columns[-1] + 1]

    def text(self, string, x, y, anchor="left", rotate=False, rgb=BLACK):
        alpha = self.glyphs(string)
        if rotate:
            alpha = np.rot90(alpha)
        h, w = alpha.shape
        if anchor == "centre":
            x -= w // 2
        elif anchor == "right":
            x -= w
        y -= h // 2
        x, y = int(round(x)), int(round(y))
        target = self.image[max(y, 0):y + h, max(x, 0):x + w]
        alpha = alpha[max(-y, 0):max(-y, 0) + target.shape[0], max(-x, 0):max(-x, 0) + target.shape[1], None]
        target[:] = (target * (1 - alpha) + np.array(rgb) * alpha).astype(np.uint8)


def round_up(value):
    magnitude = 10 ** math.floor(math.log10(value))
    for step in (1, 2, 2.5, 5, 10):
        if value <= step * magnitude * (1 + 1e-9):
            return step * magnitude


def heat_map(path, grid, values, maximum, title, unit, macros, feeds, limit=None):
    maximum = round_up(maximum)
    pixels = 1.2
    margin_left, margin_right, margin_top, margin_bottom = 62, 132, 40, 52
    plot_w = int(math.ceil((grid.x1 - grid.x0) * pixels))
    plot_h = int(math.ceil((grid.y1 - grid.y0) * pixels))
    canvas = Canvas(margin_left + plot_w + margin_right, margin_top + plot_h + margin_bottom)

    def px(x):
        return margin_left + (x - grid.x0) * pixels

    def py(y):
        return margin_top + (grid.y1 - y) * pixels

    squares = colour(values, maximum)
    for cell in range(grid.nx * grid.ny):
        left, right, bottom, upper = grid.ranges(cell)
        rgb = NO_DATA if np.isnan(values[cell]) else tuple(int(v) for v in squares[cell])
        canvas.rect(px(left), py(upper), px(right), py(bottom), rgb)

    # tiles and SRAMs
    for _, _, left, bottom, right, upper, _ in macros:
        canvas.outline(px(left), py(upper), px(right), py(bottom), WHITE)

    # bump feeds
    for name, feed in feeds:
        for x, y in feed:
            canvas.rect(px(x) - 1, py(y) - 1, px(x) + 2, py(y) + 2, (230, 30, 30) if name == "VDD" else (255, 140, 0))
    canvas.outline(px(grid.x0) - 1, py(grid.y1) - 1, px(grid.x1) + 1, py(grid.y0) + 1, BLACK)

    # axes in um
    for tick in range(0, int(grid.x1) + 1, 50):
        canvas.rect(px(tick), py(grid.y0) + 1, px(tick) + 1, py(grid.y0) + 6, BLACK)
        canvas.text(str(tick), px(tick), py(grid.y0) + 14, anchor="centre")
    for tick in range(0, int(grid.y1) + 1, 50):
        canvas.rect(px(grid.x0) - 6, py(tick), px(grid.x0) - 1, py(tick) + 1, BLACK)
        canvas.text(str(tick), px(grid.x0) - 9, py(tick), anchor="right")
    canvas.text("x (um)", px((grid.x0 + grid.x1) / 2), py(grid.y0) + 34, anchor="centre")
    canvas.text("y (um)", 14, py((grid.y0 + grid.y1) / 2), rotate=True, anchor="centre")
    canvas.text(title, margin_left, 16)

    # colour scale
    bar_left = margin_left + plot_w + 22
    bar_top, bar_bottom = margin_top + 20, margin_top + plot_h - 20
    steps = np.linspace(maximum, 0, bar_bottom - bar_top)
    strip = colour(steps, maximum)
    for row, rgb in enumerate(strip):
        canvas.rect(bar_left, bar_top + row, bar_left + 16, bar_top + row + 1, tuple(int(v) for v in rgb))
    canvas.outline(bar_left - 1, bar_top - 1, bar_left + 17, bar_bottom + 1, BLACK)
    for fraction in np.linspace(0, 1, 6):
        value = maximum * fraction
        row = bar_bottom - fraction * (bar_bottom - bar_top)
        canvas.rect(bar_left + 17, row, bar_left + 21, row + 1, BLACK)
        canvas.text(f"{value:.2f}" if maximum < 5 else f"{value:.1f}", bar_left + 24, row)
    if limit is not None and limit < maximum:
        row = bar_bottom - limit / maximum * (bar_bottom - bar_top)
        canvas.rect(bar_left - 4, row, bar_left + 21, row + 2, (220, 0, 0))
        canvas.text("limit", bar_left + 24, row, rgb=(220, 0, 0))
    canvas.text(unit, bar_left + 8, bar_top - 12, anchor="centre")
    legend = bar_bottom + 16
    if np.isnan(values).any():
        canvas.text("grey: no pin", bar_left - 10, legend)
        legend += 14
    for name, _ in feeds:
        canvas.text(f"{name} feed", bar_left - 10, legend,
                    rgb=(230, 30, 30) if name == "VDD" else (230, 120, 0))
        legend += 14
    write_png(path, canvas.image)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_DF*.lef")))
    lefs += [os.path.join(platform, "fakeram_256x128.lef"), "build/tfp_tile/views/tfp_tile.lef"]
    return lefs


def main():
    parser = argparse.ArgumentParser(description="Bin a sign-off run's cell power and static drop into squares.")
    parser.add_argument("--signoff", default="build/signoff/tfp_top", help="sign-off output folder of the level")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default the run's own copy, SIGNOFF/layout/final.def)")
    parser.add_argument("--config", help="sign-off configuration (default signoff/DESIGN.toml)")
    parser.add_argument("--lef", action="append", help="LEF with cell and macro sizes (repeatable)")
    parser.add_argument("--out", default="build/tfp_top/ir_map", help="output folder")
    parser.add_argument("--square", type=float, default=25.0, help="square side in um")
    parser.add_argument("--label", default="top", help="name in the output files and titles")
    parser.add_argument("--rows", type=int, default=10, help="squares listed in each table")
    args = parser.parse_args()
    if args.square <= 0:
        fail("--square must be positive")

    try:
        power_file = require(os.path.join(args.signoff, "power", "instances.tsv"))
        voltage_files = {rail: require(os.path.join(args.signoff, "ir", f"{rail}.voltage.csv")) for rail in RAILS}
        args.def_file = args.def_file or os.path.join(args.signoff, "layout", "final.def")
        design, scale, die, components = read_def(args.def_file)
        config_file = args.config or os.path.join("signoff", f"{design}.toml")
        macro_mw, sources, limit_pct = read_config(config_file)
        sizes = read_lef_sizes(args.lef or default_lefs())
        rows = read_power(power_file)
        report_file = os.path.join(args.signoff, "report.json")
        recorded = None
        if os.path.isfile(report_file):
            report = json.load(open(report_file))
            hashes = {value for key, value in report.get("inputs", {}).items() if key.endswith(".def")}
            if hashes and file_hash(args.def_file) not in hashes:
                raise InputError(f"{args.def_file} is not the DEF that the run in {args.signoff} read")
            recorded = report.get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")

            # The run keeps no copy of its configuration, so its feed counts are compared instead.
            for note in report.get("checks", {}).get("ir", {}).get("notes", []):
                for rail, count in re.findall(r"(VDD|VSS) at the (\d+) points", note):
                    if int(count) != len(sources[rail]):
                        raise InputError(f"{config_file} gives {len(sources[rail])} {rail} feed points, "
                                         f"the run in {args.signoff} used {count}: give its configuration with --config")

        grid = Grid(die, args.square)
        load, by_kind, kind_names, macros, notes, powered = bin_load(
            grid, rows, components, sizes, scale, macro_mw, args.signoff)
        drops = {}
        for rail in RAILS:
            names, table = read_voltages(voltage_files[rail], rail)
            present = set(names)
            absent = [name for name in powered if name not in present]
            if absent:
                raise InputError(f"{voltage_files[rail]}: no voltage for {len(absent)} cells that draw power, "
                                 f"first {absent[0]} (file cut short?)")
            drops[rail] = bin_drop(grid, names, table, rail)
            drops[rail + "_table"] = table
            drops[rail + "_names"] = names
    except (InputError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        fail(str(error))

    os.makedirs(args.out, exist_ok=True)
    stem = os.path.join(args.out, f"ir_{args.label}")
    limit_mv = limit_pct / 100 * NOMINAL_V * 1e3 if limit_pct is not None else None

    # text report
    lines = [f"{design} {args.label}: load and static drop in {args.square:g} um squares",
             f"sign-off output {args.signoff}, DEF {args.def_file}", ""]
    lines.append(f"load {load.sum():.2f} mW" + (f", the run's power figure {recorded:.2f} mW" if recorded else ""))
    lines += [f"  {note}" for note in notes]
    for rail in RAILS:
        drop_mv = drops[rail][4]
        table, names = drops[rail + "_table"], drops[rail + "_names"]
        # Cells on one rail segment share its voltage, so the worst pin is taken from a cell that draws power.
        tied = np.nonzero(drop_mv >= drop_mv.max() - 1e-6)[0]
        index = int(max(tied, key=lambda i: powered.get(names[i], 0.0)))
        lines.append(f"{rail} worst {drop_mv[index]:.2f} mV ({drop_mv[index] / NOMINAL_V / 10:.3f} %) at {names[index]} "
                     f"({table[index, 0]:.3f}, {table[index, 1]:.3f}), mean {drop_mv.mean():.2f} mV over {len(drop_mv)} pins"
                     + (f", limit {limit_mv:.2f} mV" if limit_mv else ""))
    lines.append("A tile has one pin at its centre in the voltage files, so its other squares have no drop figure.")
    lines.append("")
    lines.append("The feed distance is from the square's worst pin to the nearest feed point of the rail.")
    lines.append("Kinds are instance-name prefixes with their power in the square, in mW.")
    for rail in RAILS:
        worst = drops[rail][0]
        order = [cell for cell in np.argsort(np.nan_to_num(worst, nan=-1))[::-1][:args.rows]]
        lines += ["", f"Worst {rail} squares", ""]
        lines += square_table(grid, [(rail, cell) for cell in order], load, by_kind, kind_names, drops, sources)
    order = np.argsort(load)[::-1][:args.rows]
    lines += ["", "Heaviest squares (feed distance to VDD)", ""]
    lines += square_table(grid, [("VDD", cell) for cell in order], load, by_kind, kind_names, drops, sources)
    text = "\n".join(lines) + "\n"
    open(stem + ".txt", "w").write(text)
    sys.stdout.write(text)

    # every square
    with open(stem + "_squares.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["x0_um", "x1_um", "y0_um", "y1_um", "power_mw", "vdd_worst_mv", "vdd_mean_mv",
                         "vss_worst_mv", "vss_mean_mv", "vdd_pins", "vdd_feed_um", "vss_feed_um", "kinds"])
        for cell in range(grid.nx * grid.ny):
            left, right, bottom, top = grid.ranges(cell)
            centre = ((left + right) / 2, (bottom + top) / 2)
            writer.writerow([f"{left:.3f}", f"{right:.3f}", f"{bottom:.3f}", f"{top:.3f}", f"{load[cell]:.4f}",
                             f"{drops['VDD'][0][cell]:.3f}", f"{drops['VDD'][1][cell]:.3f}",
                             f"{drops['VSS'][0][cell]:.3f}", f"{drops['VSS'][1][cell]:.3f}", int(drops["VDD"][2][cell]),
                             f"{feed_distance(sources['VDD'], *centre):.1f}",
                             f"{feed_distance(sources['VSS'], *centre):.1f}",
                             leading_kinds(by_kind, kind_names, cell, 5)])

    # pictures
    feeds = [(rail, sources[rail]) for rail in RAILS]
    drop_top = max(np.nanmax(drops[rail][0]) for rail in RAILS)
    heat_map(stem + "_power.png", grid, load, max(load.max(), 1e-6),
             f"{design} {args.label}: load per {args.square:g} um square", "mW", macros, feeds)
    for rail in RAILS:
        heat_map(stem + f"_{rail.lower()}.png", grid, drops[rail][0], drop_top,
                 f"{design} {args.label}: worst {rail} drop per {args.square:g} um square", "mV", macros,
                 [(rail, sources[rail])], limit_mv)
    print(f"wrote {stem}.txt, {stem}_squares.csv and {stem}_{{power,vdd,vss}}.png")


if __name__ == "__main__":
    main()
