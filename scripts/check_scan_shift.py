#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import subprocess
import sys

import netlist

NAME = "check_scan_shift"
CHAINS = 16
HERE = os.path.dirname(os.path.abspath(__file__))


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 4 or not words[0].isdigit() or not words[1].isdigit():
                raise netlist.NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
            chain, position = int(words[0]), int(words[1])
            chains.setdefault(chain, []).append((position, netlist.base_name(words[2]), words[3]))
    for chain, members in chains.items():
        members.sort()
        if [m[0] for m in members] != list(range(len(members))):
            raise netlist.NetlistError(f"chain {chain} has gaps or repeats in its positions")
    return chains


def cell_kind(cell):
    """Return a cell's function without its drive strength and threshold flavour.

    Repair after the chains are listed may resize a chain's cells.
    """
    return re.sub(r"x\d+(p\d+)?f?_ASAP7_75t_[A-Z]+$", "", cell)


def check_structure(design, chains):
    """Follow each chain in the netlist and return its length and polarity."""
    lengths = []
    inverts = []
    problems = []
    for chain in range(CHAINS):
        members = chains.get(chain, [])
        if not members:
            problems.append(f"chain {chain} is empty")
            lengths.append(0)
            inverts.append(0)
            continue
        expected = f"scan_in[{chain}]"
        inversions = 0
        flops = 0
        for position, name, cell in members:
            instance = design.by_name.get(name)
            if instance is None:
                problems.append(f"chain {chain} position {position}: {name} is not in the netlist")
                break
            if cell_kind(instance.cell) != cell_kind(cell):
                problems.append(f"chain {chain} position {position}: {name} is {instance.cell}, the list says {cell}")
            is_flop = netlist.FLOP_CELLS.match(instance.cell) is not None
            is_latch = netlist.LATCH_CELLS.match(instance.cell) is not None
            if not (is_flop or is_latch):
                problems.append(f"chain {chain} position {position}: {name} is neither a flop nor a latch")
                break
            input_pin = "SI" if is_flop else "D"
            kind, source, links = netlist.trace_back(design, instance.pins.get(input_pin, "open"))
            source_name = source if isinstance(source, str) else source.name
            if source_name != expected:
                problems.append(f"chain {chain} position {position}: {name}/{input_pin} comes from {source_name}, not {expected}")
                break
            inversions += links
            if is_flop:
                enable_kind, enable_source, _ = netlist.trace_back(design, instance.pins.get("SE", "open"))
                if enable_source != "scan_en":
                    problems.append(f"chain {chain} position {position}: {name}/SE is not driven by scan_en")
                    break
                flops += 1
                if "QN" in instance.pins:
                    inversions += 1
            expected = name
        else:
            kind, source, links = netlist.trace_back(design, f"scan_out[{chain}]")
            source_name = source if isinstance(source, str) else source.name
            if source_name != expected:
                problems.append(f"chain {chain}: scan_out[{chain}] comes from {source_name}, not the last member {expected}")
            inversions += links
        lengths.append(flops)
        inverts.append(inversions % 2)
    return lengths, inverts, problems


def write_table(path, lengths, inverts, extra_cycles):
    with open(path, "w") as stream:
        stream.write(f"localparam int CHAINS = {CHAINS};\n")
        stream.write(f"localparam int EXTRA_CYCLES = {extra_cycles};\n")
        stream.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(n) for n in lengths) + "};\n")
        stream.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(f"1'b{n}" for n in inverts) + "};\n")


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of the final netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written by the scan stage")
    parser.add_argument("--work", required=True, help="folder for the testbench build")
    parser.add_argument("--simulator", default=os.path.join(HERE, "..", "tools", "simulate"))
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--extra-cycles", type=int, default=200)
    args = parser.parse_args()

    # Read the chain list and the netlist
    print(f"{NAME}: reading {args.chains}")
    try:
        chains = read_chains(args.chains)
        print(f"{NAME}: reading {args.netlist}")
        design = netlist.Netlist(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    if sorted(chains) != list(range(CHAINS)):
        netlist.fail(NAME, f"the list has chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    # Follow every chain through the netlist
    # Each SDFH flop passes its scan input on inverted at QN, and buffers or
    # inverters between two members add their own inversions, so the chain's
    # polarity is counted link by link.
    lengths, inverts, problems = check_structure(design, chains)
    listed = sum(1 for members in chains.values() for m in members if netlist.FLOP_CELLS.match(m[2]))
    scan_flops = sum(1 for i in design.instances if i.cell.startswith("SDF"))
    for chain in range(CHAINS):
        print(f"{NAME}: chain {chain:2d}: {lengths[chain]} flops, {len(chains[chain]) - lengths[chain]} latches, "
              f"output {'inverted' if inverts[chain] else 'true'}")
    print(f"{NAME}: {listed} flops listed, {scan_flops} scan flops in the netlist")
    if listed != scan_flops:
        problems.append(f"{scan_flops - listed} scan flops of the netlist are on no chain")
    for problem in problems[:20]:
        print(f"{NAME}: {problem}")
    if problems:
        print(f"{NAME}: FAIL {len(problems)} faults in the chain structure, no simulation run")
        sys.exit(1)

    # Build the testbench
    os.makedirs(args.work, exist_ok=True)
    write_table(os.path.join(args.work, "scan_chain_table.svh"), lengths, inverts, args.extra_cycles)
    cells = os.path.join(args.work, "asap7_cells.v")
    if subprocess.call([sys.executable, os.path.join(HERE, "cell_models.py"), cells]) != 0:
        netlist.fail(NAME, "cannot write the cell models")
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write(f"+incdir+{os.path.abspath(args.work)}\n")
        for path in [cells] + args.macro_models + [args.netlist, os.path.join(HERE, "scan_shift_tb.sv")]:
            stream.write(os.path.abspath(path) + "\n")

    # Shift in the simulator
    log_path = os.path.join(args.work, "simulation.log")
    print(f"{NAME}: simulating, log in {log_path}")
    with open(log_path, "w") as log:
        process = subprocess.Popen([args.simulator, "scan_shift_tb", file_list], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:"):
                print(f"{NAME}: {line[len('scan_shift_tb: '):].rstrip()}")
        status = process.wait()

    # Judge every chain from the testbench's report
    passed = 0
    reported = 0
    for line in open(log_path):
        match = re.match(r"scan_shift_tb: chain (\d+) length (\d+) inverts (\d) compared (\d+) mismatches (\d+) unknown (\d+)", line)
        if match:
            reported += 1
            compared, mismatches = int(match.group(4)), int(match.group(5))
            if mismatches == 0 and compared >= args.extra_cycles:
                passed += 1
    if status != 0 or reported != CHAINS:
        netlist.fail(NAME, f"the simulation ended with status {status} and reported {reported} of {CHAINS} chains")
    verdict = "PASS" if passed == CHAINS else "FAIL"
    print(f"{NAME}: {verdict} {passed} of {CHAINS} chains shift {min(lengths)} to {max(lengths)} flops "
          f"({sum(lengths)} in all)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
