#!/usr/bin/env python3
# ==============================================================================
# mutant_proof.py
# Equivalence of a mutated RTL copy through one netlist
# ==============================================================================

import argparse
import json
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eqcheck import VERDICTS, cell_libraries, copy_netlist, run_proof, write_job, write_reference  # noqa: E402


# ------------------------------------------------------------------------------
# One proof of a netlist against a set of RTL sources
# ------------------------------------------------------------------------------

def prove(name, args, sources, libraries, removed, stages):
    work = os.path.join(os.path.realpath(args.work), name)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)
    write_reference(inputs, args.top, libraries, removed, sources, args.blackbox.split(), quiet=True)
    copy_netlist(args.netlist, os.path.join(inputs, "net.v"), args.top, removed)
    constants = dict(pair.split("=") for pair in args.hold.split())
    write_job(work, args.top, libraries, args.clocks.split(), constants, stages, args.threads, args.budget,
              mode=args.mode)

    code, verdict, seconds = run_proof(work)
    status = VERDICTS.get(code, f"exit {code}")
    print(f"mutant_proof: {name} RTL against {args.netlist}: {status} after {seconds:.0f} s, exit {code}")
    print(f"mutant_proof:   {verdict or 'no verdict'}")
    return code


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
