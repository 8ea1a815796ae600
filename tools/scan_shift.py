#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Scan shift simulation of a placed netlist in poppy
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

STITCH_LINE = re.compile(r"^scan_(?:stitch|order): chain (\d+) on (\S+), (\d+) flops")


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def split_top(text, separator):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1], ","):
            bits.extend(expand(part, widths))
        return bits
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    match = re.fullmatch(r"([\w$]+)\[(\d+)\]", expression)
    if match:
        return [expression]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (expression, bit) for bit in range(high, low + step, step)]
    return [expression]


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, re.S):
        name = body.split(None, 1)[0].split("(")[0]
        widths = {}
        ports = {}
        instances = []
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            declaration = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            if declaration:
                for signal in declaration.group(5).split(","):
                    signal = signal.strip().lstrip("\\").strip()
                    if declaration.group(2):
                        widths[signal] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        ports[signal] = declaration.group(1)
                continue
            instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                continue
            pins = {}
            for connection in split_top(instance.group(3), ","):
                pin = re.match(r"\.([\w$]+)\s*\((.*)\)\s*$", connection, re.S)
                if pin and pin.group(2).strip():
                    pins[pin.group(1)] = pin.group(2)
            instances.append((instance.group(1), instance.group(2).lstrip("\\"), pins))
        modules[name] = {"widths": widths, "ports": ports, "instances": instances}
    return modules


# ------------------------------------------------------------------------------
# Chain trace, backwards from each scan output
# ------------------------------------------------------------------------------

class Module:
    def __init__(self, data, library):
        self.library = library
        self.widths = data["widths"]
        self.directions = data["ports"]
        self.drivers = {}
        self.flops = 0
        for cell, name, pins in data["instances"]:
            if cell.startswith("SDFH"):
                self.flops += 1
            elif cell in library:
                self.flops += library[cell].flops
            for pin, expression in pins.items():
                bits = expand(expression, self.widths)
                if cell in library:
                    sub = library[cell]
                    if sub.port_direction(pin) != "output":
                        continue
                    high, low = sub.widths.get(pin, (0, 0))
                    indexes = range(high, low - 1, -1) if pin in sub.widths else [None]
                    for bit, index in zip(bits, indexes):
                        port = pin if index is None else "%s[%d]" % (pin, index)
                        self.drivers[bit] = (cell, name, port, pins)
                elif pin in ("Y", "QN", "Q"):
                    self.drivers[bits[0]] = (cell, name, pin, pins)

    def port_direction(self, pin):
        return self.directions.get(pin)

    # Returns (flops, inverters, input port bit reached or None).
    def trace(self, bit):
        flops = 0
        inverters = 0
        for _ in range(1_000_000):
            if bit not in self.drivers:
                base = bit.split("[")[0]
                if self.directions.get(base) == "input":
                    return flops, inverters, bit
                return flops, inverters, None
            cell, name, pin, pins = self.drivers[bit]
            if cell in self.library:
                sub_flops, sub_inverters, reached = self.library[cell].trace(pin)
                flops += sub_flops
                inverters += sub_inverters
                if reached is None:
                    return flops, inverters, None
                port, _, index = reached.partition("[")
                bits = expand(pins[port], self.widths)
                high, low = self.library[cell].widths.get(port, (0, 0))
                position = high - int(index.rstrip("]")) if index else 0
                bit = bits[position]
            elif cell.startswith("SDFH"):
                flops += 1
                bit = expand(pins["SI"], self.widths)[0]
            elif cell.startswith("DLL"):
                bit = expand(pins["D"], self.widths)[0]
            elif cell.startswith(("INV", "CKINV")):
                inverters += 1
                bit = expand(pins["A"], self.widths)[0]
            elif cell.startswith("BUF"):
                bit = expand(pins["A"], self.widths)[0]
            else:
                return flops, inverters, None
        return flops, inverters, None


def stitch_lengths(log):
    lengths = {}
    with open(log) as handle:
        for line in handle:
            match = STITCH_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["tfp_tile", "tfp_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-stitch-log")
    parser.add_argument("--sram-model", default="sim/fakeram_256x128.sv")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", default="poppy")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")

    # The platform ships RVT models only. The LVT and SLVT cells have the
    # same function, so the simulated copy names every cell's RVT twin.
    netlists = [options.netlist]
    if options.level == "tfp_top":
        netlists.append(options.tile_netlist)
    simulated = os.path.join(options.work, "netlist.v")
    with open(simulated, "w") as out:
        for path in netlists:
            with open(path) as handle:
                out.write(re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", handle.read()))

    # expected lengths from the stitch logs
    # At the top, chain j runs through chain j mod 4 of two tiles in turn.
    chains = stitch_lengths(options.stitch_log)
    library = {}
    data = read_modules(options.netlist)[options.level]
    if options.level == "tfp_top":
        library["tfp_tile"] = Module(read_modules(options.tile_netlist)["tfp_tile"], {})
        tile_chains = stitch_lengths(options.tile_stitch_log)
        tiles = sum(1 for cell, _, _ in data["instances"] if cell == "tfp_tile")
        for chain in range(tiles // 2 * len(tile_chains)):
            if chain not in chains:
                chains[chain] = 2 * tile_chains[chain % len(tile_chains)]
    design = Module(data, library)
    count = len(chains)
    if sorted(chains) != list(range(count)):
        sys.exit("scan_shift: FAIL, chains %s in the stitch logs are not numbered 0 to %d"
                 % (sorted(chains), count - 1))

    flops = design.flops
    if sum(chains.values()) != flops:
        sys.exit("scan_shift: FAIL, the stitch logs place %d flops in chains, the netlist has %d"
                 % (sum(chains.values()), flops))

    with open(os.path.join(options.work, "expected.txt"), "w") as out:
        for chain in range(count):
            _, inverters, reached = design.trace("scan_out[%d]" % chain)
            if reached != "scan_in[%d]" % chain:
                inverters = -1
            out.write("%d %d\n" % (chains[chain], inverters))

    with open(os.path.join(options.work, "scan_dut.sv"), "w") as out:
        extra = "" if options.level == "tfp_tile" else (
            "        .axi_clk   (axi_clk),\n        .axi_rst_n (axi_rst_n),\n"
            "        .test_mode (test_mode),\n")
        out.write(
            "// Generated by tools/scan_shift.py: shift ports of %s\n"
            "module scan_dut (\n"
            "    input  logic clk, axi_clk, rst_n, axi_rst_n, test_mode, scan_en,\n"
            "    input  logic [%d:0] scan_in,\n"
            "    output logic [%d:0] scan_out\n"
            ");\n"
            "    %s u_design (\n"
            "        .clk       (clk),\n"
            "        .rst_n     (rst_n),\n%s"
            "        .scan_en   (scan_en),\n"
            "        .scan_in   (scan_in),\n"
            "        .scan_out  (scan_out)\n"
            "    );\n"
            "endmodule\n" % (options.level, count - 1, count - 1, options.level, extra))

    with open(os.path.join(options.work, "files.f"), "w") as out:
        for name in CELL_MODELS:
            out.write(os.path.join(models, name) + "\n")
        if options.level == "tfp_top":
            out.write(os.path.abspath(options.sram_model) + "\n")
        out.write(simulated + "\n")
        out.write(os.path.join(options.work, "scan_dut.sv") + "\n")
        out.write(os.path.abspath(options.bench) + "\n")

    depth = max(chains.values()) + 8
    command = [options.simulator, "sim", "-f", os.path.join(options.work, "files.f"),
               "--top", "scan_shift_tb", "-nospecify", "--threads", str(options.threads),
               "--seed", str(options.seed),
               "-G", "CHAINS=%d" % count, "-G", "DEPTH=%d" % depth,
               "+expected=%s" % os.path.join(options.work, "expected.txt"),
               "+seed=%d" % options.seed]
    print("scan_shift: %s, %d chains, %d flops, netlist %s" % (options.level, count, flops, options.netlist))
    start = time.time()
    with open(os.path.join(options.work, "sim.log"), "w") as log:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(result.stdout)
    errors = 0
    for line in result.stdout.splitlines():
        if line.startswith(("chain ", "scan_shift")):
            print(line)
        elif "error" in line.lower() and errors < 20:
            print(line)
            errors += 1
    print("scan_shift: simulator exit %d after %.0f s" % (result.returncode, time.time() - start))
    if result.returncode != 0 or "scan_shift: FAIL" in result.stdout \
            or not re.search(r"^scan_shift: %d passed, 0 failed" % count, result.stdout, re.M):
        sys.exit("scan_shift: FAIL")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
