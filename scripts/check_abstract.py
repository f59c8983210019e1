#!/usr/bin/env python3
# Abstract of a speed grade against the released abstract

# Coordinates are compared as written decimals, so that one manufacturing
# grid is a difference. Obstructions follow the routing inside and are shown,
# not judged.

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

NAME = "check_abstract"
SUPPLY_USES = ("POWER", "GROUND")
# Statements of the outline, in the order of the report
OUTLINE = ("SIZE", "ORIGIN", "CLASS", "SYMMETRY", "SITE", "FOREIGN")
# Statements before the macros
HEADER = ("VERSION", "NAMESCASESENSITIVE", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID")
# Statements that change how names and coordinates read
NOTATION = ("BUSBITCHARS", "DIVIDERCHAR", "DATABASE MICRONS", "MANUFACTURINGGRID")
WORD = re.compile(r'"[^"]*"|[^\s"]+|"')


class AbstractError(Exception):
    """A file that is not a whole abstract of the reader's kind."""


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        # (port, layer, rectangle) in the order of the file
        self.shapes = []

    def supply(self):
        return self.use in SUPPLY_USES


class Reader:
    """Statements of a LEF file, word by word, with their line numbers."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="ascii") as stream:
                text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise AbstractError(f"cannot read {path}: {error}")
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            for match in WORD.finditer(line):
                if match.group(0).startswith("#"):
                    break
                self.words.append((match.group(0), number))
        self.position = 0
        # Line where the statement last read began
        self.start = 0

    def done(self):
        return self.position >= len(self.words)

    def line(self):
        return self.words[min(self.position, len(self.words) - 1)][1] if self.words else 0

    def peek(self, count=1):
        return [word for word, _ in self.words[self.position:self.position + count]]

    def following(self, context):
        """The next word, which a file that goes on inside context has."""
        if self.done():
            raise AbstractError(f"{self.path} ends inside {context}: truncated")
        return self.words[self.position][0]

    def take(self, count, context):
        """The next count words of a statement without a semicolon."""
        if self.position + count > len(self.words):
            raise AbstractError(f"{self.path} ends inside {context}: truncated")
        words = [word for word, _ in self.words[self.position:self.position + count]]
        self.start = self.line()
        self.position += count
        return words

    def statement(self, context):
        """The words of the next statement up to its semicolon, without it."""
        self.start = self.line()
        words = []
        while not self.done():
            word, _ = self.words[self.position]
            self.position += 1
            if word == ";":
                return words
            words.append(word)
        raise AbstractError(f"{self.path} ends inside the statement of line {self.start} in {context}: truncated")

    def refuse(self, words, context):
        raise AbstractError(f"{self.path} line {self.start}: unparsed statement in {context}: {' '.join(words[:8])}")


def numbers(words, count, reader, context):
    """Exactly count finite decimals, or refuse the statement."""
    try:
        values = tuple(Decimal(word) for word in words)
    except InvalidOperation:
        values = ()
    if len(values) != count or len(words) != count or not all(value.is_finite() for value in values):
        reader.refuse(words, context)
    return values


def text(values):
    """Decimals as OpenROAD writes them: no trailing zeros."""
    return " ".join(f"{value.normalize():f}" for value in values)


def read_shapes(reader, context, port, shapes):
    """LAYER and RECT statements up to END, into shapes."""
    layer = None
    while reader.following(context) != "END":
        words = reader.statement(context)
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif words and words[0] == "RECT" and layer is not None:
            shapes.append((port, layer, numbers(words[1:], 4, reader, context)))
        else:
            reader.refuse(words, context)
    reader.take(1, context)


def read_pin(reader, name, line):
    pin = Pin(name)
    context = f"PIN {name}"
    ports = 0
    while reader.following(context) != "END":
        if reader.peek() == ["PORT"]:
            reader.take(1, context)
            ports += 1
            read_shapes(reader, f"{context} PORT {ports}", ports, pin.shapes)
        else:
            words = reader.statement(context)
            if len(words) == 2 and words[0] == "DIRECTION" and pin.direction is None:
                pin.direction = words[1]
            elif len(words) == 2 and words[0] == "USE" and pin.use is None:
                pin.use = words[1]
            else:
                reader.refuse(words, context)
    end = reader.take(2, context)
    if end[1] != name:
        reader.refuse(end, context)
    if not pin.shapes:
        raise AbstractError(f"{reader.path} line {line}: PIN {name} has no shape")
    return pin


def read_macro(reader, name):
    """Outline, pins in file order and obstructions of one macro."""
    context = f"MACRO {name}"
    macro = {"outline": {}, "pins": [], "obstructions": []}
    while reader.following(context) != "END":
        line = reader.line()
        if reader.peek() == ["PIN"]:
            pin_name = reader.take(2, context)[1]
            macro["pins"].append(read_pin(reader, pin_name, line))
        elif reader.peek() == ["OBS"]:
            reader.take(1, context)
            read_shapes(reader, f"{context} OBS", 0, macro["obstructions"])
        else:
            words = reader.statement(context)
            keyword = words[0] if words else ""
            if keyword not in OUTLINE or keyword in macro["outline"]:
                reader.refuse(words, context)
            if keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    reader.refuse(words, context)
                value = text(numbers(words[1::2], 2, reader, context)).replace(" ", " BY ")
            elif keyword == "ORIGIN":
                value = text(numbers(words[1:], 2, reader, context))
            elif keyword == "FOREIGN" and len(words) in (4, 5):
                value = " ".join([words[1], text(numbers(words[2:4], 2, reader, context))] + words[4:])
            elif len(words) >= 2:
                value = " ".join(words[1:])
            else:
                reader.refuse(words, context)
            macro["outline"][keyword] = value
    end = reader.take(2, context)
    if end[1] != name:
        reader.refuse(end, context)
    return macro


def read_abstract(path, macro_name):
    """Notation and the named macro of a LEF file."""
    reader = Reader(path)
    notation = {}
    macros = {}
    while True:
        reader.following("the library, before END LIBRARY")
        line = reader.line()
        if reader.peek() == ["MACRO"]:
            name = reader.take(2, "MACRO")[1]
            if name in macros:
                raise AbstractError(f"{path} line {line}: MACRO {name} a second time")
            macros[name] = read_macro(reader, name)
        elif reader.peek(2) == ["END", "LIBRARY"]:
            reader.take(2, "END LIBRARY")
            if not reader.done():
                raise AbstractError(f"{path} line {reader.line()}: text after END LIBRARY")
            break
        elif reader.peek() == ["UNITS"]:
            reader.take(1, "UNITS")
            while reader.following("UNITS") != "END":
                words = reader.statement("UNITS")
                if len(words) != 3:
                    reader.refuse(words, "UNITS")
                notation[" ".join(words[:2])] = text(numbers(words[2:], 1, reader, "UNITS"))
            if reader.take(2, "UNITS") != ["END", "UNITS"]:
                reader.refuse(["END"], "UNITS")
        else:
            words = reader.statement("the header")
            if len(words) != 2 or words[0] not in HEADER:
                reader.refuse(words, "the header")
            notation[words[0]] = words[1]
    if macro_name not in macros:
        raise AbstractError(f"{path} has no MACRO {macro_name} (it has {' '.join(macros) or 'none'})")
    macro = macros[macro_name]
    if not macro["pins"]:
        raise AbstractError(f"{path}: MACRO {macro_name} has no PIN")
    names = [pin.name for pin in macro["pins"]]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise AbstractError(f"{path}: MACRO {macro_name} has PIN {' '.join(twice[:5])} more than once")
    macro["notation"] = notation
    return macro


def shape_text(shape):
    port, layer, rectangle = shape
    return f"port {port} {layer} RECT {text(rectangle)}"


def shape_difference(reference, abstract):
    """Where the shape lists of one pin first differ, or None."""
    if reference == abstract:
        return None
    if sorted(reference) == sorted(abstract):
        return "the same shapes in another order"
    lengths = "" if len(reference) == len(abstract) else \
        f"{count(len(reference), 'shape')} in the reference, {len(abstract)} in the abstract; "
    for index, (expected, found) in enumerate(zip(reference, abstract), 1):
        if expected != found:
            return f"{lengths}shape {index}: reference {shape_text(expected)}, abstract {shape_text(found)}"
    return f"{lengths}the first {min(len(reference), len(abstract))} alike"


def layers(shapes):
    return list(dict.fromkeys(layer for _, layer, _ in shapes))


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def describe(pin):
    return (f"{pin.direction or 'no DIRECTION'} {pin.use or 'no USE'}, {count(len(pin.shapes), 'shape')} "
            f"on {' '.join(layers(pin.shapes))}")


def values(expected, found):
    """One value where both files agree, both where they don't."""
    return expected if expected == found else f"reference {expected}, abstract {found}"


def compare(reference, abstract, report):
    """Report every item of the abstract against the reference."""
    # Compare the notation and the outline
    for key in NOTATION:
        if key in reference["notation"] or key in abstract["notation"]:
            expected = reference["notation"].get(key, "none")
            found = abstract["notation"].get(key, "none")
            report("notation", f"notation {key}", expected == found, values(expected, found))
    for key in OUTLINE:
        # A macro without ORIGIN has its origin at 0 0.
        default = "0 0" if key == "ORIGIN" else "none"
        expected = reference["outline"].get(key, default)
        found = abstract["outline"].get(key, default)
        report("outline", f"outline {key}", expected == found, values(expected, found))

    # Compare the pin names, signal and supply apart
    reference_pins = {pin.name: pin for pin in reference["pins"]}
    abstract_pins = {pin.name: pin for pin in abstract["pins"]}
    supply = {pin.name for pin in reference["pins"] + abstract["pins"] if pin.supply()}
    for kind in ("signal", "supply"):
        expected = {name for name in reference_pins if (name in supply) == (kind == "supply")}
        found = {name for name in abstract_pins if (name in supply) == (kind == "supply")}
        missing = [pin.name for pin in reference["pins"] if pin.name in expected - found]
        extra = [pin.name for pin in abstract["pins"] if pin.name in found - expected]
        if missing or extra:
            detail = (f"{len(missing)} missing from the abstract ({' '.join(missing[:5]) or 'none'}), "
                      f"{len(extra)} not in the reference ({' '.join(extra[:5]) or 'none'})")
        else:
            detail = f"{len(expected)} pins" + (f": {' '.join(sorted(expected))}" if kind == "supply" else "")
        report(f"{kind} pins", f"{kind} pin names", not missing and not extra, detail)

    # Compare the order of the pins that both have
    expected = [pin.name for pin in reference["pins"] if pin.name in abstract_pins]
    found = [pin.name for pin in abstract["pins"] if pin.name in reference_pins]
    if expected == found:
        report("pin order", "pin order", True, f"{len(expected)} pins in the same order")
    else:
        index = next(index for index, (one, other) in enumerate(zip(expected, found)) if one != other)
        report("pin order", "pin order", False, f"pin {index + 1} of the common pins is {expected[index]} "
               f"in the reference, {found[index]} in the abstract")

    # Compare each pin's direction, use and shapes
    for pin in reference["pins"] + [pin for pin in abstract["pins"] if pin.name not in reference_pins]:
        kind = "supply" if pin.name in supply else "signal"
        item = f"{kind} pin {pin.name}"
        expected = reference_pins.get(pin.name)
        found = abstract_pins.get(pin.name)
        if expected is None or found is None:
            report(f"{kind} pins", item, False, "not in the " + ("abstract" if found is None else "reference"))
            continue
        differences = []
        for key in ("direction", "use"):
            if getattr(expected, key) != getattr(found, key):
                differences.append(f"{key.upper()} {getattr(expected, key)} in the reference, "
                                   f"{getattr(found, key)} in the abstract")
        shapes = shape_difference(expected.shapes, found.shapes)
        if shapes:
            differences.append(shapes)
        report(f"{kind} pins", item, not differences, "; ".join(differences) or describe(expected))


def obstructions(macro):
    shapes = macro["obstructions"]
    return f"{count(len(shapes), 'shape')} on {' '.join(layers(shapes)) or 'no layer'}"


def main():
    parser = argparse.ArgumentParser(description="a grade's abstract against the committed abstract of release 1.4")
    parser.add_argument("--reference", required=True, help="committed abstract of release 1.4")
    parser.add_argument("--abstract", required=True, help="abstract of the grade")
    parser.add_argument("--macro", default="jacamar_dsra")
    args = parser.parse_args()

    # Read both abstracts
    macros = {}
    for label, path in (("reference", args.reference), ("abstract", args.abstract)):
        print(f"{NAME}: reading the {label} {path}")
        try:
            macros[label] = read_abstract(path, args.macro)
        except AbstractError as error:
            print(f"{NAME}: read {label}: FAIL {error}")
            continue
        pins = macros[label]["pins"]
        supply = [pin.name for pin in pins if pin.supply()]
        print(f"{NAME}: {label}: MACRO {args.macro}, {len(pins)} pins ({len(pins) - len(supply)} signal, "
              f"{len(supply)} supply: {' '.join(supply) or 'none'}), obstructions {obstructions(macros[label])}")
    if len(macros) < 2:
        print(f"{NAME}: FAIL {2 - len(macros)} of the two files refused, nothing compared")
        return 1

    # Judge every item
    counts = {}
    failed = []

    def report(group, item, passes, detail):
        print(f"{NAME}: {item}: {'PASS' if passes else 'FAIL'} {detail}")
        passed, total = counts.get(group, (0, 0))
        counts[group] = (passed + passes, total + 1)
        if not passes:
            failed.append(item)

    compare(macros["reference"], macros["abstract"], report)

    # Show the obstructions, which may differ
    reference, abstract = obstructions(macros["reference"]), obstructions(macros["abstract"])
    same = macros["reference"]["obstructions"] == macros["abstract"]["obstructions"]
    print(f"{NAME}: obstructions (not judged): reference {reference}; abstract {abstract}; "
          f"{'the same' if same else 'they differ'}")

    # Sum up
    total = sum(count for _, count in counts.values())
    groups = ", ".join(f"{group} {passed} of {count}" for group, (passed, count) in counts.items())
    print(f"{NAME}: summary: {total - len(failed)} of {total} items pass ({groups})")
    if failed:
        print(f"{NAME}: FAIL {len(failed)} items differ from the reference: {', '.join(failed[:8])}"
              f"{', ...' if len(failed) > 8 else ''}")
        return 1
    print(f"{NAME}: PASS {args.abstract} has the outline and pins of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
