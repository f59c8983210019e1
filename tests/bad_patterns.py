#!/usr/bin/env python3
# STIL file with one expected bit flipped

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from stil import StilError, read_stil  # noqa: E402

ASSIGNMENT = re.compile(r'^(\s*)"([^"]+)" = ([^;]*);\s*$')
FLIP = {"L": "H", "H": "L"}


def main():
    parser = argparse.ArgumentParser(description="copy a STIL file with one expected output bit of its pattern flipped")
    parser.add_argument("stil")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Find the outputs and the lines of the pattern block
    try:
        directions = read_stil(args.stil).directions
    except StilError as error:
        raise SystemExit(f"bad_patterns: {error}")
    lines = open(args.stil).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.startswith("Pattern ")), None)
    if start is None:
        raise SystemExit(f"bad_patterns: {args.stil} has no pattern block")

    # Pick one strobed bit of one expected output at random
    candidates = []
    for index in range(start, len(lines)):
        match = ASSIGNMENT.match(lines[index])
        if match and directions.get(match.group(2)) == "Out" and re.search(r"[LH]", match.group(3)):
            candidates.append(index)
    if not candidates:
        raise SystemExit(f"bad_patterns: {args.stil} expects no output bit")
    generator = random.Random(args.seed)
    index = generator.choice(candidates)
    match = ASSIGNMENT.match(lines[index])
    data = match.group(3)
    places = [place for place, code in enumerate(data) if code in FLIP]
    place = generator.choice(places)
    data = data[:place] + FLIP[data[place]] + data[place + 1:]
    lines[index] = f'{match.group(1)}"{match.group(2)}" = {data};'

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"bad_patterns: {args.output}: {match.group(2)} on line {index + 1}, character {place + 1} flipped")


if __name__ == "__main__":
    main()
