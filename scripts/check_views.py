# Layout views against each other

import argparse
import os
import re
import sys

METALS = [f"M{index}" for index in range(1, 10)]
GRID = ("M8", "M9")


def parse_lef(path, design):
    """Size, pins {name: [(layer, box)]}, pin use and obstructions of the macro, in nm."""
    size = None
    pins = {}
    uses = {}
    obstructions = []
    section = None
    name = None
    layer = None
    in_macro = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:2] == ["MACRO", design]:
                in_macro = True
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                section, name = "pin", words[1]
                pins[name] = []
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                uses[name] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) != 6 or words[5] != ";":
                    raise ValueError(f"{path} line {number} is not a whole RECT")
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                if section == "pin":
                    pins[name].append((layer, box))
                elif section == "obs":
                    obstructions.append((layer, box))
            elif words[:2] == ["END", design]:
                return size, pins, uses, obstructions
    raise ValueError(f"{path} ends inside or before macro {design}")


def parse_def(path):
    """Die box and pins {name: [(layer, box)]} of the DEF, in nm."""
    die = None
    pins = {}
    text = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text.append(line)
    for record in " ".join(text).split(" ;"):
        match = re.search(r"- (\S+) \+ NET", record)
        if not match:
            continue
        name = match.group(1)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not place or place.group(3) != "N":
            raise ValueError(f"pin {name} is not placed with orientation N")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
            pins.setdefault(name, []).append((layer, (x + int(x1), y + int(y1), x + int(x2), y + int(y2))))
    return die, pins


def layer_numbers(lyt):
    """GDS layer of each metal, from the kit's KLayout technology."""
    with open(lyt) as stream:
        text = stream.read()
    return {name: int(number) for name, number in re.findall(r"'(M\d) : (\d+)/0'", text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--abstract-only", nargs="*", default=[],
                        help="cells that the GDS may hold without geometry")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        print(f"check_views: cannot run: {error}")
        return 2
    for path in (args.lef, args.def_file, args.gds, args.lyt):
        if not os.path.isfile(path):
            print(f"check_views: cannot run: missing {path}")
            return 2

    failures = []

    # Read the three views
    print(f"check_views: reading {args.lef}")
    try:
        size, lef_pins, uses, obstructions = parse_lef(args.lef, args.design)
    except ValueError as error:
        print(f"check_views: FAIL {error}")
        return 1
    if not size:
        print(f"check_views: FAIL {args.lef} gives macro {args.design} no size")
        return 1
    print(f"check_views: reading {args.def_file}")
    try:
        die, def_pins = parse_def(args.def_file)
    except ValueError as error:
        print(f"check_views: FAIL {args.def_file}: {error}")
        return 1
    print(f"check_views: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if not tops:
        print(f"check_views: FAIL {args.gds} holds no cell")
        return 1
    to_gds = 0.001 / layout.dbu
    numbers = layer_numbers(args.lyt)

    def region(boxes):
        result = db.Region()
        for x1, y1, x2, y2 in boxes:
            result.insert(db.Box(round(x1 * to_gds), round(y1 * to_gds), round(x2 * to_gds), round(y2 * to_gds)))
        return result.merged()

    # Check the GDS cells and outline
    top = tops[0]
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    used = [layout.get_info(index) for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
    bbox = top.dbbox()
    print(f"check_views: GDS top {top.name}, {layout.cells()} cells, {len(used)} layers, "
          f"outline {bbox.width():.3f} x {bbox.height():.3f} um at ({bbox.left:.3f}, {bbox.bottom:.3f})")
    if len(tops) != 1 or top.name != args.design:
        failures.append(f"GDS top cells are {[cell.name for cell in tops]}, not {args.design} alone")
    die_um = tuple(value / 1000 for value in die)
    if (round(bbox.left, 3), round(bbox.bottom, 3), round(bbox.right, 3), round(bbox.top, 3)) != die_um:
        failures.append(f"GDS outline {bbox} differs from the die {die_um}")
    print(f"check_views: cells without geometry: {' '.join(empty) or 'none'}")
    unexpected = [name for name in empty if name not in args.abstract_only]
    if unexpected:
        failures.append(f"GDS references cells without geometry: {' '.join(unexpected)}")

    # Check the abstract's size and pins against the DEF
    print(f"check_views: abstract {size[0] / 1000} x {size[1] / 1000} um, {len(lef_pins)} pins, "
          f"{sum(use in ('POWER', 'GROUND') for use in uses.values())} supply pins")
    if (0, 0) + size != die:
        failures.append(f"abstract size {size} differs from the die {die}")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing or extra:
        failures.append(f"abstract lacks {len(missing)} DEF pins ({' '.join(missing[:5])}) "
                        f"and has {len(extra)} others ({' '.join(extra[:5])})")
    moved = []
    for name, shapes in def_pins.items():
        if name not in lef_pins:
            continue
        # The abstract's supply pins hold the M8 straps besides the DEF's own shapes.
        abstract = lef_pins[name]
        if uses.get(name) in ("POWER", "GROUND"):
            abstract = [shape for shape in abstract if shape[0] != "M8"]
        if sorted(shapes) != sorted(abstract):
            moved.append(name)
    if moved:
        failures.append(f"{len(moved)} pins differ from the DEF in layer or box ({' '.join(moved[:5])})")
    for name in ("VDD", "VSS"):
        layers = sorted({layer for layer, _ in lef_pins.get(name, [])})
        if layers != ["M8", "M9"]:
            failures.append(f"supply pin {name} is on {layers}, not M8 and M9")

    # Compare each metal of the abstract with the GDS
    # Pins must equal the GDS pin shapes, the supply pins must equal the
    # drawn grid on M8 and M9, and every GDS shape must lie under a pin or
    # an obstruction. The GDS has no pin shapes on M8.
    for metal in METALS:
        number = numbers[metal]
        drawn_index = layout.find_layer(number, 0)
        pin_index = layout.find_layer(number, 251)
        gds_pins = db.Region(top.begin_shapes_rec(pin_index)).merged() if pin_index is not None else db.Region()
        abstract_pins = region(box for shapes in lef_pins.values() for layer, box in shapes if layer == metal)
        blocked = region(box for layer, box in obstructions if layer == metal)
        covered = (abstract_pins + blocked).merged()
        outline = db.Region(top.bbox_per_layer(drawn_index)) if drawn_index is not None else db.Region()

        # Flatten the drawn metal only where an outline check can't settle it
        drawn = db.Region()
        uncovered = db.Region()
        if drawn_index is not None and (metal in GRID or not (outline - covered).is_empty()):
            drawn = db.Region(top.begin_shapes_rec(drawn_index)).merged()
            uncovered = drawn - covered
        mismatch = db.Region()
        if metal in GRID:
            mismatch += abstract_pins ^ drawn
        if metal not in GRID or not gds_pins.is_empty():
            mismatch += abstract_pins ^ gds_pins
        print(f"check_views: {metal}: {abstract_pins.count()} pin shapes, "
              f"{'obstructed' if not blocked.is_empty() else 'no obstruction'}, "
              f"{mismatch.count()} pin mismatches, {uncovered.count()} uncovered shapes")
        if not mismatch.is_empty():
            failures.append(f"{metal} pins of the abstract differ from the GDS, first at {mismatch[0]}")
        if not uncovered.is_empty():
            failures.append(f"{metal} has GDS shapes outside the abstract's pins and obstructions, first at {uncovered[0]}")

    for failure in failures:
        print(f"check_views: FAIL {failure}")
    if failures:
        return 1
    print("check_views: GDS, abstract and DEF agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
