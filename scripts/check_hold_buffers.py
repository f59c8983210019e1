#!/usr/bin/env python3
# Hold buffer count

import argparse
import os
import re
import sys

import netlist
from measure_hold import CLASSES

NAME = "check_hold_buffers"
COUNT = re.compile(r"^hold buffers: (\d+),")
ROW = re.compile(r"^(\w+)\s+(\d+)\s+[\d.]+%")


def read_summary(path):
    """Return the total and the count of each class from a hold report summary."""
    if not os.path.exists(path):
        raise netlist.NetlistError(f"missing {path}; make hold-report writes it")
    total = None
    rows = {}
    for line in open(path):
        match = COUNT.match(line)
        if match and total is None:
            total = int(match.group(1))
        match = ROW.match(line)
        if match and (match.group(1) in CLASSES or match.group(1) == "total"):
            rows[match.group(1)] = int(match.group(2))
    missing = [name for name in CLASSES + ("total",) if name not in rows]
    if total is None or missing:
        raise netlist.NetlistError(f"{path} has no count line or no row for {', '.join(missing) or 'the count'}")
    if rows.pop("total") != total or sum(rows.values()) != total:
        raise netlist.NetlistError(f"{path}: the classes add up to {sum(rows.values())}, not to the {total} counted")
    return total, rows


def main():
    parser = argparse.ArgumentParser(description="hold buffers of the final layout against the grade's ceiling")
    parser.add_argument("summary", help="summary of the hold report")
    parser.add_argument("--max-buffers", type=int, required=True)
    parser.add_argument("--newer-than", nargs="*", default=[], metavar="FILE",
                        help="layout files that the summary must be newer than")
    args = parser.parse_args()

    # Read the hold report
    print(f"{NAME}: reading {args.summary}")
    try:
        total, rows = read_summary(args.summary)
        for source in args.newer_than:
            if os.path.getmtime(args.summary) < os.path.getmtime(source):
                raise netlist.NetlistError(f"{args.summary} is older than {source}; make hold-report brings it up to date")
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    print(f"{NAME}: " + ", ".join(f"{rows[name]} {name}" for name in CLASSES))

    # Judge the count
    verdict = "PASS" if total <= args.max_buffers else "FAIL"
    print(f"{NAME}: {verdict} {total} hold buffers, {rows['shift']} of them on shift paths "
          f"(limit {args.max_buffers})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
