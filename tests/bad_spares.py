# Placed layout without its western spare groups and one other spare cell

import argparse
import glob
import json
import os
import re

parser = argparse.ArgumentParser(description="placed DEF without the western spare groups and one more spare cell")
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--spare-plan", default=os.path.join("flow", "spare_plan.json"))
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7", "lef"))
args = parser.parse_args()

prefix = json.load(open(args.spare_plan))["prefix"]
lines = open(args.def_in).readlines()
print(f"bad_spares: read {len(lines)} lines of {args.def_in}")

# take the cell widths from the LEF
widths = {}
for path in glob.glob(os.path.join(args.lef_dir, "*.lef")):
    for macro, width in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY", open(path).read(), re.M | re.S):
        widths[macro] = float(width)

# find the core's west third from the rows
rows = [line.split() for line in lines if line.startswith("ROW ")]
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS "))
west = min(int(row[3]) for row in rows)
east = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows)
boundary = west + (east - west) / 3

# collect the spare cells by group, with their middles
spare = re.compile(r"^\s*- (" + re.escape(prefix) + r"(\d+)_\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)")
groups = {}
for line in lines:
    match = spare.match(line)
    if match:
        name, number, master, x, _ = match.groups()
        groups.setdefault(int(number), []).append((name, int(x) + widths[master] * units / 2))

# choose the western groups and one cell of the first other group
removed = set()
western = []
for number, cells in sorted(groups.items()):
    if sum(middle for _, middle in cells) / len(cells) < boundary:
        western.append(number)
        removed |= {name for name, _ in cells}
kept = [number for number in sorted(groups) if number not in western]
if not western or not kept:
    raise SystemExit(f"bad_spares: {len(groups)} groups, {len(western)} of them in the west third; nothing to derive")
lone = sorted(name for name, _ in groups[kept[0]])[0]
removed.add(lone)
print(f"bad_spares: removing {len(western)} of {len(groups)} groups west of {boundary / units:.1f} um"
      f" ({' '.join(f'{n:02d}' for n in western)}) and {lone}")

# drop their components and their pins on the nets
member = re.compile(r" ?\( (\S+) \S+ \)")
with open(args.def_out, "w") as out:
    for line in lines:
        match = spare.match(line)
        if match and match.group(1) in removed:
            continue
        if line.startswith("COMPONENTS "):
            line = f"COMPONENTS {int(line.split()[1]) - len(removed)} ;\n"
        elif prefix in line:
            line = member.sub(lambda pin: "" if pin.group(1) in removed else pin.group(0), line)
            if not line.strip():
                continue
        out.write(line)
print(f"bad_spares: wrote {args.def_out} without {len(removed)} spare cells")
