#!/usr/bin/env python3
# Clock trunk picture

import argparse
import os
import re
import subprocess
import sys
from collections import deque

import decaps
import netlist

NAME = "clock_picture"
PORTS = ("clk", "ring_clk", "scan_clk")
GATE_NAME = re.compile(r"^(?:u_)?(\w+?)_root_gate\.u_gate$")
FONT = "DejaVu-Sans"
TEXT_SIZE = 13
PANEL_WIDTH = 330
INSET = (300, 210)
SHADE = {"clock": (255, 150, 0), "logic": (0, 160, 255)}
UNIT_COLOURS = {"steer": "#ff5cf0", "capacity": "#ffee33", "credit": "#66ff66", "config": "#ff4444"}
OTHER_COLOURS = ("#ffffff", "#bbbbff", "#ffbbbb", "#bbffbb")
MUX_COLOUR = "#ffffff"
PORT_COLOUR = "#00e5ff"
TEXT_BACK = "rgba(0,0,0,0.7)"


def fail(message):
    sys.exit(f"{NAME}: {message}")


def read_ports_and_nets(path, components, outputs):
    """Return the die, the clock ports' places, each cell's driven nets and each net's loads."""
    die = None
    ports = {}
    drives = {}
    loads = {}
    section = None
    pin = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
                elif words[0] in ("PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if section == "NETS":
                    break
                section = None
                continue

            # take the place of each clock port
            if section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
                if place and pin in PORTS:
                    ports[pin] = (int(place.group(1)), int(place.group(2)))
                continue

            # take the connections of each net, which end at its first option
            if words[0] == "-":
                net = words[1]
            if net is None:
                continue
            head = re.split(r"\+|;", line)[0]
            for instance, pin_name in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                instance = instance.replace("\\", "")
                component = components.get(instance)
                if component is None:
                    continue
                if pin_name in outputs.get(component["master"], ()):
                    drives.setdefault(instance, []).append(net)
                else:
                    loads.setdefault(net, []).append(instance)
            if head != line:
                net = None
    return die, ports, drives, loads


def trunk_order(gate, cells, components, drives, loads):
    """Return the trunk cells in order of their distance from the unit gate,
    and for each the gate or trunk cell that drives it.

    The search passes only through buffers and inverters, so that it stays on
    the trunk and the tree below it instead of running into the logic.
    """
    distance = {gate: 0}
    owner = {gate: gate}
    parent = {}
    queue = deque([gate])
    while queue and not all(cell in distance for cell in cells):
        instance = queue.popleft()
        for net in drives.get(instance, ()):
            for load in loads.get(net, ()):
                if load in distance:
                    continue
                distance[load] = distance[instance] + 1
                if load in cells:
                    parent[load] = owner[instance]
                    owner[load] = load
                else:
                    owner[load] = owner[instance]
                master = components[load]["master"]
                if load in cells or netlist.BUFFER_CELLS.match(master) or netlist.INVERTER_CELLS.match(master):
                    queue.append(load)
    stray = [cell for cell in cells if cell not in distance]
    if stray:
        raise decaps.DecapError(f"trunk cells {', '.join(stray)} are not driven from {gate}")
    return sorted(cells, key=distance.get), parent


def text_box(text, size=TEXT_SIZE):
    return len(text) * 0.62 * size + 6, size * 1.35 + 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def place_label(text, x, y, radius, taken, limits):
    """Return the top left corner of a label beside a point, clear of the boxes taken so far."""
    width, height = text_box(text)
    gap = radius + 4
    candidates = [(x + gap, y - height / 2), (x - gap - width, y - height / 2),
                  (x - width / 2, y - gap - height), (x - width / 2, y + gap),
                  (x + gap, y - gap - height), (x - gap - width, y - gap - height),
                  (x + gap, y + gap), (x - gap - width, y + gap),
                  (x + 3 * gap, y - height / 2), (x - 3 * gap - width, y - height / 2)]
    inside = [c for c in candidates if limits[0] <= c[0] and c[0] + width <= limits[2]
              and limits[1] <= c[1] and c[1] + height <= limits[3]] or candidates
    for left, top in inside:
        if not any(overlaps((left, top, left + width, top + height), box) for box in taken):
            break
    else:
        left, top = inside[0]
    taken.append((left, top, left + width, top + height))
    return left, top


def label(text, left, top, colour="white", size=TEXT_SIZE):
    return ["-fill", colour, "-undercolor", TEXT_BACK, "-pointsize", str(size),
            "-annotate", f"+{left:.0f}+{top:.0f}", f" {text} "]


def rgba(colour, alpha):
    return f"rgba({colour[0]},{colour[1]},{colour[2]},{alpha})"


def marker(shape, x, y, radius, colour, outline="black"):
    """Return the drawing of one marker centred on a point."""
    if shape == "square":
        figure = f"rectangle {x - radius:.1f},{y - radius:.1f} {x + radius:.1f},{y + radius:.1f}"
    elif shape == "diamond":
        figure = (f"polygon {x:.1f},{y - radius * 1.4:.1f} {x + radius * 1.4:.1f},{y:.1f} "
                  f"{x:.1f},{y + radius * 1.4:.1f} {x - radius * 1.4:.1f},{y:.1f}")
    else:
        figure = f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}"
    return ["-stroke", outline, "-strokewidth", "1.5", "-fill", colour, "-draw", figure]


def polyline(points, colour, width):
    path = " ".join(f"{x:.1f},{y:.1f}" for x, y in points)
    return ["-fill", "none", "-stroke", "black", "-strokewidth", str(width + 2), "-draw", f"polyline {path}",
            "-stroke", colour, "-strokewidth", str(width), "-draw", f"polyline {path}"]


def port_triangle(x, y, edge, size, colour):
    inward = {"north": (0, 1), "south": (0, -1), "west": (1, 0), "east": (-1, 0)}[edge]
    across = (inward[1], inward[0])
    tip = (x + inward[0] * size * 1.6, y + inward[1] * size * 1.6)
    corners = [(x + across[0] * size, y + across[1] * size), (x - across[0] * size, y - across[1] * size), tip]
    figure = "polygon " + " ".join(f"{cx:.1f},{cy:.1f}" for cx, cy in corners)
    return ["-stroke", "black", "-strokewidth", "1.5", "-fill", colour, "-draw", figure]


parser = argparse.ArgumentParser(description="mark the top of the core clock tree and the decap regions on a layout picture")
parser.add_argument("picture", help="layout picture of the whole die, 0.25 um a pixel")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--decap-plan", default="flow/decap_plan.json")
parser.add_argument("--out", required=True)
parser.add_argument("--pixel-um", type=float, default=0.25)
args = parser.parse_args()

# Check that the picture shows this layout
if not os.path.exists(args.picture):
    fail(f"no layout picture {args.picture}")
if os.path.exists(args.def_file) and os.path.getmtime(args.picture) < os.path.getmtime(args.def_file):
    fail(f"{args.picture} is older than {args.def_file}, so draw the layout again")

# Read the plan, the cells and the layout
try:
    plan = decaps.read_plan(args.decap_plan)
    pins, shapes = netlist.read_lef_pins()
    layout = decaps.read_layout(args.def_file)
except (OSError, decaps.DecapError, netlist.NetlistError) as error:
    fail(error)
components = layout["components"]
units = layout["units"]
sizes = {cell: (width, height) for cell, (_, width, height) in shapes.items()}
outputs = {cell: {pin for pin, direction in cell_pins.items() if direction == "OUTPUT"} for cell, cell_pins in pins.items()}
print(f"{NAME}: read {len(components)} components from {layout['lines']} lines of {args.def_file}")
die, ports, drives, loads = read_ports_and_nets(args.def_file, components, outputs)
if die is None:
    fail(f"{args.def_file} has no die area")
missing = [port for port in PORTS if port not in ports]
if missing:
    fail(f"{args.def_file} places no clock port {', '.join(missing)}")

# Find the root multiplexer
drivers = [instance for instance, pin in layout["root"] if instance.startswith(decaps.ROOT_MUX)
           and instance in components and pin in outputs.get(components[instance]["master"], ())]
if len(drivers) != 1:
    fail(f"{len(drivers)} cells of {decaps.ROOT_MUX}* drive {decaps.ROOT_NET} in {args.def_file}, not one")
root_mux = drivers[0]
print(f"{NAME}: root multiplexer {root_mux}")

# Find each unit gate and its trunk in order
gates = {}
for name in components:
    match = GATE_NAME.match(name)
    if match and decaps.UNIT_GATE.search(name):
        gates[match.group(1)] = name
ranks = {unit: index for index, unit in enumerate(UNIT_COLOURS)}
gates = dict(sorted(gates.items(), key=lambda item: ranks.get(item[0], len(ranks))))
if len(gates) != decaps.UNIT_GATES:
    fail(f"{len(gates)} unit gates *_root_gate.u_gate in {args.def_file}, not {decaps.UNIT_GATES}")
trunks = {}
parents = {}
for unit, gate in gates.items():
    pattern = re.compile("^" + re.escape(decaps.TRUNK + unit) + "(?![A-Za-z])")
    cells = [name for name in components if pattern.match(name)]
    if not cells:
        fail(f"no trunk cell {decaps.TRUNK}{unit}* in {args.def_file}")
    try:
        trunks[unit], parents[unit] = trunk_order(gate, cells, components, drives, loads)
    except decaps.DecapError as error:
        fail(error)
    print(f"{NAME}: unit {unit}, gate {gate}, trunk {' '.join(trunks[unit])}")

# Find the decap regions
found, problems = decaps.regions(plan, layout, sizes, outputs)
for region, reason in problems.items():
    print(f"{NAME}: region {region}: {reason}")
if problems:
    fail(f"{args.def_file} lacks {len(problems)} of the {len(plan['regions'])} regions of {args.decap_plan}")
kinds = {region["name"]: "clock" if region["kind"].startswith("clock") else "logic" for region in plan["regions"]}
print(f"{NAME}: {len(found)} decap regions")

# Clip the regions to the core
# A margin can take a box past the core edge, where no decap is placed. The
# core is the extent of the rows, and rows abut, so the row pitch is their height.
rows = layout["rows"]
bottoms = sorted({y for _, y, _, _, _ in rows})
if len(bottoms) < 2:
    fail(f"{args.def_file} has {len(bottoms)} row lines, too few for the core")
row_height = min(upper - lower for lower, upper in zip(bottoms, bottoms[1:]))
core = (min(x for x, _, _, _, _ in rows), bottoms[0],
        max(x + count * step for x, _, _, count, step in rows), bottoms[-1] + row_height)
for region, boxes in found.items():
    inside = [(max(left, core[0]), max(bottom, core[1]), min(right, core[2]), min(top, core[3]))
              for left, bottom, right, top in boxes]
    inside = [box for box in inside if box[0] < box[2] and box[1] < box[3]]
    if inside != boxes:
        print(f"{NAME}: region {region} clipped to the core, {len(inside)} of {len(boxes)} boxes left")
    found[region] = inside

# Find the picture's scale
size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())
scale = 1.0 / (args.pixel_um * units)
margin_x = (width - (die[2] - die[0]) * scale) / 2
margin_y = (height - (die[3] - die[1]) * scale) / 2
if margin_x < 0 or margin_y < 0:
    fail(f"{args.picture} is {width} x {height} pixels, too small for the die at {args.pixel_um} um a pixel")
limits = (0, 0, width, height)


def pixel(x, y):
    return margin_x + (x - die[0]) * scale, height - margin_y - (y - die[1]) * scale


def pixel_box(rectangle):
    left, top = pixel(rectangle[0], rectangle[3])
    right, bottom = pixel(rectangle[2], rectangle[1])
    return left, top, right, bottom


def centre(instance):
    rectangle = decaps.box(components[instance], sizes, units)
    if rectangle is None:
        fail(f"{instance} is unplaced or has no size")
    left, top, right, bottom = pixel_box(rectangle)
    return (left + right) / 2, (top + bottom) / 2


colours = {unit: UNIT_COLOURS.get(unit, OTHER_COLOURS[index % len(OTHER_COLOURS)]) for index, unit in enumerate(gates)}
root_point = centre(root_mux)
gate_points = {unit: centre(gate) for unit, gate in gates.items()}
trunk_points = {unit: [centre(cell) for cell in cells] for unit, cells in trunks.items()}
trunk_wires = {unit: [(centre(parents[unit][cell]), centre(cell)) for cell in cells]
               for unit, cells in trunks.items()}

# Dim the layout and shade the regions
base = ["-modulate", "55,35"]
for region, boxes in found.items():
    colour = SHADE[kinds[region]]
    for rectangle in boxes:
        left, top, right, bottom = pixel_box(rectangle)
        base += ["-stroke", rgba(colour, 0.9), "-strokewidth", "1", "-fill", rgba(colour, 0.35),
                 "-draw", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"]

# Choose the window of the enlarged root
# Widen it to the inset's shape, so that the enlargement keeps the layout's proportions.
cluster = [root_point] + list(gate_points.values())
window = [min(x for x, _ in cluster) - 10, min(y for _, y in cluster) - 10,
          max(x for x, _ in cluster) + 10, max(y for _, y in cluster) + 10]
zoom = min(INSET[0] / (window[2] - window[0]), INSET[1] / (window[3] - window[1]))
middle = ((window[0] + window[2]) / 2, (window[1] + window[3]) / 2)
crop_width, crop_height = round(INSET[0] / zoom), round(INSET[1] / zoom)
crop = (min(max(round(middle[0] - crop_width / 2), 0), width - crop_width),
        min(max(round(middle[1] - crop_height / 2), 0), height - crop_height), crop_width, crop_height)
window = (crop[0], crop[1], crop[0] + crop[2], crop[1] + crop[3])
print(f"{NAME}: root enlarged {zoom:.1f} times")


def inset_point(point):
    return (point[0] - crop[0]) * INSET[0] / crop[2], (point[1] - crop[1]) * INSET[1] / crop[3]


# Draw the trunks, gates and root in the inset
inset = []
for unit, wires in trunk_wires.items():
    for start, end in wires:
        inset += polyline([inset_point(start), inset_point(end)], colours[unit], 4)
for instance, colour in [(gate, colours[unit]) for unit, gate in gates.items()] + [(root_mux, MUX_COLOUR)]:
    rectangle = pixel_box(decaps.box(components[instance], sizes, units))
    left, top = inset_point(rectangle[:2])
    right, bottom = inset_point(rectangle[2:])

    # draw a cell at least 8 pixels high, because a row is little more than one pixel of the layout
    middle_y = (top + bottom) / 2
    top, bottom = min(top, middle_y - 4), max(bottom, middle_y + 4)
    inset += ["-stroke", "black", "-strokewidth", "1.5", "-fill", colour,
              "-draw", f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"]

# Label the gates along the inset's top and the root at its foot
ordered = sorted(gates, key=lambda unit: gate_points[unit][0])
slot = INSET[0] / len(ordered)
for index, unit in enumerate(ordered):
    text_width, text_height = text_box(unit)
    left = slot * index + (slot - text_width) / 2
    top = 6 + (index % 2) * (text_height + 4)
    gate_x, gate_y = inset_point(gate_points[unit])
    inset += ["-stroke", colours[unit], "-strokewidth", "1.5",
              "-draw", f"line {left + text_width / 2:.1f},{top + text_height:.1f} {gate_x:.1f},{gate_y:.1f}"]
    inset += ["-stroke", "none"] + label(unit, left, top, colours[unit])
mux_x, mux_y = inset_point(root_point)
text_width, text_height = text_box("root multiplexer")
left = min(max(mux_x - text_width / 2, 4), INSET[0] - text_width - 4)
top = INSET[1] - text_height - 6
inset += ["-stroke", MUX_COLOUR, "-strokewidth", "1.5", "-draw", f"line {mux_x:.1f},{top:.1f} {mux_x:.1f},{mux_y:.1f}"]
inset += ["-stroke", "none"] + label("root multiplexer", left, top)

# Draw the trunks and their cells
main = []
taken = []
for unit, wires in trunk_wires.items():
    for start, end in wires:
        main += polyline([start, end], colours[unit], 3)
for unit, points in trunk_points.items():
    for x, y in points:
        main += marker("circle", x, y, 6, colours[unit])
        taken.append((x - 7, y - 7, x + 7, y + 7))

# Mark the root and the window of the inset
main += ["-stroke", "white", "-strokewidth", "1", "-fill", "none",
         "-draw", f"rectangle {window[0]:.1f},{window[1]:.1f} {window[2]:.1f},{window[3]:.1f}"]
for unit, (x, y) in gate_points.items():
    main += marker("square", x, y, 3.5, colours[unit])
main += marker("diamond", *root_point, 4, MUX_COLOUR)
taken.append(tuple(window))

# Mark the clock ports at the die edge
for port, (x, y) in ports.items():
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    x, y = pixel(x, y)
    main += port_triangle(x, y, min(distances, key=distances.get), 7, PORT_COLOUR)
    taken.append((x - 8, y - 8, x + 8, y + 8))

# Label the trunks and ports
labels = []
for unit, points in trunk_points.items():
    x, y = points[-1]
    labels += label(f"{unit} trunk", *place_label(f"{unit} trunk", x, y, 7, taken, limits), colours[unit])
for port, (x, y) in ports.items():
    x, y = pixel(x, y)
    labels += label(port, *place_label(port, x, y, 9, taken, limits), PORT_COLOUR)
main += ["-stroke", "none"] + labels

# Write the legend
legend = []
panel_left = width + 15
row = 40 + INSET[1] + 30
entries = [("shade", SHADE["clock"], "clock decap region"), ("shade", SHADE["logic"], "logic decap region"),
           ("diamond", MUX_COLOUR, "root multiplexer"), ("circle", "#dddddd", "trunk cell"),
           ("port", PORT_COLOUR, "clock port")]
entries += [("unit", colours[unit], f"{unit} gate and trunk") for unit in gates]
for kind, colour, text in entries:
    x, y = panel_left + 14, row + 9
    if kind == "shade":
        legend += ["-stroke", rgba(colour, 0.9), "-strokewidth", "1", "-fill", rgba(colour, 0.45),
                   "-draw", f"rectangle {x - 10},{y - 7} {x + 10},{y + 7}"]
    elif kind == "unit":
        legend += polyline([(x - 11, y), (x + 11, y)], colour, 3) + marker("square", x, y, 4, colour)
    elif kind == "port":
        legend += port_triangle(x, y - 5, "north", 7, colour)
    else:
        legend += marker(kind, x, y, 5, colour)
    legend += ["-stroke", "none"] + label(text, x + 18, row)
    row += 24

# Compose the picture
title = ["-stroke", "none", "-fill", "white", "-pointsize", "14",
         "-annotate", f"+{panel_left}+12", f"Clock root, enlarged {zoom:.1f} times"]
command = ["convert", args.picture, "-font", FONT, *base, "-write", "mpr:base", "+delete",
           "(", "mpr:base", "-crop", f"{crop[2]}x{crop[3]}+{crop[0]}+{crop[1]}",
           "+repage", "-filter", "point", "-resize", f"{INSET[0]}x{INSET[1]}!", "-gravity", "NorthWest", *inset,
           "-bordercolor", "white", "-border", "1", "-write", "mpr:inset", "+delete", ")",
           "mpr:base", "-gravity", "NorthWest", *main,
           "-background", "#1c1c1c", "-extent", f"{width + PANEL_WIDTH}x{height}",
           "mpr:inset", "-geometry", f"+{panel_left - 1}+39", "-composite", *title, *legend, args.out]
subprocess.run(command, check=True)
print(f"{NAME}: wrote {args.out}")
