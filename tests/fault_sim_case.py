#!/usr/bin/env python3
# Fault simulator on a netlist judged by hand

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))

import fault_sim  # noqa: E402
import liberty  # noqa: E402

NAME = "fault_sim_case"
CASE = os.path.join(HERE, "cases", "fault_sim")


def plant_cell():
    """Drop the B input from the NAND2 function as read from Liberty."""
    read_cells = liberty.read_cells

    def planted(wanted, corner="TT"):
        cells = read_cells(wanted, corner)
        for name, cell in cells.items():
            if name.startswith("NAND2x1_"):
                cell.functions["Y"] = "(!A)"
        return cells
    liberty.read_cells = planted


def plant_unload():
    """Compare only where the fault-free value is 1."""
    fault_sim.opposite = lambda good_one, good_zero, one, zero: good_one & zero


def plant_held():
    """Take every last reached element as held, whatever its clock and data."""
    fault_sim.held_element = lambda *arguments: True


def main():
    parser = argparse.ArgumentParser(description="run the fault simulator on the hand-judged netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", choices=("none", "cell", "unload", "held"), default="none")
    args = parser.parse_args()

    # Plant the error, if any, and run
    if args.plant == "cell":
        plant_cell()
    elif args.plant == "unload":
        plant_unload()
    elif args.plant == "held":
        plant_held()
    print(f"{NAME}: running the fault simulator on {CASE}/small.v, planted error: {args.plant}")
    sys.argv = ["fault_sim.py", os.path.join(CASE, "small.v"), os.path.join(CASE, "small_chains.txt"),
                "--out", args.work, "--jobs", "1"]
    try:
        fault_sim.main()
    except SystemExit as stop:
        if stop.code not in (0, None):
            print(f"{NAME}: FAIL (could not run) the fault simulator stopped with {stop.code}")
            sys.exit(2)

    # Compare each listed fault with its verdict by hand
    found = {}
    with open(os.path.join(args.work, "faults.tsv")) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            found[(words[0], words[1], words[2])] = words[4]
    wrong = 0
    listed = 0
    for line in open(os.path.join(CASE, "small_expected.txt")):
        if line.startswith("#") or not line.strip():
            continue
        instance, pin, stuck, expected = line.split()
        listed += 1
        got = found.get((instance, pin, stuck))
        if got != expected:
            wrong += 1
            print(f"{NAME}: {instance}/{pin} stuck-at-{stuck} is {got}, by hand {expected}")
    print(f"{NAME}: {'PASS' if not wrong else 'FAIL'} {listed - wrong} of {listed} faults as judged by hand")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
