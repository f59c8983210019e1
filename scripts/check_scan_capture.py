#!/usr/bin/env python3
# Scan capture through every chain

import argparse
import os
import random
import subprocess
import sys
import threading
import time
from collections import Counter

import netlist
from check_scan_shift import CHAINS, check_structure, read_chains

NAME = "check_scan_capture"
HERE = os.path.dirname(os.path.abspath(__file__))
TREES = ("core", "ring")
HELD_INPUTS = ("clk", "rst_n", "ring_clk", "ring_rst_n", "scan_clk", "test_mode", "scan_en", "scan_in", "bist_mode")
WARM_UP = 4
CYCLE_NS = 10


class Registers:
    """The chain flops in chain order, with the clock tree and the chain polarity of each."""

    def __init__(self, design, chains, trees, lengths):
        self.names = []
        self.trees = []
        self.parity = []
        self.places = {}
        self.lengths = lengths
        self.inverts = []
        for chain in range(CHAINS):
            parity = 0
            index = 0
            for _, name, _ in chains[chain]:
                instance = design.by_name[name]
                is_flop = netlist.FLOP_CELLS.match(instance.cell) is not None
                _, _, links = netlist.trace_back(design, instance.pins["SI" if is_flop else "D"])
                parity ^= links & 1
                if not is_flop:
                    continue
                parity ^= 1
                self.places[(chain, index)] = len(self.names)
                self.names.append(name)
                self.trees.append(trees.get(name))
                self.parity.append(parity)
                index += 1
            _, _, links = netlist.trace_back(design, f"scan_out[{chain}]")
            self.inverts.append(parity ^ (links & 1))


def read_trees(path):
    trees = {}
    for line in open(path):
        words = line.split()
        if len(words) >= 5 and words[0].isdigit():
            trees[netlist.base_name(words[2])] = words[4]
    return trees


def reaches_macro(design, instance, limit=200000):
    """Tell whether a macro output reaches the data or clock pin of a register through logic."""
    stack = [instance.pins[pin] for pin in ("D", "CLK") if pin in instance.pins]
    seen = set()
    while stack and len(seen) < limit:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = design.driver.get(net)
        if driver is None:
            continue
        cell = driver[0]
        if cell.cell in netlist.MACRO_NAMES:
            return True
        if netlist.FLOP_CELLS.match(cell.cell) or netlist.LATCH_CELLS.match(cell.cell):
            continue
        directions = design.lef_pins[cell.cell]
        stack.extend(source for pin, source in cell.pins.items() if directions.get(pin) == "INPUT")
    return False


def bits(values):
    return "".join(str(value) for value in reversed(values))


def write_patterns(work, registers, deposit, inputs):
    """Write the shift stream, the input and deposit patterns and the testbench table."""
    patterns = len(deposit)
    cycles = max(registers.lengths)
    paths = {key: os.path.abspath(os.path.join(work, name)) for key, name in
             (("SCAN_IN", "scan_in.mem"), ("INPUT", "inputs.mem"), ("DEPOSIT", "deposit.mem"),
              ("CHAINS_RESULT", "chains/results.txt"), ("DEPOSIT_RESULT", "deposit/results.txt"))}

    # Shift in each pattern, the last cycle's bit going to the first flop
    # A short chain takes fill before its first bit.
    with open(paths["SCAN_IN"], "w") as stream:
        for pattern in range(patterns + 1):
            for cycle in range(cycles):
                word = [0] * CHAINS
                index = cycles - 1 - cycle
                for chain in range(CHAINS):
                    if pattern < patterns and index < registers.lengths[chain]:
                        place = registers.places[(chain, index)]
                        word[chain] = deposit[pattern][place] ^ registers.parity[place]
                stream.write(bits(word) + "\n")

    # Write the rest
    with open(paths["INPUT"], "w") as stream:
        stream.writelines(bits(values) + "\n" for values in inputs)
    with open(paths["DEPOSIT"], "w") as stream:
        stream.writelines(bits(values) + "\n" for values in deposit)
    with open(os.path.join(work, "scan_capture_table.svh"), "w") as stream:
        for label, value in (("PATTERNS", patterns), ("CYCLES", cycles), ("REGISTERS", len(registers.names)),
                             ("INPUT_BITS", len(inputs[0])), ("WARM_UP", WARM_UP)):
            stream.write(f"localparam int {label} = {value};\n")
        for label, path in paths.items():
            stream.write(f'localparam string {label}_FILE = "{path}";\n')
    return paths


def write_tasks(path, names, gates):
    with open(path, "w") as stream:
        stream.write("task automatic force_registers();\n")
        for index, name in enumerate(names if gates else []):
            stream.write(f"  force dut.\\{name} .int_fwire_d = state[{index}];\n")
        for name in gates:
            stream.write(f"  force dut.\\{name} .ENA = 1'b1;\n")
        stream.write("endtask\n\ntask automatic release_registers();\n")
        for name in names if gates else []:
            stream.write(f"  release dut.\\{name} .int_fwire_d;\n")
        for name in gates:
            stream.write(f"  release dut.\\{name} .ENA;\n")
        stream.write("endtask\n\ntask automatic read_registers();\n")
        for index, name in enumerate(names):
            stream.write(f"  registers[{index}] = dut.\\{name} .QN;\n")
        stream.write("endtask\n")


def simulate(args, run, netlist_path, sources, stop_ns):
    work = os.path.join(args.work, run)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as stream:
        stream.write(f"+incdir+{os.path.abspath(work)}\n")
        stream.write(f"+incdir+{os.path.abspath(args.work)}\n")
        for path in sources[:-1] + [netlist_path, sources[-1]]:
            stream.write(os.path.abspath(path) + "\n")
    results = os.path.join(work, "results.txt")
    if os.path.exists(results):
        os.remove(results)

    # Run, passing the testbench's progress on
    log_path = os.path.join(work, "simulation.log")
    print(f"{NAME}: {run} run on {netlist_path}, log in {log_path}")
    started = time.time()
    finished = False
    with open(log_path, "w") as log:
        process = subprocess.Popen([args.simulator, "scan_capture_tb", file_list, "--stop", str(stop_ns), f"+mode={run}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_capture_tb:"):
                print(f"{NAME}: {line[len('scan_capture_tb: '):].rstrip()}")
                finished = finished or line.strip() == "scan_capture_tb: done"
        status = process.wait()
        watchdog.cancel()
    print(f"{NAME}: {run} run took {time.time() - started:.0f} s")
    if status != 0 or not finished:
        netlist.fail(NAME, f"the {run} run ended with status {status} before it was done, see {log_path}")


def read_results(path, width):
    results = {"loaded": {}, "deposited": {}, "captured": {}, "unload": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) == 3 and words[0] in results and words[1].isdigit() and len(words[2]) == width:
            results[words[0]][int(words[1])] = words[2][::-1].lower()
        elif len(words) == 4 and words[0] == "unload" and words[1].isdigit() and words[2].isdigit() \
                and len(words[3]) == CHAINS:
            results["unload"][(int(words[1]), int(words[2]))] = words[3][::-1].lower()
        else:
            netlist.fail(NAME, f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    return results


def differences(results, deposit):
    return [(pattern, index, value) for pattern, values in sorted(results.items())
            for index, value in enumerate(values) if value != str(deposit[pattern][index])]


def main():
    parser = argparse.ArgumentParser(description="capture pseudo-random patterns through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the scan stage")
    parser.add_argument("--reference", help="netlist that gives the expected response (default: the checked netlist)")
    parser.add_argument("--work", required=True, help="folder for the testbench builds")
    parser.add_argument("--simulator", default=os.path.join(HERE, "..", "tools", "simulate"))
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--patterns", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--floor", type=float, default=0.9,
                        help="share of the register bits of each clock tree that must be compared")
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for each simulation")
    args = parser.parse_args()
    started = time.time()
    reference_path = args.reference or args.netlist

    # Read the chain list and the netlists
    print(f"{NAME}: reading {args.chains}")
    try:
        chains = read_chains(args.chains)
        trees = read_trees(args.chains)
        print(f"{NAME}: reading {args.netlist}")
        design = netlist.Netlist(args.netlist)
        reference = design
        if os.path.abspath(reference_path) != os.path.abspath(args.netlist):
            print(f"{NAME}: reading {reference_path}")
            reference = netlist.Netlist(reference_path, lef_pins=design.lef_pins)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    if sorted(chains) != list(range(CHAINS)):
        print(f"{NAME}: FAIL the list has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
        sys.exit(1)

    # Follow every chain through the netlist
    lengths, _, problems = check_structure(design, chains)
    scan_flops = sum(1 for instance in design.instances if instance.cell.startswith("SDF"))
    if sum(lengths) != scan_flops:
        problems.append(f"the chains hold {sum(lengths)} flops and the netlist has {scan_flops} scan flops")
    for problem in problems[:20]:
        print(f"{NAME}: {problem}")
    if problems:
        print(f"{NAME}: FAIL {len(problems)} faults in the chain structure, no simulation run")
        sys.exit(1)
    print(f"{NAME}: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops match the list")

    # Find each register's tree and polarity, and its twin in the reference
    registers = Registers(design, chains, trees, lengths)
    if any(tree not in TREES for tree in registers.trees):
        netlist.fail(NAME, f"{sum(tree not in TREES for tree in registers.trees)} flops have no core or ring "
                           f"tree in {args.chains}")
    for name in registers.names:
        instance = reference.by_name.get(name)
        if instance is None or "QN" not in instance.pins or not netlist.FLOP_CELLS.match(instance.cell):
            netlist.fail(NAME, f"{name} is no flop with a QN output in {reference_path}")
    counts = Counter(registers.trees)
    print(f"{NAME}: {len(registers.names)} registers, {counts['core']} on the core tree and {counts['ring']} "
          f"on the ring tree")

    # Draw the patterns
    # Every data input takes pattern values. The clocks, test_mode,
    # bist_mode and the resets are held, the resets inactive because their
    # synchronizers are off the chains and an active reset would clear whole
    # domains at the capture.
    input_bits = sum(design.widths.get(name, 1) for name, direction in design.ports.items()
                     if direction == "input" and name not in HELD_INPUTS)
    generator = random.Random(args.seed)
    deposit = [[generator.getrandbits(1) for _ in registers.names] for _ in range(args.patterns)]
    inputs = [[generator.getrandbits(1) for _ in range(input_bits)] for _ in range(args.patterns)]
    print(f"{NAME}: {args.patterns} patterns from seed {args.seed}, {input_bits} data inputs at pattern values")

    # Build both testbenches
    # The kit's flop models store their internal net int_fwire_d at the
    # clock edge, so forcing it in every flop, with every clock gate forced
    # open, deposits one bit into each register by name. Forcing D would
    # not do, because thousands of registers share a D net. The run through
    # the chains is built without the forces, which slow it a hundredfold.
    for run in ("chains", "deposit"):
        os.makedirs(os.path.join(args.work, run), exist_ok=True)
    paths = write_patterns(args.work, registers, deposit, inputs)
    gates = [instance.name for instance in reference.instances if netlist.GATE_CELLS.match(instance.cell)]
    write_tasks(os.path.join(args.work, "chains", "scan_capture_registers.svh"), registers.names, [])
    write_tasks(os.path.join(args.work, "deposit", "scan_capture_registers.svh"), registers.names, gates)
    cells = os.path.join(args.work, "asap7_cells.v")
    if subprocess.call([sys.executable, os.path.join(HERE, "cell_models.py"), cells]) != 0:
        netlist.fail(NAME, "cannot write the cell models")
    sources = [cells] + args.macro_models + [os.path.join(HERE, "scan_capture_tb.sv")]

    # Capture through the chains, then from the deposited registers
    cycles = max(lengths)
    simulate(args, "chains", args.netlist, sources, 2 * CYCLE_NS * (args.patterns + 1) * (cycles + 1))
    simulate(args, "deposit", reference_path, sources, 2 * CYCLE_NS * (2 * args.patterns + WARM_UP))
    through_chains = read_results(paths["CHAINS_RESULT"], len(registers.names))
    deposited = read_results(paths["DEPOSIT_RESULT"], len(registers.names))
    counted = (len(through_chains["loaded"]), len(deposited["deposited"]), len(deposited["captured"]),
               len(through_chains["unload"]))
    if counted != (args.patterns, args.patterns, args.patterns, args.patterns * cycles):
        netlist.fail(NAME, f"the runs reported {counted[0]} loads, {counted[1]} deposits, {counted[2]} captures "
                           f"and {counted[3]} unload samples for {args.patterns} patterns")

    # Check that both runs start the capture from the pattern
    # A register that missed its deposited bit would make the expected
    # response wrong, so the check cannot judge then.
    deposit_faults = differences(deposited["deposited"], deposit)
    for pattern, index, value in deposit_faults[:10]:
        print(f"{NAME}: pattern {pattern}: {registers.names[index]} holds {value} after the deposit")
    if deposit_faults:
        netlist.fail(NAME, f"{len(deposit_faults)} register bits did not take their deposited value")
    load_faults = differences(through_chains["loaded"], deposit)
    for pattern, index, value in load_faults[:10]:
        print(f"{NAME}: pattern {pattern}: {registers.names[index]} holds {value} after the load through its chain")
    print(f"{NAME}: {len(load_faults)} register bits differ from their pattern after the load")

    # Compare every unloaded bit with the capture of the deposit run
    compared = Counter()
    unknown = Counter()
    mismatches = Counter()
    unknown_registers = Counter()
    changed = set()
    faults = []
    for (chain, index), place in registers.places.items():
        tree = registers.trees[place]
        polarity = registers.parity[place] ^ registers.inverts[chain]
        for pattern in range(args.patterns):
            want = deposited["captured"][pattern][place]
            seen = through_chains["unload"][(pattern, lengths[chain] - 1 - index)][chain]
            if seen in "01":
                seen = str(int(seen) ^ polarity)
            if want not in "01":
                unknown[tree] += 1
                unknown_registers[registers.names[place]] += 1
                continue
            compared[tree] += 1
            if want != str(deposit[pattern][place]):
                changed.add(place)
            if seen != want:
                mismatches[tree] += 1
                faults.append((pattern, chain, index, registers.names[place], want, seen))

    # Report each tree
    for tree in TREES:
        print(f"{NAME}: {tree} tree: {counts[tree]} registers, {counts[tree] * args.patterns} bits, "
              f"{compared[tree]} compared, {unknown[tree]} unknown in the expected response, "
              f"{mismatches[tree]} mismatches")
    print(f"{NAME}: {len(changed)} registers capture a value other than their loaded bit in some pattern")
    for pattern, chain, index, name, want, seen in faults[:20]:
        print(f"{NAME}: pattern {pattern}: chain {chain} flop {index} {name} captured {seen}, expected {want}")

    # Explain the unknown expected bits
    # The macros are disabled in test mode and their outputs stay unknown,
    # so only a register fed by a macro may capture an unknown.
    unexplained = [name for name in unknown_registers if not reaches_macro(reference, reference.by_name[name])]
    print(f"{NAME}: {len(unknown_registers)} registers capture an unknown in some pattern, "
          f"{len(unknown_registers) - len(unexplained)} of them behind a macro output")
    units = Counter()
    for name, count in unknown_registers.items():
        units[name.rsplit(".", 1)[0]] += count
    for unit, count in units.most_common(10):
        print(f"{NAME}: {count} unknown bits in {unit}")
    for name in unexplained[:10]:
        print(f"{NAME}: {name} captures an unknown with no macro in its input cone")

    # Judge
    short = [tree for tree in TREES if compared[tree] < args.floor * counts[tree] * args.patterns]
    for tree in short:
        print(f"{NAME}: the {tree} tree has {compared[tree]} compared bits, under {args.floor:.0%} of "
              f"{counts[tree] * args.patterns}")
    failed = bool(load_faults or faults or short or unexplained)
    print(f"{NAME}: {'FAIL' if failed else 'PASS'} {sum(compared.values())} bits compared in {args.patterns} "
          f"patterns, {sum(mismatches.values())} mismatches, {sum(unknown.values())} unknown, "
          f"{len(load_faults)} load faults, {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
