#!/usr/bin/env python3
# Stuck-at test coverage of a shipping netlist

import argparse
import json
import sys

NAME = "check_test_coverage"
CLASS_KEYS = ("detected_flush", "detected_chain", "detected_pattern", "untestable_tied", "untestable_unused",
              "untestable_redundant", "macro_inputs", "macro_outputs", "test_setup", "scan_path", "aborted")


def cannot_run(message):
    print(f"{NAME}: {message}")
    print(f"{NAME}: FAIL (could not run)")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="hold the fault simulation's test coverage to its target")
    parser.add_argument("summary", help="summary.json of the fault simulation")
    parser.add_argument("--min-percent", type=float, required=True)
    args = parser.parse_args()

    # Read the summary and count the classes again
    print(f"{NAME}: reading {args.summary}")
    try:
        summary = json.load(open(args.summary))
        classes = summary["classes"]
        total = int(summary["faults"])
        counts = {key: int(classes[key]) for key in CLASS_KEYS}
        reported = float(summary["test_coverage"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        cannot_run(f"cannot read {args.summary}: {error}")
    if set(classes) - set(CLASS_KEYS):
        cannot_run(f"unknown classes {sorted(set(classes) - set(CLASS_KEYS))}")
    if sum(counts.values()) != total or total <= 0:
        cannot_run(f"the classes add up to {sum(counts.values())}, not to the {total} faults listed")
    detected = counts["detected_flush"] + counts["detected_chain"] + counts["detected_pattern"]
    untestable = counts["untestable_tied"] + counts["untestable_unused"] + counts["untestable_redundant"]
    coverage = 100 * detected / (total - untestable)
    if abs(coverage - 100 * reported) > 0.001:
        cannot_run(f"the summary gives {100 * reported:.3f}% where its classes give {coverage:.3f}%")

    # Judge
    verdict = "PASS" if coverage >= args.min_percent else "FAIL"
    print(f"{NAME}: {detected} detected, {untestable} untestable, {total - detected - untestable} not detected "
          f"of {total} faults")
    print(f"{NAME}: {verdict} test coverage {coverage:.2f}% (target {args.min_percent:g}%), fault coverage "
          f"{100 * detected / total:.2f}%, {summary.get('patterns', '?')} patterns")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
