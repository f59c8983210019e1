# Decapped copy of a layout without decaps

import argparse
import copy
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import decaps  # noqa: E402
import netlist  # noqa: E402

HALO_X_UM = 2.16
HALO_Y_UM = 1.08

parser = argparse.ArgumentParser(description="add decap cells by the plan to a layout that has none")
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--decap-plan", required=True)
parser.add_argument("--decap-cells", required=True)
parser.add_argument("--plan-out", required=True, help="the plan cut down to the regions that the layout holds")
parser.add_argument("--spare-plan", default=os.path.join("flow", "spare_plan.json"))
args = parser.parse_args()

try:
    plan = decaps.read_plan(args.decap_plan)
    cells = decaps.read_cells(args.decap_cells)
    layout = decaps.read_layout(args.def_in)
    pins, shapes = netlist.read_lef_pins()
    spare_prefix = json.load(open(args.spare_plan))["prefix"]
except (OSError, ValueError, KeyError, decaps.DecapError, netlist.NetlistError) as error:
    raise SystemExit(f"decap_case: {error}")
print(f"decap_case: read {layout['lines']} lines of {args.def_in}")
units = layout["units"]
components = layout["components"]
if any(decaps.DECAP_CELL.match(c["master"]) for c in components.values()):
    raise SystemExit(f"decap_case: {args.def_in} already holds decap cells")
sizes = {cell: (width, height) for cell, (_, width, height) in shapes.items()}
outputs = {cell: {pin for pin, direction in cell_pins.items() if direction == "OUTPUT"} for cell, cell_pins in pins.items()}

# Find the regions that the layout holds
boxes, missing = decaps.regions(plan, layout, sizes, outputs)
for name, reason in missing.items():
    print(f"decap_case: leaving out region {name}, {reason}")
if not boxes:
    raise SystemExit("decap_case: the layout holds none of the plan's regions")

# Mark what is taken on each row
# Macros take their halo as well, and spare groups their clearance, so that
# the good case passes the keep-out and spare checks too.
taken = {}
blocks = []
for name, component in components.items():
    rectangle = decaps.box(component, sizes, units)
    if rectangle is None:
        continue
    if component["master"] in netlist.MACRO_NAMES:
        blocks.append((rectangle[0] - round(HALO_X_UM * units), rectangle[1] - round(HALO_Y_UM * units),
                       rectangle[2] + round(HALO_X_UM * units), rectangle[3] + round(HALO_Y_UM * units)))
    else:
        taken.setdefault(rectangle[1], []).append((rectangle[0], rectangle[2]))
blocks += decaps.spare_boxes(components, sizes, units, spare_prefix, float(plan["spare_clearance_um"])).values()
row_height = round(0.27 * units)

# Order the cells from the largest down
kinds = sorted((cell for cell in plan["cells"] if cell in cells and cell in sizes), key=lambda cell: -cells[cell][0])
if not kinds:
    raise SystemExit("decap_case: no cell of the plan has both a capacitance and a size")
widths = {cell: round(sizes[cell][0] * units) for cell in kinds}


def free_spans(row, left, right):
    """Yield the free stretches of a row between two x positions, on its sites."""
    x0, y, _, _, step = row
    blocked = sorted(taken.get(y, []) + [(b[0], b[2]) for b in blocks if b[1] < y + row_height and y < b[3]])
    start = x0 + -(-(left - x0) // step) * step
    for low, high in blocked + [(right, right)]:
        if low > start:
            yield start, min(low, right) - (min(low, right) - x0) % step
        start = max(start, x0 + -(-(high - x0) // step) * step)
        if start >= right:
            return


# Fill each region row by row
placements = []
test_plan = copy.deepcopy(plan)
test_plan["generated_by"] = f"tests/decap_case.py from {args.decap_plan} and {args.def_in}; do not edit"
test_plan["regions"] = []
for region in plan["regions"]:
    name = region["name"]
    if name not in boxes:
        continue
    need = float(region["capacitance_fF"])
    placed = 0.0
    count = 0
    for rectangle in boxes[name]:
        for row in sorted(layout["rows"], key=lambda r: (r[1], r[0])):
            x0, y, orientation, sites, step = row
            if y < rectangle[1] or y + row_height > rectangle[3] or placed >= need:
                continue
            for start, end in list(free_spans(row, max(rectangle[0], x0), min(rectangle[2], x0 + sites * step))):
                x = start
                for cell in kinds:
                    while placed < need and x + widths[cell] <= end:
                        placements.append(f"    - {plan['prefix']}{name}_{count} {cell} + FIXED ( {x} {y} ) {orientation} ;\n")
                        taken.setdefault(y, []).append((x, x + widths[cell]))
                        placed += cells[cell][0]
                        count += 1
                        x += widths[cell]
    print(f"decap_case: {name}: {count} cells, {placed:.1f} fF of {need:.1f} fF planned")
    if placed < need:
        print(f"decap_case: {name} holds only {placed:.1f} fF on this layout, so the test plan asks for that")
    test_plan["regions"].append(dict(region, capacitance_fF=min(need, placed)))

# Write the layout and the plan
with open(args.def_in) as source, open(args.def_out, "w") as out:
    for line in source:
        if line.startswith("COMPONENTS "):
            line = f"COMPONENTS {int(line.split()[1]) + len(placements)} ;\n"
        elif line.startswith("END COMPONENTS"):
            out.writelines(placements)
        out.write(line)
with open(args.plan_out, "w") as stream:
    json.dump(test_plan, stream, indent=2)
    stream.write("\n")
print(f"decap_case: wrote {args.def_out} with {len(placements)} decap cells and {args.plan_out}"
      f" with {len(test_plan['regions'])} of {len(plan['regions'])} regions")
