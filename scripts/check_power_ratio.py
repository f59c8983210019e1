#!/usr/bin/env python3
# Standard-cell power at idle and quarter load against full load

import argparse
import json
import os
import re
import subprocess
import sys

import decaps
import netlist

NAME = "check_power_ratio"
HERE = os.path.dirname(os.path.abspath(__file__))
ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)", re.M)


def pin_pattern(name):
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def write_activity(design, saif_path, tcl_path):
    """Turn the simulator's net activity into driver pin activity for the timer.

    Returns the number of driver pins written, and the number of them that
    were unknown for more than half of the window.
    """
    text = open(saif_path).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    scale = re.search(r"\(TIMESCALE (\d+) (ps|ns)\)", text)
    if duration is None or scale is None:
        raise netlist.NetlistError(f"{saif_path} has no duration or timescale")
    seconds = int(duration.group(1)) * int(scale.group(1)) * (1e-12 if scale.group(2) == "ps" else 1e-9)
    total = int(duration.group(1))
    lines = []
    unknown = 0
    for name, _, high, undefined, toggles in ENTRY.findall(text):
        net = design.resolve(re.sub(r"\\(.)", r"\1", name))
        driver = design.driver.get(net)
        if driver is None:
            continue
        instance, pin = driver
        if int(undefined) * 2 > total:
            unknown += 1
        density = int(toggles) / seconds
        duty = int(high) / total
        lines.append(f"sta::set_power_pin_activity [get_pins {{{pin_pattern(instance.name)}/{pin}}}] {density:.6e} {duty:.4f}")
    if not lines:
        raise netlist.NetlistError(f"{saif_path} names no net of the netlist")
    with open(tcl_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(lines), unknown


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of the idle and quarter-load runs against full load")
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("spef")
    parser.add_argument("sdc")
    parser.add_argument("--full", required=True, help="summary of the workload's activity run")
    parser.add_argument("--idle", required=True)
    parser.add_argument("--quarter", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--decap-cells", help="decap capacitance and leakage, needed when the DEF holds decap cells")
    parser.add_argument("--max-idle-pct", type=float, default=15.0)
    parser.add_argument("--max-quarter-pct", type=float, default=40.0)
    parser.add_argument("--max-unknown-pct", type=float, default=5.0)
    args = parser.parse_args()

    # Read the decap table before the long steps
    try:
        decap_cells = decaps.read_cells(args.decap_cells) if args.decap_cells else None
    except decaps.DecapError as error:
        netlist.fail(NAME, error)

    # Read the netlist and the three runs
    print(f"{NAME}: reading {args.netlist}")
    try:
        design = netlist.Netlist(args.netlist)
        runs = {label: json.load(open(path)) for label, path in (("full", args.full), ("idle", args.idle), ("quarter", args.quarter))}
    except (OSError, ValueError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)

    # Count the decap cells, which no Liberty view covers
    try:
        _, count, capacitance, leakage_nw = decaps.census(args.def_file, decap_cells)
    except (OSError, decaps.DecapError) as error:
        netlist.fail(NAME, error)
    decap_mw = leakage_nw * 1e-6
    print(f"{NAME}: {count} decap cells, {capacitance:.1f} fF, leakage {leakage_nw:.1f} nW at the typical corner, "
          "added to the standard cells at every load")

    # Write each run's pin activity
    os.makedirs(args.work, exist_ok=True)
    activity = []
    for label, run in runs.items():
        if run.get("bench") != "PASS":
            netlist.fail(NAME, f"the {label} run did not pass the bench on the netlist")
        tcl_path = os.path.join(args.work, f"{label}_activity.tcl")
        try:
            pins, unknown = write_activity(design, run["saif"], tcl_path)
        except (OSError, KeyError, netlist.NetlistError) as error:
            netlist.fail(NAME, error)
        share = 100.0 * unknown / pins
        print(f"{NAME}: {label:7s} {run['test']}, {run['end_ns'] - run['start_ns']:.1f} ns from {run['start_ns']:.1f} ns, "
              f"{pins} driver pins, {share:.1f}% unknown for most of the window")
        if share > args.max_unknown_pct:
            netlist.fail(NAME, f"the {label} run leaves {share:.1f}% of its nets unknown")
        activity += [label, tcl_path]

    # Measure power at the typical corner
    log_path = os.path.join(args.work, "measure_power.log")
    print(f"{NAME}: measuring at the typical corner, log in {log_path}")
    environment = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SPEF=args.spef, CHECK_SDC=args.sdc,
                       CHECK_CORNERS="typical:TT", CHECK_ACTIVITY=" ".join(activity),
                       CHECK_REPORTS=args.work)
    with open(log_path, "w") as log:
        status = subprocess.call(["openroad", "-no_init", "-threads", "4", "-exit", os.path.join(HERE, "measure_power.tcl")],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    groups = {}
    for line in open(log_path):
        match = re.match(r"measure_power: (\w+): group (\w+) (\S+)", line)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3)) * 1000.0
    if status != 0 or sorted(groups) != sorted(runs) or any("Total" not in g or "Macro" not in g for g in groups.values()):
        netlist.fail(NAME, f"the power measurement ended with status {status}; see {log_path}")

    # Judge the standard-cell ratios
    cells = {label: g["Total"] - g["Macro"] + decap_mw for label, g in groups.items()}
    for label in ("full", "idle", "quarter"):
        g = groups[label]
        print(f"{NAME}: {label:7s} standard cells {cells[label]:8.3f} mW (sequential {g['Sequential']:.3f}, "
              f"combinational {g['Combinational']:.3f}, clock {g['Clock']:.3f}, decaps {decap_mw:.4f}), "
              f"macros {g['Macro']:.3f} mW")
    if cells["full"] <= 0.0:
        netlist.fail(NAME, "full-load standard-cell power is not above zero")
    idle = 100.0 * cells["idle"] / cells["full"]
    quarter = 100.0 * cells["quarter"] / cells["full"]
    failures = []
    if idle > args.max_idle_pct:
        failures.append("idle")
    if quarter > args.max_quarter_pct:
        failures.append("quarter load")
    verdict = "FAIL" if failures else "PASS"
    print(f"{NAME}: {verdict} idle {idle:.1f}% (limit {args.max_idle_pct:.0f}%), quarter load {quarter:.1f}% "
          f"(limit {args.max_quarter_pct:.0f}%) of {cells['full']:.3f} mW at full load"
          + (f", over: {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
