#!/usr/bin/env python3
# Threshold voltage mix

import argparse
import collections
import sys

import netlist

NAME = "check_vt_mix"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    # Read the netlist
    print(f"{NAME}: reading {args.netlist}")
    try:
        design = netlist.Netlist(args.netlist)
    except (netlist.NetlistError, OSError) as error:
        netlist.fail(NAME, error)

    # Count cells by threshold voltage
    # Taps, fill and decap carry no logic, and leaving them out raises the
    # SLVT share rather than lowering it.
    counts = collections.Counter()
    unknown = []
    for instance in design.cells():
        vt = netlist.vt_of(instance.cell)
        if vt is None:
            unknown.append(instance.cell)
        counts[vt] += 1
    if unknown:
        netlist.fail(NAME, f"cells of no known threshold voltage: {', '.join(sorted(set(unknown))[:10])}")
    total = sum(counts.values())
    if total == 0:
        netlist.fail(NAME, "no standard cells found")
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if counts[vt]:
            print(f"{NAME}: {label:5s} {counts[vt]:7d} cells  {100.0 * counts[vt] / total:5.1f}%")

    # Judge the SLVT share
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.max_slvt_pct else "FAIL"
    print(f"{NAME}: {verdict} SLVT {share:.1f}% of {total} cells (limit {args.max_slvt_pct:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
