#!/usr/bin/env python3
# Short fault lists with one planted error each

import argparse
import random
import sys

# Each planted error: the class that is taken, the columns written in place of its own, and what it means
PLANTS = {
    "chain": ("detected_pattern", ("detected", "detected_chain", "chain"),
              "a fault that only a capture pattern detects, listed as detected by the chain test"),
    "detected": ("untestable_unused", ("detected", "detected_flush", "flush"),
                 "a fault whose pin reaches no register or output, listed as detected by the flush"),
    "not-detected": ("detected_pattern", ("not_detected", "macro_outputs", "-"),
                     "a fault that the first capture patterns detect, listed as not detected (macro outputs)"),
}

# The correct fault kept beside each planted one
PARTNER = {"chain": "detected_chain", "detected": "detected_flush", "not-detected": "detected_flush"}


def main():
    parser = argparse.ArgumentParser(description="write a correct fault and a planted wrong verdict of a fault list")
    parser.add_argument("faults")
    parser.add_argument("output")
    parser.add_argument("--plant", choices=sorted(PLANTS), required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    taken, columns, meaning = PLANTS[args.plant]

    # Sort the fault list by class
    header = []
    rows = {}
    for line in open(args.faults):
        if line.startswith("#"):
            header.append(line)
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) == 6:
            rows.setdefault(words[4], []).append(words)
    if not rows.get(taken) or not rows.get(PARTNER[args.plant]):
        print(f"bad_faults: {args.faults} has no {taken} or no {PARTNER[args.plant]} fault")
        sys.exit(2)

    # Pick the planted fault and its correct partner
    # A pattern detection that shows in one of the first patterns keeps the
    # planted not-detected replay short, since it stops at its first mismatch.
    generator = random.Random(args.seed)
    candidates = rows[taken]
    if args.plant == "not-detected":
        earliest = min(int(words[5]) for words in candidates)
        candidates = [words for words in candidates if int(words[5]) <= earliest + 4]
    planted = generator.choice(candidates)
    partner = generator.choice(rows[PARTNER[args.plant]])
    planted = planted[:3] + list(columns)
    with open(args.output, "w") as stream:
        stream.writelines(header)
        for words in (partner, planted):
            stream.write("\t".join(words) + "\n")
    print(f"bad_faults: {args.output}: {planted[0]}/{planted[1]} stuck-at-{planted[2]}, {meaning}")


if __name__ == "__main__":
    main()
