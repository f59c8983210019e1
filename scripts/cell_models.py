#!/usr/bin/env python3
# Run-time copy of the kit's cell models for every threshold voltage

import argparse
import os
import re
import sys

import netlist

GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


def main():
    parser = argparse.ArgumentParser(description="write the kit's RVT cell models again as LVT and SLVT cells")
    parser.add_argument("output")
    args = parser.parse_args()

    # Find the kit's RVT models
    folder = os.path.join(netlist.PLATFORM, "verilog", "stdcell")
    sources = []
    for group in GROUPS:
        found = [name for name in sorted(os.listdir(folder)) if name.startswith(f"asap7sc7p5t_{group}_RVT_")]
        if not found:
            print(f"cell_models: no {group} models in {folder}")
            sys.exit(2)
        sources.append(os.path.join(folder, found[-1]))

    # Copy them once for each threshold voltage
    # The kit ships RVT models only. The LVT and SLVT cells have the same
    # function, so the copies rename the modules and leave out the
    # primitives, which the RVT copy already defines.
    parts = []
    for vt in ("R", "L", "SL"):
        for source in sources:
            text = open(source).read()
            if vt != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", text)
            parts.append(f"// from {source}, {vt}\n" + text)

    # Add empty modules for taps, fill and decap
    _, shapes = netlist.read_lef_pins()
    for cell in sorted(shapes):
        if netlist.PHYSICAL_CELLS.match(cell):
            parts.append(f"module {cell} ();\nendmodule\n")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        stream.write("\n".join(parts))
    print(f"cell_models: wrote {args.output} from {len(sources)} kit files")


if __name__ == "__main__":
    main()
