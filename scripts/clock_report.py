#!/usr/bin/env python3
# Clock network and power figures of a layout

import argparse
import collections
import csv
import os
import re
import statistics
import sys

import netlist
from power_table import InputError, read_report

NAME = "clock_report"
ROOTS = ("clk", "ring_clk", "scan_clk")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
HOLD_BUFFER = re.compile(r"^hold\d+$")


def read_def(path):
    """Return die area, components and nets (connections, routed length) of a DEF."""
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, cell in re.findall(r"\n\s*- (\S+) (\S+)", section):
        components[name.replace("\\", "")] = cell
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", section, re.S):
        body = match.group(2)
        routing = re.split(r"\+ ROUTED|\+ FIXED|\+ COVER", body, maxsplit=1)
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0])]
        length = 0.0
        if len(routing) > 1:
            for wire in re.split(r"\bNEW\b", routing[1]):
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire)
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else float(x)
                    y = last[1] if y == "*" else float(y)
                    if last is not None:
                        length += abs(x - last[0]) + abs(y - last[1])
                    last = (x, y)
        nets[match.group(1).replace("\\", "")] = (pins, length / units)
    return die, components, nets


def clock_network(components, nets, lef_pins):
    """Walk each clock tree from its port and return its cells, nets and register depths."""
    on_pin = collections.defaultdict(list)
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            on_pin[inst].append((pin, net))
    cells = {}
    tree_nets = set()
    depths = {}
    for root in ROOTS:
        if root not in nets:
            raise InputError(f"no net {root} in the layout")
        stack = [(root, 0)]
        while stack:
            net, depth = stack.pop()
            if net in tree_nets:
                continue
            tree_nets.add(net)
            for inst, pin in nets[net][0]:
                if inst == "PIN":
                    continue
                cell = components.get(inst)
                if cell is None or cell in netlist.MACRO_NAMES:
                    continue
                if netlist.FLOP_CELLS.match(cell) or netlist.LATCH_CELLS.match(cell):
                    if pin in CLOCK_PINS:
                        depths[(root, inst)] = depth
                    continue
                if netlist.GATE_CELLS.match(cell) and pin != "CLK":
                    continue
                if lef_pins.get(cell, {}).get(pin) != "INPUT":
                    continue
                cells[inst] = cell
                for out_pin, out_net in on_pin[inst]:
                    if lef_pins.get(cell, {}).get(out_pin) == "OUTPUT":
                        stack.append((out_net, depth + 1))
    return cells, tree_nets, depths


def register_arrivals(path):
    """Return the clk arrivals at register clock pins of one clock table."""
    if not os.path.exists(path):
        raise InputError(f"missing {path}; make check-clock-skew writes it")
    with open(path) as stream:
        stream.readline()
        arrivals = [float(row["arrival_ps"]) for row in csv.DictReader(stream, delimiter="\t")
                    if row["kind"] == "register" and "clk" in row["clocks"].split(",")]
    if not arrivals:
        raise InputError(f"{path} has no register on clk")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="clock network and power figures of a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock-dir", required=True, help="clock tables of make check-clock-skew")
    parser.add_argument("--power-dir", required=True, help="reports of make check-power-ratio")
    parser.add_argument("--hold-summary", help="summary of make hold-report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lef_pins, shapes = netlist.read_lef_pins()
        print(f"{NAME}: reading {args.def_file}")
        die, components, nets = read_def(args.def_file)
        cells, tree_nets, depths = clock_network(components, nets, lef_pins)
        figures = {}
        standard = {name: cell for name, cell in components.items()
                    if cell not in netlist.MACRO_NAMES and not netlist.PHYSICAL_CELLS.match(cell)}
        figures["cells"] = len(standard)
        figures["cell_area_um2"] = round(sum(shapes[c][1] * shapes[c][2] for c in standard.values()), 1)
        figures["die_area_um2"] = round((die[2] - die[0]) * (die[3] - die[1]), 1)
        gates = [name for name, cell in cells.items() if netlist.GATE_CELLS.match(cell)]
        figures["clock_gates"] = len(gates)
        figures["leaf_gates"] = sum(1 for name in gates if name.startswith("clockgate"))
        figures["clock_buffers"] = sum(1 for cell in cells.values()
                                       if netlist.BUFFER_CELLS.match(cell) or netlist.INVERTER_CELLS.match(cell))
        core_depths = [depth for (root, _), depth in depths.items() if root == "clk"]
        figures["levels_max"] = max(core_depths)
        figures["levels_median"] = statistics.median(core_depths)
        figures["clock_wire_um"] = round(sum(nets[net][1] for net in tree_nets), 1)
        for corner in ("slow", "fast"):
            arrivals = register_arrivals(os.path.join(args.clock_dir, f"func_{corner}.tsv"))
            figures[f"insertion_{corner}_mean_ps"] = round(statistics.mean(arrivals), 1)
            figures[f"insertion_{corner}_max_ps"] = round(max(arrivals), 1)
            figures[f"arrival_spread_{corner}_ps"] = round(max(arrivals) - min(arrivals), 1)
        for load in ("full", "quarter", "idle"):
            groups = read_report(os.path.join(args.power_dir, f"{load}.rpt"))
            for group in ("Sequential", "Combinational", "Clock"):
                figures[f"power_{load}_{group.lower()}_mw"] = round(groups[group], 3)
            figures[f"power_{load}_standard_mw"] = round(
                groups["Sequential"] + groups["Combinational"] + groups["Clock"], 3)
        figures["hold_buffers"] = sum(1 for name in standard if HOLD_BUFFER.match(name))
        if args.hold_summary:
            if not os.path.exists(args.hold_summary):
                raise InputError(f"missing {args.hold_summary}; make hold-report writes it")
            for line in open(args.hold_summary):
                match = re.match(r"^\s*shift\s+(\d+)\b", line)
                if match:
                    figures["hold_buffers_shift"] = int(match.group(1))
            if "hold_buffers_shift" not in figures:
                raise InputError(f"{args.hold_summary} has no shift row")
    except (InputError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"{NAME}: {error}")
        print(f"{NAME}: FAIL (could not run)")
        sys.exit(2)

    with open(args.out, "w") as stream:
        stream.write(f"# generated by scripts/clock_report.py from {args.def_file}\n")
        for key, value in figures.items():
            stream.write(f"{key}\t{value}\n")
            print(f"{NAME}: {key} {value}")
    print(f"{NAME}: wrote {args.out}")


if __name__ == "__main__":
    main()
