#!/usr/bin/env python3
# Control outputs known after reset

import argparse
import os
import re
import subprocess
import sys

import netlist

NAME = "check_reset_x"
HERE = os.path.dirname(os.path.abspath(__file__))
OUTPUTS = ("desc_ready", "gnt0_valid", "gnt1_valid", "gnt2_valid", "upd_ready", "ring_in_ready",
           "ring_out_valid", "ring_out_first", "bist_done", "bist_fail")


def main():
    parser = argparse.ArgumentParser(description="four-state run of the final netlist: no control output unknown after reset")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for the testbench build")
    parser.add_argument("--simulator", default=os.path.join(HERE, "..", "tools", "simulate"))
    parser.add_argument("--macro-models", nargs="*", default=[])
    args = parser.parse_args()

    # Build the testbench
    if not os.path.exists(args.netlist):
        netlist.fail(NAME, f"missing netlist {args.netlist}")
    os.makedirs(args.work, exist_ok=True)
    cells = os.path.join(args.work, "asap7_cells.v")
    if subprocess.call([sys.executable, os.path.join(HERE, "cell_models.py"), cells]) != 0:
        netlist.fail(NAME, "cannot write the cell models")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        for path in [cells] + args.macro_models + [args.netlist, os.path.join(HERE, "reset_x_tb.sv")]:
            stream.write(os.path.abspath(path) + "\n")

    # Run from an unknown start
    log_path = os.path.join(args.work, "simulation.log")
    print(f"{NAME}: simulating {args.netlist}, log in {log_path}")
    with open(log_path, "w") as log:
        process = subprocess.Popen([args.simulator, "reset_x_tb", file_list], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("reset_x_tb:"):
                print(f"{NAME}: {line[len('reset_x_tb: '):].rstrip()}")
        status = process.wait()

    # Judge every control output
    results = {}
    for line in open(log_path):
        match = re.match(r"reset_x_tb: output (\w+) first_known_ns (-?[\d.]+) unknown_samples (\d+)", line)
        if match:
            results[match.group(1)] = (float(match.group(2)), int(match.group(3)))
    if status != 0 or sorted(results) != sorted(OUTPUTS):
        netlist.fail(NAME, f"the simulation ended with status {status} and reported {len(results)} of {len(OUTPUTS)} outputs")
    unknown = [name for name, (first, samples) in results.items() if samples or first < 0]
    verdict = "FAIL" if unknown else "PASS"
    latest = max(first for first, _ in results.values())
    print(f"{NAME}: {verdict} {len(unknown)} of {len(OUTPUTS)} control outputs unknown after reset"
          + (f" ({', '.join(unknown)})" if unknown else f", all known from {latest:.2f} ns"))
    sys.exit(1 if unknown else 0)


if __name__ == "__main__":
    main()
