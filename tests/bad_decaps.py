# Decapped layout without one region's decaps and with one cell moved out

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import decaps  # noqa: E402
import netlist  # noqa: E402

parser = argparse.ArgumentParser(description="decapped DEF without the decap cells of one region and one cell moved out of its own")
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--decap-plan", required=True)
parser.add_argument("--region", help="region to empty, by default the first of the plan that has decap cells")
args = parser.parse_args()

try:
    plan = decaps.read_plan(args.decap_plan)
    layout = decaps.read_layout(args.def_in)
    pins, shapes = netlist.read_lef_pins()
except (OSError, decaps.DecapError, netlist.NetlistError) as error:
    raise SystemExit(f"bad_decaps: {error}")
print(f"bad_decaps: read {layout['lines']} lines of {args.def_in}")
prefix = plan["prefix"]
names = [region["name"] for region in plan["regions"]]

# sort the decap cells into their regions
members = {}
for name, component in layout["components"].items():
    region = decaps.region_of(name, prefix, names)
    if region and component["place"]:
        members.setdefault(region, []).append(name)
emptied = args.region or next((name for name in names if name in members), None)
others = [name for name in names if name in members and name != emptied]
if emptied not in members or not others:
    raise SystemExit(f"bad_decaps: decap cells in {len(members)} regions; two are needed, one of them {emptied}")
removed = set(members[emptied])

# move a cell of another region onto a spot that the emptied region gave up
# The spot held a decap cell, so the move breaks no keep-out or spare clearance.
sizes = {cell: (width, height) for cell, (_, width, height) in shapes.items()}
outputs = {cell: {pin for pin, direction in cell_pins.items() if direction == "OUTPUT"} for cell, cell_pins in pins.items()}
boxes, _ = decaps.regions(plan, layout, sizes, outputs)
units = layout["units"]
moved = None
for region in others:
    for name in sorted(members[region]):
        master = layout["components"][name]["master"]
        for spot in sorted(removed):
            x, y, orientation = layout["components"][spot]["place"]
            target = dict(layout["components"][name], place=(x, y, orientation))
            rectangle = decaps.box(target, sizes, units)
            if sizes[master][0] <= sizes[layout["components"][spot]["master"]][0] and region in boxes \
                    and not decaps.covered(rectangle, boxes[region]):
                moved = (name, region, x, y, orientation)
                break
        if moved:
            break
    if moved:
        break
if moved is None:
    raise SystemExit(f"bad_decaps: no cell of another region fits a spot of {emptied} outside its own region")
print(f"bad_decaps: removing the {len(removed)} decap cells of {emptied}, moving {moved[0]} out of {moved[1]}"
      f" to ({moved[2] / units:.3f}, {moved[3] / units:.3f}) um")

# drop the emptied region's components and place the moved one anew
component = re.compile(r"^\s*- (\S+) ")
placement = re.compile(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+")
member = re.compile(r" ?\( (\S+) \S+ \)")
section = None
with open(args.def_in) as source, open(args.def_out, "w") as out:
    for line in source:
        if line.startswith(("COMPONENTS ", "END COMPONENTS")):
            section = "COMPONENTS" if line.startswith("COMPONENTS ") else None
        match = component.match(line) if section else None
        if match and match.group(1) in removed:
            continue
        if match and match.group(1) == moved[0]:
            line = placement.sub(f"+ FIXED ( {moved[2]} {moved[3]} ) {moved[4]}", line)
        elif line.startswith("COMPONENTS "):
            line = f"COMPONENTS {int(line.split()[1]) - len(removed)} ;\n"
        elif prefix in line and section is None:
            line = member.sub(lambda pin: "" if pin.group(1) in removed else pin.group(0), line)
            if not line.strip():
                continue
        out.write(line)
print(f"bad_decaps: wrote {args.def_out}")
