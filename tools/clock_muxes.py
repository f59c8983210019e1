#!/usr/bin/env python3
# Root clock muxes of a flat netlist

import re
import sys

MUXES = [
    ("u_core_clock_mux", "clk", "clk_core"),
    ("u_ring_clock_mux", "ring_clk", "clk_ring"),
]
TEST_CLOCK = "scan_clk"
SELECT = "test_mode"
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[^\s(]+)\s*\((.*?)\);\n?", re.M | re.S)


def read_mux(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    wires = [w.strip() for w in re.findall(r"^\s*wire\s+([^;]+);", body, re.M)]
    cells = [m.groups() for m in CELL.finditer(body) if m.group(1) not in ("input", "output", "wire")]
    return wires, cells


def join(bypass_path, mux_path, out_path):
    netlist = open(bypass_path).read()
    wires, cells = read_mux(mux_path)

    # move every load of a functional clock port onto its mux output
    for instance, port, net in MUXES:
        pattern = re.compile(r"\.(\w+)\(" + re.escape(port) + r"\)")
        netlist, moved = pattern.subn(lambda m: "." + m.group(1) + "(" + net + ")", netlist)
        print(f"clock_muxes: {moved} loads of {port} moved to {net}")
        if moved == 0:
            sys.exit(f"clock_muxes: no load of {port} found")

    # add the mux cells of each root
    added = []
    for instance, port, net in MUXES:
        names = {"clk_func": port, "clk_test": TEST_CLOCK, "select": SELECT, "clk_out": net}
        for wire in wires:
            names[wire] = "\\" + instance + "." + wire + " "
        added.append(f"  wire {net};")
        added += [f"  wire {names[wire]};" for wire in wires]
        for cell, name, pins in cells:
            pins = re.sub(r"\((\S+?)\s*\)", lambda m: "(" + names[m.group(1)] + ")", pins)
            added.append(f"  {cell} \\{instance}.{name.strip()} ({pins});")
        print(f"clock_muxes: {len(cells)} cells added for {instance}")

    first_cell = re.search(r"^\s*\w+\s+\S+\s*\(\s*$", netlist[:netlist.index("endmodule")], re.M)
    at = first_cell.start()
    open(out_path, "w").write(netlist[:at] + "\n".join(added) + "\n" + netlist[at:])


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def split(netlist_path, out_path, mux_out_path):
    netlist = open(netlist_path).read()
    header_end = netlist.index(";", netlist.index("module")) + 1
    cells = [m.groups() for m in CELL.finditer(netlist, header_end)
             if m.group(1) not in ("input", "output", "wire", "inout", "assign")]
    drivers = {}
    for cell, name, pins in cells:
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = (cell, name.strip(), pins, pin)

    modules = []
    for instance, port, net in MUXES:
        # gather the logic from the ports to the mux output
        inputs = {port: "clk_func", TEST_CLOCK: "clk_test", SELECT: "select"}
        cone = {}
        pending = [net]
        while pending:
            wire = pending.pop()
            if wire in inputs:
                continue
            if wire not in drivers:
                sys.exit(f"clock_muxes: {wire} in front of {net} comes from no cell or clock input")
            cell, name, pins, pin = drivers[wire]
            if name in cone:
                continue
            if len(cone) > 16:
                sys.exit(f"clock_muxes: the logic in front of {net} is no mux")
            cone[name] = (cell, pins)
            for other_pin, other in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
                if other_pin not in OUTPUT_PINS:
                    pending.append(other.strip())
        print(f"clock_muxes: {len(cone)} cells drive {net}")

        # keep that logic as a module of its own
        body = ""
        inner = set()
        for name, (cell, pins) in sorted(cone.items()):
            def rename(match):
                wire = match.group(1).strip()
                if wire == net:
                    return "(clk_out)"
                if wire in inputs:
                    return "(" + inputs[wire] + ")"
                inner.add(wire)
                return "(" + wire + (" " if wire.startswith("\\") else "") + ")"
            body += f"  {cell} {name}{' ' if name.startswith(chr(92)) else ''} (" + \
                re.sub(r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", rename, pins) + ");\n"
        wires = "".join(f"  wire {w}{' ' if w.startswith(chr(92)) else ''};\n" for w in sorted(inner))
        modules.append(f"module {instance}_cells(clk_func, clk_test, select, clk_out);\n"
                       "  input clk_func;\n  input clk_test;\n  input select;\n  output clk_out;\n"
                       f"{wires}{body}endmodule\n")

        # hand the loads of the mux output back to the clock port
        cell, name, pins, pin = drivers[net]
        mark = "\0driver\0"
        netlist = netlist.replace("." + pin + "(" + net + ")", mark, 1)
        netlist, moved = re.subn(r"\(\s*" + re.escape(net) + r"\s*\)", "(" + port + ")", netlist)
        netlist = netlist.replace(mark, "." + pin + "(" + net + ")")
        print(f"clock_muxes: {moved} loads of {net} moved back to {port}")
    open(out_path, "w").write(netlist)
    open(mux_out_path, "w").write("\n".join(modules))


if __name__ == "__main__":
    command = sys.argv[1]
    if command == "join":
        join(*sys.argv[2:5])
    elif command == "split":
        split(*sys.argv[2:5])
    else:
        sys.exit(f"clock_muxes: unknown command {command}")
