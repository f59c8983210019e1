#!/usr/bin/env python3
# Core clock skew and port register arrivals

import argparse
import sys

import clock_tree
import netlist

NAME = "check_clock_skew"


def main():
    parser = argparse.ArgumentParser(description="core clock skew over every sink, and port registers against the mean")
    parser.add_argument("folder", help="folder of measure_clock_tree.tcl results")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corners", default="slow fast typical")
    parser.add_argument("--max-skew-ps", type=float, default=80.0)
    parser.add_argument("--max-port-offset-ps", type=float, default=50.0)
    args = parser.parse_args()

    # Read the mode at every corner
    print(f"{NAME}: reading {args.folder}")
    try:
        measurements = [m for m in clock_tree.read_measurements(args.folder) if m.mode == args.mode]
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    missing = sorted(set(args.corners.split()) - {m.corner for m in measurements})
    if missing:
        netlist.fail(NAME, f"no {args.mode} measurement for {', '.join(missing)}")

    # Judge each corner
    # Arrivals are the late rising edge at the sink. The mean is taken over
    # register clock pins, as the port budgets are.
    failures = []
    worst_skew = 0.0
    worst_offset = 0.0
    for measurement in measurements:
        sinks = [r for r in measurement.rows if r["kind"] in ("register", "macro") and args.clock in r["clocks"]]
        registers = [r for r in sinks if r["kind"] == "register"]
        ports = [r for r in registers if r["port_register"]]
        if not registers or not ports:
            netlist.fail(NAME, f"{measurement.corner}: no {args.clock} registers or no port registers")
        early = min(sinks, key=lambda r: r["arrival_ps"])
        late = max(sinks, key=lambda r: r["arrival_ps"])
        skew = late["arrival_ps"] - early["arrival_ps"]
        mean = sum(r["arrival_ps"] for r in registers) / len(registers)
        farthest = max(ports, key=lambda r: abs(r["arrival_ps"] - mean))
        offset = farthest["arrival_ps"] - mean
        macros = [r for r in sinks if r["kind"] == "macro"]
        macro_span = ""
        if macros:
            macro_span = (f", macros {min(r['arrival_ps'] for r in macros):.0f} to "
                          f"{max(r['arrival_ps'] for r in macros):.0f} ps")
        print(f"{NAME}: {measurement.corner:7s} {len(sinks)} sinks, arrival {early['arrival_ps']:.0f} to "
              f"{late['arrival_ps']:.0f} ps, skew {skew:.1f} ps (limit {args.max_skew_ps:.0f}){macro_span}")
        print(f"{NAME}: {measurement.corner:7s} earliest {early['pin']}, latest {late['pin']}")
        print(f"{NAME}: {measurement.corner:7s} {len(ports)} port registers, mean {mean:.1f} ps, farthest "
              f"{offset:+.1f} ps at {farthest['pin']} (limit {args.max_port_offset_ps:.0f})")
        worst_skew = max(worst_skew, skew)
        worst_offset = max(worst_offset, abs(offset))
        if skew > args.max_skew_ps:
            failures.append(f"skew at {measurement.corner}")
        if abs(offset) > args.max_port_offset_ps:
            failures.append(f"port registers at {measurement.corner}")

    verdict = "FAIL" if failures else "PASS"
    print(f"{NAME}: {verdict} skew {worst_skew:.1f} ps (limit {args.max_skew_ps:.0f}), port registers within "
          f"{worst_offset:.1f} ps of the mean (limit {args.max_port_offset_ps:.0f})"
          + (f", over: {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
