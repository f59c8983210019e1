#!/usr/bin/env python3
# Stuck-at patterns in STIL

import argparse
import bisect
import json
import operator
import os
import re

import netlist
from check_scan_shift import CHAINS, check_structure, read_chains

NAME = "stil"
SCAN_CLOCK = "scan_clk"
SCAN_ENABLE = "scan_en"
TABLE = "tester"
PATTERN = "stuck_at"
BURST = "stuck_at_burst"
CAPTURE_INPUTS = "_capture_in"
CAPTURE_OUTPUTS = "_capture_out"
SETUP_CYCLES = 4
EXPECT = str.maketrans("01X", "LHX")


class StilError(Exception):
    pass


# Writer

def load_patterns(path):
    """Read the fault simulator's pattern file and check its shape."""
    with open(path) as stream:
        data = json.load(stream)
    for key in ("netlist", "period_ns", "shift_cycles", "chains", "constants", "resets", "inputs", "outputs",
                "flush", "patterns"):
        if key not in data:
            raise StilError(f"{path} has no '{key}'")
    cycles = data["shift_cycles"]
    chains = data["chains"]
    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        raise StilError(f"{path} lists chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")
    if max(chain["length"] for chain in chains) != cycles:
        raise StilError(f"{path}: the longest chain is not {cycles} long")

    def check(where, values, width, alphabet):
        if len(values) != width or set(values) - set(alphabet):
            raise StilError(f"{path}: {where} is not {width} characters of {alphabet}")

    for side, alphabet in (("scan_in", "01"), ("scan_out", "01X")):
        if len(data["flush"][side]) != CHAINS:
            raise StilError(f"{path}: the flush has {len(data['flush'][side])} {side} strings")
        for chain, values in enumerate(data["flush"][side]):
            check(f"flush {side} of chain {chain}", values, 2 * cycles, alphabet)
    names = set()
    for number, pattern in enumerate(data["patterns"]):
        label = pattern.get("name", f"pattern {number}")
        if label in names or not re.fullmatch(r"[A-Za-z0-9_]+", label):
            raise StilError(f"{path}: pattern name '{label}' is repeated or not a plain word")
        names.add(label)
        for side, alphabet in (("load", "01"), ("unload", "01X")):
            if len(pattern[side]) != CHAINS:
                raise StilError(f"{path}: {label} has {len(pattern[side])} {side} strings")
            for chain, values in enumerate(pattern[side]):
                check(f"{label} {side} of chain {chain}", values, cycles, alphabet)
        check(f"{label} inputs", pattern["inputs"], len(data["inputs"]), "01")
        check(f"{label} outputs", pattern["outputs"], len(data["outputs"]), "01X")
    for name, value in data["constants"].items():
        if value not in ("0", "1"):
            raise StilError(f"{path}: constant {name} is '{value}'")
    return data


def trace_cells(design, members, chain):
    """Give each chain member an inversion mark relative to the one before it.

    Every scan flop holds the bit at its scan input and shows it inverted
    at QN, and the lockup latch passes it through. Buffers and inverters
    on each link add their own inversions.
    """
    cells = []
    carried = 0
    for position, name, _ in members:
        instance = design.by_name.get(name)
        if instance is None:
            raise StilError(f"chain {chain} position {position}: {name} is not in the netlist")
        is_flop = netlist.FLOP_CELLS.match(instance.cell) is not None
        is_latch = netlist.LATCH_CELLS.match(instance.cell) is not None
        if not (is_flop or is_latch):
            raise StilError(f"chain {chain} position {position}: {name} is neither a flop nor a latch")
        _, _, links = netlist.trace_back(design, instance.pins.get("SI" if is_flop else "D", "open"))
        carried ^= links & 1
        if is_flop:
            cells.append((name, carried))
            carried = 0
        if is_flop and "QN" in instance.pins:
            carried ^= 1
    _, _, links = netlist.trace_back(design, f"scan_out[{chain}]")
    inversion = (sum(inverted for _, inverted in cells) + carried + links) & 1
    return cells, inversion


def quoted(names):
    return " + ".join(f'"{name}"' for name in names)


def wrapped(text, width=100, indent="    "):
    """Break a long expression at its plus signs."""
    lines = []
    line = ""
    for part in text.split(" + "):
        if line and len(line) + len(part) + 3 > width:
            lines.append(line + " +")
            line = part
        else:
            line = f"{line} + {part}" if line else part
    lines.append(line)
    return f"\n{indent}".join(lines)


def write_stil(data, cells, inversions, path, source, setup_cycles):
    cycles = data["shift_cycles"]
    scan_in = [chain["scan_in"] for chain in data["chains"]]
    scan_out = [chain["scan_out"] for chain in data["chains"]]
    constants = list(data["constants"])
    resets = [name for name in data["resets"] if name not in data["inputs"]]
    inputs = constants + resets + [SCAN_CLOCK, SCAN_ENABLE] + scan_in + data["inputs"]
    outputs = data["outputs"] + scan_out
    if len(set(inputs)) != len(inputs) or len(set(outputs)) != len(outputs):
        raise StilError("a pin is named twice among the inputs or outputs")
    capture_in = len(data["inputs"])
    capture_out = len(data["outputs"])
    out = []
    emit = out.append

    # Header and signals
    emit("STIL 1.0;\n")
    emit(f"// Generated by scripts/stil.py from {source}, do not edit.\n")
    emit(f"// Netlist {data['netlist']}\n\n")
    emit("Header {\n")
    layout = os.path.basename(os.path.dirname(os.path.abspath(data["netlist"])))
    emit(f'  Title "{layout} stuck-at patterns";\n')
    emit(f'  Source "{data["netlist"]}";\n')
    emit("}\n\nSignals {\n")
    for name in inputs:
        emit(f'  "{name}" In' + (" { ScanIn; }\n" if name in scan_in else ";\n"))
    for name in outputs:
        emit(f'  "{name}" Out' + (" { ScanOut; }\n" if name in scan_out else ";\n"))
    emit("}\n\nSignalGroups {\n")
    for group, names, attribute in (("_pi", inputs, ""), ("_po", outputs, ""), ("_si", scan_in, " { ScanIn; }"),
                                    ("_so", scan_out, " { ScanOut; }"), (CAPTURE_INPUTS, data["inputs"], ""),
                                    (CAPTURE_OUTPUTS, data["outputs"], "")):
        emit(f'  "{group}" = \'{wrapped(quoted(names))}\'' + (attribute + "\n" if attribute else ";\n"))
    emit("}\n\n")

    # Chains, cells in shift order
    emit("ScanStructures {\n")
    for chain in data["chains"]:
        index = chain["index"]
        names = [("! " if inverted else "") + f'"{name}"' for name, inverted in cells[index]]
        emit(f'  ScanChain "chain_{index}" {{\n')
        emit(f"    ScanLength {len(cells[index])};\n")
        emit(f'    ScanIn "{chain["scan_in"]}";\n')
        emit(f'    ScanOut "{chain["scan_out"]}";\n')
        emit(f"    ScanInversion {inversions[index]};\n")
        emit("    ScanCells\n      " + "\n      ".join(names) + ";\n")
        emit(f'    ScanMasterClock "{SCAN_CLOCK}";\n')
        emit("  }\n")
    emit("}\n\n")

    # Timing
    period = data["period_ns"]
    emit("Timing {\n")
    emit(f'  WaveformTable "{TABLE}" {{\n')
    emit(f"    Period '{period}ns';\n")
    emit("    Waveforms {\n")
    emit("      \"_pi\" { 01 { '0ns' D/U; } }\n")
    emit(f"      \"{SCAN_CLOCK}\" {{ P {{ '0ns' D; '{period / 2:g}ns' U; '{period - 1:g}ns' D; }} }}\n")
    emit("      \"_po\" { LHX { '0ns' X; '4ns' L/H/X; } }\n")
    emit("    }\n  }\n}\n\n")
    emit(f'PatternBurst "{BURST}" {{\n  PatList {{ "{PATTERN}"; }}\n}}\n\n')
    emit(f'PatternExec {{\n  PatternBurst "{BURST}";\n}}\n\n')

    # Procedures
    # The load/unload leaves the capture inputs out, so that they keep
    # their values from the last capture while the chains shift. The resets
    # are the exception. A capture may hold one low, and the shift must
    # drive it back to 1 from its first cycle.
    released = " ".join(f'"{name}" = 1;' for name in data["resets"])
    emit("Procedures {\n")
    emit('  "load_unload" {\n')
    emit(f'    W "{TABLE}";\n')
    emit(f'    C {{ "{SCAN_ENABLE}" = 1; {released} "{SCAN_CLOCK}" = 0; "{CAPTURE_OUTPUTS}" = \\r{capture_out} X; }}\n')
    emit(f'    Shift {{ V {{ "_si" = \\r{CHAINS} #; "_so" = \\r{CHAINS} #; "{SCAN_CLOCK}" = P; }} }}\n')
    emit("  }\n")
    emit('  "capture" {\n')
    emit(f'    W "{TABLE}";\n')
    emit(f'    V {{ "{SCAN_ENABLE}" = 0; "_si" = \\r{CHAINS} 0; "_so" = \\r{CHAINS} X; '
         f'"{CAPTURE_INPUTS}" = \\r{capture_in} #; "{CAPTURE_OUTPUTS}" = \\r{capture_out} #; "{SCAN_CLOCK}" = P; }}\n')
    emit("  }\n}\n\n")

    # Setup, with the resets low in the first of its scan clock pulses
    emit("MacroDefs {\n")
    emit('  "test_setup" {\n')
    emit(f'    W "{TABLE}";\n')
    assignments = [f'"{name}" = {value};' for name, value in data["constants"].items()]
    assignments += [f'"{name}" = 0;' for name in data["resets"]]
    assignments += [f'"{SCAN_ENABLE}" = 1;', f'"_si" = \\r{CHAINS} 0;', f'"{CAPTURE_INPUTS}" = \\r{capture_in} 0;',
                    f'"_po" = \\r{len(outputs)} X;', f'"{SCAN_CLOCK}" = P;']
    emit("    V { " + " ".join(assignments) + " }\n")
    emit(f'    V {{ {released} "{SCAN_CLOCK}" = P; }}\n')
    for _ in range(setup_cycles - 2):
        emit(f'    V {{ "{SCAN_CLOCK}" = P; }}\n')
    emit("  }\n}\n\n")

    # Pattern block
    # The load of each pattern unloads the one before it, and a last load
    # of zeros unloads the last pattern.
    def load_unload(label, loads, unloads):
        emit(f'  "{label}": Call "load_unload" {{\n')
        for name, values in zip(scan_in, loads):
            emit(f'    "{name}" = {values};\n')
        for name, values in zip(scan_out, unloads):
            emit(f'    "{name}" = {values.translate(EXPECT)};\n')
        emit("  }\n")

    emit(f'Pattern "{PATTERN}" {{\n')
    emit(f'  W "{TABLE}";\n')
    emit('  "setup": Macro "test_setup";\n')
    emit("  Ann {* chain test *}\n")
    load_unload("chain_test", data["flush"]["scan_in"], data["flush"]["scan_out"])
    unloads = ["X" * cycles] * CHAINS
    for pattern in data["patterns"]:
        load_unload(pattern["name"], pattern["load"], unloads)
        emit('  Call "capture" {\n')
        emit(f'    "{CAPTURE_INPUTS}" = {pattern["inputs"]};\n')
        emit(f'    "{CAPTURE_OUTPUTS}" = {pattern["outputs"].translate(EXPECT)};\n')
        emit("  }\n")
        unloads = pattern["unload"]
    if data["patterns"]:
        load_unload("end", ["0" * cycles] * CHAINS, unloads)
    emit("}\n")

    with open(path, "w") as stream:
        stream.write("".join(out))


# Reader

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<ann>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<word>[A-Za-z_][A-Za-z0-9_.]*|\d+(?:\.\d+)?)
  | (?P<mark>[{};=:!])
  | (?P<data>[\\#][^\s;]*)
""", re.S | re.X)
DATA = re.compile(r"\\r(\d+)\s*([0-9A-Za-z#]+)|([0-9A-Za-z#]+)|(\s+)")
TIME = re.compile(r"'\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*'")
EVENT = re.compile(r"'\s*(\d+(?:\.\d+)?)\s*(ns|ps)\s*'\s*([A-Z](?:/[A-Z])*)\s*;")


class Scanner:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.position = 0
        self.token = None
        self.kind = None
        self.advance()

    def where(self):
        return f"{self.path}:{self.text.count(chr(10), 0, self.position) + 1}"

    def fail(self, message):
        raise StilError(f"{self.where()}: {message}")

    def advance(self):
        while True:
            if self.position >= len(self.text):
                self.kind, self.token = "end", None
                return
            match = TOKEN.match(self.text, self.position)
            if not match:
                self.fail(f"cannot read '{self.text[self.position:self.position + 20]}'")
            if match.lastgroup != "space":
                self.start = self.position
                self.position = match.end()
                self.kind, self.token = match.lastgroup, match.group()
                return
            self.position = match.end()

    def take(self, kind=None, value=None):
        if (kind and self.kind != kind) or (value is not None and self.token != value):
            self.fail(f"'{value or kind}' expected, found '{self.token}'")
        token = self.token
        self.advance()
        return token

    def name(self):
        return self.take("string")[1:-1]

    def accept(self, value):
        if self.token == value and self.kind in ("mark", "word"):
            self.advance()
            return True
        return False

    def data(self):
        """Read vector data up to its semicolon, with repeats expanded."""
        end = self.text.find(";", self.start)
        if end < 0:
            self.fail("vector data has no end")
        raw = self.text[self.start:end]
        parts = []
        position = 0
        while position < len(raw):
            match = DATA.match(raw, position)
            if not match:
                self.fail(f"cannot read vector data '{raw[position:position + 20]}'")
            if match.group(1):
                parts.append(match.group(2) * int(match.group(1)))
            elif match.group(3):
                parts.append(match.group(3))
            position = match.end()
        self.position = end
        self.advance()
        self.take("mark", ";")
        return "".join(parts)


def nanoseconds(value, unit):
    return float(value) / (1000.0 if unit == "ps" else 1.0)


class Vectors:
    """The patterns of one STIL file, replayed as cycles of canonical waveforms."""

    def __init__(self, path):
        self.path = path
        self.title = None
        self.sources = []
        self.signals = []
        self.directions = {}
        self.scan_attributes = {}
        self.groups = {}
        self.chains = {}
        self.waveforms = {}
        self.period = None
        self.table = None
        self.procedures = {}
        self.macros = {}
        self.burst = None
        self.executed = None
        self.pattern = None
        with open(path) as stream:
            text = stream.read()
        self.scanner = Scanner(text, path)
        self._read_blocks()
        self._resolve_timing()
        self.index = {name: number for number, name in enumerate(self.signals)}
        shifted = set()
        for statements in self.procedures.values():
            for kind, vectors, _ in statements:
                if kind == "Shift":
                    shifted.update(name for vector in vectors for name, _ in self._expanded(vector[1]))
        self.shift_signals = sorted(self.index[name] for name in shifted)
        self.events = []

    # blocks before the pattern
    def _read_blocks(self):
        scan = self.scanner
        scan.take("word", "STIL")
        if scan.take("word") != "1.0":
            scan.fail("only STIL 1.0 is read")
        scan.take("mark", ";")
        while scan.kind != "end":
            block = scan.take("word")
            reader = getattr(self, f"_read_{block}", None)
            if reader is None:
                scan.fail(f"block {block} is not read")
            reader()
            if block == "Pattern":
                return
        scan.fail("no Pattern block")

    def _read_Header(self):
        scan = self.scanner
        scan.take("mark", "{")
        while not scan.accept("}"):
            keyword = scan.take("word")
            if keyword == "Title":
                self.title = scan.name()
            elif keyword == "Source":
                self.sources.append(scan.name())
            else:
                scan.fail(f"header statement {keyword} is not read")
            scan.take("mark", ";")

    def _attributes(self):
        scan = self.scanner
        if scan.accept(";"):
            return None
        scan.take("mark", "{")
        attribute = scan.take("word")
        if attribute not in ("ScanIn", "ScanOut"):
            scan.fail(f"attribute {attribute} is not read")
        scan.take("mark", ";")
        scan.take("mark", "}")
        return attribute

    def _read_Signals(self):
        scan = self.scanner
        scan.take("mark", "{")
        while not scan.accept("}"):
            name = scan.name()
            direction = scan.take("word")
            if direction not in ("In", "Out") or name in self.directions:
                scan.fail(f"signal {name} is {direction} or declared twice")
            self.signals.append(name)
            self.directions[name] = direction
            attribute = self._attributes()
            if attribute and attribute != {"In": "ScanIn", "Out": "ScanOut"}[direction]:
                scan.fail(f"{attribute} on {direction} signal {name}")
            if attribute:
                self.scan_attributes[name] = attribute

    def _read_SignalGroups(self):
        scan = self.scanner
        scan.take("mark", "{")
        while not scan.accept("}"):
            group = scan.name()
            scan.take("mark", "=")
            expression = scan.take("expr")[1:-1]
            members = []
            for part in expression.split("+"):
                match = re.fullmatch(r'\s*"([^"]+)"\s*', part)
                if not match or match.group(1) not in self.directions:
                    scan.fail(f"group {group}: '{part.strip()}' is no declared signal")
                members.append(match.group(1))
            if group in self.groups or group in self.directions or len(set(members)) != len(members):
                scan.fail(f"group {group} is declared twice or repeats a signal")
            self.groups[group] = members
            self._attributes()

    def _read_ScanStructures(self):
        scan = self.scanner
        scan.take("mark", "{")
        while not scan.accept("}"):
            scan.take("word", "ScanChain")
            chain = scan.name()
            fields = {"cells": [], "inversions": []}
            scan.take("mark", "{")
            while not scan.accept("}"):
                keyword = scan.take("word")
                if keyword in ("ScanLength", "ScanInversion"):
                    fields[keyword] = int(scan.take("word"))
                elif keyword in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    fields[keyword] = scan.name()
                    if fields[keyword] not in self.directions:
                        scan.fail(f"chain {chain}: {fields[keyword]} is no declared signal")
                elif keyword == "ScanCells":
                    inverted = 0
                    while not scan.accept(";"):
                        if scan.accept("!"):
                            inverted = 1
                            continue
                        fields["cells"].append(scan.name())
                        fields["inversions"].append(inverted)
                        inverted = 0
                    continue
                else:
                    scan.fail(f"chain statement {keyword} is not read")
                scan.take("mark", ";")
            for keyword in ("ScanLength", "ScanIn", "ScanOut", "ScanInversion"):
                if keyword not in fields:
                    scan.fail(f"chain {chain} has no {keyword}")
            if fields["ScanLength"] != len(fields["cells"]) or fields["ScanInversion"] not in (0, 1):
                scan.fail(f"chain {chain}: length {fields['ScanLength']} for {len(fields['cells'])} cells, "
                          f"or inversion {fields['ScanInversion']}")
            if self.directions[fields["ScanIn"]] != "In" or self.directions[fields["ScanOut"]] != "Out":
                scan.fail(f"chain {chain}: scan in or scan out has the wrong direction")
            self.chains[chain] = fields

    def _read_Timing(self):
        scan = self.scanner
        scan.take("mark", "{")
        while not scan.accept("}"):
            scan.take("word", "WaveformTable")
            table = scan.name()
            if self.period is not None:
                scan.fail("more than one waveform table")
            self.table = table
            scan.take("mark", "{")
            while not scan.accept("}"):
                keyword = scan.take("word")
                if keyword == "Period":
                    match = TIME.fullmatch(scan.take("expr"))
                    if not match:
                        scan.fail("the period is not a plain time")
                    self.period = nanoseconds(*match.groups())
                    scan.take("mark", ";")
                elif keyword == "Waveforms":
                    self._read_waveforms()
                else:
                    scan.fail(f"waveform table statement {keyword} is not read")
        if self.period is None:
            scan.fail("no waveform table with a period")

    def _read_waveforms(self):
        scan = self.scanner
        scan.take("mark", "{")
        while not scan.accept("}"):
            reference = scan.name()
            members = self._members(reference)
            scan.take("mark", "{")
            codes = scan.take("word")
            scan.take("mark", "{")
            end = scan.text.find("}", scan.start)
            body = scan.text[scan.start:end].strip()
            events = [[] for _ in codes]
            for match in EVENT.finditer(body):
                time = nanoseconds(match.group(1), match.group(2))
                kinds = match.group(3).split("/")
                if len(kinds) not in (1, len(codes)):
                    scan.fail(f"{reference}: {len(kinds)} events for {len(codes)} waveform characters")
                for number in range(len(codes)):
                    events[number].append((time, kinds[number % len(kinds)]))
            if EVENT.sub("", body).strip():
                scan.fail(f"{reference}: cannot read the events '{body[:40]}'")
            scan.position = end
            scan.advance()
            scan.take("mark", "}")
            scan.take("mark", "}")
            for member in members:
                table = self.waveforms.setdefault(member, {})
                for code, wave in zip(codes, events):
                    if code in table:
                        scan.fail(f"waveform character {code} of {member} is defined twice")
                    table[code] = wave

    def _read_PatternBurst(self):
        scan = self.scanner
        self.burst = scan.name()
        scan.take("mark", "{")
        scan.take("word", "PatList")
        scan.take("mark", "{")
        self.listed = scan.name()
        scan.take("mark", ";")
        scan.take("mark", "}")
        scan.take("mark", "}")

    def _read_PatternExec(self):
        scan = self.scanner
        scan.take("mark", "{")
        scan.take("word", "PatternBurst")
        self.executed = scan.name()
        scan.take("mark", ";")
        scan.take("mark", "}")

    def _read_Procedures(self):
        self._read_definitions(self.procedures)

    def _read_MacroDefs(self):
        self._read_definitions(self.macros)

    def _read_definitions(self, table):
        scan = self.scanner
        scan.take("mark", "{")
        while not scan.accept("}"):
            name = scan.name()
            scan.take("mark", "{")
            statements = []
            while not scan.accept("}"):
                statements.append(self._statement())
            table[name] = statements

    def _read_Pattern(self):
        scan = self.scanner
        self.pattern = scan.name()
        scan.take("mark", "{")
        if self.burst is None or self.executed != self.burst or self.listed != self.pattern:
            scan.fail(f"the pattern exec and burst do not name pattern {self.pattern}")

    # statements
    def _members(self, reference):
        if reference in self.groups:
            return self.groups[reference]
        if reference in self.directions:
            return [reference]
        self.scanner.fail(f"'{reference}' is no signal or group")

    def _assignments(self):
        scan = self.scanner
        scan.take("mark", "{")
        assignments = []
        while not scan.accept("}"):
            reference = scan.name()
            self._members(reference)
            scan.take("mark", "=")
            assignments.append((reference, scan.data()))
        return assignments

    def _statement(self):
        scan = self.scanner
        label = None
        if scan.kind == "string":
            label = scan.name()
            scan.take("mark", ":")
        keyword = scan.take("word")
        if keyword == "Ann":
            scan.take("ann")
            return ("Ann", None, label)
        if keyword == "W":
            table = scan.name()
            if table != self.table:
                scan.fail(f"waveform table {table} is not defined")
            scan.take("mark", ";")
            return ("W", table, label)
        if keyword in ("V", "C"):
            return (keyword, self._assignments(), label)
        if keyword == "Shift":
            scan.take("mark", "{")
            vectors = []
            while not scan.accept("}"):
                statement = self._statement()
                if statement[0] != "V" or statement[2]:
                    scan.fail("a Shift block may hold unlabeled vectors only")
                vectors.append(statement)
            return ("Shift", vectors, label)
        if keyword in ("Call", "Macro"):
            name = scan.name()
            parameters = {}
            if not scan.accept(";"):
                for reference, values in self._assignments():
                    if reference in parameters:
                        scan.fail(f"{keyword} {name} gives {reference} twice")
                    parameters[reference] = values
            return (keyword, (name, parameters), label)
        scan.fail(f"statement {keyword} is not read")

    # timing
    def _resolve_timing(self):
        """Turn every waveform character into one canonical waveform.

        An input is driven 0 or 1 from the start of the cycle or pulsed
        (0, 1, 0), and an output is strobed low (L) or high (H) or not at
        all (X). Every pulse and every strobe of the table must share one
        timing.
        """
        self.strobe = None
        self.pulse = None
        self.codes = {}
        for name in self.signals:
            table = self.waveforms.get(name)
            if not table:
                raise StilError(f"{self.path}: signal {name} has no waveforms")
            codes = {}
            for code, events in table.items():
                times = [time for time, _ in events]
                if times != sorted(set(times)) or not all(0 <= time < self.period for time in times):
                    raise StilError(f"{self.path}: waveform {code} of {name} has events out of order or period")
                kinds = "".join(kind for _, kind in events)
                if self.directions[name] == "In":
                    if kinds == "D" and times == [0]:
                        codes[code] = "0"
                    elif kinds == "U" and times == [0]:
                        codes[code] = "1"
                    elif kinds == "DUD" and times[0] == 0:
                        codes[code] = "P"
                        if self.pulse not in (None, tuple(times[1:])):
                            raise StilError(f"{self.path}: pulses at {self.pulse} and {times[1:]}")
                        self.pulse = tuple(times[1:])
                    else:
                        raise StilError(f"{self.path}: input waveform {code} of {name} is not read ({kinds})")
                else:
                    strobes = [(time, kind) for time, kind in events if kind in "LH"]
                    if kinds.strip("X") in ("", "L", "H") and times[0] == 0 and events[0][1] == "X" \
                            and len(strobes) <= 1 and set(kinds) <= set("XLH"):
                        codes[code] = strobes[0][1] if strobes else "X"
                        if strobes:
                            if self.strobe not in (None, strobes[0][0]):
                                raise StilError(f"{self.path}: strobes at {self.strobe} and {strobes[0][0]} ns")
                            self.strobe = strobes[0][0]
                    else:
                        raise StilError(f"{self.path}: output waveform {code} of {name} is not read ({kinds})")
            self.codes[name] = codes
        if self.pulse is None or self.strobe is None:
            raise StilError(f"{self.path}: the waveform table has no pulse or no strobe")

    def _expanded(self, assignments):
        """Pair every member signal of the assignments with its character."""
        pairs = []
        for reference, values in assignments:
            members = self._members(reference)
            if len(values) != len(members):
                raise StilError(f"{self.path}: {len(values)} characters for the {len(members)} signals of {reference}")
            pairs.extend(zip(members, values))
        return pairs

    # replay
    def cycles(self):
        """Yield each cycle as bytes of canonical characters in signal order."""
        self.events = []
        self.count = 0
        self.state = bytearray(b"-" * len(self.signals))
        self.complete = False
        self.table_set = False
        scan = self.scanner
        while not scan.accept("}"):
            if scan.kind == "end":
                scan.fail("the pattern block has no end")
            statement = self._statement()
            yield from self._execute(statement, {}, None)
        if scan.kind != "end":
            scan.fail(f"'{scan.token}' after the pattern block")

    def _assign(self, assignments, parameters, used, step=None):
        codes = self.codes
        state = self.state
        for reference, values in assignments:
            members = self._members(reference)
            if "#" in values:
                if values != "#" * len(members):
                    raise StilError(f"{self.path}: {reference} mixes '#' with waveform characters")
                if reference in parameters and step is None:
                    values = parameters[reference]
                    used.add(reference)
                elif step is not None and all(member in parameters for member in members):
                    values = "".join(parameters[member][step] for member in members)
                    used.update(members)
                else:
                    raise StilError(f"{self.path}: no data for {reference}")
            if len(values) != len(members):
                raise StilError(f"{self.path}: {len(values)} characters for the {len(members)} signals of {reference}")
            for member, code in zip(members, values):
                canonical = codes[member].get(code)
                if canonical is None:
                    raise StilError(f"{self.path}: {member} has no waveform character {code}")
                state[self.index[member]] = ord(canonical)

    def _emit(self):
        if not self.table_set:
            raise StilError(f"{self.path}: a vector comes before any W statement")
        if not self.complete:
            if b"-"[0] in self.state:
                missing = self.signals[self.state.index(b"-"[0])]
                raise StilError(f"{self.path}: {missing} has no value in the first vector")
            self.complete = True
        self.count += 1
        return bytes(self.state)

    def _execute(self, statement, parameters, used):
        kind, body, label = statement
        if kind in ("Call", "Macro") or label:
            self.events.append((self.count, label, body[0] if kind in ("Call", "Macro") else kind))
        if kind == "Ann":
            return
        if kind == "W":
            self.table_set = True
        elif kind == "C":
            self._assign(body, parameters, used)
        elif kind == "V":
            self._assign(body, parameters, used)
            yield self._emit()
        elif kind == "Shift":
            yield from self._shift(body, parameters, used)
        elif kind in ("Call", "Macro"):
            name, given = body
            definitions = self.procedures if kind == "Call" else self.macros
            if name not in definitions:
                raise StilError(f"{self.path}: {kind} of undefined {name}")
            inner = set()
            for nested in definitions[name]:
                if nested[0] in ("Call", "Macro"):
                    raise StilError(f"{self.path}: {name} calls another procedure")
                yield from self._execute(nested, given, inner)
            if set(given) - inner:
                raise StilError(f"{self.path}: {kind} {name} leaves {sorted(set(given) - inner)[0]} unused")

    def _shift(self, vectors, parameters, used):
        members = {member for _, assignments, _ in vectors for reference, values in assignments if "#" in values
                   for member in self._members(reference)}
        lengths = {len(parameters[member]) for member in members if member in parameters}
        if len(lengths) != 1 or not all(member in parameters for member in members):
            raise StilError(f"{self.path}: the shift data is missing or of unequal lengths {sorted(lengths)}")
        for step in range(lengths.pop()):
            for _, assignments, _ in vectors:
                self._assign(assignments, parameters, used, step)
                yield self._emit()

    def label_of(self, cycle):
        """Name the labeled statement and procedure that hold a cycle."""
        starts = [start for start, _, _ in self.events]
        place = bisect.bisect_right(starts, cycle) - 1
        label = next((self.events[index][1] for index in range(place, -1, -1) if self.events[index][1]), None)
        start, _, procedure = self.events[place] if place >= 0 else (0, None, None)
        return f"{label or 'start'}, {procedure} cycle {cycle - start}"


def read_stil(path):
    try:
        return Vectors(path)
    except OSError as error:
        raise StilError(str(error))


def main():
    parser = argparse.ArgumentParser(description="write a pattern file as STIL, or read a STIL file back")
    parser.add_argument("patterns", help="pattern file of the fault simulator (or a STIL file with --read)")
    parser.add_argument("chains", nargs="?", help="chain list written by the scan stage")
    parser.add_argument("-o", "--output", help="STIL file to write")
    parser.add_argument("--setup-cycles", type=int, default=SETUP_CYCLES)
    parser.add_argument("--read", action="store_true", help="read a STIL file and count its cycles and strobes")
    args = parser.parse_args()

    # Read back and count
    if args.read:
        try:
            vectors = read_stil(args.patterns)
            outputs = [vectors.index[name] for name in vectors.signals if vectors.directions[name] == "Out"]
            pick = operator.itemgetter(*outputs)
            strobes = 0
            cycles = 0
            for cycle in vectors.cycles():
                strobes += sum(1 for code in pick(cycle) if code != 88)
                cycles += 1
        except StilError as error:
            netlist.fail(NAME, error)
        print(f"{NAME}: {args.patterns}: {len(vectors.signals)} signals, {len(vectors.chains)} chains, "
              f"{cycles} cycles, {strobes} strobes")
        return

    if not args.chains or not args.output:
        parser.error("give the chain list and --output")
    if args.setup_cycles < 3:
        parser.error("the setup needs at least 3 cycles, so that the reset synchronizers are released")

    # Read the patterns, the netlist and the chains
    try:
        print(f"{NAME}: reading {args.patterns}")
        data = load_patterns(args.patterns)
        print(f"{NAME}: reading {args.chains}")
        chains = read_chains(args.chains)
        print(f"{NAME}: reading {data['netlist']}")
        design = netlist.Netlist(data["netlist"])
    except (OSError, ValueError, KeyError, StilError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    if sorted(chains) != list(range(CHAINS)):
        netlist.fail(NAME, f"the chain list has chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    # Follow the chains, and mark each cell's inversion
    lengths, totals, problems = check_structure(design, chains)
    for problem in problems[:10]:
        print(f"{NAME}: {problem}")
    if problems:
        netlist.fail(NAME, f"{len(problems)} faults in the chain structure")
    cells = []
    inversions = []
    try:
        for chain in data["chains"]:
            index = chain["index"]
            members, inversion = trace_cells(design, chains[index], index)
            if len(members) != chain["length"] or lengths[index] != chain["length"]:
                raise StilError(f"chain {index} has {len(members)} flops in {args.chains} and length "
                                f"{chain['length']} in {args.patterns}")
            if inversion != totals[index]:
                raise StilError(f"chain {index}: the cells' inversions do not add up to the chain's")
            if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
                raise StilError(f"chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
            cells.append(members)
            inversions.append(inversion)
    except (StilError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    ports = set(design.port_bits)
    named = set(data["constants"]) | set(data["resets"]) | set(data["inputs"]) | set(data["outputs"]) \
        | {SCAN_CLOCK, SCAN_ENABLE} | {chain["scan_in"] for chain in data["chains"]} \
        | {chain["scan_out"] for chain in data["chains"]}
    if named != ports:
        netlist.fail(NAME, f"the pattern file and the netlist differ in pins {sorted(named ^ ports)[:5]}")

    # Write
    write_stil(data, cells, inversions, args.output, args.patterns, args.setup_cycles)
    print(f"{NAME}: wrote {args.output}: {len(data['patterns'])} patterns, chain inversions "
          f"{''.join(str(inversion) for inversion in inversions)}, {args.setup_cycles} setup cycles")


if __name__ == "__main__":
    main()
