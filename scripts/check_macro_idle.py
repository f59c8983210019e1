#!/usr/bin/env python3
# Macro clocks stopped at idle

import argparse
import collections
import json
import re
import sys

import netlist

NAME = "check_macro_idle"
CLOCK_PINS = ("clk", "rclk", "wclk")


def read_toggles(path):
    text = open(path).read()
    toggles = {}
    for name, unknown, count in re.findall(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX (\d+)\) \(TC (\d+)\)", text, re.M):
        toggles[re.sub(r"\\(.)", r"\1", name)] = (int(count), int(unknown))
    if not toggles:
        raise netlist.NetlistError(f"{path} holds no net activity")
    return toggles


def main():
    parser = argparse.ArgumentParser(description="every macro clock behind its own gate, and no macro clock edge at idle")
    parser.add_argument("netlist")
    parser.add_argument("--idle", required=True, help="summary of the idle run's activity")
    args = parser.parse_args()

    # Read the netlist and the idle run
    print(f"{NAME}: reading {args.netlist}")
    try:
        design = netlist.Netlist(args.netlist)
        run = json.load(open(args.idle))
        toggles = read_toggles(run["saif"])
    except (OSError, KeyError, ValueError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    if run.get("bench") != "PASS":
        netlist.fail(NAME, "the idle run did not pass the bench on the netlist")
    macros = design.macros()
    if len(macros) != 13:
        netlist.fail(NAME, f"found {len(macros)} macros, not 13")
    print(f"{NAME}: idle window {run['start_ns']:.1f} to {run['end_ns']:.1f} ns")

    # Trace each macro clock pin to its gate
    gate_users = collections.defaultdict(list)
    faults = []
    pins = []
    for macro in macros:
        for pin in CLOCK_PINS:
            net = macro.pins.get(pin)
            if net is None:
                continue
            kind, source, _ = netlist.trace_back(design, net)
            if kind != "gate":
                faults.append(f"{macro.name}/{pin} is not behind a clock gate")
                gate = None
            else:
                gate = source
                gate_users[gate.name].append(f"{macro.name}/{pin}")
                if netlist.is_constant(design, gate.pins.get("ENA", "1'b1")):
                    faults.append(f"{macro.name}/{pin}: gate {gate.name} has a constant enable")
            pins.append((macro, pin, net, gate))
    for gate, users in gate_users.items():
        owners = {user.split("/")[0] for user in users}
        if len(owners) > 1:
            faults.append(f"gate {gate} clocks {len(owners)} macros")

    # Count clock edges at idle
    running = 0
    for macro, pin, net, gate in pins:
        if net not in toggles:
            netlist.fail(NAME, f"no activity for {macro.name}/{pin} (net {net})")
        count, unknown = toggles[net]
        state = "stopped" if count == 0 and unknown == 0 else f"{count} toggles, {unknown} ps unknown"
        print(f"{NAME}: {macro.cell:18s} {macro.name}/{pin}: {state}")
        if count or unknown:
            running += 1
    for fault in faults:
        print(f"{NAME}: {fault}")

    verdict = "FAIL" if running or faults else "PASS"
    print(f"{NAME}: {verdict} {running} of {len(pins)} macro clock pins toggle at idle, {len(faults)} faults in their gating")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
