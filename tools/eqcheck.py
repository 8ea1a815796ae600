#!/usr/bin/env python3
# ==============================================================================
# eqcheck.py
# Equivalence of a layout netlist to the RTL
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer (undecided)",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "eqcheck could not run",
}

# Kinds of reference finding after which the proof would need golden_x:
# dont_care, which this job does not give, so they are shown before the run.
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case", "z")


def cell_libraries(extra):
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found = glob.glob(os.path.join(PLATFORM, "lib/NLDM",
                                           f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"eqcheck: {len(found)} libraries for {group} {flavour}")
            libraries += found
    return libraries + [os.path.realpath(path) for path in extra]


# ------------------------------------------------------------------------------
# Netlist copy without the removed ports and the unconnected cells
# ------------------------------------------------------------------------------

def copy_netlist(source, target, top, removed):
    text = open(source).read()
    header = re.search(rf"^module {re.escape(top)} \((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"eqcheck: no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in removed]
    if len(ports) - len(kept) != len(removed):
        sys.exit(f"eqcheck: {source} lacks some of the ports {' '.join(removed)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in removed:
        text, count = re.subn(rf"^(\s*)output (\[\d+:\d+\] )?{re.escape(port)};",
                              rf"\1wire \2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck: {port} is not an output of {top}")

    # Taps and other cells without a single connection have no function and
    # no timing view.
    text, unconnected = re.subn(r"^\s*\w+ \S+ \(\);\n", "", text, flags=re.M)
    open(target, "w").write(text)
    return unconnected


# ------------------------------------------------------------------------------
# Reference, job and proof, shared with the mutant proofs
# ------------------------------------------------------------------------------

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_reference(inputs, top, libraries, removed, sources, blackboxes=(), quiet=False):
    """The RTL as the prover's reference, in inputs/ref.v. Exits on a stop."""
    reference = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "ref.findings")
    command = ["gatesyn", "ref", "--top", top, "-o", reference, "--findings", findings]
    for library in libraries:
        command += ["--lib", library]
    for port in removed:
        command += ["--remove-port", port]
    for module in blackboxes:
        command += ["--blackbox", module]
    output = subprocess.DEVNULL if quiet else None
    if subprocess.run(command + sources, stdout=output).returncode:
        sys.exit(f"eqcheck: no reference of {top} could be written")
    for line in open(findings):
        kind = line.split()[0] if line.split() else ""
        if kind == "stop":
            sys.exit(f"eqcheck: reference stopped: {line.strip()}")
        if kind in X_FINDINGS:
            print(f"eqcheck: reference finding: {line.strip()}")


def write_job(work, top, libraries, clocks, constants, stages, threads, budget, mode="replace"):
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("input_paths:\n")
        handle.write("  - ['in/ref.v', 'in/ref.v.boxes']\n")
        handle.write("  - ['in/net.v', 'in/ref.v.boxes']\n")
        handle.write(f"verilog_design1_top: '{top}'\n")
        handle.write(f"verilog_design2_top: '{top}'\n")
        handle.write(f"liberty_files: {quoted(libraries)}\n")
        handle.write(f"mode: {mode}\n")
        handle.write("golden_x: free\n")
        handle.write("coarse_cells: true\n")
        handle.write(f"clock: {quoted(clocks)}\n")

        # Crossings between the clocks are left to the sign-off's own check.
        if len(clocks) > 1:
            handle.write("control_rule: off\n")
        if constants:
            handle.write("constants: {" + ", ".join(f"{name}: {value}"
                                                    for name, value in constants.items()) + "}\n")
        handle.write(f"hints: {quoted([stages])}\n")
        handle.write(f"threads: {threads}\n")
        handle.write(f"budget_wall_s: {budget}\n")
        handle.write("report_json: report.json\n")
        handle.write("log_file: eqcheck.log\n")


def run_proof(work):
    """Runs the job in work; returns its exit code, verdict line and seconds."""
    start = time.time()
    with open(os.path.join(work, "eqcheck.out"), "w") as output:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=output, stderr=subprocess.STDOUT)
    verdict = ""
    for line in open(os.path.join(work, "eqcheck.out")):
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
    return result.returncode, verdict, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hold", default="", help="input=value pairs held in the proof")
    parser.add_argument("--remove", default="", help="outputs left out of both designs")
    parser.add_argument("--libs", default="", help="macro libraries")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in s")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    removed = args.remove.split()
    libraries = cell_libraries(args.libs.split())
    stages = os.path.realpath(args.stages)
    if not os.path.exists(os.path.join(stages, "hints.lec")):
        sys.exit(f"eqcheck: {args.stages} holds no synthesis stages; resynthesize")

    # eqcheck refuses paths through a link and inputs in its own folder, so
    # it runs in the real folder with its inputs one level below.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    write_reference(inputs, args.top, libraries, removed, args.sources)
    unconnected = copy_netlist(args.netlist, os.path.join(inputs, "net.v"), args.top, removed)
    constants = dict(pair.split("=") for pair in args.hold.split())
    write_job(work, args.top, libraries, args.clocks.split(), constants, stages, args.threads, args.budget)

    print(f"eqcheck: {args.netlist} against the RTL of {args.top}, "
          f"{unconnected} unconnected cells left out, budget {args.budget} s")
    code, verdict, seconds = run_proof(work)
    print(f"eqcheck: {verdict or 'no verdict'}")
    status = VERDICTS.get(code, f"exit {code}")
    print(f"eqcheck: {status} after {seconds:.0f} s, exit {code}; "
          f"log {os.path.join(args.work, 'eqcheck.out')}")
    return 0 if code == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
