#!/usr/bin/env python3
# ==============================================================================
# xcheck.py
# Four-state reset check of the top RTL in poppy
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

# The RTL instantiates the clock gate and the reset selection as library
# cells, which these files model.
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="tb/xcheck_tb.sv")
    parser.add_argument("--sram-model", default="sim/fakeram_256x128.sv")
    parser.add_argument("--replace", action="append", default=[],
                        help="RTL=COPY: simulate COPY in place of the RTL file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=1500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", default="poppy")
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    with open(options.design) as handle:
        files = json.load(handle)["files"]

    replacements = dict(item.split("=", 1) for item in options.replace)
    for original in replacements:
        if original not in files:
            sys.exit("xcheck: FAIL, %s is not a file of %s" % (original, options.design))
    files = [replacements.get(path, path) for path in files]

    with open(os.path.join(options.work, "files.f"), "w") as out:
        for name in CELL_MODELS:
            out.write(os.path.join(models, name) + "\n")
        out.write(os.path.abspath(options.sram_model) + "\n")
        for path in files:
            out.write(os.path.abspath(path) + "\n")
        out.write(os.path.abspath(options.bench) + "\n")

    command = [options.simulator, "sim", "-f", os.path.join(options.work, "files.f"),
               "--top", "xcheck_tb", "-nospecify", "--threads", str(options.threads),
               "--seed", str(options.seed), "-G", "CYCLES=%d" % options.cycles,
               "+seed=%d" % options.seed]
    for original, copy in replacements.items():
        print("xcheck: %s replaced by %s" % (original, copy))
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(options.work, "sim.log"), "w") as log:
        log.write(result.stdout)

    errors = 0
    for line in result.stdout.splitlines():
        if line.startswith("xcheck"):
            print(line)
        elif "error" in line.lower() and errors < 20:
            print(line)
            errors += 1
    print("xcheck: simulator exit %d after %.0f s" % (result.returncode, time.time() - start))
    if result.returncode != 0 or not re.search(r"^xcheck: PASS", result.stdout, re.M):
        sys.exit("xcheck: FAIL")


if __name__ == "__main__":
    main()
