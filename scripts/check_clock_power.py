#!/usr/bin/env python3
# Clock power at full load

import argparse
import json
import os
import re
import sys

import netlist
from power_table import InputError, newer, read_report

NAME = "check_clock_power"
PERIOD = re.compile(r"^test (\w+), seed \d+, clock period ([\d.]+) ns")


def read_period(run_path):
    """Return the test and clock period that the bench printed for an activity run."""
    log_path = os.path.splitext(run_path)[0] + ".log"
    if not os.path.exists(log_path):
        raise InputError(f"missing {log_path}, the log of the run {run_path}")
    for line in open(log_path):
        match = PERIOD.match(line)
        if match:
            return match.group(1), float(match.group(2))
    raise InputError(f"{log_path} gives no clock period")


def main():
    parser = argparse.ArgumentParser(description="clock network power at full load against the grade's target")
    parser.add_argument("report", help="full-load power report of the power-ratio check")
    parser.add_argument("--run", required=True, help="summary of the workload's activity run")
    parser.add_argument("--period-ns", type=float, required=True, help="core clock period of the layout's grade")
    parser.add_argument("--max-mw", type=float, required=True)
    parser.add_argument("--newer-than", nargs="*", default=[], metavar="FILE",
                        help="files of the layout and the run that the report must be newer than")
    args = parser.parse_args()

    # Read the report and the run it measured
    print(f"{NAME}: reading {args.report}")
    try:
        groups = read_report(args.report)
        run = json.load(open(args.run))
        window = (float(run["start_ns"]), float(run["end_ns"]))
        newer(args.report, args.newer_than)
        test, period = read_period(args.run)
    except (OSError, ValueError, TypeError, KeyError, InputError) as error:
        netlist.fail(NAME, error)
    if run.get("bench") != "PASS" or test != "workload":
        netlist.fail(NAME, f"{args.run} is not a passing workload run")

    # Refuse a measurement at another grade's clock
    if abs(period - args.period_ns) > 0.0005:
        netlist.fail(NAME, f"the workload ran at {period:.3f} ns, not at the grade's {args.period_ns:.3f} ns")

    # Judge the clock group
    clock = groups["Clock"]
    print(f"{NAME}: full load at {period:.3f} ns, {window[1] - window[0]:.1f} ns from {window[0]:.1f} ns: "
          f"sequential {groups['Sequential']:.3f} mW, combinational {groups['Combinational']:.3f} mW, "
          f"clock {clock:.3f} mW")
    verdict = "PASS" if clock <= args.max_mw else "FAIL"
    print(f"{NAME}: {verdict} clock power at full load {clock:.3f} mW (limit {args.max_mw:g} mW)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
