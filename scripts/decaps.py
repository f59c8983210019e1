# Decap cells, plan and regions

import json
import math
import re
from collections import Counter

DECAP_CELL = re.compile(r"^DECAP")
PLAN_KEYS = ("prefix", "cells", "spare_clearance_um", "regions")
KINDS = {"clock_root": ("margin_um",), "clock_trunk": ("unit", "margin_um"), "macro_channel": ("master", "index")}
ROOT_NET = "clk_core"
ROOT_MUX = "u_core_clock_mux."
UNIT_GATE = re.compile(r"_root_gate\.u_gate$")
UNIT_GATES = 4
TRUNK = "clock_trunk_"
CHANNEL_MIN_UM = 1.0
CHANNEL_MAX_UM = 30.0
ROTATED = {"E", "W", "FE", "FW"}
TABLE_KEYS = {"generated_by", "about", "method", "corners", "cells"}
CELL_KEYS = {"width_um", "height_um", "area_um2", "transistors", "fins", "layout_parasitics", "capacitance_fF",
             "capacitance_transient_fF", "capacitance_by_frequency_fF", "capacitance_fF_per_um2", "leakage_nW"}


class DecapError(Exception):
    pass


def read_cells(path):
    """Return {cell: (capacitance in fF, leakage at the typical corner in nW)}.

    Only the layout that scripts/decap_cells.py writes is read, as in the
    decap stage. Any other key, nesting or value is refused, because a renamed
    unit or a quoted number would otherwise be read as something else.
    """
    def refuse(message):
        raise DecapError(f"{path}: {message}")

    def unique(pairs):
        keys = [key for key, _ in pairs]
        repeated = sorted({key for key in keys if keys.count(key) > 1})
        if repeated:
            refuse(f"key {repeated[0]} appears twice in one object")
        return dict(pairs)

    def not_a_number(word):
        refuse(f"{word} is not a number")

    def keys(where, value, expected):
        if not isinstance(value, dict):
            refuse(f"{where} is not an object")
        if expected - value.keys():
            refuse(f"{where} lacks {', '.join(sorted(expected - value.keys()))}")
        if value.keys() - expected:
            refuse(f"{where} has the unknown keys {', '.join(sorted(value.keys() - expected))}")

    def positive(where, value):
        if type(value) not in (int, float) or not math.isfinite(value) or value <= 0:
            refuse(f"{where} is {json.dumps(value)}, not a positive number")
        return float(value)

    try:
        with open(path) as stream:
            table = json.load(stream, object_pairs_hook=unique, parse_constant=not_a_number)
    except (OSError, ValueError) as error:
        raise DecapError(f"no decap cell table, {error}")
    keys("the table", table, TABLE_KEYS)
    if not isinstance(table["corners"], dict) or "tt" not in table["corners"]:
        refuse("corners has no tt corner")
    if not isinstance(table["cells"], dict) or not table["cells"]:
        refuse("cells holds no cell")
    cells = {}
    for name, entry in table["cells"].items():
        keys(f"cell {name}", entry, CELL_KEYS)
        capacitance = positive(f"capacitance_fF of {name}", entry["capacitance_fF"])
        keys(f"leakage_nW of {name}", entry["leakage_nW"], set(table["corners"]))
        cells[name] = (capacitance, positive(f"tt leakage_nW of {name}", entry["leakage_nW"]["tt"]))
    return cells


def read_plan(path):
    try:
        plan = json.load(open(path))
    except (OSError, ValueError) as error:
        raise DecapError(f"no decap plan, {error}")
    missing = [key for key in PLAN_KEYS if key not in plan]
    if missing:
        raise DecapError(f"{path} gives no {', '.join(missing)}")
    names = set()
    for region in plan["regions"]:
        name = region.get("name")
        kind = region.get("kind")
        if kind not in KINDS or name is None or "capacitance_fF" not in region:
            raise DecapError(f"{path} has a region without a known kind, a name or a capacitance: {region}")
        absent = [key for key in KINDS[kind] if key not in region]
        if absent:
            raise DecapError(f"{path}: region {name} gives no {', '.join(absent)}")
        if name in names:
            raise DecapError(f"{path} names region {name} twice")
        names.add(name)
    return plan


def read_layout(path, nets=True):
    """Return units, rows, components and the members of the root clock net of a DEF."""
    layout = {"units": None, "rows": [], "components": {}, "root": [], "lines": 0}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            layout["lines"] += 1
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "ROW":
                    layout["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS" and nets:
                    section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" or not nets:
                    break
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            parts = text.split()
            if section == "COMPONENTS":
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                layout["components"][parts[1].replace("\\", "")] = {
                    "master": parts[2],
                    "place": (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None,
                    "status": placed.group(1) if placed else "UNPLACED",
                }
            elif parts[1] == ROOT_NET:
                layout["root"] = [(instance.replace("\\", ""), pin)
                                  for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])]
                break
    if layout["units"] is None or not layout["components"]:
        raise DecapError(f"{path} has no units or no components")
    return layout


def count_cells(path):
    """Return the number of decap cells of each kind in a DEF."""
    components = read_layout(path, nets=False)["components"]
    return Counter(c["master"] for c in components.values() if DECAP_CELL.match(c["master"]))


def census(def_path, cells):
    """Return the decap cells of a DEF by kind, and their count, capacitance (fF) and leakage (nW).

    cells is the table of read_cells, or None where none was given.
    """
    counts = count_cells(def_path)
    unknown = sorted(master for master in counts if master not in (cells or {}))
    if unknown:
        raise DecapError(f"no leakage for the decap cells {', '.join(unknown)}" + ("" if cells is not None else "; give --decap-cells"))
    capacitance = sum(number * cells[master][0] for master, number in counts.items())
    leakage = sum(number * cells[master][1] for master, number in counts.items())
    return counts, sum(counts.values()), capacitance, leakage


def box(component, sizes, units):
    if component["place"] is None or component["master"] not in sizes:
        return None
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ROTATED:
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def grown(rectangle, margin):
    return (rectangle[0] - margin, rectangle[1] - margin, rectangle[2] + margin, rectangle[3] + margin)


def bounds(rectangles):
    return (min(r[0] for r in rectangles), min(r[1] for r in rectangles),
            max(r[2] for r in rectangles), max(r[3] for r in rectangles))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(rectangle, boxes):
    """Tell whether the union of the boxes covers the rectangle."""
    pieces = [(max(b[0], rectangle[0]), max(b[1], rectangle[1]), min(b[2], rectangle[2]), min(b[3], rectangle[3]))
              for b in boxes if overlaps(b, rectangle)]
    if not pieces:
        return False
    xs = sorted({p[0] for p in pieces} | {p[2] for p in pieces})
    ys = sorted({p[1] for p in pieces} | {p[3] for p in pieces})
    if xs[0] > rectangle[0] or xs[-1] < rectangle[2] or ys[0] > rectangle[1] or ys[-1] < rectangle[3]:
        return False
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(p[0] <= middle[0] <= p[2] and p[1] <= middle[1] <= p[3] for p in pieces):
                return False
    return True


def root_boxes(components, sizes, units, root, outputs):
    drivers = [instance for instance, pin in root if instance.startswith(ROOT_MUX)
               and instance in components and pin in outputs.get(components[instance]["master"], ())]
    if len(drivers) != 1:
        raise DecapError(f"{len(drivers)} cells of {ROOT_MUX}* drive {ROOT_NET}, not one")
    gates = sorted(name for name in components if UNIT_GATE.search(name))
    if len(gates) != UNIT_GATES:
        raise DecapError(f"{len(gates)} unit gates *_root_gate.u_gate, not {UNIT_GATES}")
    members = [box(components[name], sizes, units) for name in drivers + gates]
    if None in members:
        raise DecapError("the root multiplexer or a unit gate is unplaced or has no size")
    return [bounds(members)]


def trunk_boxes(components, sizes, units, unit):
    pattern = re.compile("^" + re.escape(TRUNK + unit) + "(?![A-Za-z])")
    members = [box(component, sizes, units) for name, component in sorted(components.items()) if pattern.match(name)]
    if not members:
        raise DecapError(f"no trunk cell {TRUNK}{unit}*")
    if None in members:
        raise DecapError(f"a trunk cell {TRUNK}{unit}* is unplaced or has no size")
    return members


def channel_boxes(components, sizes, units, master, index):
    macros = sorted(box(component, sizes, units) for component in components.values() if component["master"] == master)
    if None in macros:
        raise DecapError(f"a macro {master} is unplaced or has no size")
    channels = []
    for left, right in zip(macros, macros[1:]):
        gap = (right[0] - left[2]) / units
        bottom, top = max(left[1], right[1]), min(left[3], right[3])
        if CHANNEL_MIN_UM <= gap <= CHANNEL_MAX_UM and bottom < top:
            channels.append((left[2], bottom, right[0], top))
    if not 0 <= int(index) < len(channels):
        raise DecapError(f"no channel {index} between the {len(macros)} {master} macros, which leave {len(channels)}")
    return [channels[int(index)]]


def regions(plan, layout, sizes, outputs):
    """Return {region: boxes} and {region: reason it has none}, in DEF units."""
    components = layout["components"]
    units = layout["units"]
    found = {}
    problems = {}
    for region in plan["regions"]:
        name = region["name"]
        try:
            if region["kind"] == "clock_root":
                boxes = root_boxes(components, sizes, units, layout["root"], outputs)
            elif region["kind"] == "clock_trunk":
                boxes = trunk_boxes(components, sizes, units, region["unit"])
            else:
                boxes = channel_boxes(components, sizes, units, region["master"], region["index"])
        except DecapError as error:
            problems[name] = str(error)
            continue
        margin = round(float(region.get("margin_um", 0.0)) * units)
        found[name] = [grown(b, margin) for b in boxes]
    return found, problems


def spare_boxes(components, sizes, units, prefix, clearance_um):
    """Return each spare group's box, grown by the clearance."""
    groups = {}
    pattern = re.compile(re.escape(prefix) + r"(\d+)_")
    for name, component in components.items():
        match = pattern.match(name)
        rectangle = box(component, sizes, units)
        if match and rectangle:
            groups.setdefault(int(match.group(1)), []).append(rectangle)
    margin = round(clearance_um * units)
    return {number: grown(bounds(members), margin) for number, members in groups.items()}


def region_of(name, prefix, names):
    match = re.match("^" + re.escape(prefix) + r"(.+)_(\d+)$", name)
    return match.group(1) if match and match.group(1) in names else None
