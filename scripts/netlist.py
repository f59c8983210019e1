# Gate-level netlist reader

import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACRO_NAMES = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_128x64")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER_CELLS = re.compile(r"^(BUF|HB\d)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
FLOP_CELLS = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH_CELLS = re.compile(r"^(DHL|DLL)")
GATE_CELLS = re.compile(r"^ICG")
TIE_CELLS = re.compile(r"^TIE(HI|LO)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


class NetlistError(Exception):
    pass


def fail(script, message):
    print(f"{script}: {message}")
    print(f"{script}: FAIL (could not run)")
    sys.exit(2)


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return match.group(1) if match else None


def base_name(name):
    # Compare names without escapes, so that the DEF, the chain list and
    # the Verilog spellings of one instance match.
    return name.replace("\\", "").strip()


def lef_files():
    files = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    files += [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACRO_NAMES]
    return files


def read_lef_pins(paths=None):
    """Return {cell: {pin: direction}} and {cell: (class, width, height)}."""
    pins = {}
    shapes = {}
    for path in paths or lef_files():
        if not os.path.exists(path):
            raise NetlistError(f"missing LEF {path}")
        cell = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                cell = words[1]
                pins[cell] = {}
                shapes[cell] = ["", 0.0, 0.0]
            elif cell and words[0] == "CLASS" and pin is None:
                shapes[cell][0] = words[1]
            elif cell and words[0] == "SIZE" and pin is None:
                shapes[cell][1] = float(words[1])
                shapes[cell][2] = float(words[3])
            elif cell and words[0] == "PIN":
                pin = words[1]
            elif cell and pin and words[0] == "DIRECTION":
                pins[cell][pin] = words[1]
            elif cell and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return pins, {cell: tuple(shape) for cell, shape in shapes.items()}


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self, path, lef_pins=None):
        if not os.path.exists(path):
            raise NetlistError(f"missing netlist {path}")
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}
        self.constants = {}
        self._parse(open(path).read())
        self.port_bits = {}
        for name, direction in self.ports.items():
            width = self.widths.get(name, 1)
            if width == 1:
                self.port_bits[name] = direction
            else:
                for bit in range(width):
                    self.port_bits[f"{name}[{bit}]"] = direction
        self.lef_pins = lef_pins if lef_pins is not None else read_lef_pins()[0]
        self._connect()

    # read the top module
    def _parse(self, text):
        tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and not t.startswith("//")]
        position = 0
        modules = 0

        def statement(start):
            end = start
            while tokens[end] != ";":
                end += 1
            return tokens[start:end], end + 1

        while position < len(tokens):
            word = tokens[position]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("netlist holds more than one module; a flat netlist is expected")
                _, position = statement(position)
            elif word == "endmodule":
                position += 1
            elif word in ("input", "output", "inout", "wire"):
                words, position = statement(position + 1)
                width = 1
                if words and words[0] == "[":
                    close = words.index("]")
                    msb, lsb = int(words[1]), int(words[3])
                    width = abs(msb - lsb) + 1
                    words = words[close + 1:]
                for name in words:
                    if name == ",":
                        continue
                    name = base_name(name)
                    self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
            elif word == "assign":
                words, position = statement(position + 1)
                equal = words.index("=")
                left = self._bits(words[:equal])
                right = self._bits(words[equal + 1:])
                if len(left) != len(right):
                    raise NetlistError(f"unequal widths in assign {' '.join(words)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif re.match(r"[A-Za-z_\\]", word):
                cell = word
                name = base_name(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise NetlistError(f"cannot read the statement at {cell} {name}")
                instance = Instance(name, cell)
                position += 3
                depth = 1
                while depth > 0:
                    token = tokens[position]
                    if token == ".":
                        pin = tokens[position + 1]
                        if tokens[position + 2] != "(":
                            raise NetlistError(f"cannot read pin {pin} of {name}")
                        close = position + 3
                        level = 1
                        while level > 0:
                            if tokens[close] == "(":
                                level += 1
                            elif tokens[close] == ")":
                                level -= 1
                            close += 1
                        bits = self._bits(tokens[position + 3:close - 1])
                        if len(bits) == 1:
                            instance.pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                        position = close
                    elif token == "(":
                        depth += 1
                        position += 1
                    elif token == ")":
                        depth -= 1
                        position += 1
                    else:
                        position += 1
                if tokens[position] != ";":
                    raise NetlistError(f"missing ; after instance {name}")
                position += 1
                self.instances.append(instance)
            else:
                raise NetlistError(f"cannot read the token {word!r} near token {position}")
        if modules == 0:
            raise NetlistError("no module found")

    # expand an expression into single-bit net names, most significant first
    def _bits(self, words):
        words = [w for w in words if w not in ("{", "}")]
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            if re.match(r"\d+'[bB]", word):
                digits = word.split("'")[1][1:].replace("_", "")
                width = int(word.split("'")[0])
                digits = digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")
                bits += [f"1'b{digit}" for digit in digits[-width:]]
                index += 1
                continue
            if re.match(r"\d+'[hHdD]", word):
                width = int(word.split("'")[0])
                base = 16 if word.split("'")[1][0] in "hH" else 10
                value = int(word.split("'")[1][1:].replace("_", ""), base)
                bits += [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
                index += 1
                continue
            name = base_name(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                close = words.index("]", index)
                inside = words[index + 2:close]
                if ":" in inside:
                    msb, lsb = int(inside[0]), int(inside[2])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                else:
                    bits.append(f"{name}[{inside[0]}]")
                index = close + 1
                continue
            width = self.widths.get(name, 1)
            if width > 1 and name in self.widths:
                bits += [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
            else:
                bits.append(name)
            index += 1
        return bits

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 64:
            net = self.aliases[net]
            seen += 1
        return net

    # map drivers and loads
    def _connect(self):
        self.driver = {}
        self.loads = {}
        self.by_name = {}
        unknown = set()
        for instance in self.instances:
            self.by_name[instance.name] = instance
            directions = self.lef_pins.get(instance.cell)
            if directions is None:
                unknown.add(instance.cell)
                continue
            for pin, net in instance.pins.items():
                net = self.resolve(net)
                instance.pins[pin] = net
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.cell} has no pin {pin} in its LEF ({instance.name})")
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        if unknown:
            raise NetlistError("cells without a LEF: " + ", ".join(sorted(unknown)))

    def cells(self):
        """Instances other than macros and physical-only cells."""
        return [i for i in self.instances if i.cell not in MACRO_NAMES and not PHYSICAL_CELLS.match(i.cell)]

    def macros(self):
        return [i for i in self.instances if i.cell in MACRO_NAMES]


def trace_back(design, net, limit=256):
    """Follow a net back through buffers and inverters to its source.

    Returns (kind, instance or port name, inversions), where kind is "gate"
    for a clock gate output, "port" for a top input, "constant" for a tied
    net, "cell" for any other driving cell and "open" for an undriven net.
    """
    inversions = 0
    net = design.resolve(net)
    for _ in range(limit):
        if design.port_bits.get(net) == "input":
            return "port", net, inversions
        if net.startswith("1'b"):
            return "constant", net, inversions
        driver = design.driver.get(net)
        if driver is None:
            return "open", net, inversions
        instance, _ = driver
        if GATE_CELLS.match(instance.cell):
            return "gate", instance, inversions
        if BUFFER_CELLS.match(instance.cell) or INVERTER_CELLS.match(instance.cell):
            if INVERTER_CELLS.match(instance.cell):
                inversions += 1
            net = instance.pins.get("A")
            if net is None:
                return "open", instance.name, inversions
            continue
        return "cell", instance, inversions
    raise NetlistError(f"trace did not end within {limit} cells")


def is_constant(design, net):
    """A net tied by a constant or a tie cell, seen through buffers."""
    for _ in range(64):
        if net.startswith("1'b"):
            return True
        driver = design.driver.get(net)
        if driver is None:
            return False
        instance, _ = driver
        if TIE_CELLS.match(instance.cell):
            return True
        if BUFFER_CELLS.match(instance.cell) or INVERTER_CELLS.match(instance.cell):
            net = instance.pins.get("A", "")
            continue
        return False
    return False
