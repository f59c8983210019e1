#!/usr/bin/env python3
# Pin table from the final DEF

import argparse
import collections
import os
import re
import sys

from rst_page import rst_table, wrapped

NAME = "pin_table"
EDGES = ("left", "top", "right", "bottom")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class InputError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if match is None:
        raise InputError(f"no {name} section")
    return match.group(1)


def read_pins(text):
    """Return a list of pins, each a dict of name, direction, use, shapes and place."""
    pins = []
    for entry in re.split(r"^\s*- ", section(text, "PINS"), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        shapes = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
                  re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if direction is None or place is None or not shapes:
            raise InputError(f"pin {name} has no direction, placement or shape")
        if place.group(3) != "N":
            raise InputError(f"pin {name} is placed {place.group(3)}, and only N is read")
        pins.append({"name": name, "direction": direction.group(1).lower(), "use": use.group(1) if use else "SIGNAL",
                     "x": int(place.group(1)), "y": int(place.group(2)), "shapes": shapes})
    if not pins:
        raise InputError("the PINS section is empty")
    return pins


def read_stripes(text):
    """Return {(net, layer): [(width, x1, y1, x2, y2)]} of the special nets' stripes."""
    stripes = collections.defaultdict(list)
    for entry in re.split(r"^\s*- ", section(text, "SPECIALNETS"), flags=re.M)[1:]:
        net = entry.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes[(net, layer)].append((int(width), int(x1), int(y1), int(x2), int(y2)))
    return stripes


def edge_of(x, y, width, height):
    distances = {"left": x, "right": width - x, "bottom": y, "top": height - y}
    return min(distances, key=distances.get)


def ranges(indices):
    """Write sorted bit indices as MSB-first ranges, for example 127:64,31:0."""
    spans = []
    for index in sorted(indices):
        if spans and index == spans[-1][1] + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(spans))


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def pitch(positions):
    """Return the step between positions as text, or its range where it varies."""
    steps = sorted({b - a for a, b in zip(positions, positions[1:])})
    if not steps:
        return "-"
    return um(steps[0]) if len(steps) == 1 else f"{um(steps[0])} to {um(steps[-1])}"


def signal_rows(pins, width, height):
    """Group bus bits that share an edge, layer and direction."""
    widths = collections.Counter()
    for pin in pins:
        match = BIT.match(pin["name"])
        widths[match.group(1) if match else pin["name"]] += 1
    groups = collections.OrderedDict()
    for pin in pins:
        match = BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        edge = edge_of(pin["x"], pin["y"], width, height)
        layer = pin["shapes"][0][0]
        key = (edge, base, layer, pin["direction"])
        along = pin["y"] if edge in ("left", "right") else pin["x"]
        groups.setdefault(key, {"bits": [], "along": []})
        if bit is not None:
            groups[key]["bits"].append(bit)
        groups[key]["along"].append(along)
    rows = []
    for (edge, base, layer, direction), group in groups.items():
        label = base
        if group["bits"]:
            label = f"{base}[{ranges(group['bits'])}]"
            if len(group["bits"]) < widths[base]:
                label += f" of {widths[base]}"
        along = sorted(group["along"])
        rows.append({"edge": edge, "label": label, "layer": layer, "direction": direction,
                     "count": len(along), "from": along[0], "to": along[-1]})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["from"]))
    return rows


def strap_row(net, kind, layer, vertical, width, centres, span):
    return {"net": net, "kind": kind, "layer": layer, "axis": "x" if vertical else "y", "count": len(centres),
            "width": width, "from": centres[0], "to": centres[-1], "pitch": pitch(centres), "span": span}


def supply_rows(pins, stripes):
    """Return the supply pins, then the M8 and M9 stripes of layers that carry no pin of their net."""
    rows = []
    pin_layers = set()
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            boxes = [shape[1:] for shape in pin["shapes"] if shape[0] == layer]
            x1, y1, x2, y2 = boxes[0]
            vertical = (y2 - y1) > (x2 - x1)
            if vertical:
                centres = sorted(pin["x"] + (left + right) // 2 for left, _, right, _ in boxes)
                span = (pin["y"] + y1, pin["y"] + y2)
            else:
                centres = sorted(pin["y"] + (bottom + top) // 2 for _, bottom, _, top in boxes)
                span = (pin["x"] + x1, pin["x"] + x2)
            rows.append(strap_row(pin["name"], "pin", layer, vertical, min(x2 - x1, y2 - y1), centres, span))
            pin_layers.add((pin["name"], layer))
    for (net, layer), shapes in sorted(stripes.items()):
        if layer not in ("M8", "M9") or (net, layer) in pin_layers:
            continue
        vertical = shapes[0][1] == shapes[0][3]
        centres = sorted({x1 if vertical else y1 for _, x1, y1, _, _ in shapes})
        ends = [value for _, x1, y1, x2, y2 in shapes for value in ((y1, y2) if vertical else (x1, x2))]
        rows.append(strap_row(net, "strap", layer, vertical, shapes[0][0], centres, (min(ends), max(ends))))
    return rows


def main():
    parser = argparse.ArgumentParser(description="table of the block's pins by edge from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the pins and the supply stripes
    print(f"{NAME}: reading {args.def_file}")
    try:
        text = open(args.def_file).read()
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if design is None or die is None or units is None:
            raise InputError("no DESIGN, UNITS or DIEAREA line")
        if units.group(1) != "1000":
            raise InputError(f"DEF units of {units.group(1)} per micron, where 1000 are read")
        pins = read_pins(text)
        stripes = read_stripes(text)
    except (OSError, InputError) as error:
        print(f"{NAME}: {args.def_file}: {error}")
        print(f"{NAME}: FAIL (could not run)")
        sys.exit(2)
    width = int(die.group(3)) - int(die.group(1))
    height = int(die.group(4)) - int(die.group(2))
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    print(f"{NAME}: {design.group(1)}, die {um(width)} x {um(height)} um, {len(signals)} signal pins, "
          f"{len(pins) - len(signals)} supply pins")

    # Group the signal pins by edge
    rows = signal_rows(signals, width, height)
    counts = collections.Counter(row["edge"] for row in rows for _ in range(row["count"]))
    layers = collections.defaultdict(set)
    for row in rows:
        layers[row["edge"]].add(row["layer"])
    for edge in EDGES:
        print(f"{NAME}: {edge:6s} {counts[edge]:4d} pins on {', '.join(sorted(layers[edge])) or 'no layer'}")
    supplies = supply_rows(pins, stripes)
    if not rows or not any(row["kind"] == "pin" for row in supplies):
        print(f"{NAME}: {args.def_file} has no signal pins or no supply pins")
        print(f"{NAME}: FAIL (could not run)")
        sys.exit(2)
    for row in supplies:
        print(f"{NAME}: {row['net']} {row['kind']}s on {row['layer']}: {row['count']}, pitch {row['pitch']} um")

    # Write the document
    generator = f"scripts/{os.path.basename(__file__)}"
    lines = [f".. Generated by {generator} from {args.def_file} (make {args.out}). Do not edit.", "",
             "Jacamar-DSRA pins", "=================", "",
             f"This table is generated by ``{generator}`` from the routed layout ``{args.def_file}``. "
             f"The die of ``{design.group(1)}`` is {um(width)} x {um(height)} um with its origin at the "
             "lower left corner, and every position is the centre of the pin in um.", "",
             "Signal pins", "-----------", "",
             "Each row is one port or the bits of a bus that share an edge, a layer and a direction. "
             "A position runs along the edge: y on the left and right edges, x on the top and bottom edges. "
             "The bits of a bus are not always placed in bit order, so a row gives the span of its pins.", ""]
    summary = [(edge, counts[edge], ", ".join(sorted(layers[edge]))) for edge in EDGES]
    summary.append(("all", sum(counts.values()), ", ".join(sorted(set().union(*layers.values())))))
    lines += rst_table([("Edge", "Pins", "Layers")] + summary) + [""]
    body = [(row["edge"], f"``{row['label']}``", row["direction"], row["layer"], row["count"], um(row["from"]),
             um(row["to"])) for row in rows]
    lines += rst_table([("Edge", "Port", "Direction", "Layer", "Pins", "From (um)", "To (um)")] + body) + [""]
    lines += ["Supply", "------", "",
              "Each rail's pin is the set of its M9 straps, which run over the whole core. The M8 straps "
              "under them complete the mesh. A vertical strap has its position in x and runs in y, and a "
              "horizontal one the other way. The pitch is between straps of one net.", ""]
    body = [(row["net"], row["kind"], row["layer"], "vertical" if row["axis"] == "x" else "horizontal", row["count"],
             um(row["width"]), um(row["from"]), um(row["to"]), row["pitch"],
             f"{um(row['span'][0])} to {um(row['span'][1])}") for row in supplies]
    lines += rst_table([("Net", "Kind", "Layer", "Direction", "Straps", "Width (um)", "First (um)", "Last (um)",
                         "Pitch (um)", "Runs (um)")] + body)

    # Replace the file only when complete
    temporary = args.out + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(wrapped(lines)) + "\n")
    os.replace(temporary, args.out)
    print(f"{NAME}: wrote {args.out}, {len(rows)} signal rows and {len(supplies)} supply rows")


if __name__ == "__main__":
    main()
