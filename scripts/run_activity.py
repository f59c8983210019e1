#!/usr/bin/env python3
# Switching activity of one bench run on the final netlist

import argparse
import json
import os
import re
import subprocess
import sys

import netlist

NAME = "run_activity"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def simulate(simulator, top, file_list, options, plusargs, log_path, echo):
    with open(log_path, "w") as log:
        process = subprocess.Popen([simulator, top, file_list] + options + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if echo and (line.startswith("FIGURE") or line.startswith("BENCH") or line.startswith("[")):
                print(f"{NAME}: {line.rstrip()}")
        return process.wait()


def main():
    parser = argparse.ArgumentParser(description="run a bench test on the final netlist and record its activity in a window")
    parser.add_argument("netlist")
    parser.add_argument("--test", required=True, help="plusargs of the run, such as +test=idle")
    parser.add_argument("--plusargs", default="", help="plusargs added to the run and left out of its name, such as +period_ns=1.111")
    parser.add_argument("--window", required=True, nargs=2, metavar=("START", "END"),
                        help="names of the FIGURE lines that open and close the window")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=os.path.join(ROOT, "tools", "simulate"))
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    args = parser.parse_args()

    # Read the bench from the design description
    try:
        description = json.load(open(args.design))
        bench = description["bench"]
        top = description["top"]
    except (OSError, KeyError, ValueError) as error:
        netlist.fail(NAME, f"cannot read the bench from {args.design}: {error}")
    if not os.path.exists(args.netlist):
        netlist.fail(NAME, f"missing netlist {args.netlist}")

    # List the cells, macros, netlist and bench
    os.makedirs(args.work, exist_ok=True)
    cells = os.path.join(args.work, "asap7_cells.v")
    if subprocess.call([sys.executable, os.path.join(HERE, "cell_models.py"), cells]) != 0:
        netlist.fail(NAME, "cannot write the cell models")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        for folder in bench.get("inc", []):
            stream.write(f"+incdir+{os.path.join(ROOT, folder)}\n")
        for path in [cells] + args.macro_models + [args.netlist]:
            stream.write(os.path.abspath(path) + "\n")
        for path in bench["files"]:
            stream.write(os.path.join(ROOT, path) + "\n")
    plusargs = args.test.split() + args.plusargs.split()
    label = re.sub(r"[^a-z0-9]+", "_", args.test.lower()).strip("_")

    # Run once to find the window
    # The design starts from random values in two states, as in the gate-level
    # runs of sign-off. Rows of the memories that the bench never writes
    # would otherwise stay unknown and hide the recalculation's switching.
    random_start = ["--random-start", f"{top}:{args.seed}"]
    log_path = os.path.join(args.work, f"{label}.log")
    print(f"{NAME}: {args.test} on {args.netlist}, log in {log_path}")
    status = simulate(args.simulator, bench["top"], file_list, random_start, plusargs, log_path, echo=True)
    figures = {}
    verdict = None
    for line in open(log_path):
        match = re.match(r"FIGURE (\w+) (-?[\d.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line.split()[1]
    start_name, end_name = args.window
    if start_name not in figures or end_name not in figures:
        netlist.fail(NAME, f"the run printed no FIGURE {start_name} or {end_name} (status {status})")
    start, end = figures[start_name], figures[end_name]

    # Run again, recording activity inside the window
    saif = os.path.join(args.work, f"{label}.saif")
    print(f"{NAME}: recording {start:.1f} to {end:.1f} ns into {saif}")
    if os.path.exists(saif):
        os.remove(saif)
    options = random_start + ["--saif", saif, "--saif-scope", f"{bench['top']}.dut", "--saif-from", f"{start}", "--stop", f"{end}"]
    simulate(args.simulator, bench["top"], file_list, options, plusargs, os.path.join(args.work, f"{label}_window.log"), echo=False)
    if not os.path.exists(saif):
        netlist.fail(NAME, f"the second run wrote no activity file {saif}")
    duration = re.search(r"\(DURATION (\d+)\)", open(saif).read(4096))
    if duration is None or abs(int(duration.group(1)) / 1000.0 - (end - start)) > 2.0:
        netlist.fail(NAME, f"the activity covers {duration.group(1) if duration else 'no'} ps, not the window of {end - start:.1f} ns")

    # Keep the window and the verdict beside the activity
    summary = {"test": args.test, "start_ns": start, "end_ns": end, "bench": verdict, "saif": saif}
    json.dump(summary, open(os.path.join(args.work, f"{label}.json"), "w"), indent=1)
    print(f"{NAME}: {args.test}: window {end - start:.1f} ns, bench {verdict}")
    if verdict != "PASS":
        print(f"{NAME}: FAIL the bench did not pass on the netlist, so its activity is not trusted")
        sys.exit(1)


if __name__ == "__main__":
    main()
