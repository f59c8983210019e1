#!/usr/bin/env python3
# Hold buffers by path class

import argparse
import collections
import os
import re
import sys

import netlist

NAME = "measure_hold"
CLASSES = ("shift", "functional", "crossing", "port", "macro", "other")
PRECEDENCE = ("shift", "port", "crossing", "macro", "functional", "other")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*sync\.")
DOMAINS = {"clk": "core", "ring_clk": "ring"}
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
DEFAULT_MODES = ("func", "shift", "bist")

Start = collections.namedtuple("Start", "kind domain name")
End = collections.namedtuple("End", "kind domain pin name sync", defaults=(False,))


class Design:
    def __init__(self, netlist_path, chains_path):
        self.lef_pins, self.shapes = netlist.read_lef_pins()
        self.netlist = netlist.Netlist(netlist_path, self.lef_pins)
        self.driver = self.netlist.driver
        self.loads = self.netlist.loads
        self.ports = self.netlist.port_bits
        self.by_name = self.netlist.by_name
        self.inputs = {}
        self.outputs = {}
        for instance in self.netlist.instances:
            directions = self.lef_pins[instance.cell]
            self.inputs[instance.name] = [n for p, n in instance.pins.items() if directions.get(p) == "INPUT"]
            self.outputs[instance.name] = [n for p, n in instance.pins.items() if directions.get(p) == "OUTPUT"]
        self.chains, self.chain_clocks = read_chains(chains_path)
        self.domain_cache = {}
        self.backward_cache = {}
        self.forward_cache = {}

    def kind(self, cell):
        if cell in netlist.MACRO_NAMES:
            return "macro"
        if netlist.FLOP_CELLS.match(cell):
            return "register"
        if netlist.LATCH_CELLS.match(cell):
            return "latch"
        if netlist.GATE_CELLS.match(cell):
            return "gate"
        if netlist.TIE_CELLS.match(cell):
            return "constant"
        if netlist.BUFFER_CELLS.match(cell):
            return "buffer"
        return "logic"

    # Find the functional clock of a clocked cell
    # The clock pin is traced back through the tree, the clock gates' clock
    # inputs and the root muxes to the clock ports. scan_clk reaches every
    # register through the muxes, so only clk and ring_clk name a domain.
    def domain(self, name):
        if name in self.domain_cache:
            return self.domain_cache[name]
        instance = self.by_name[name]
        pins = [p for p in CLOCK_PINS if p in instance.pins]
        found = set()
        pending = [instance.pins[p] for p in pins]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "input":
                found.add(net)
                continue
            driver = self.driver.get(net)
            if driver is None:
                continue
            source, _ = driver
            kind = self.kind(source.cell)
            if kind == "gate":
                pending.append(source.pins["CLK"])
            elif kind in ("buffer", "logic"):
                pending.extend(self.inputs[source.name])
        domains = sorted(DOMAINS[port] for port in found if port in DOMAINS)
        domain = domains[0] if len(domains) == 1 else "+".join(domains) or "none"
        self.domain_cache[name] = domain
        return domain

    # Describe the start of a net
    def start_of(self, net, keep_name):
        if net.startswith("1'b"):
            return Start("constant", None, None)
        if self.ports.get(net) == "input":
            return Start("port", None, net if keep_name else None)
        driver = self.driver.get(net)
        if driver is None:
            return Start("open", None, None)
        instance, _ = driver
        kind = self.kind(instance.cell)
        if kind in ("register", "latch", "macro"):
            return Start(kind, self.domain(instance.name), instance.name if keep_name else None)
        return Start(kind, None, None)

    # Describe a load pin that ends a path, or None for logic
    def end_of(self, instance, pin, keep_name):
        kind = self.kind(instance.cell)
        if kind in ("register", "latch", "gate"):
            role = "clock" if pin == "CLK" else pin
            sync = kind != "gate" and bool(SYNCHRONIZER.search(instance.name))
            return End(kind, self.domain(instance.name), role, instance.name if keep_name else None, sync)
        if kind == "macro":
            role = "clock" if pin in CLOCK_PINS else pin.split("[")[0]
            return End("macro", self.domain(instance.name), role, instance.name if keep_name else None)
        return None

    # Collect the starts behind a net through logic
    def starts_behind(self, net):
        def step(current):
            start = self.start_of(current, False)
            if start.kind == "gate":
                return [], {Start("clock", None, None)}
            if start.kind in ("logic", "buffer"):
                return self.inputs[self.driver[current][0].name], set()
            return [], {start}
        return self.cone(net, self.backward_cache, step)

    # Collect the ends ahead of a net through logic
    def ends_ahead(self, net):
        def step(current):
            following = []
            ends = set()
            if self.ports.get(current) == "output":
                ends.add(End("port", None, None, None))
            for instance, pin in self.loads.get(current, []):
                end = self.end_of(instance, pin, False)
                if end is None:
                    following.extend(self.outputs[instance.name])
                else:
                    ends.add(end)
            return following, ends
        return self.cone(net, self.forward_cache, step)

    # Walk a cone once, keeping the result of every net on it
    def cone(self, net, cache, step):
        pending = [net]
        expanded = {}
        while pending:
            current = pending[-1]
            if current in cache:
                pending.pop()
                continue
            if current not in expanded:
                expanded[current] = step(current)
                missing = [n for n in expanded[current][0] if n not in cache]
                if missing:
                    pending.extend(missing)
                    continue
            following, own = expanded[current]
            result = set(own)
            for other in following:
                result |= cache.get(other, frozenset())
            cache[current] = frozenset(result)
            pending.pop()
        return cache[net]

    # Name the class of one start and end
    # A path into an SRAM input is a macro path wherever it starts, and a
    # port path wherever else a port is at either end.
    def path_class(self, start, end):
        if end.kind == "macro" and end.pin != "clock":
            return "macro"
        if start.kind == "port" or end.kind == "port":
            return "port"
        if start.name in self.chains and end.name in self.chains and end.pin in ("SI", "D"):
            (chain, position), (next_chain, next_position) = self.chains[start.name], self.chains[end.name]
            if chain == next_chain and next_position == position + 1:
                return "shift"
        if start.kind in ("constant", "open", "clock") or end.pin == "clock":
            return "other"
        if end.sync or start.domain != end.domain:
            return "crossing"
        if start.kind in ("register", "latch", "macro") and end.kind in ("register", "latch", "gate"):
            return "functional"
        return "other"

    # Describe a start or end point named by the timer
    def timer_start(self, point):
        if "/" not in point:
            return Start("port", None, point)
        name = netlist.base_name(point.rsplit("/", 1)[0])
        instance = self.by_name.get(name)
        if instance is None:
            return Start("open", None, None)
        return Start(self.kind(instance.cell), self.domain(name), name)

    def timer_end(self, point):
        if "/" not in point:
            return End("port", None, None, point)
        name, pin = point.rsplit("/", 1)
        instance = self.by_name.get(netlist.base_name(name))
        if instance is None:
            return End("open", None, pin, None)
        return self.end_of(instance, pin, True) or End("logic", None, pin, instance.name)

    def timer_class(self, start, end):
        return self.path_class(self.timer_start(start), self.timer_end(end))


def read_chains(path):
    positions = {}
    clocks = {}
    if not os.path.exists(path):
        raise netlist.NetlistError(f"missing chain list {path}")
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            raise netlist.NetlistError(f"{path}: cannot read the line {line.strip()}")
        chain, position, instance, _, clock = words
        name = netlist.base_name(instance)
        positions[name] = (int(chain), int(position))
        clocks[name] = clock
    if not positions:
        raise netlist.NetlistError(f"{path}: no chain members")
    return positions, clocks


# Trace one hold buffer to its driver and its loads
# Buffers in series count as one stretch of wire, and logic on either side
# is followed to the registers, ports and macros that bound the paths.
def trace_buffer(design, instance):
    net = instance.pins["A"]
    while True:
        driver = design.driver.get(net)
        if driver is None or design.kind(driver[0].cell) != "buffer":
            break
        net = driver[0].pins["A"]
    root = net
    start = design.start_of(root, True)
    if start.kind == "logic":
        starts = design.starts_behind(root)
    elif start.kind == "gate":
        starts = {Start("clock", None, None)}
    else:
        starts = {start}

    ends = set()
    leaves = []
    pending = [instance.pins["Y"]]
    while pending:
        net = pending.pop()
        if design.ports.get(net) == "output":
            ends.add(End("port", None, None, net))
            leaves.append(net)
        for load, pin in design.loads.get(net, []):
            if design.kind(load.cell) == "buffer":
                pending.append(load.pins["Y"])
                continue
            leaves.append(f"{load.name}/{pin}")
            end = design.end_of(load, pin, True)
            if end is None:
                for output in design.outputs[load.name]:
                    ends |= design.ends_ahead(output)
            else:
                ends.add(end)
    classes = {design.path_class(s, e) for s in starts for e in ends}
    if not classes:
        classes = {"other"}
    root_name = root
    if root in design.driver:
        root_name = f"{design.driver[root][0].name}/{design.driver[root][1]}"
    return root_name, leaves, classes


def ordered(classes):
    return [c for c in PRECEDENCE if c in classes]


def load_design(args):
    print(f"{NAME}: reading {args.netlist} and {args.chains}")
    try:
        design = Design(args.netlist, args.chains)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    missing = [n for n in design.chains if n not in design.by_name]
    if missing:
        netlist.fail(NAME, f"{len(missing)} chain members are not in the netlist, such as {missing[0]}")
    mismatched = [n for n, clock in design.chain_clocks.items() if clock != design.domain(n)]
    print(f"{NAME}: {len(design.chains)} chain members, {len(mismatched)} whose traced clock differs from the chain list")
    return design


def classify(args):
    design = load_design(args)
    buffers = [i for i in design.netlist.instances if HOLD_BUFFER.match(i.name)]
    if not buffers:
        netlist.fail(NAME, "no hold buffers (hold*) in the netlist")
    print(f"{NAME}: tracing {len(buffers)} hold buffers")

    # Trace every buffer
    rows = []
    for instance in buffers:
        root, leaves, classes = trace_buffer(design, instance)
        width, height = design.shapes[instance.cell][1:]
        rows.append((instance.name, instance.cell, width * height, root, leaves, ordered(classes)))

    # Write the traced buffers and the shared ones
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "traced.tsv"), "w") as stream:
        stream.write("buffer\tcell\tarea_um2\tdriver\tloads\tclasses\tfirst_load\n")
        for name, cell, area, root, leaves, classes in rows:
            stream.write(f"{name}\t{cell}\t{area:.5f}\t{root}\t{len(leaves)}\t{','.join(classes)}\t"
                         f"{leaves[0] if leaves else '-'}\n")
    shared = [row[0] for row in rows if len(row[5]) > 1]
    with open(os.path.join(args.out, "shared.txt"), "w") as stream:
        stream.write("".join(f"{name}\n" for name in shared))
    print(f"{NAME}: {len(rows) - len(shared)} buffers of one class, {len(shared)} shared, "
          f"written to {args.out}/traced.tsv and shared.txt")


def read_table(path):
    if not os.path.exists(path):
        raise netlist.NetlistError(f"missing timing table {path}")
    rows = []
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if not line.startswith("#")]
    if not lines:
        raise netlist.NetlistError(f"{path} is empty")
    header = lines[0].split("\t")
    for line in lines[1:]:
        rows.append(dict(zip(header, line.split("\t"))))
    return rows


def read_traced(path):
    if not os.path.exists(path):
        raise netlist.NetlistError(f"missing traced buffers {path}")
    rows = read_table(path)
    for row in rows:
        row["area_um2"] = float(row["area_um2"])
        row["classes"] = row["classes"].split(",")
    return rows


def report(args):
    design = load_design(args)
    try:
        traced = read_traced(os.path.join(args.out, "traced.tsv"))
        endpoints = {m: read_table(os.path.join(args.out, f"{m}_endpoints.tsv")) for m in args.modes}
        through = {m: read_table(os.path.join(args.out, f"{m}_through.tsv")) for m in args.modes}
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    for mode in args.modes:
        if not endpoints[mode]:
            netlist.fail(NAME, f"no hold endpoints timed in mode {mode}")

    # Give each shared buffer the class of its tightest path
    # A buffer on no timed hold path in any mode takes the first of its
    # classes in the order shift, port, crossing, macro, functional, other.
    tightest = {}
    for mode in args.modes:
        for row in through[mode]:
            if row["slack_ps"] == "-":
                continue
            slack = float(row["slack_ps"])
            if row["buffer"] not in tightest or slack < tightest[row["buffer"]][0]:
                tightest[row["buffer"]] = (slack, mode, row["start"], row["end"])
    by_timer = 0
    by_order = 0
    disagree = []
    for row in traced:
        row["class"] = row["classes"][0]
        row["tightest"] = "-"
        if len(row["classes"]) == 1:
            continue
        if row["buffer"] in tightest:
            slack, mode, start, end = tightest[row["buffer"]]
            found = design.timer_class(start, end)
            row["tightest"] = f"{mode} {slack:.2f} ps {start} -> {end}"
            if found in row["classes"]:
                row["class"] = found
                by_timer += 1
                continue
            disagree.append((row["buffer"], found, row["classes"]))
        by_order += 1
    if disagree:
        buffer, found, classes = disagree[0]
        print(f"{NAME}: {len(disagree)} tightest paths fall outside the traced classes, such as {buffer} "
              f"({found} against {','.join(classes)}), so these buffers took the order")

    # Count buffers and area by class
    total = len(traced)
    area_total = sum(r["area_um2"] for r in traced)
    shared = [r for r in traced if len(r["classes"]) > 1]
    counts = collections.Counter(r["class"] for r in traced)
    shared_counts = collections.Counter(r["class"] for r in shared)
    touching = collections.Counter(c for r in traced for c in r["classes"])
    areas = collections.defaultdict(float)
    for row in traced:
        areas[row["class"]] += row["area_um2"]
    combinations = collections.Counter(",".join(r["classes"]) for r in shared)
    cells = collections.Counter(r["cell"] for r in traced)

    # Measure the block's cell area
    standard = 0.0
    taps = 0.0
    macros = 0.0
    for instance in design.netlist.instances:
        _, width, height = design.shapes[instance.cell]
        if instance.cell in netlist.MACRO_NAMES:
            macros += width * height
        elif instance.cell.startswith("TAPCELL"):
            taps += width * height
        elif not netlist.PHYSICAL_CELLS.match(instance.cell):
            standard += width * height

    # Classify every endpoint's worst path
    worst = {}
    by_class = {}
    for mode in args.modes:
        rows = sorted(endpoints[mode], key=lambda r: float(r["slack_ps"]))
        for row in rows:
            row["class"] = design.timer_class(row["start"], row["end"])
        worst[mode] = rows[:args.paths]
        for row in rows:
            key = (mode, row["class"])
            if key not in by_class:
                by_class[key] = [float(row["slack_ps"]), 0]
            by_class[key][1] += 1

    # Write the buffer table
    with open(os.path.join(args.out, "buffers.tsv"), "w") as stream:
        stream.write("buffer\tcell\tarea_um2\tclass\tclasses\tdriver\tloads\tfirst_load\ttightest_path\n")
        for row in traced:
            stream.write(f"{row['buffer']}\t{row['cell']}\t{row['area_um2']:.5f}\t{row['class']}\t"
                         f"{','.join(row['classes'])}\t{row['driver']}\t{row['loads']}\t{row['first_load']}\t"
                         f"{row['tightest']}\n")

    # Write the class table
    with open(os.path.join(args.out, "classes.tsv"), "w") as stream:
        header = ["class", "buffers", "share_pct", "shared", "on_nets_of_class", "area_um2"]
        header += [f"{m}_{field}" for m in args.modes for field in ("worst_slack_ps", "endpoints")]
        stream.write("\t".join(header) + "\n")
        for name in CLASSES:
            fields = [name, str(counts[name]), f"{100.0 * counts[name] / total:.1f}", str(shared_counts[name]),
                      str(touching[name]), f"{areas[name]:.2f}"]
            for mode in args.modes:
                slack, number = by_class.get((mode, name), (None, 0))
                fields += ["-" if slack is None else f"{slack:.2f}", str(number)]
            stream.write("\t".join(fields) + "\n")

    # Write the worst paths
    with open(os.path.join(args.out, "worst_paths.tsv"), "w") as stream:
        stream.write("mode\trank\tslack_ps\tclass\tstart\tstart_clock\tend\tend_clock\n")
        for mode in args.modes:
            for rank, row in enumerate(worst[mode], 1):
                stream.write(f"{mode}\t{rank}\t{row['slack_ps']}\t{row['class']}\t{row['start']}\t"
                             f"{row['start_clock']}\t{row['end']}\t{row['end_clock']}\n")

    # Print the summary
    lines = []
    lines.append(f"hold buffers: {total}, " + ", ".join(f"{n} {c}" for c, n in sorted(cells.items())))
    lines.append(f"hold buffer area: {area_total:.2f} um2, {100.0 * area_total / standard:.2f}% of "
                 f"{standard:.2f} um2 of standard cells (taps and fill excluded), "
                 f"{100.0 * area_total / (standard + taps + macros):.2f}% of {standard + taps + macros:.2f} um2 "
                 f"with taps and macros")
    lines.append(f"shared buffers: {len(shared)}, {by_timer} classed by their tightest timed path, "
                 f"{by_order} by the order")
    for combination, number in combinations.most_common():
        lines.append(f"  shared {combination}: {number}")
    lines.append("")
    lines.append(f"{'class':<11} {'buffers':>7} {'share':>6} {'shared':>6} {'area um2':>9}  "
                 + "  ".join(f"{m + ' worst':>11}" for m in args.modes))
    for name in CLASSES:
        slacks = []
        for mode in args.modes:
            slack = by_class.get((mode, name))
            slacks.append(f"{slack[0]:>8.2f} ps" if slack else f"{'-':>11}")
        lines.append(f"{name:<11} {counts[name]:>7} {100.0 * counts[name] / total:>5.1f}% {shared_counts[name]:>6} "
                     f"{areas[name]:>9.2f}  " + "  ".join(slacks))
    lines.append(f"{'total':<11} {total:>7} {100.0:>5.1f}% {len(shared):>6} {area_total:>9.2f}")
    for mode in args.modes:
        lines.append("")
        lines.append(f"worst hold paths, mode {mode}, {len(endpoints[mode])} endpoints")
        for rank, row in enumerate(worst[mode], 1):
            lines.append(f"  {rank:>2} {float(row['slack_ps']):>7.2f} ps  {row['class']:<10} {row['start']} "
                         f"({row['start_clock']}) -> {row['end']} ({row['end_clock']})")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write(text)
    for line in lines:
        print(f"{NAME}: {line}" if line else NAME + ":")
    print(f"{NAME}: written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description="hold buffers by path class and the worst hold paths per mode")
    parser.add_argument("step", choices=("classify", "report"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True, help="folder of the tables")
    parser.add_argument("--modes", nargs="+", default=list(DEFAULT_MODES))
    parser.add_argument("--paths", type=int, default=10, help="worst paths kept per mode")
    args = parser.parse_args()
    if args.step == "classify":
        classify(args)
    else:
        report(args)


if __name__ == "__main__":
    sys.exit(main())
