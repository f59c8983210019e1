#!/usr/bin/env python3
# Spare group picture

import argparse
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description="mark the spare groups on a layout picture")
parser.add_argument("picture", help="layout picture of the whole die, 0.25 um a pixel")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--pixel-um", type=float, default=0.25)
args = parser.parse_args()

# Read the die and the spare cells
units = None
die = None
groups = {}
used = set()
place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
spare = re.compile(re.escape(args.prefix) + r"(\d+)_")
section = None
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        die = numbers[:4]
    elif words[0] in ("COMPONENTS", "NETS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS":
        match = place.match(line)
        if match and spare.match(match.group(1)):
            group = spare.match(match.group(1)).group(1)
            groups.setdefault(group, []).append((float(match.group(3)), float(match.group(4))))
    elif section == "NETS" and words[0] == "-" and args.prefix not in words[1]:
        used.update(re.findall(r"\(\s*" + re.escape(args.prefix) + r"(\d+)_\S+\s+\S+\s*\)", line))
if units is None or die is None or not groups:
    sys.exit(f"spare_picture: no units, die or spare cells in {args.def_file}")
print(f"spare_picture: {len(groups)} groups, {len(used)} in use")

# Find the picture's scale
size = subprocess.run(["identify", "-format", "%w %h", args.picture], capture_output=True, text=True, check=True)
width, height = (int(value) for value in size.stdout.split())
scale = 1.0 / (args.pixel_um * units)
margin_x = (width - (die[2] - die[0]) * scale) / 2
margin_y = (height - (die[3] - die[1]) * scale) / 2

# Draw a box round each group
draws = []
for group, points in sorted(groups.items()):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    left = margin_x + (min(xs) - die[0]) * scale - 6
    right = margin_x + (max(xs) - die[0]) * scale + 8
    top = height - margin_y - (max(ys) - die[1]) * scale - 6
    bottom = height - margin_y - (min(ys) - die[1]) * scale + 6
    colour = "yellow" if group in used else "red"
    draws += ["-stroke", colour, "-strokewidth", "3", "-fill", "none",
              "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
subprocess.run(["convert", args.picture, *draws, args.out], check=True)
print(f"spare_picture: wrote {args.out}")
