#!/usr/bin/env python3
# Power table for the hand-off

import argparse
import json
import os
import re
import tomllib

import check_macro_idle
import decaps
import netlist
from rst_page import rst_table, wrapped

NAME = "power_table"
LOADS = (("full", "Full load"), ("quarter", "Quarter load"), ("idle", "Idle"))
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
DISABLED_MACRO_MW = 0.1


class InputError(Exception):
    pass


def read_report(path):
    """Return {group: mW} from a report_power table."""
    if not os.path.exists(path):
        raise InputError(f"missing {path}; make check-power-ratio writes it")
    groups = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s+\S+\s+\S+\s+\S+\s+(\S+)", line)
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = 1000.0 * float(match.group(2))
    if sorted(groups) != sorted(GROUPS) or groups["Total"] <= 0.0:
        raise InputError(f"{path} is not a complete power report")
    return groups


def newer(path, sources):
    """Refuse a result older than any of its sources."""
    for source in sources:
        if not os.path.exists(source):
            raise InputError(f"missing {source}")
        if os.path.getmtime(path) < os.path.getmtime(source):
            raise InputError(f"{path} is older than {source}; make check-power-ratio brings it up to date")


def active_macros(design, run):
    """Return the macros whose clock pins toggle in the run's window."""
    toggles = check_macro_idle.read_toggles(run["saif"])
    active = set()
    for macro in design.macros():
        nets = [macro.pins[pin] for pin in check_macro_idle.CLOCK_PINS if pin in macro.pins]
        if not nets or any(net not in toggles for net in nets):
            raise InputError(f"no clock activity for macro {macro.name} in {run['saif']}")
        if any(sum(toggles[net]) for net in nets):
            active.add(macro.name)
    return active


def main():
    parser = argparse.ArgumentParser(description="table of standard-cell and macro power at full load, quarter load and idle")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--reports", required=True, help="folder of the power-ratio check's reports")
    parser.add_argument("--full", required=True, help="summary of the workload's activity run")
    parser.add_argument("--quarter", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--limits", required=True, help="sign-off limits with the macro power for IR")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the recorded run whose layout this is")
    parser.add_argument("--decap-cells", help="decap capacitance and leakage, needed when the DEF holds decap cells")
    parser.add_argument("--max-idle-pct", type=float, default=15.0)
    parser.add_argument("--max-quarter-pct", type=float, default=40.0)
    args = parser.parse_args()

    # Read the decap table, then the runs, their reports and the macro figures
    runs = {}
    reports = {}
    try:
        decap_cells = decaps.read_cells(args.decap_cells) if args.decap_cells else None
        for label, path in (("full", args.full), ("quarter", args.quarter), ("idle", args.idle)):
            print(f"{NAME}: reading {path}")
            newer(path, [args.netlist])
            runs[label] = json.load(open(path))
            if runs[label].get("bench") != "PASS":
                raise InputError(f"the {label} run did not pass the bench on the netlist")
            report = os.path.join(args.reports, f"{label}.rpt")
            reports[label] = read_report(report)
            newer(report, [path, runs[label]["saif"], args.spef, args.def_file])
        with open(args.limits, "rb") as stream:
            macro_mw = tomllib.load(stream)["power"]["macro_mw"]
        print(f"{NAME}: reading {args.netlist}")
        design = netlist.Netlist(args.netlist)
        masters = {macro.name: macro.cell for macro in design.macros()}
        if not masters or any(cell not in macro_mw for cell in masters.values()):
            raise InputError(f"{args.limits} lacks the power of a macro of the netlist")
        active = {label: active_macros(design, run) for label, run in runs.items()}
        census, count, capacitance, leakage_nw = decaps.census(args.def_file, decap_cells)
    except (OSError, KeyError, ValueError, InputError, netlist.NetlistError, decaps.DecapError) as error:
        netlist.fail(NAME, error)

    # Add the decap leakage, which no Liberty view covers
    decap_mw = leakage_nw * 1e-6
    print(f"{NAME}: {count} decap cells, {capacitance:.1f} fF, leakage {leakage_nw:.1f} nW at the typical corner")

    # Work out the standard-cell share and the macro estimates
    cells = {label: groups["Total"] - groups["Macro"] + decap_mw for label, groups in reports.items()}
    if cells["full"] <= 0.0:
        netlist.fail(NAME, "full-load standard-cell power is not above zero")
    limits = {"full": None, "quarter": args.max_quarter_pct, "idle": args.max_idle_pct}
    specification = {label: sum(macro_mw[cell] if name in active[label] else DISABLED_MACRO_MW
                                for name, cell in masters.items()) for label in runs}
    failures = []
    for label, title in LOADS:
        share = 100.0 * cells[label] / cells["full"]
        if limits[label] is not None and share > limits[label]:
            failures.append(title.lower())
        print(f"{NAME}: {label:7s} standard cells {cells[label]:.3f} mW ({share:.1f}% of full load), "
              f"{len(active[label])} of {len(masters)} macros active, macros {reports[label]['Macro']:.3f} mW "
              f"by Liberty, {specification[label]:.1f} mW by the specification's figures")

    # Tables
    rows = [("Load", "Bench test", "Window (ns)", "Activity")]
    for label, title in LOADS:
        run = runs[label]
        rows.append((title, f"``{run['test'].split('=')[-1]}``", f"{run['start_ns']:.1f} to {run['end_ns']:.1f}",
                     f"``{run['saif']}``"))
    runs_table = rst_table(rows)
    rows = [("Load", "Sequential", "Combinational", "Clock", "Decap leakage", "Standard cells", "Of full load", "Target")]
    for label, title in LOADS:
        groups = reports[label]
        share = 100.0 * cells[label] / cells["full"]
        rows.append((title, f"{groups['Sequential']:.3f}", f"{groups['Combinational']:.3f}", f"{groups['Clock']:.3f}",
                     f"{decap_mw:.4f}", f"{cells[label]:.3f}", f"{share:.1f}%",
                     f"at most {limits[label]:g}%" if limits[label] is not None else "-"))
    cells_table = rst_table(rows)
    rows = [("Cell", "Count", "Capacitance (fF)", "Leakage (nW)")]
    for master, number in sorted(census.items()):
        rows.append((f"``{master}``", f"{number}", f"{number * decap_cells[master][0]:.1f}",
                     f"{number * decap_cells[master][1]:.1f}"))
    rows.append(("Decap leakage", f"{count}", f"{capacitance:.1f}", f"{leakage_nw:.1f}"))
    decaps_table = rst_table(rows)
    rows = [("Load", "Active macros", "Macros, Liberty (*)", "Macros, specification (*)", "Block, Liberty (*)",
             "Block, specification (*)")]
    for label, title in LOADS:
        rows.append((title, f"{len(active[label])} of {len(masters)}", f"{reports[label]['Macro']:.3f}",
                     f"{specification[label]:.3f}", f"{reports[label]['Total']:.3f}",
                     f"{cells[label] + specification[label]:.3f}"))
    macros_table = rst_table(rows)
    by_value = {}
    for cell, value in sorted(macro_mw.items()):
        by_value.setdefault(value, []).append(f"``{cell}``")
    figures = " and ".join(f"{value:g} mW per active {' or '.join(names)}"
                           for value, names in sorted(by_value.items(), reverse=True))
    all_active = sum(macro_mw[cell] for cell in masters.values())

    # Write the page
    generator = f"scripts/{os.path.basename(__file__)}"
    lines = [f".. Generated by {generator} (make {args.out}). Do not edit.", "",
             "Jacamar-DSRA power", "==================", "",
             f"This page is generated by ``{generator}``. The figures are the power of the final netlist "
             f"``{args.netlist}`` at the typical corner (TT, 0.70 V, 25 C), with the parasitics ``{args.spef}`` "
             f"extracted from ``{args.def_file}`` and the clocks of mode ``func``. Each load takes the net activity "
             "of one bench run on that netlist, recorded over the window in which the bench holds that load. "
             "The power-ratio check (``make check-power-ratio``) made these measurements, and this page reads "
             f"its reports in ``{args.reports}``, on the layout of run {args.run} (see ``runs/``).", "",
             "Runs", "----", ""] + runs_table + ["",
             "Standard cells", "--------------", "",
             "Power in mW. The specification's idle and quarter-load targets apply to the standard cells alone, "
             "so the macros are left out of the ratios. The decap cells have no Liberty view, so their leakage "
             "at the typical corner is added to the standard cells at every load.", ""] + cells_table + ["",
             "Decap cells", "-----------", "",
             "Decap cells of the layout, with the capacitance and typical-corner leakage of "
             + (f"``{args.decap_cells}``." if args.decap_cells else "the decap table (none was given).")
             + " The leakage is the same at every load.", ""] + decaps_table + ["",
             "Macros", "------", "",
             "Power in mW. Figures marked (*) are estimates. The Liberty figures come from the macros' "
             "typical-only views with the activity at their pins. The specification's figures are "
             f"{figures}, and {DISABLED_MACRO_MW:g} mW per disabled macro. A macro counts as active when its "
             "clock runs in the window.", ""] + macros_table + ["",
             "The power-ratio check counts the macros by their Liberty views alone. The sign-off IR analysis "
             "takes the Liberty power of each macro with the workload's activity and adds the figure for an "
             "active macro to it (``macro_mw`` in the ``[power]`` table of the sign-off limits) for every one "
             f"of the {len(masters)} macros, active or not. That adds {all_active:g} mW at full load, so the IR "
             "analysis is more pessimistic than either estimate in the table.", ""]
    temporary = args.out + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(wrapped(lines)).rstrip() + "\n")
    os.replace(temporary, args.out)
    verdict = "over target: " + ", ".join(failures) if failures else "within target"
    print(f"{NAME}: wrote {args.out}, idle {100 * cells['idle'] / cells['full']:.1f}% and quarter load "
          f"{100 * cells['quarter'] / cells['full']:.1f}% of {cells['full']:.3f} mW, {verdict}")


if __name__ == "__main__":
    main()
