#!/usr/bin/env python3
# Clock slew at every clock tree pin

import argparse
import collections
import sys

import clock_tree
import netlist

NAME = "check_clock_slew"


def main():
    parser = argparse.ArgumentParser(description="slew at every clock tree pin, each mode and corner")
    parser.add_argument("folder", help="folder of measure_clock_tree.tcl results")
    parser.add_argument("--modes", default="func shift bist")
    parser.add_argument("--corners", default="slow fast typical")
    parser.add_argument("--typical-limit-ps", type=float, default=60.0)
    parser.add_argument("--margin-ps", type=float, default=10.0, help="least distance below each limit")
    args = parser.parse_args()

    # Read every mode and corner
    print(f"{NAME}: reading {args.folder}")
    try:
        measurements = clock_tree.read_measurements(args.folder)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    found = {(m.mode, m.corner) for m in measurements}
    missing = [f"{mode} {corner}" for mode in args.modes.split() for corner in args.corners.split() if (mode, corner) not in found]
    if missing:
        netlist.fail(NAME, "no measurement for " + ", ".join(missing))

    # Set each corner's limits
    # A clock path limit in the constraints binds at every corner. Without
    # one, the kit's Liberty limits bind, and 60 ps at the typical corner.
    failures = 0
    worst_margin = None
    for measurement in measurements:
        if measurement.corner not in clock_tree.PROCESS:
            netlist.fail(NAME, f"unknown corner {measurement.corner}")
        process = clock_tree.PROCESS[measurement.corner]
        try:
            cell_limit = clock_tree.liberty_limit_ps(process, macros=False)
            macro_limit = clock_tree.liberty_limit_ps(process, macros=True)
        except (OSError, netlist.NetlistError) as error:
            netlist.fail(NAME, error)
        extra = measurement.clock_path_limit
        if extra is None and measurement.corner == "typical":
            extra = args.typical_limit_ps

        # Compare every pin with its limit
        over = []
        kinds = collections.Counter()
        worst = None
        for row in measurement.rows:
            limit = macro_limit if row["kind"] == "macro" else cell_limit
            if extra is not None:
                limit = min(limit, extra)
            margin = limit - row["slew_ps"]
            kinds[row["kind"]] += 1
            if worst is None or margin < worst[0]:
                worst = (margin, row, limit)
            if margin < args.margin_ps:
                over.append((margin, row, limit))
        margin, row, limit = worst
        worst_margin = margin if worst_margin is None else min(worst_margin, margin)
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        highest = max(measurement.rows, key=lambda r: r["slew_ps"])
        print(f"{NAME}: {measurement.mode:5s} {measurement.corner:7s} {len(measurement.rows)} pins ({counts}), "
              f"{len(over)} under {args.margin_ps:.0f} ps of margin")
        print(f"{NAME}: {measurement.mode:5s} {measurement.corner:7s} highest {highest['slew_ps']:.1f} ps at {highest['pin']}, "
              f"least margin {margin:.1f} ps ({row['slew_ps']:.1f} ps against {limit:.0f} ps) at {row['pin']}")
        for margin, row, limit in sorted(over, key=lambda item: item[0])[:5]:
            print(f"{NAME}:     {row['slew_ps']:7.1f} ps against {limit:.0f} ps  {row['kind']:8s} {row['pin']}")
        failures += len(over)

    verdict = "FAIL" if failures else "PASS"
    print(f"{NAME}: {verdict} {failures} clock pins within {args.margin_ps:.0f} ps of their slew limit or over it "
          f"in {len(measurements)} mode and corner pairs, "
          f"worst margin {worst_margin:.1f} ps")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
