#!/usr/bin/env python3
# Pattern read-back on the final netlist

import argparse
import hashlib
import operator
import os
import re
import subprocess
import sys
import threading
import time
import traceback

import netlist
from stil import StilError, read_stil

NAME = "check_patterns"
HERE = os.path.dirname(os.path.abspath(__file__))
TESTBENCH = "patterns_tb"
REPORT_LIMIT = 20
PROGRESS = 50000
RESULT = re.compile(r"patterns_tb: (done|stopped) cycles (\d+) strobes (\d+) mismatches (\d+) unknown (\d+)$")
MISMATCH = re.compile(r"patterns_tb: mismatch cycle (\d+) output (\d+) expected (\S) seen (\S)$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def read_ports(path):
    """Give the module name and the port bits of a flat netlist, in declaration order."""
    with open(path) as stream:
        head = []
        for line in stream:
            head.append(line)
            word = line.split()[:1]
            if word and word[0] not in ("module", "input", "output", "inout") and re.match(r"^\s*\w+\s", line):
                break
    text = "".join(head)
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if module is None:
        raise StilError(f"{path} has no module statement")
    ports = []
    for direction, msb, lsb, names in DECLARATION.findall(text):
        if direction == "inout":
            raise StilError(f"{path}: inout ports are not replayed")
        for name in (word.strip() for word in names.split(",")):
            if msb:
                ports.append((name, direction, int(msb), int(lsb)))
            else:
                ports.append((name, direction, None, None))
    if not ports:
        raise StilError(f"{path} declares no ports")
    return module.group(1), ports


class Bench:
    """The testbench files of one STIL file on one netlist, shared by every run on them."""

    def __init__(self, stil_path, netlist_path, work, script=NAME):
        self.script = script
        self.work = os.path.abspath(work)
        os.makedirs(self.work, exist_ok=True)
        self.vectors = read_stil(stil_path)
        vectors = self.vectors
        self.inputs = [name for name in vectors.signals if vectors.directions[name] == "In"]
        self.outputs = [name for name in vectors.signals if vectors.directions[name] == "Out"]
        number = {name: index for index, name in enumerate(self.inputs + self.outputs)}
        self.pin = [number[name] for name in vectors.signals]
        self.module, ports = read_ports(netlist_path)
        self._write_dut(ports)
        self._write_vectors()
        self._write_table()

    def _write_dut(self, ports):
        """Join each port bit of the netlist to its STIL signal."""
        inputs = {name: index for index, name in enumerate(self.inputs)}
        outputs = {name: index for index, name in enumerate(self.outputs)}
        joined = set()
        lines = []
        for name, direction, msb, lsb in ports:
            table, vector = (inputs, "applied") if direction == "input" else (outputs, "seen")
            bits = [name] if msb is None else [f"{name}[{bit}]" for bit in
                                               (range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))]
            parts = []
            for bit in bits:
                if bit not in table:
                    raise StilError(f"the STIL file has no {direction} signal {bit}")
                parts.append(f"{vector}[{table[bit]}]")
                joined.add(bit)
            lines.append(f"    .{name} ({parts[0] if len(parts) == 1 else '{' + ', '.join(parts) + '}'})")
        missing = sorted(set(self.inputs + self.outputs) - joined)
        if missing:
            raise StilError(f"{len(missing)} STIL signals are no port of the netlist, such as {missing[0]}")
        with open(os.path.join(self.work, "patterns_dut.svh"), "w") as stream:
            stream.write(f"  {self.module} dut (\n" + ",\n".join(lines) + "\n  );\n")

    def _write_vectors(self):
        """Write a line a cycle: the shifted pins, and the others where any of them changed."""
        vectors = self.vectors
        fast = vectors.shift_signals
        slow = [index for index in range(len(vectors.signals)) if index not in set(fast)]
        self.fast = [self.pin[index] for index in fast]
        self.slow = [self.pin[index] for index in slow]
        pick_fast = operator.itemgetter(*fast) if len(fast) > 1 else (lambda cycle: (cycle[fast[0]],))
        pick_slow = operator.itemgetter(*slow) if len(slow) > 1 else (lambda cycle: (cycle[slow[0]],))
        self.path = os.path.join(self.work, "vectors.txt")
        self.cycles = 0
        self.strobes = 0
        previous = None
        slow_strobes = 0
        started = time.time()
        with open(self.path, "w") as stream:
            for cycle in vectors.cycles():
                shifted = bytes(pick_fast(cycle))
                held = bytes(pick_slow(cycle))
                if held != previous:
                    stream.write(f"{shifted.decode()} {held.decode()}\n")
                    previous = held
                    slow_strobes = held.count(b"L") + held.count(b"H")
                else:
                    stream.write(shifted.decode() + "\n")
                self.strobes += shifted.count(b"L") + shifted.count(b"H") + slow_strobes
                self.cycles += 1
                if self.cycles % 200000 == 0:
                    print(f"{self.script}: {self.cycles} cycles read back from the STIL file")
        if self.cycles == 0:
            raise StilError("the pattern block holds no vector")
        self.read_seconds = time.time() - started

    def _write_table(self):
        vectors = self.vectors
        rise, fall = vectors.pulse
        if not 0 < vectors.strobe < rise < fall < vectors.period:
            raise StilError(f"the strobe at {vectors.strobe} ns must come before the pulse at {rise} to {fall} ns")
        lines = [f"localparam int INPUTS = {len(self.inputs)};",
                 f"localparam int OUTPUTS = {len(self.outputs)};",
                 f"localparam longint CYCLES = {self.cycles};",
                 f"localparam int FAST = {len(self.fast)};",
                 f"localparam int SLOW = {len(self.slow)};",
                 "localparam int FAST_PINS [FAST] = '{" + ", ".join(map(str, self.fast)) + "};",
                 "localparam int SLOW_PINS [SLOW] = '{" + ", ".join(map(str, self.slow)) + "};",
                 f"localparam realtime STROBE_NS = {vectors.strobe};",
                 f"localparam realtime RISE_NS = {rise};",
                 f"localparam realtime FALL_NS = {fall};",
                 f"localparam realtime PERIOD_NS = {vectors.period};",
                 f"localparam int REPORT_LIMIT = {REPORT_LIMIT};",
                 f"localparam int PROGRESS = {PROGRESS};",
                 f'localparam string VECTOR_FILE = "{self.path}";']
        with open(os.path.join(self.work, "patterns_table.svh"), "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def where(self, cycle):
        return self.vectors.label_of(cycle)

    def pin_name(self, output):
        return self.outputs[output]


def same_file(first, second):
    """Tell whether two paths hold the same netlist, by place or by content."""
    if os.path.realpath(first) == os.path.realpath(second):
        return True
    if not os.path.exists(first) or os.path.getsize(first) != os.path.getsize(second):
        return False
    digests = []
    for path in (first, second):
        with open(path, "rb") as stream:
            digests.append(hashlib.sha256(stream.read()).hexdigest())
    return digests[0] == digests[1]


def cell_models(work, script):
    path = os.path.join(work, "asap7_cells.v")
    if subprocess.call([sys.executable, os.path.join(HERE, "cell_models.py"), path], stdout=subprocess.DEVNULL) != 0:
        netlist.fail(script, "cannot write the cell models")
    return path


class Result:
    def __init__(self):
        self.finished = False
        self.stopped = False
        self.cycles = 0
        self.strobes = 0
        self.mismatches = 0
        self.unknowns = 0
        self.reports = []
        self.status = None
        self.seconds = 0.0
        self.timed_out = False


def replay(bench, run_dir, netlist_path, sources, simulator, timeout, threads=None, stop_on_mismatch=False,
           echo=None, start=None, stop=None):
    """Run the testbench on one netlist and read its report.

    start gives the registers' start state (0, 1 or random:SEED) in place of
    unknown. Setting the event stop ends the run early, which is then
    reported as not finished.
    """
    os.makedirs(run_dir, exist_ok=True)
    file_list = os.path.join(run_dir, "files.f")
    with open(file_list, "w") as stream:
        stream.write(f"+incdir+{bench.work}\n")
        for path in sources[:-1] + [netlist_path, sources[-1]]:
            stream.write(os.path.abspath(path) + "\n")
    command = [simulator, TESTBENCH, file_list, "--stop", f"{(bench.cycles + 2) * bench.vectors.period:.0f}"]
    if threads:
        command += ["--threads", str(threads)]
    if start is not None:
        command += ["--start", start]
    if stop_on_mismatch:
        command.append("+stop_on_mismatch")
    result = Result()
    started = time.time()
    with open(os.path.join(run_dir, "simulation.log"), "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        def expire():
            result.timed_out = True
            process.kill()

        watchdog = threading.Timer(timeout, expire)
        watchdog.start()
        if stop is not None:
            def watch():
                while not stop.wait(1):
                    if process.poll() is not None:
                        return
                if process.poll() is None:
                    process.kill()

            threading.Thread(target=watch, daemon=True).start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            match = RESULT.match(line)
            if match:
                result.finished = True
                result.stopped = match.group(1) == "stopped"
                result.cycles, result.strobes, result.mismatches, result.unknowns = map(int, match.groups()[1:])
            elif MISMATCH.match(line):
                result.reports.append(tuple(MISMATCH.match(line).groups()))
            elif echo and line.startswith("patterns_tb:"):
                echo(line[len("patterns_tb: "):])
        result.status = process.wait()
        watchdog.cancel()
    result.seconds = time.time() - started
    return result


def main():
    parser = argparse.ArgumentParser(description="replay a STIL pattern file on a netlist in the gate-level simulator")
    parser.add_argument("stil")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for the testbench build")
    parser.add_argument("--simulator", default=os.path.join(HERE, "..", "tools", "simulate"))
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4, help="simulator threads")
    parser.add_argument("--timeout", type=int, help="seconds allowed for the simulation (default: from the cycles)")
    args = parser.parse_args()
    started = time.time()

    # Read the STIL file back into vectors
    print(f"{NAME}: reading {args.stil}")
    try:
        bench = Bench(args.stil, args.netlist, args.work)
    except (OSError, StilError) as error:
        netlist.fail(NAME, error)
    vectors = bench.vectors
    print(f"{NAME}: {len(bench.inputs)} inputs, {len(bench.outputs)} outputs, {len(vectors.chains)} chains, "
          f"{bench.cycles} cycles, {bench.strobes} strobes, read in {bench.read_seconds:.0f} s")
    if vectors.sources and not any(same_file(source, args.netlist) for source in vectors.sources):
        netlist.fail(NAME, f"the STIL file was written for {vectors.sources[0]}, not {args.netlist}")

    # Replay on the netlist
    sources = [cell_models(bench.work, NAME)] + args.macro_models + [os.path.join(HERE, f"{TESTBENCH}.sv")]
    timeout = args.timeout or int(300 + bench.cycles / 100)
    print(f"{NAME}: replaying on {args.netlist}, log in {os.path.join(bench.work, 'simulation.log')}")
    result = replay(bench, bench.work, args.netlist, sources, args.simulator, timeout, threads=args.threads,
                    echo=lambda line: print(f"{NAME}: {line}"))
    for cycle, output, expected, seen in result.reports:
        print(f"{NAME}: {bench.pin_name(int(output))} expected {expected} seen {seen} in cycle {cycle} "
              f"({bench.where(int(cycle))})")
    if result.timed_out:
        netlist.fail(NAME, f"the replay did not finish in {timeout} s")
    if result.status != 0 or not result.finished:
        netlist.fail(NAME, f"the simulation ended with status {result.status} before its report")
    rate = result.cycles / result.seconds if result.seconds else 0.0
    print(f"{NAME}: {result.cycles} cycles in {result.seconds:.0f} s, {rate:.0f} cycles a second")

    # Judge
    complete = result.cycles == bench.cycles and result.strobes == bench.strobes
    if not complete:
        print(f"{NAME}: the simulation applied {result.cycles} of {bench.cycles} cycles and compared "
              f"{result.strobes} of {bench.strobes} strobes")
    failed = result.mismatches > 0 or result.unknowns > 0 or not complete
    print(f"{NAME}: {'FAIL' if failed else 'PASS'} {result.strobes} strobes compared in {result.cycles} cycles, "
          f"{result.mismatches} mismatches, {result.unknowns} unknown where 0 or 1 is due, "
          f"{time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    # Exit code 1 is kept for a judged failure, so a crash exits with 2
    try:
        main()
    except Exception:
        traceback.print_exc()
        netlist.fail(NAME, "the script crashed")
