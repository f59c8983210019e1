# Abstracts that differ from a good one in one item each

import argparse
import os
import re
import sys
from decimal import Decimal

# Width of the kit's placement site, asap7sc7p5t
SITE_WIDTH = Decimal("0.054")
GRID = Decimal("0.001")
PIN = re.compile(r"^(\s*)PIN (\S+)\s*$")


def fail(message):
    raise SystemExit(f"bad_abstract: {message}")


def text(value):
    """A decimal as OpenROAD writes it: no trailing zeros."""
    return f"{value.normalize():f}"


def pins(lines):
    """(name, first line, END line) of each pin, in file order."""
    blocks = []
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            end = next((number for number in range(index, len(lines))
                        if lines[number].split() == ["END", match.group(2)]), None)
            if end is None:
                fail(f"PIN {match.group(2)} has no END")
            blocks.append((match.group(2), index, end))
    return blocks


def use_of(lines, block):
    _, start, end = block
    return next((line.split()[1] for line in lines[start:end] if line.split()[:1] == ["USE"]), None)


def signal_pin(lines):
    """The first signal pin."""
    signals = [block for block in pins(lines) if use_of(lines, block) == "SIGNAL"]
    if not signals:
        fail("no signal pin")
    return signals[0]


def supply_pin(lines):
    supplies = [block for block in pins(lines) if use_of(lines, block) in ("POWER", "GROUND")]
    if not supplies:
        fail("no supply pin")
    return supplies[0]


def lines_with(lines, block, keyword):
    """Indices of the lines in block that start with keyword."""
    _, start, end = block
    return [index for index in range(start, end) if lines[index].split()[:1] == [keyword]]


def size(lines):
    words = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if not words:
        fail("no SIZE")
    return Decimal(words[1]), Decimal(words[3])


def move_rect(line, right, up):
    words = line.split()
    x1, y1, x2, y2 = (Decimal(word) for word in words[1:5])
    indent = line[:len(line) - len(line.lstrip())]
    return f"{indent}RECT  {text(x1 + right)} {text(y1 + up)} {text(x2 + right)} {text(y2 + up)} ;\n"


def replace_word(line, old, new):
    return re.sub(rf"(?<!\S){re.escape(old)}(?!\S)", new, line)


# Each case takes the lines and gives the bad lines

def signal_pin_moved_one_grid(lines):
    """Move a signal pin along its edge by one manufacturing grid."""
    width, _ = size(lines)
    block = signal_pin(lines)
    for index in lines_with(lines, block, "RECT"):
        words = lines[index].split()
        on_side = Decimal(words[1]) == 0 or Decimal(words[3]) == width
        lines[index] = move_rect(lines[index], 0 if on_side else GRID, GRID if on_side else 0)
    return lines


def signal_pin_renamed(lines):
    name, start, end = signal_pin(lines)
    lines[start] = replace_word(lines[start], name, name + "_renamed")
    lines[end] = replace_word(lines[end], name, name + "_renamed")
    return lines


def signal_pin_on_other_layer(lines):
    """Move a signal pin two metals down or up, keeping its direction."""
    block = signal_pin(lines)
    for index in lines_with(lines, block, "LAYER"):
        layer = lines[index].split()[1]
        number = int(layer[1:])
        lines[index] = replace_word(lines[index], layer, f"M{number - 2 if number > 2 else number + 2}")
    return lines


def signal_pin_direction_changed(lines):
    index = lines_with(lines, signal_pin(lines), "DIRECTION")[0]
    direction = lines[index].split()[1]
    lines[index] = replace_word(lines[index], direction, "OUTPUT" if direction == "INPUT" else "INPUT")
    return lines


def signal_pin_use_changed(lines):
    index = lines_with(lines, signal_pin(lines), "USE")[0]
    lines[index] = replace_word(lines[index], "SIGNAL", "CLOCK")
    return lines


def pins_swapped(lines):
    """Swap the first two pins in the file."""
    (_, first, first_end), (_, second, second_end) = pins(lines)[:2]
    return lines[:first] + lines[second:second_end + 1] + lines[first:first_end + 1] + lines[second_end + 1:]


def supply_strap_moved_one_grid(lines):
    index = lines_with(lines, supply_pin(lines), "RECT")[0]
    lines[index] = move_rect(lines[index], GRID, 0)
    return lines


def supply_strap_removed(lines):
    index = lines_with(lines, supply_pin(lines), "RECT")[-1]
    return lines[:index] + lines[index + 1:]


def supply_shapes_swapped(lines):
    first, second = lines_with(lines, supply_pin(lines), "RECT")[:2]
    lines[first], lines[second] = lines[second], lines[first]
    return lines


def outline_wider_one_site(lines):
    width, height = size(lines)
    index = next(index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    lines[index] = f"  SIZE {text(width + SITE_WIDTH)} BY {text(height)} ;\n"
    return lines


def after_size(lines, statement):
    index = next(index for index, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    return lines[:index + 1] + [statement] + lines[index + 1:]


def outline_origin_moved(lines):
    return after_size(lines, f"  ORIGIN {text(SITE_WIDTH)} 0 ;\n")


def outline_symmetry_added(lines):
    return after_size(lines, "  SYMMETRY X Y R90 ;\n")


def outline_site_added(lines):
    return after_size(lines, "  SITE asap7sc7p5t ;\n")


def outline_class_changed(lines):
    index = next(index for index, line in enumerate(lines) if line.split()[:1] == ["CLASS"])
    lines[index] = "  CLASS BLOCK BLACKBOX ;\n"
    return lines


def unparsed_in_pin(lines):
    """An antenna statement, which the check does not read, in a signal pin."""
    index = lines_with(lines, signal_pin(lines), "USE")[0]
    return lines[:index + 1] + ["    ANTENNAGATEAREA 0.05 LAYER M5 ;\n"] + lines[index + 1:]


def unparsed_in_macro(lines):
    return after_size(lines, "  PROPERTY speed_grade 900 ;\n")


def macro_missing(lines):
    """Rename the macro, as a grade's own name would."""
    index = next(index for index, line in enumerate(lines) if line.split()[:1] == ["MACRO"])
    name = lines[index].split()[1]
    return [replace_word(line, name, name + "_900") if line.split()[:1] in (["MACRO"], ["END"], ["FOREIGN"]) else line
            for line in lines]


def no_pins(lines):
    dropped = {index for _, start, end in pins(lines) for index in range(start, end + 1)}
    return [line for index, line in enumerate(lines) if index not in dropped]


def truncated(lines):
    """Cut the file inside a pin, halfway through it."""
    return lines[:len(lines) // 2] + [lines[len(lines) // 2][:12]]


def empty(lines):
    return []


def not_text(lines):
    index = lines_with(lines, signal_pin(lines), "RECT")[0]
    lines[index] = lines[index].replace(" ", "\xff", 1)
    return lines


CASES = [signal_pin_moved_one_grid, signal_pin_renamed, signal_pin_on_other_layer, signal_pin_direction_changed,
         signal_pin_use_changed, pins_swapped, supply_strap_moved_one_grid, supply_strap_removed,
         supply_shapes_swapped, outline_wider_one_site, outline_origin_moved, outline_symmetry_added,
         outline_site_added, outline_class_changed, unparsed_in_pin, unparsed_in_macro, macro_missing, no_pins,
         truncated, empty, not_text]


def obstructions_differ(lines):
    """Drop the first obstruction layer and lower the top of the last shape: allowed."""
    start = next(index for index, line in enumerate(lines) if line.split() == ["OBS"])
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END"])
    layer = next(index for index in range(start, end) if lines[index].split()[:1] == ["LAYER"])
    last = [index for index in range(start, end) if lines[index].split()[:1] == ["RECT"]][-1]
    x1, y1, x2, y2 = lines[last].split()[1:5]
    lines[last] = f"     RECT  {x1} {y1} {x2} {text(Decimal(y2) - 1)} ;\n"
    return lines[:layer] + lines[layer + 2:]


def write(folder, name, lines):
    path = os.path.join(folder, f"{name}.lef")
    with open(path, "w", encoding="latin-1") as stream:
        stream.writelines(lines)
    return path


def main():
    parser = argparse.ArgumentParser(description="bad copies of an abstract, one file a case")
    parser.add_argument("lef", help="a good abstract, such as views/jacamar_dsra.lef")
    parser.add_argument("folder", help="folder for the bad copies, CASE.lef each")
    parser.add_argument("--allowed", help="folder for the copy whose obstructions alone differ")
    args = parser.parse_args()

    # Read the good abstract
    try:
        with open(args.lef, encoding="ascii") as stream:
            good = stream.readlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {args.lef}: {error}")
    if not pins(good):
        fail(f"{args.lef} has no pins")

    # Write one copy a case
    # Each case must change the file, or the check would be asked to
    # refuse the good abstract.
    os.makedirs(args.folder, exist_ok=True)
    for case in CASES:
        try:
            lines = case(list(good))
        except (StopIteration, IndexError, ValueError, ArithmeticError):
            fail(f"case {case.__name__} does not fit {args.lef}")
        if lines == good:
            fail(f"case {case.__name__} left {args.lef} as it was")
        write(args.folder, case.__name__, lines)
    print(f"bad_abstract: wrote {len(CASES)} cases into {args.folder}")
    if args.allowed:
        os.makedirs(args.allowed, exist_ok=True)
        try:
            lines = obstructions_differ(list(good))
        except (StopIteration, IndexError, ValueError, ArithmeticError):
            fail(f"{args.lef} has no obstructions to change")
        path = write(args.allowed, obstructions_differ.__name__, lines)
        print(f"bad_abstract: wrote {path}, whose obstructions alone differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
