#!/usr/bin/env python3
# ==============================================================================
# mutant_proof.py
# Equivalence of a mutated RTL copy through one netlist
# ==============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eqcheck import VERDICTS, cell_libraries, copy_netlist, quoted  # noqa: E402


# ------------------------------------------------------------------------------
# One proof of a netlist against a set of RTL sources
# ------------------------------------------------------------------------------

def prove(name, args, sources, libraries, removed, stages):
    work = os.path.join(os.path.realpath(args.work), name)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in libraries:
        command += ["--lib", library]
    for port in removed:
        command += ["--remove-port", port]
    for module in args.blackbox.split():
        command += ["--blackbox", module]
    if subprocess.run(command + sources, stdout=subprocess.DEVNULL).returncode:
        sys.exit(f"mutant_proof: no reference of the {name} RTL")
    if removed:
        copy_netlist(args.netlist, os.path.join(inputs, "net.v"), args.top, removed)
    else:
        shutil.copy(args.netlist, os.path.join(inputs, "net.v"))

    constants = dict(pair.split("=") for pair in args.hold.split())
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("input_paths:\n")
        handle.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        handle.write("  - ['in/net.v', 'in/ref.v.boxes']\n")
        handle.write(f"verilog_design1_top: '{args.top}'\n")
        handle.write(f"verilog_design2_top: '{args.top}'\n")
        handle.write(f"liberty_files: {quoted(libraries)}\n")
        handle.write(f"mode: {args.mode}\n")
        handle.write("golden_x: free\n")
        handle.write("coarse_cells: true\n")
        handle.write(f"clock: {quoted(args.clocks.split())}\n")

        # Crossings between the clocks are left to the sign-off's own check.
        if len(args.clocks.split()) > 1:
            handle.write("control_rule: off\n")
        if constants:
            handle.write("constants: {" + ", ".join(f"{key}: {value}"
                                                    for key, value in constants.items()) + "}\n")
        handle.write(f"hints: {quoted([stages])}\n")
        handle.write(f"threads: {args.threads}\n")
        handle.write(f"budget_wall_s: {args.budget}\n")
        handle.write("report_json: report.json\n")
        handle.write("log_file: eqcheck.log\n")

    start = time.time()
    with open(os.path.join(work, "eqcheck.out"), "w") as output:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=output, stderr=subprocess.STDOUT)
    verdict = ""
    for line in open(os.path.join(work, "eqcheck.out")):
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
    status = VERDICTS.get(result.returncode, f"exit {result.returncode}")
    print(f"mutant_proof: {name} RTL against {args.netlist}: {status} after "
          f"{time.time() - start:.0f} s, exit {result.returncode}")
    print(f"mutant_proof:   {verdict or 'no verdict'}")
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON with the RTL files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--file", required=True, help="RTL file that the mutant changes")
    parser.add_argument("--old", required=True, help="text replaced, found exactly once")
    parser.add_argument("--new", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--mode", default="replace")
    parser.add_argument("--hold", default="", help="input=value pairs held in the proof")
    parser.add_argument("--remove", default="", help="outputs left out of both designs")
    parser.add_argument("--blackbox", default="", help="modules compared at their pins")
    parser.add_argument("--extra", default="", help="models read after the RTL")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in s")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    sources = [os.path.realpath(path) for path in json.load(open(args.design))["files"] + args.extra.split()]
    changed = os.path.realpath(args.file)
    if changed not in sources:
        sys.exit(f"mutant_proof: {args.file} is not a source of {args.top}")
    stages = os.path.realpath(args.stages)
    if not os.path.exists(os.path.join(stages, "hints.lec")):
        sys.exit(f"mutant_proof: {args.stages} holds no synthesis stages")

    # eqcheck refuses paths through a link and inputs in its own folder, so
    # each proof runs in a real folder with its inputs one level below.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    copy = os.path.join(work, "mutant_rtl")
    os.makedirs(copy)

    # mutated copy
    text = open(changed).read()
    if text.count(args.old) != 1:
        sys.exit(f"mutant_proof: '{args.old}' occurs {text.count(args.old)} times in {args.file}")
    mutated = os.path.join(copy, os.path.basename(changed))
    open(mutated, "w").write(text.replace(args.old, args.new))
    print(f"mutant_proof: {args.file}: '{args.old}' becomes '{args.new}'")

    # The netlist is proved equal to the RTL and to the mutated copy, which
    # are then equal to each other. Only two passes pass.
    libraries = cell_libraries([])
    removed = args.remove.split()
    original = prove("original", args, sources, libraries, removed, stages)
    mutant = prove("mutant", args, [mutated if path == changed else path for path in sources],
                   libraries, removed, stages)
    return 0 if original == 0 and mutant == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
