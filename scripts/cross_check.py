#!/usr/bin/env python3
# Fault simulator verdicts against gate-level replays

import argparse
import copy
import json
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
import traceback
from collections import Counter
from concurrent.futures import ThreadPoolExecutor

import netlist
from check_patterns import TESTBENCH, Bench, cell_models, replay
from stil import StilError

NAME = "cross_check"
HERE = os.path.dirname(os.path.abspath(__file__))
PROBE = "start_state_tb"
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PROGRESS = re.compile(r"(\d+) of \d+ cycles, (\d+) strobes, (\d+) mismatches, (\d+) unknown$")
PROBE_LINE = re.compile(r"start_state_tb: (flops|set_clear|latches) (\d+) (\d+) (\d+)$")
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")

# Classes of the fault list, their verdict and what the first column holds
DETECTED = {"detected_flush": "flush", "detected_pattern": "pattern", "detected_chain": "chain"}
NOT_DETECTED = ("clock_stopped", "scan_path", "macro_inputs", "macro_outputs", "test_setup", "aborted",
                "not_targeted")
UNTESTABLE = ("untestable_tied", "untestable_unused", "untestable_redundant")
CLASS_ORDER = tuple(DETECTED) + NOT_DETECTED + UNTESTABLE
VERDICT = {**{kind: "detected" for kind in DETECTED}, **{kind: "not_detected" for kind in NOT_DETECTED},
           **{kind: "untestable" for kind in UNTESTABLE}}

LOG = []


def say(message):
    line = f"{NAME}: {message}"
    print(line, flush=True)
    for stream in LOG:
        stream.write(line + "\n")
        stream.flush()


def give_up(message):
    say(message)
    say("FAIL (could not run)")
    sys.exit(2)


class Fault:
    __slots__ = ("line", "instance", "pin", "value", "verdict", "kind", "first", "number", "copy")

    def __init__(self, line, instance, pin, value, verdict, kind, first):
        self.line = line
        self.instance = instance
        self.pin = pin
        self.value = value
        self.verdict = verdict
        self.kind = kind
        self.first = first
        self.number = None
        self.copy = None

    def __str__(self):
        return f"{self.instance}/{self.pin} stuck-at-{self.value}"


def first_is_valid(kind, first):
    rule = DETECTED.get(kind)
    if rule == "pattern":
        return first.isdigit()
    if rule:
        return first == rule
    return first == "-"


def read_faults(path):
    faults = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 6 or words[2] not in ("0", "1") or VERDICT.get(words[4]) != words[3] \
                    or not first_is_valid(words[4], words[5]):
                raise netlist.NetlistError(f"{path}:{number}: cannot read '{line.strip()[:100]}'")
            faults.append(Fault(number, netlist.base_name(words[0]), words[1], words[2], words[3], words[4],
                                words[5]))
    if not faults:
        raise netlist.NetlistError(f"{path} lists no fault")
    return faults


def draw(faults, size, seed, untestable):
    """Draw each class in proportion to its size, at least one fault of each, with a fixed seed."""
    pools = {}
    for fault in faults:
        if fault.verdict != "untestable" or untestable:
            pools.setdefault(fault.kind, []).append(fault)
    total = sum(len(pool) for pool in pools.values())
    shares = {kind: size * len(pool) / total for kind, pool in pools.items()}
    counts = {kind: min(len(pools[kind]), max(1, int(share))) for kind, share in shares.items()}

    # Give the rest by the largest remainder, then to any class with faults left
    order = sorted((kind for kind in pools if shares[kind] >= 1),
                   key=lambda kind: (int(shares[kind]) - shares[kind], CLASS_ORDER.index(kind)))
    while sum(counts.values()) < size:
        open_kinds = [kind for kind in order if counts[kind] < len(pools[kind])] \
            or [kind for kind in pools if counts[kind] < len(pools[kind])]
        if not open_kinds:
            break
        for kind in open_kinds[:size - sum(counts.values())]:
            counts[kind] += 1
    chosen = []
    for kind in sorted(pools, key=CLASS_ORDER.index):
        chosen += random.Random(f"{seed}:{kind}").sample(pools[kind], counts[kind])
    return sorted(chosen, key=lambda fault: fault.line), counts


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


def first_mismatch(result):
    return min(int(cycle) for cycle, _, _, seen in result.reports if seen in "01")


def compare_first(pattern, first):
    rank = {"setup": -2, "flush": -1}
    seen = rank[pattern] if pattern in rank else int(pattern)
    listed = rank[first] if first in rank else int(first)
    return "same" if seen == listed else ("earlier" if seen < listed else "later")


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
    start = starts[fault.instance]
    end = text.index(";", start) + 1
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


def flush_end(vectors):
    """Give the first cycle after the chain test."""
    for index, (start, label, _) in enumerate(vectors.events):
        if label == "chain_test" and index + 1 < len(vectors.events):
            return vectors.events[index + 1][0]
    raise StilError("the pattern block has no chain test followed by a pattern")


def cut_bench(bench, folder, cycles):
    """Give a testbench that applies only the first cycles of another one's vectors."""
    short = copy.copy(bench)
    short.work = folder
    short.path = os.path.join(folder, "vectors.txt")
    short.cycles = cycles
    short.strobes = 0
    os.makedirs(folder, exist_ok=True)
    held = 0
    with open(bench.path) as source, open(short.path, "w") as stream:
        for number, line in enumerate(source):
            if number == cycles:
                break
            stream.write(line)
            words = line.split()
            if len(words) == 2:
                held = words[1].count("L") + words[1].count("H")
            short.strobes += words[0].count("L") + words[0].count("H") + held
    shutil.copy(os.path.join(bench.work, "patterns_dut.svh"), folder)
    short._write_table()
    return short


def write_probe(design, path):
    """Write one tally line for each output of each flop and latch, and count the clock gates."""
    lines = []
    gates = 0
    for instance in design.cells():
        cell = instance.cell
        pins = design.lef_pins[cell]
        if netlist.GATE_CELLS.match(cell):
            gates += 1
            continue
        if netlist.FLOP_CELLS.match(cell):
            kind = 1 if {"SETN", "RESETN"} & set(pins) else 0
        elif netlist.LATCH_CELLS.match(cell):
            kind = 2
        else:
            continue
        reference = instance.name if PLAIN_NAME.fullmatch(instance.name) else f"\\{instance.name} "
        for pin in sorted(pin for pin, direction in pins.items() if direction == "OUTPUT"):
            lines.append(f"    tally({kind}, dut.{reference}.{pin});\n")
    with open(path, "w") as stream:
        stream.writelines(lines)
    return len(lines), gates


def probe_start(bench, folder, sources, netlist_path, simulator, start, timeout):
    """Read every flop and latch output just after the first input vector, from one start state."""
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as stream:
        stream.write(f"+incdir+{bench.work}\n")
        for path in sources[:-1] + [netlist_path, os.path.join(HERE, f"{PROBE}.sv")]:
            stream.write(os.path.abspath(path) + "\n")
    command = [simulator, PROBE, file_list, "--threads", "1"]
    if start is not None:
        command += ["--start", start]
    try:
        output = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout).stdout
    except subprocess.TimeoutExpired:
        return None
    with open(os.path.join(folder, "simulation.log"), "w") as log:
        log.write(output)
    counts = {}
    for line in output.splitlines():
        match = PROBE_LINE.match(line.strip())
        if match:
            counts[match.group(1)] = tuple(map(int, match.groups()[1:]))
    return counts if len(counts) == 3 else None


def judge_probe(start, counts):
    """Say what is wrong with a start state, or None when the flops hold it and every latch is known."""
    if counts is None:
        return "the probe did not run to its report"
    flops = counts["flops"]
    if start in ("0", "1"):
        wrong = sum(flops) - flops[int(start)]
        if wrong:
            return f"{wrong} of {sum(flops)} flop outputs are not {start}"
    elif flops[2] or not flops[0] or not flops[1]:
        return f"the flop outputs are {flops[0]} at 0, {flops[1]} at 1 and {flops[2]} unknown"
    if counts["set_clear"][2] or counts["latches"][2]:
        return f"{counts['set_clear'][2]} flops with set or clear and {counts['latches'][2]} latch outputs are unknown"
    return None


class Replay:
    """One gate-level run: a faulty copy or the fault-free netlist, from one start state, over one length."""

    def __init__(self, fault, start, bench, timeout):
        self.fault = fault
        self.start = start
        self.bench = bench
        self.timeout = timeout
        self.result = None
        self.progress = (0, 0, 0, 0)
        self.stop = threading.Event()

    @property
    def start_name(self):
        return "unknown" if self.start is None else self.start

    def complete(self):
        result = self.result
        return result.finished and result.status == 0 and not result.timed_out \
            and (result.mismatches > 0 or result.cycles == self.bench.cycles)


def main():
    parser = argparse.ArgumentParser(description="replay a STIL file on netlist copies with single stuck-at faults, "
                                                 "and compare with the fault simulator's verdicts")
    parser.add_argument("faults", help="fault list of the fault simulator")
    parser.add_argument("--stil", required=True, help="pattern file to replay")
    parser.add_argument("--netlist", required=True, help="netlist that the faults are placed in")
    parser.add_argument("--work", required=True, help="folder for the testbench, the netlist copies and the report")
    parser.add_argument("--simulator", default=os.path.join(HERE, "..", "tools", "simulate"))
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=6, help="simulations at once, one thread each")
    parser.add_argument("--seed", type=int, default=1, help="seed of the draw and of the random start state")
    parser.add_argument("--size", type=int, default=100, help="faults to draw, spread over the classes")
    parser.add_argument("--untestable", action="store_true", help="draw the untestable classes too")
    parser.add_argument("--timeout-base", type=float, default=120, help="seconds allowed for each replay, plus "
                                                                         "its cycles at the least rate")
    parser.add_argument("--min-rate", type=float, default=700, help="least cycles a second that a replay may run at")
    parser.add_argument("--keep", action="store_true", help="keep every netlist copy")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    LOG.append(open(os.path.join(args.work, "cross_check.log"), "w"))

    # Read the fault list and draw the sample
    say(f"reading {args.faults}")
    try:
        faults = read_faults(args.faults)
    except (OSError, netlist.NetlistError) as error:
        give_up(error)
    listed = Counter(fault.kind for fault in faults)
    say(f"{len(faults)} faults: " + ", ".join(f"{listed[kind]} {kind}" for kind in CLASS_ORDER if listed[kind]))
    sample, counts = draw(faults, args.size, args.seed, args.untestable)
    say(f"drew {len(sample)} faults with seed {args.seed}: "
        + ", ".join(f"{counts[kind]} {kind}" for kind in CLASS_ORDER if kind in counts))

    # Read the netlist and place each fault in it
    say(f"reading {args.netlist}")
    try:
        design = netlist.Netlist(args.netlist)
        text = open(args.netlist).read()
    except (OSError, netlist.NetlistError) as error:
        give_up(error)
    starts = {netlist.base_name(match.group(2)): match.start() for match in INSTANCE.finditer(text)}
    directions = {}
    for number, fault in enumerate(sample):
        fault.number = number
        instance = design.by_name.get(fault.instance)
        direction = design.lef_pins.get(instance.cell, {}).get(fault.pin) if instance else None
        if direction not in ("INPUT", "OUTPUT"):
            give_up(f"line {fault.line}: {fault} names no logic pin of a cell in the netlist")
        if fault.instance not in starts:
            give_up(f"line {fault.line}: cannot find {fault.instance} in the netlist text")
        directions[number] = direction

    # Read the STIL file back into the testbench's vectors, and cut the flush out of them
    say(f"reading {args.stil}")
    try:
        bench = Bench(args.stil, args.netlist, os.path.join(args.work, "bench"), NAME)
        flush = cut_bench(bench, os.path.join(args.work, "bench_flush"), flush_end(bench.vectors))
    except (OSError, StilError) as error:
        give_up(error)
    sources = [cell_models(bench.work, NAME)] + args.macro_models + [os.path.join(HERE, f"{TESTBENCH}.sv")]

    def timeout(length):
        return int(args.timeout_base + length.cycles / args.min_rate)

    say(f"{bench.cycles} cycles, {bench.strobes} strobes, the flush ends at cycle {flush.cycles}; time-outs "
        f"{timeout(flush)} s for the flush and {timeout(bench)} s for every pattern")

    # Plan the replays
    # A detection by the flush or the chain test must show in the flush, so
    # those replays stop at its end. A chain-test fault holds a register
    # whose start value is unknown, so it is replayed from known start
    # states, each of which must show it.
    chain_starts = ["0", "1", f"random:{args.seed}"]
    chained = any(fault.kind == "detected_chain" for fault in sample)
    full_length = any(DETECTED.get(fault.kind, "pattern") == "pattern" for fault in sample)
    reference = Replay(None, None, bench if full_length else flush, timeout(bench if full_length else flush))
    known_references = [Replay(None, start, flush, timeout(flush)) for start in chain_starts] if chained else []
    faulty = []
    for fault in sample:
        if fault.kind == "detected_chain":
            faulty += [Replay(fault, start, flush, timeout(flush)) for start in chain_starts]
        elif fault.kind == "detected_flush":
            faulty.append(Replay(fault, None, flush, timeout(flush)))
        else:
            faulty.append(Replay(fault, None, bench, timeout(bench)))

    # Take the longest first: whole replays, then pattern detections by their first pattern
    def rank(run):
        fault = run.fault
        if run.bench is flush:
            return (2, 0)
        if fault.verdict != "detected":
            return (0, 0)
        return (1, -int(fault.first))

    faulty.sort(key=lambda run: (rank(run), run.fault.line))

    # Check that each known start state reaches the flops and latches
    probes = {}
    if chained:
        cells, gates = write_probe(design, os.path.join(flush.work, "start_state_cells.svh"))
        say(f"probing the start states {', '.join(chain_starts)} on {cells} flop and latch outputs; the latches of "
            f"{gates} clock gates are transparent in the first cycle and are not read")
        for start in chain_starts:
            counts_seen = probe_start(flush, os.path.join(args.work, "probe", start.replace(":", "_")), sources,
                                      args.netlist, args.simulator, start, timeout(flush))
            problem = judge_probe(start, counts_seen)
            probes[start] = {"counts": counts_seen, "problem": problem}
            if counts_seen:
                say(f"start {start}: flops " + "/".join(map(str, counts_seen["flops"])) + ", with set or clear "
                    + "/".join(map(str, counts_seen["set_clear"])) + ", latches "
                    + "/".join(map(str, counts_seen["latches"])) + " at 0/1/unknown"
                    + (f"; {problem}" if problem else ""))
            else:
                say(f"start {start}: {problem}")
        if any(probe["problem"] for probe in probes.values()):
            give_up("a start state does not reach the flops and latches, so no chain-test fault can be judged")

    # Replay the fault-free netlist and each faulty copy side by side
    # The faulty runs stop at their first mismatch. Results are kept by
    # run, so the order in which the runs end changes nothing.
    lock = threading.Lock()
    done = Counter()
    total_runs = 1 + len(known_references) + len(faulty)

    def follow(run):
        def echo(line):
            match = PROGRESS.match(line)
            if match:
                run.progress = tuple(map(int, match.groups()))
        return echo

    def run_reference(run):
        folder = os.path.join(args.work, f"fault_free_{run.start_name.replace(':', '_')}")
        run.result = replay(run.bench, folder, args.netlist, sources, args.simulator, run.timeout, threads=1,
                            echo=follow(run), start=run.start, stop=run.stop)
        result = run.result
        with lock:
            done["runs"] += 1
            say(f"{done['runs']} of {total_runs} runs: fault-free from start {run.start_name}: "
                f"{result.cycles or run.progress[0]} of {run.bench.cycles} cycles, "
                f"{result.mismatches or run.progress[2]} mismatches, "
                f"{result.unknowns or run.progress[3]} unknown, {result.seconds:.0f} s"
                + (", cut short" if run.stop.is_set() else ""))

    def run_fault(run):
        fault = run.fault
        folder = os.path.join(args.work, f"fault_{fault.number:03d}")
        with lock:
            if fault.copy is None:
                os.makedirs(folder, exist_ok=True)
                fault.copy = os.path.join(folder, "netlist.v")
                write_faulty(text, starts, fault, directions[fault.number], fault.copy)
        run_dir = folder if run.start is None else os.path.join(folder, run.start.replace(":", "_"))
        run.result = replay(run.bench, run_dir, fault.copy, sources, args.simulator, run.timeout, threads=1,
                            stop_on_mismatch=True, start=run.start)
        result = run.result
        if result.timed_out:
            seen = f"stopped by the time-out of {run.timeout} s"
        elif not run.complete():
            seen = f"ended with status {result.status} after {result.cycles} cycles"
        elif result.mismatches:
            cycle = first_mismatch(result)
            seen = f"mismatch in cycle {cycle} ({bench.where(cycle)}), first in {pattern_of(bench.vectors, cycle)}"
        else:
            seen = "no mismatch" + (f", {result.unknowns} unknown" if result.unknowns else "")
        rate = result.cycles / result.seconds if result.seconds else 0
        with lock:
            done["runs"] += 1
            say(f"{done['runs']} of {total_runs} runs: {fault}, {fault.kind}, start {run.start_name}, {seen}, "
                f"{result.seconds:.0f} s, {rate:.0f} cycles/s")

    say(f"{total_runs} replays, {args.jobs} at a time")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        waiting = [pool.submit(run_reference, reference)]
        waiting += [pool.submit(run_reference, run) for run in known_references]
        faulty_futures = [pool.submit(run_fault, run) for run in faulty]
        for future in faulty_futures:
            future.result()

        # Run the fault-free replay only as far as a faulty one went
        needed = max([run.result.cycles for run in faulty if run.start is None] + [0])
        while not waiting[0].done():
            if reference.progress[0] >= needed and not reference.progress[2] and not reference.progress[3]:
                reference.stop.set()
            time.sleep(1)
        for future in waiting:
            future.result()

    # Judge the fault-free replays first, since every verdict rests on them
    problems = []
    result = reference.result
    if reference.stop.is_set() and not result.finished:
        reached, strobes, mismatches, unknowns = reference.progress
        mismatches = max(mismatches, len(result.reports))
    else:
        reached, strobes, mismatches, unknowns = result.cycles, result.strobes, result.mismatches, result.unknowns
        if not result.finished or result.status != 0 or reached != reference.bench.cycles \
                or strobes != reference.bench.strobes:
            problems.append(f"the fault-free replay from the unknown start applied {reached} of "
                            f"{reference.bench.cycles} cycles and {strobes} of {reference.bench.strobes} strobes"
                            + (", stopped by its time-out" if result.timed_out else ""))
    if mismatches or unknowns or reached < needed:
        problems.append(f"the fault-free replay from the unknown start gives {mismatches} mismatches and "
                        f"{unknowns} unknown outputs in its first {reached} cycles, of {needed} needed")
    for run in known_references:
        result = run.result
        if not result.finished or result.status != 0 or result.mismatches or result.unknowns \
                or result.cycles != flush.cycles or result.strobes != flush.strobes:
            problems.append(f"the fault-free flush from start {run.start} gives {result.mismatches} mismatches and "
                            f"{result.unknowns} unknown outputs in {result.cycles} of {flush.cycles} cycles")

    # Judge each fault on all its replays
    runs_of = {}
    for run in faulty:
        runs_of.setdefault(run.fault.number, []).append(run)
    agreed, disagreed, shown, unfinished = [], [], [], []
    order = Counter()
    report = os.path.join(args.work, "cross_check.tsv")
    with open(report, "w") as stream:
        stream.write("# instance\tpin\tstuck\tverdict\tclass\tfirst\tstart\treplay\tfirst mismatch cycle\tpattern"
                     "\twhere\tseconds\n")
        for fault in sample:
            runs = runs_of[fault.number]
            for run in runs:
                result = run.result
                cycle = first_mismatch(result) if run.complete() and result.mismatches else None
                outcome = "unfinished" if not run.complete() else ("mismatch" if result.mismatches else "none")
                stream.write(f"{fault.instance}\t{fault.pin}\t{fault.value}\t{fault.verdict}\t{fault.kind}\t"
                             f"{fault.first}\t{run.start_name}\t{outcome}\t{cycle if cycle is not None else '-'}\t"
                             f"{pattern_of(bench.vectors, cycle) if cycle is not None else '-'}\t"
                             f"{bench.where(cycle) if cycle is not None else '-'}\t{result.seconds:.1f}\n")
            if not all(run.complete() for run in runs):
                unfinished.append(fault)
                continue
            showing = [run for run in runs if run.result.mismatches]
            silent = [run for run in runs if not run.result.mismatches]
            if fault.verdict == "detected":
                if silent:
                    disagreed.append((fault, "no mismatch from start " + ", ".join(run.start_name for run in silent)))
                    continue
                if fault.kind == "detected_pattern":
                    order[compare_first(pattern_of(bench.vectors, first_mismatch(runs[0].result)), fault.first)] += 1
                agreed.append(fault)
            elif showing:
                cycle = first_mismatch(showing[0].result)
                where = f"{bench.where(cycle)}, first in {pattern_of(bench.vectors, cycle)}"
                # The flush rules prove a scan path fault only where they can,
                # so one that a later load shows stays counted not detected.
                if fault.kind == "scan_path":
                    shown.append((fault, where))
                else:
                    disagreed.append((fault, f"a mismatch ({where})"))
            else:
                agreed.append(fault)
    for fault, seen in disagreed:
        say(f"line {fault.line}: {fault} is {fault.verdict} ({fault.kind}) by the fault simulator, and the replay "
            f"gives {seen}")
    for fault, where in shown:
        say(f"line {fault.line}: {fault} is not detected (scan_path) by the fault simulator, whose flush rules "
            f"cannot prove it, and the replay shows it ({where}); it stays counted as not detected")
    for fault in unfinished:
        say(f"line {fault.line}: {fault} ({fault.kind}) has a replay that did not finish")
    if order:
        say(f"the pattern detections show first in the fault simulator's first pattern for {order['same']}, "
            f"earlier for {order['earlier']} and later for {order['later']}")
    if not args.keep:
        for fault in agreed + [fault for fault, _ in shown]:
            if fault.copy and os.path.exists(fault.copy):
                os.remove(fault.copy)
    say(f"results in {report}")

    # Tabulate by class
    table = {}
    verdict_of = {fault.number: "agreed" for fault in agreed}
    verdict_of.update({fault.number: "disagreed" for fault, _ in disagreed})
    verdict_of.update({fault.number: "shown" for fault, _ in shown})
    verdict_of.update({fault.number: "unfinished" for fault in unfinished})
    for kind in CLASS_ORDER:
        drawn = [fault for fault in sample if fault.kind == kind]
        if not listed[kind]:
            continue
        runs = [run for fault in drawn for run in runs_of[fault.number]]
        seconds = [run.result.seconds for run in runs]
        cycles = sum(run.result.cycles for run in runs)
        table[kind] = {
            "listed": listed[kind], "drawn": len(drawn), "replays": len(runs),
            "agreed": sum(verdict_of[fault.number] == "agreed" for fault in drawn),
            "disagreed": sum(verdict_of[fault.number] == "disagreed" for fault in drawn),
            "shown": sum(verdict_of[fault.number] == "shown" for fault in drawn),
            "unfinished": sum(verdict_of[fault.number] == "unfinished" for fault in drawn),
            "seconds": round(sum(seconds), 1), "longest": round(max(seconds, default=0), 1),
            "cycles": cycles, "cycles_per_second": round(cycles / sum(seconds)) if sum(seconds) else 0}
    references = [{"start": run.start_name, "cycles": run.result.cycles or run.progress[0],
                   "seconds": round(run.result.seconds, 1)} for run in [reference] + known_references]
    wall = time.time() - started
    header = f"{'class':<22}{'listed':>8}{'drawn':>7}{'agreed':>8}{'failed':>8}{'shown':>7}{'unfin.':>8}" \
             f"{'replays':>9}{'seconds':>9}{'longest':>9}{'cycles/s':>10}"
    say(header)
    for kind, row in table.items():
        say(f"{kind:<22}{row['listed']:>8}{row['drawn']:>7}{row['agreed']:>8}{row['disagreed']:>8}{row['shown']:>7}"
            f"{row['unfinished']:>8}{row['replays']:>9}{row['seconds']:>9.0f}{row['longest']:>9.0f}"
            f"{row['cycles_per_second']:>10}")
    for entry in references:
        say(f"{'fault-free, ' + entry['start']:<22}{'':>8}{'':>7}{'':>8}{'':>8}{'':>7}{'':>8}{1:>9}"
            f"{entry['seconds']:>9.0f}{entry['seconds']:>9.0f}"
            f"{round(entry['cycles'] / entry['seconds']) if entry['seconds'] else 0:>10}")

    summary = f"{len(agreed)} of {len(sample)} faults agree, {len(disagreed)} disagree, {len(shown)} scan path " \
              f"faults counted not detected show in the replay, {len(unfinished)} did not finish, {wall:.0f} s"
    verdict = "FAIL" if disagreed or unfinished or problems else "PASS"
    with open(os.path.join(args.work, "cross_check.json"), "w") as stream:
        json.dump({"faults": args.faults, "netlist": args.netlist, "stil": args.stil, "seed": args.seed,
                   "size": args.size, "jobs": args.jobs, "starts": chain_starts if chained else [],
                   "timeouts": {"flush": timeout(flush), "patterns": timeout(bench)},
                   "cycles": {"flush": flush.cycles, "patterns": bench.cycles},
                   "classes": table, "fault_free": references,
                   "probes": {start: probe["counts"] for start, probe in probes.items()},
                   "drawn": len(sample), "agreed": len(agreed), "disagreed": len(disagreed), "shown": len(shown),
                   "unfinished": len(unfinished), "problems": problems, "seconds": round(wall),
                   "verdict": verdict}, stream, indent=2)
        stream.write("\n")
    say(f"table in {os.path.join(args.work, 'cross_check.json')}")
    if problems:
        for problem in problems:
            say(problem)
        give_up(f"no verdict can be judged: {summary}")
    if disagreed:
        say(f"FAIL {summary}")
        sys.exit(1)
    if unfinished:
        give_up(summary)
    say(f"PASS {summary}")
    sys.exit(0)


if __name__ == "__main__":
    # Exit code 1 is kept for a judged failure, so a crash exits with 2
    try:
        main()
    except Exception:
        traceback.print_exc()
        give_up("the script crashed")
