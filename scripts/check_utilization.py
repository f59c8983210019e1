#!/usr/bin/env python3
# Utilization and aspect of the routed block

import argparse
import re
import sys

import netlist

NAME = "check_utilization"
ROW_HEIGHT_UM = 0.27


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[0] == "END":
                    section = None
                elif words[0] == "-":
                    placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
                    components.append((words[1], words[2], placed is not None))
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x, step_y = int(words[11]), int(words[12])
                rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] in ("NETS", "SPECIALNETS"):
                break
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser(description="utilization and aspect ratio of a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--max-utilization-pct", type=float, default=53.0)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--aspect-tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    # Read the layout and the cell outlines
    print(f"{NAME}: reading {args.def_file}")
    try:
        units, die, rows, components = read_def(args.def_file)
        _, shapes = netlist.read_lef_pins()
    except (OSError, ValueError, IndexError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    if units is None or die is None or not rows or not components:
        netlist.fail(NAME, "the DEF lacks units, die area, rows or components")

    # Take the core as the extent of the rows
    # Rows are cut beside macros, so their bounding box, not their sum, is
    # the core.
    core_x0 = min(r[0] for r in rows) / units
    core_y0 = min(r[1] for r in rows) / units
    core_x1 = max(r[2] for r in rows) / units
    core_y1 = max(r[3] for r in rows) / units + ROW_HEIGHT_UM
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0
    core_area = core_width * core_height
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    print(f"{NAME}: die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um = {core_area:.0f} um2")

    # Sum cells, taps and macros without fill or decaps
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "decaps": 0.0, "fill": 0.0}
    unplaced = 0
    for name, cell, placed in components:
        if cell not in shapes:
            netlist.fail(NAME, f"no LEF outline for {cell} ({name})")
        _, width, height = shapes[cell]
        if not placed:
            unplaced += 1
        if cell in netlist.MACRO_NAMES:
            area["macros"] += width * height
        elif cell.startswith("TAPCELL"):
            area["taps"] += width * height
        elif cell.startswith("DECAP"):
            area["decaps"] += width * height
        elif cell.startswith("FILLER"):
            area["fill"] += width * height
        else:
            area["cells"] += width * height
    if unplaced:
        netlist.fail(NAME, f"{unplaced} components are not placed")
    used = area["cells"] + area["taps"] + area["macros"]
    for key in ("cells", "taps", "macros", "decaps", "fill"):
        print(f"{NAME}: {key:6s} {area[key]:10.1f} um2")
    utilization = 100.0 * used / core_area
    with_decaps = 100.0 * (used + area["decaps"]) / core_area
    print(f"{NAME}: utilization {utilization:.1f}% with decaps as fill, {with_decaps:.1f}% with decaps as logic")

    # Judge utilization and aspect
    aspect = core_width / core_height
    die_aspect = die_width / die_height
    tolerance = args.aspect * args.aspect_tolerance_pct / 100.0
    print(f"{NAME}: aspect {aspect:.3f} core, {die_aspect:.3f} die (target {args.aspect:.3f} within {args.aspect_tolerance_pct:.0f}%)")
    failures = []
    if utilization > args.max_utilization_pct:
        failures.append("utilization")
    if abs(aspect - args.aspect) > tolerance or abs(die_aspect - args.aspect) > tolerance:
        failures.append("aspect")
    verdict = "FAIL" if failures else "PASS"
    print(f"{NAME}: {verdict} utilization {utilization:.1f}% with decaps as fill (limit {args.max_utilization_pct:.0f}%, "
          f"{with_decaps:.1f}% with decaps as logic), aspect {aspect:.3f}"
          + (f" ({' and '.join(failures)} out of bounds)" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
