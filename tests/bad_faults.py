#!/usr/bin/env python3
# Short fault list with one verdict turned round

import argparse
import random


def main():
    parser = argparse.ArgumentParser(description="write two detected faults of a fault list, one of them listed as "
                                                 "not detected")
    parser.add_argument("faults")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Take the detected faults
    # Only detected faults are kept, because a replay confirms them at its
    # first mismatch, and the turned one is then the only verdict in doubt.
    header = []
    rows = {"detected": []}
    for line in open(args.faults):
        if line.startswith("#"):
            header.append(line)
            continue
        words = line.rstrip("\n").split("\t")
        if len(words) == 6 and words[3] in rows:
            rows[words[3]].append(words)
    if len(rows["detected"]) < 2:
        raise SystemExit(f"bad_faults: {args.faults} needs two detected faults")

    # Keep one as it is, and turn the other round
    generator = random.Random(args.seed)
    turned, detected = generator.sample(rows["detected"], 2)
    turned = turned[:3] + ["not_detected"] + turned[4:5] + ["-"]
    with open(args.output, "w") as stream:
        stream.writelines(header)
        for words in (detected, turned):
            stream.write("\t".join(words) + "\n")
    print(f"bad_faults: {args.output}: {turned[0]}/{turned[1]} stuck-at-{turned[2]} listed as not detected")


if __name__ == "__main__":
    main()
