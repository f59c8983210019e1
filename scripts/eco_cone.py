#!/usr/bin/env python3
# Fan-in cones of changed registers, for a functional ECO

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import (FLOP_CELLS, GATE_CELLS, LATCH_CELLS, MACRO_NAMES, PHYSICAL_CELLS,  # noqa: E402
                     Netlist, NetlistError, base_name, fail)

SCRIPT = "eco_cone"
BUFFERS = re.compile(r"^(BUF|HB\d)")
INVERTERS = re.compile(r"^INV")
FUNCTION = re.compile(r"^([A-Z]+[0-9]*?)(x\d+[a-z0-9]*)?_ASAP7")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")


def read_registers(path):
    """Return {RTL register: instance} from a register record."""
    registers = {}
    if not os.path.exists(path):
        raise NetlistError(f"missing register record {path}")
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            raise NetlistError(f"unreadable line in {path}: {line.strip()}")
        if fields[1] == "kept":
            registers[fields[0]] = fields[2]
    return registers


def read_locations(path):
    """Return {instance: (x, y)} of the placed cells in a DEF, fill left out."""
    locations = {}
    if not os.path.exists(path):
        raise NetlistError(f"missing DEF {path}")
    inside = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = place.match(line)
            if match and not PHYSICAL_CELLS.match(match.group(2)):
                locations[base_name(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    return locations


def function_of(cell):
    match = FUNCTION.match(cell)
    if not match:
        raise NetlistError(f"cannot tell the function of {cell}")
    return match.group(1)


def complement(signal):
    return (signal[0], signal[1] ^ 1)


def is_boundary(instance):
    return (instance.cell in MACRO_NAMES or FLOP_CELLS.match(instance.cell)
            or LATCH_CELLS.match(instance.cell) or GATE_CELLS.match(instance.cell))


def is_buffer(instance):
    return BUFFERS.match(instance.cell) is not None


def is_repeater(instance):
    return BUFFERS.match(instance.cell) is not None or INVERTERS.match(instance.cell) is not None


def output_pins(design, instance):
    return [p for p in instance.pins if design.lef_pins[instance.cell].get(p) == "OUTPUT"]


def input_pins(design, instance):
    return [p for p in instance.pins if design.lef_pins[instance.cell].get(p) == "INPUT"]


class Start:
    """The start layout's netlist, each net traced back to its signal.

    A signal is a net that no buffer or inverter drives, with a polarity:
    through buffers and an even number of inverters a net carries the
    signal itself, through an odd number its complement.
    """

    def __init__(self, design, locations):
        self.design = design
        self.locations = locations
        self.signals = {}
        self.copies = {}
        for net in set(design.driver) | set(design.loads):
            self.copies.setdefault(self.signal(net), []).append(net)
        self.gates = {}
        for instance in design.instances:
            if is_boundary(instance) or is_repeater(instance) or PHYSICAL_CELLS.match(instance.cell):
                continue
            outputs = output_pins(design, instance)
            if len(outputs) != 1 or instance.cell.startswith("TIE"):
                continue
            key = self.signature(function_of(instance.cell),
                                 {p: self.signal(instance.pins[p]) for p in input_pins(design, instance)})
            self.gates.setdefault(key, self.signal(instance.pins[outputs[0]]))

    @staticmethod
    def signature(function, inputs):
        if SYMMETRIC.match(function):
            return (function, tuple(sorted(inputs.values())))
        return (function, tuple(sorted(inputs.items())))

    def signal(self, net):
        path = []
        inverted = 0
        while True:
            if net in self.signals:
                root, parity = self.signals[net]
                inverted ^= parity
                net = root
                break
            driver = self.design.driver.get(net)
            if driver is None or not is_repeater(driver[0]):
                break
            path.append((net, inverted))
            inverted ^= 1 if INVERTERS.match(driver[0].cell) else 0
            net = driver[0].pins["A"]
        for step, parity in path:
            self.signals[step] = (net, inverted ^ parity)
        return (net, inverted)

    def nearest_copy(self, signal, place):
        """The net carrying a signal whose driver lies nearest to place."""
        best = None
        best_distance = None
        for net in self.copies.get(signal, []):
            driver = self.design.driver.get(net)
            if driver is None or driver[0].name not in self.locations:
                location = None
            else:
                location = self.locations[driver[0].name]
            distance = abs(location[0] - place[0]) + abs(location[1] - place[1]) if location else 1 << 40
            if best_distance is None or distance < best_distance:
                best, best_distance = net, distance
        return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the changed RTL")
    parser.add_argument("--registers", required=True, help="register record of that netlist")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout")
    parser.add_argument("--start-registers", required=True, help="register record of the start synthesis")
    parser.add_argument("--changed", nargs="+", required=True, help="RTL names of the changed registers")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="Tcl file of the cones")
    args = parser.parse_args()

    try:
        new_registers = read_registers(args.registers)
        start_registers = read_registers(args.start_registers)
        print(f"{SCRIPT}: reading {args.netlist}")
        design = Netlist(args.netlist)
        print(f"{SCRIPT}: reading {args.start} and {args.start_def}")
        start = Start(Netlist(args.start, design.lef_pins), read_locations(args.start_def))
    except NetlistError as error:
        fail(SCRIPT, str(error))

    # Map the new netlist's register instances to the start's
    start_name = {}
    for register, instance in new_registers.items():
        if register in start_registers:
            start_name[instance] = start_registers[register]

    # Give each net of the new cones its start signal, or mark it new
    keys = {}
    new_cells = {}

    def key_of(net, register):
        if net in keys:
            return keys[net]
        if net.startswith("1'b"):
            fail(SCRIPT, f"constant {net} in the cone of {register}")
        if design.port_bits.get(net) == "input":
            key = ("start", start.signal(net))
        else:
            driver = design.driver.get(net)
            if driver is None:
                fail(SCRIPT, f"net {net} in the cone of {register} has no driver")
            cell, pin = driver
            if is_boundary(cell):
                name = start_name.get(cell.name, cell.name)
                if name not in start.design.by_name:
                    fail(SCRIPT, f"{cell.name} feeds {register} but is not in the start layout")
                start_net = start.design.by_name[name].pins.get(pin)
                if start_net is None:
                    fail(SCRIPT, f"{name} {pin} drives no net in the start layout")
                key = ("start", start.signal(start_net))
            elif is_buffer(cell):
                key = key_of(cell.pins["A"], register)
            elif INVERTERS.match(cell.cell) and key_of(cell.pins["A"], register)[0] == "start" and \
                    complement(key_of(cell.pins["A"], register)[1]) in start.copies:
                key = ("start", complement(key_of(cell.pins["A"], register)[1]))
            else:
                inputs = {p: key_of(cell.pins[p], register) for p in input_pins(design, cell)}
                found = None
                if all(k[0] == "start" for k in inputs.values()):
                    found = start.gates.get(start.signature(function_of(cell.cell),
                                                            {p: k[1] for p, k in inputs.items()}))
                if found is not None:
                    key = ("start", found)
                else:
                    new_cells[cell.name] = (cell, inputs)
                    key = ("new", net)
        keys[net] = key
        return key

    targets = []
    for register in args.changed:
        instance_name = new_registers.get(register)
        if instance_name is None or instance_name not in design.by_name:
            fail(SCRIPT, f"register {register} is not in {args.netlist}")
        if register not in start_registers or start_registers[register] not in start.locations:
            fail(SCRIPT, f"register {register} is not placed in the start layout")
        data = design.by_name[instance_name].pins.get("D")
        if data is None:
            fail(SCRIPT, f"register {register} has no D pin")
        targets.append((start_registers[register], key_of(data, register)))

    # Attach the new cells to the copies of their inputs nearest the registers
    place = [sum(start.locations[t[0]][i] for t in targets) // len(targets) for i in (0, 1)]
    names = {}
    for index, net in enumerate(sorted(k[1] for k in keys.values() if k[0] == "new")):
        names[("new", net)] = f"{args.prefix}net_{index}"
    attached = {}

    def label(key):
        if key[0] == "new":
            return names[key]
        if key[1] not in attached:
            attached[key[1]] = start.nearest_copy(key[1], place)
            if attached[key[1]] is None:
                fail(SCRIPT, f"no net carries signal {key[1]} in the start layout")
        return attached[key[1]]

    # Write the cones as Tcl lists
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cone.py from {args.netlist} and {args.start}\n")
        out.write(f"# changed registers: {' '.join(args.changed)}\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(sorted(new_cells)):
            cell, inputs = new_cells[name]
            pins = [(p, label(k)) for p, k in sorted(inputs.items())]
            pins += [(p, label(keys[cell.pins[p]])) for p in output_pins(design, cell)]
            text = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
            out.write(f"  {{{args.prefix}cell_{index} {cell.cell} {{{text}}}}}\n")
        out.write("}\n")
        out.write("set eco_targets {\n")
        for instance, key in targets:
            out.write(f"  {{{{{instance}}} D {{{label(key)}}}}}\n")
        out.write("}\n")
        out.write("set eco_start_nets {\n")
        for net in sorted(set(attached.values())):
            out.write(f"  {{{net}}}\n")
        out.write("}\n")

    masters = {}
    for cell, _ in new_cells.values():
        masters[cell.cell] = masters.get(cell.cell, 0) + 1
    reused = sum(1 for k in keys.values() if k[0] == "start")
    print(f"{SCRIPT}: {len(new_cells)} new cells in the cones of {len(targets)} registers, "
          f"{reused} nets found in the start layout, {len(attached)} of them joined")
    for master, count in sorted(masters.items()):
        print(f"{SCRIPT}:   {count:4d} {master}")
    print(f"{SCRIPT}: wrote {args.out}")


if __name__ == "__main__":
    main()
