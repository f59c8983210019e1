#!/usr/bin/env python3
# Fault simulator verdicts against gate-level replays

import argparse
import os
import random
import re
import sys
import time
import traceback
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

import netlist
from check_patterns import TESTBENCH, Bench, cell_models, replay
from stil import StilError

NAME = "cross_check"
HERE = os.path.dirname(os.path.abspath(__file__))
VERDICTS = ("detected", "not_detected", "untestable")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class Fault:
    __slots__ = ("line", "instance", "pin", "value", "verdict", "kind", "first")

    def __init__(self, line, instance, pin, value, verdict, kind, first):
        self.line = line
        self.instance = instance
        self.pin = pin
        self.value = value
        self.verdict = verdict
        self.kind = kind
        self.first = first

    def __str__(self):
        return f"{self.instance}/{self.pin} stuck-at-{self.value}"


def read_faults(path):
    faults = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 6 or words[2] not in ("0", "1") or words[3] not in VERDICTS \
                    or not (words[5] in ("-", "flush") or words[5].isdigit()):
                raise netlist.NetlistError(f"{path}:{number}: cannot read '{line.strip()[:100]}'")
            faults.append(Fault(number, netlist.base_name(words[0]), words[1], words[2], words[3], words[4],
                                words[5]))
    if not faults:
        raise netlist.NetlistError(f"{path} lists no fault")
    return faults


def draw(faults, counts, seed):
    """Draw faults of each verdict with a fixed seed, filling up from the others where one runs short."""
    generator = random.Random(seed)
    pools = {verdict: [fault for fault in faults if fault.verdict == verdict] for verdict in VERDICTS}
    chosen = {verdict: generator.sample(pools[verdict], min(counts[verdict], len(pools[verdict])))
              for verdict in VERDICTS}
    short = sum(counts[verdict] for verdict in ("detected", "not_detected")) \
        - len(chosen["detected"]) - len(chosen["not_detected"])
    for verdict in ("detected", "not_detected"):
        taken = set(map(id, chosen[verdict]))
        spare = [fault for fault in pools[verdict] if id(fault) not in taken]
        extra = generator.sample(spare, min(short, len(spare)))
        chosen[verdict] += extra
        short -= len(extra)
    return sorted((fault for verdict in VERDICTS for fault in chosen[verdict]), key=lambda fault: fault.line)


def pattern_of(vectors, cycle):
    """Name the pattern whose capture or unload holds a cycle: flush, or its index in the pattern file.

    The load/unload labeled with one pattern unloads the pattern before it.
    """
    order = [label for _, label, _ in vectors.events if label and label not in ("setup", "chain_test", "end")]
    place = None
    current = None
    for start, label, procedure in vectors.events:
        if start > cycle:
            break
        if label:
            place = label
        current = procedure
    if place in (None, "setup"):
        return "setup"
    if place == "chain_test":
        return "flush"
    if place == "end":
        return str(len(order) - 1)
    index = order.index(place)
    if current == "capture":
        return str(index)
    return str(index - 1) if index else "flush"


def outcome(result):
    """Say what a faulty replay showed.

    Only a known value opposite to the expected one detects a fault. An
    unknown output may hold either value on the tester, so a replay that
    shows unknowns alone does not detect the fault.
    """
    if result.mismatches:
        return "mismatch"
    return f"no mismatch, {result.unknowns} unknown" if result.unknowns else "no mismatch"


def first_mismatch(result):
    return min(int(cycle) for cycle, _, _, seen in result.reports if seen in "01")


def compare_first(pattern, first):
    rank = {"setup": -2, "flush": -1}
    if first == "-":
        return "unlisted"
    seen = rank[pattern] if pattern in rank else int(pattern)
    listed = rank[first] if first in rank else int(first)
    return "same" if seen == listed else ("earlier" if seen < listed else "later")


def statement_of(text, starts, fault):
    """Find the instance statement of a fault in the netlist text."""
    start = starts.get(fault.instance)
    if start is None:
        raise netlist.NetlistError(f"{fault.instance} is not in the netlist text")
    end = text.index(";", start) + 1
    return start, end


def connection(statement, pin):
    """Give the span of a pin's connection inside an instance statement, or None."""
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", statement)
    if match is None:
        return None
    position = match.end()
    while statement[position].isspace():
        position += 1
    if statement[position] == "\\":
        while not statement[position].isspace():
            position += 1
    close = statement.index(")", position)
    return match.end(), close


def write_faulty(text, starts, fault, direction, path):
    """Copy the netlist with the faulty pin tied to its stuck value.

    An input pin takes the constant in place of its net, so that the other
    loads of the net keep their value. An output pin is left open and its
    net is driven by the constant.
    """
    start, end = statement_of(text, starts, fault)
    statement = text[start:end]
    constant = f"1'b{fault.value}"
    span = connection(statement, fault.pin)
    tail = ""
    if direction == "INPUT":
        if span is None:
            close = statement.rindex(")")
            statement = statement[:close] + f", .{fault.pin}({constant})" + statement[close:]
        else:
            statement = statement[:span[0]] + constant + statement[span[1]:]
    else:
        net = statement[span[0]:span[1]].strip() if span else ""
        if net:
            statement = statement[:span[0]] + statement[span[1]:]
            tail = f" assign {net} = {constant};\n"
    closing = text.rindex("endmodule")
    with open(path, "w") as stream:
        stream.write(text[:start])
        stream.write(statement)
        stream.write(text[end:closing])
        stream.write(tail)
        stream.write(text[closing:])


def main():
    parser = argparse.ArgumentParser(description="replay a STIL file on netlist copies with single stuck-at faults, "
                                                 "and compare with the fault simulator's verdicts")
    parser.add_argument("faults", help="fault list of the fault simulator")
    parser.add_argument("--stil", required=True, help="pattern file to replay")
    parser.add_argument("--netlist", required=True, help="netlist that the faults are placed in")
    parser.add_argument("--work", required=True, help="folder for the testbench and the netlist copies")
    parser.add_argument("--simulator", default=os.path.join(HERE, "..", "tools", "simulate"))
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=6, help="simulations at once, one thread each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detected", type=int, default=50)
    parser.add_argument("--not-detected", type=int, default=50)
    parser.add_argument("--untestable", type=int, default=0)
    parser.add_argument("--timeout", type=int, help="seconds allowed for each replay (default: from the cycles)")
    parser.add_argument("--keep", action="store_true", help="keep every netlist copy")
    args = parser.parse_args()
    started = time.time()

    # Read the fault list and draw the sample
    print(f"{NAME}: reading {args.faults}")
    try:
        faults = read_faults(args.faults)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    listed = Counter(fault.verdict for fault in faults)
    print(f"{NAME}: {len(faults)} faults, " + ", ".join(f"{listed[verdict]} {verdict}" for verdict in VERDICTS))
    counts = {"detected": args.detected, "not_detected": args.not_detected, "untestable": args.untestable}
    sample = draw(faults, counts, args.seed)
    drawn = Counter(fault.verdict for fault in sample)
    print(f"{NAME}: drew {len(sample)} faults with seed {args.seed}, "
          + ", ".join(f"{drawn[verdict]} {verdict}" for verdict in VERDICTS))

    # Read the netlist and place each fault in it
    print(f"{NAME}: reading {args.netlist}")
    try:
        design = netlist.Netlist(args.netlist)
        text = open(args.netlist).read()
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    starts = {netlist.base_name(match.group(2)): match.start() for match in INSTANCE.finditer(text)}
    directions = []
    for fault in sample:
        instance = design.by_name.get(fault.instance)
        direction = design.lef_pins.get(instance.cell, {}).get(fault.pin) if instance else None
        if direction not in ("INPUT", "OUTPUT"):
            netlist.fail(NAME, f"line {fault.line}: {fault} names no logic pin of a cell in the netlist")
        if fault.instance not in starts:
            netlist.fail(NAME, f"line {fault.line}: cannot find {fault.instance} in the netlist text")
        directions.append(direction)

    # Read the STIL file back into the testbench's vectors
    print(f"{NAME}: reading {args.stil}")
    try:
        bench = Bench(args.stil, args.netlist, os.path.join(args.work, "bench"), NAME)
    except (OSError, StilError) as error:
        netlist.fail(NAME, error)
    print(f"{NAME}: {bench.cycles} cycles, {bench.strobes} strobes")
    sources = [cell_models(bench.work, NAME)] + args.macro_models + [os.path.join(HERE, f"{TESTBENCH}.sv")]
    timeout = args.timeout or int(300 + bench.cycles / 100)

    # Replay the fault-free netlist and each faulty copy side by side
    # The faulty runs stop at their first mismatch. Results are kept by
    # fault, so the order in which the runs end changes nothing.
    results = {}
    done = Counter()

    def run_reference():
        result = replay(bench, os.path.join(args.work, "fault_free"), args.netlist, sources, args.simulator, timeout,
                        threads=1)
        done["runs"] += 1
        print(f"{NAME}: fault-free replay: {result.cycles} cycles, {result.strobes} strobes, "
              f"{result.mismatches} mismatches, {result.unknowns} unknown, {result.seconds:.0f} s")
        return result

    def run_fault(number):
        fault = sample[number]
        folder = os.path.join(args.work, f"fault_{number:03d}")
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "netlist.v")
        write_faulty(text, starts, fault, directions[number], copy)
        result = replay(bench, folder, copy, sources, args.simulator, timeout, threads=1, stop_on_mismatch=True)
        seen = outcome(result)
        complete = result.finished and result.status == 0 and (result.mismatches > 0 or result.cycles == bench.cycles)
        agrees = complete and (result.mismatches > 0) == (fault.verdict == "detected")
        if agrees and not args.keep:
            os.remove(copy)
        done["runs"] += 1
        where = ""
        if result.mismatches:
            cycle = first_mismatch(result)
            where = f" in cycle {cycle} ({bench.where(cycle)}), first in {pattern_of(bench.vectors, cycle)} " \
                    f"against {fault.first}"
        state = "did not finish" if not complete else \
            ("agrees" if agrees else "DISAGREES")
        print(f"{NAME}: {done['runs']} of {len(sample) + 1} runs: {fault}, {fault.verdict}, {seen}{where}, "
              f"{result.seconds:.0f} s, {state}")
        return result

    print(f"{NAME}: {len(sample) + 1} replays, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        reference = pool.submit(run_reference)
        futures = {number: pool.submit(run_fault, number) for number in range(len(sample))}
        results = {number: future.result() for number, future in futures.items()}
        reference = reference.result()

    # Judge in fault order, once the fault-free replay passes
    if not reference.finished or reference.status != 0 or reference.mismatches or reference.unknowns \
            or reference.cycles != bench.cycles or reference.strobes != bench.strobes:
        netlist.fail(NAME, f"the fault-free replay gives {reference.mismatches} mismatches and {reference.unknowns} "
                           f"unknown outputs in {reference.cycles} of "
                           f"{bench.cycles} cycles and {reference.strobes} of {bench.strobes} strobes, so no "
                           f"verdict can be judged")
    unfinished = [number for number, result in results.items() if not result.finished or result.status != 0
                  or (result.mismatches == 0 and result.cycles != bench.cycles)]
    disagreements = []
    unproven = []
    order = Counter()
    report = os.path.join(args.work, "cross_check.tsv")
    with open(report, "w") as stream:
        stream.write("# instance\tpin\tstuck\tverdict\tclass\tfirst\treplay\tfirst mismatch cycle\tpattern\twhere\n")
        for number, fault in enumerate(sample):
            result = results[number]
            first = first_mismatch(result) if result.mismatches else "-"
            replayed = outcome(result) if number not in unfinished else "unfinished"
            where = bench.where(first) if result.mismatches else "-"
            pattern = pattern_of(bench.vectors, first) if result.mismatches else "-"
            stream.write(f"{fault.instance}\t{fault.pin}\t{fault.value}\t{fault.verdict}\t{fault.kind}\t{fault.first}"
                         f"\t{replayed}\t{first}\t{pattern}\t{where}\n")
            if result.mismatches and fault.verdict == "detected":
                order[compare_first(pattern, fault.first)] += 1
            if number not in unfinished and (result.mismatches > 0) != (fault.verdict == "detected"):
                # The flush rules prove a scan path fault only where they can, so
                # one that a later load shows is counted not detected on purpose.
                if fault.kind == "scan_path" and result.mismatches > 0:
                    unproven.append((fault, where))
                else:
                    disagreements.append((fault, replayed, where))
    for fault, replayed, where in disagreements:
        print(f"{NAME}: line {fault.line}: {fault} is {fault.verdict} ({fault.kind}) by the fault simulator, "
              f"and the replay gives {replayed}" + (f" ({where})" if where != "-" else ""))
    missed = sum(1 for fault, _, _ in disagreements if fault.verdict != "detected")
    if disagreements:
        print(f"{NAME}: {missed} faults are detected by the patterns and not counted by the fault simulator, and "
              f"{len(disagreements) - missed} counted as detected show no mismatch")
    for fault, where in unproven:
        print(f"{NAME}: line {fault.line}: {fault} is not detected (scan_path) by the fault simulator, whose flush "
              f"rules cannot prove it, and the replay shows it ({where}); it stays counted as not detected")
    print(f"{NAME}: results in {report}")

    # Say where the detected faults show first, beside the fault simulator's first pattern
    # A replay can show a fault earlier, where the simulator carries an
    # unknown that the gate-level run resolves. A later first mismatch
    # does not fail the check, but it is worth reading.
    if order:
        print(f"{NAME}: the detected faults show first in the fault simulator's first pattern for {order['same']}, "
              f"earlier for {order['earlier']} and later for {order['later']}")
    agreed = len(sample) - len(disagreements) - len(unfinished) - len(unproven)
    summary = f"{agreed} of {len(sample)} faults agree, {len(disagreements)} disagree, {len(unproven)} scan path " \
              f"faults counted not detected show in the replay, {len(unfinished)} replays did not finish, " \
              f"{time.time() - started:.0f} s"
    if disagreements:
        print(f"{NAME}: FAIL {summary}")
        sys.exit(1)
    if unfinished:
        netlist.fail(NAME, summary)
    print(f"{NAME}: PASS {summary}")
    sys.exit(0)


if __name__ == "__main__":
    # Exit code 1 is kept for a judged failure, so a crash exits with 2
    try:
        main()
    except Exception:
        traceback.print_exc()
        netlist.fail(NAME, "the script crashed")
