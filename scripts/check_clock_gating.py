#!/usr/bin/env python3
# Share of flops behind clock gates

import argparse
import collections
import sys

import netlist

NAME = "check_clock_gating"


def group_of(name, depth=2):
    parts = name.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else parts[0]


def main():
    parser = argparse.ArgumentParser(description="share of flip-flops whose clock comes from a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--min-gated-pct", type=float, default=90.0)
    args = parser.parse_args()

    # Read the netlist
    print(f"{NAME}: reading {args.netlist}")
    try:
        design = netlist.Netlist(args.netlist)
    except (netlist.NetlistError, OSError) as error:
        netlist.fail(NAME, error)

    # Trace each flop clock to a gate or the root
    # A gate whose enable is tied high gates nothing, so its flops count as
    # free-running.
    flops = [i for i in design.instances if netlist.FLOP_CELLS.match(i.cell)]
    if not flops:
        netlist.fail(NAME, "no flip-flops found")
    gated = 0
    held_open = set()
    roots = collections.Counter()
    ungated = collections.Counter()
    for flop in flops:
        clock = flop.pins.get("CLK")
        if clock is None:
            netlist.fail(NAME, f"{flop.name} has no clock connection")
        try:
            kind, source, _ = netlist.trace_back(design, clock)
        except netlist.NetlistError as error:
            netlist.fail(NAME, f"{flop.name}: {error}")
        if kind == "gate":
            enable = source.pins.get("ENA", "1'b1")
            if netlist.is_constant(design, enable):
                held_open.add(source.name)
            else:
                gated += 1
                continue
        if kind in ("open", "constant"):
            netlist.fail(NAME, f"{flop.name} has no clock source ({source})")
        roots[source if isinstance(source, str) else f"{source.cell} {source.name}"] += 1
        ungated[group_of(flop.name)] += 1

    # Report the free-running flops
    print(f"{NAME}: {len(flops)} flip-flops, {gated} behind clock gates")
    if held_open:
        print(f"{NAME}: {len(held_open)} gates with a constant enable count as no gate")
    for root, count in roots.most_common(5):
        print(f"{NAME}: {count:6d} free-running flops clocked from {root}")
    for group, count in ungated.most_common(8):
        print(f"{NAME}: {count:6d} free-running flops in {group}")

    # Judge the gated share
    share = 100.0 * gated / len(flops)
    verdict = "PASS" if share >= args.min_gated_pct else "FAIL"
    print(f"{NAME}: {verdict} {share:.1f}% of {len(flops)} flops behind clock gates (limit {args.min_gated_pct:.0f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
