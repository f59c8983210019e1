# Cell functions from the kit's Liberty files

import gzip
import glob
import os
import re

import netlist

GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)\s*\{", re.M)
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on|clear|preset|clear_preset_var1|"
                       r"clear_preset_var2|data_in|enable|clock_gating_integrated_cell|clock_gate_clock_pin|"
                       r"clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin|state_function|"
                       r"internal_node)\s*:\s*\"?([^\";]*)\"?\s*;", re.M)
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")
VT_OF_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.ff = None
        self.latch = None
        self.gating = None
        self.gate_pins = {}
        self.state_functions = {}


def library_files(vt, corner="TT"):
    folder = os.path.join(netlist.PLATFORM, "lib", "NLDM")
    files = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{VT_OF_LIBRARY[vt]}_{corner}_nldm_*")))
        if not found:
            raise LibertyError(f"no {group} library for {VT_OF_LIBRARY[vt]} at {corner} in {folder}")
        files.append(found[-1])
    return files


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_cells(wanted, corner="TT"):
    """Read the logic of each wanted cell from the libraries of its threshold voltage."""
    cells = {}
    by_vt = {}
    for name in wanted:
        vt = netlist.vt_of(name)
        if vt not in VT_OF_LIBRARY:
            raise LibertyError(f"cell {name} has no threshold voltage that the kit's libraries cover")
        by_vt.setdefault(vt, set()).add(name)
    for vt, names in sorted(by_vt.items()):
        for path in library_files(vt, corner):
            text = read_text(path)
            for cell in parse_cells(text, names - set(cells)):
                cells[cell.name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise LibertyError("no Liberty cell for " + ", ".join(missing[:10]))
    return cells


def parse_cells(text, names):
    starts = [(match.start(), match.group(2).strip().strip('"')) for match in GROUP.finditer(text)
              if match.group(1) == "cell"]
    for index, (start, name) in enumerate(starts):
        if name not in names:
            continue
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield parse_cell(name, text[start:end])


def parse_cell(name, body):
    cell = Cell(name)
    events = [(m.start(), "group", m.group(1), m.group(2).strip().strip('"')) for m in GROUP.finditer(body)]
    events += [(m.start(), "attribute", m.group(1), m.group(2).strip()) for m in ATTRIBUTE.finditer(body)]
    events.sort()
    group = ("cell", name)
    for _, kind, key, value in events:
        if kind == "group":
            if key in ("bus", "bundle"):
                raise LibertyError(f"{name}: {key} groups are not read")
            group = (key, value)
            if key == "ff":
                cell.ff = {"variables": [v.strip() for v in value.split(",")]}
            elif key == "latch":
                cell.latch = {"variables": [v.strip() for v in value.split(",")]}
            continue
        kind_of_group, group_name = group
        if kind_of_group == "cell" and key == "clock_gating_integrated_cell":
            cell.gating = value
        elif kind_of_group == "pin":
            if key == "direction":
                cell.directions[group_name] = value
            elif key == "function":
                cell.functions[group_name] = value
            elif key == "state_function":
                cell.state_functions[group_name] = value
            elif key.startswith("clock_gate_") and value == "true":
                cell.gate_pins[key[len("clock_gate_"):-len("_pin")]] = group_name
        elif kind_of_group == "ff":
            cell.ff[key] = value
        elif kind_of_group == "latch":
            cell.latch[key] = value
    return cell


# Expressions, as trees of ("var", name), ("const", 0 or 1), ("not", a),
# ("and", a, b), ("or", a, b) and ("xor", a, b)
def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read the function '{text}' at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
    if not tokens:
        raise LibertyError("empty function")
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = peek()
        if token is None:
            raise LibertyError(f"function '{text}' ends early")
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", take())
        else:
            raise LibertyError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # Exclusive or binds tighter than a product, and juxtaposition is a
    # product as * and & are
    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def product():
        node = exclusive()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = product()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, product())
        return node

    tree = disjunction()
    if index[0] != len(tokens):
        raise LibertyError(f"cannot read the function '{text}' past token {index[0]}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for part in tree[1:]:
        found |= variables(part)
    return found
