#!/usr/bin/env python3
# Decap cell capacitance and leakage

import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

SCRIPT = "decap_cells"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELLS = ("DECAPx1_ASAP7_75t_R", "DECAPx2_ASAP7_75t_R", "DECAPx4_ASAP7_75t_R",
         "DECAPx6_ASAP7_75t_R", "DECAPx10_ASAP7_75t_R")
CORNERS = ("tt", "ss", "ff")
FREQUENCIES = (1e8, 2e8, 5e8, 1e9, 2e9)
MAX_SPREAD = 0.01
MAX_DISAGREEMENT = 0.03
SIMULATION_TIMEOUT = 600

# The extractor shorts some nodes with 10 uohm resistors. Their conductance
# swamps the tight current tolerance that the pA leakage needs, and the
# operating point then fails to converge, so they are raised to 10 mohm.
MIN_RESISTANCE = 0.01

# The supply steps by 2% of nominal, from 1% below it to 1% above, so that
# the charge gives the capacitance at nominal to second order.
STEP = 0.02
STEP_AT = 1e-9
STEP_RISE = 20e-12
CHARGE_FROM = 0.5e-9
CHARGE_TO = 3e-9

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"{SCRIPT}: {message}")
    print(f"{SCRIPT}: FAIL")
    sys.exit(2)


def significant(value, digits=3):
    return float(f"{value:.{digits}g}")


def need_file(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} not found")
    return path


def read_corner(liberty):
    with gzip.open(liberty, "rt") if liberty.endswith(".gz") else open(liberty) as stream:
        head = stream.read(20000)
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*({NUMBER})\s*;", head, re.M)
        if not match:
            fail(f"no {key} in {liberty}")
        values[key] = float(match.group(1))
    return values["nom_voltage"], values["nom_temperature"]


def read_sizes(lef, cells):
    text = open(lef).read()
    sizes = {}
    for cell in cells:
        match = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$.*?^\s*SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;",
                          text, re.M | re.S)
        if not match:
            fail(f"cell {cell} not found in {lef}")
        sizes[cell] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_subcircuits(path):
    lines = []
    for raw in open(path):
        line = raw.rstrip("\n")
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        elif line.strip() and not line.lstrip().startswith("*"):
            lines.append(line)

    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {"name": words[1], "ports": words[2:], "body": []}
            subcircuits[words[1].lower()] = current
        elif keyword == ".ends":
            current = None
        elif current is not None:
            current["body"].append(words)
    return subcircuits


# Rewrite device lines for the OSDI model
# ngspice sends only instances whose names begin with N to an OSDI model,
# and BSIM-CMG takes no W, which the fin count already sets.
def rewrite_body(subcircuit, devices, raised):
    lines = []
    for words in subcircuit["body"]:
        words = [word for word in words if not word.startswith("$")]
        kind = words[0][0].lower()
        if kind == "r" and len(words) >= 4 and re.fullmatch(NUMBER, words[3]):
            if float(words[3]) < MIN_RESISTANCE:
                words[3] = f"{MIN_RESISTANCE:g}"
                raised.append(words[0])
        elif kind == "m":
            if len(words) < 6:
                fail(f"device line in {subcircuit['name']} has no model: {' '.join(words)}")
            name, drain, gate, source, body, model = words[:6]
            parameters = [word for word in words[6:] if not word.lower().startswith("w=")]
            polarity = model.lower()[:4]
            if polarity not in ("nmos", "pmos"):
                fail(f"device {name} in {subcircuit['name']} has an unknown model {model}")
            fins = [int(word.split("=")[1]) for word in parameters if word.lower().startswith("nfin=")]
            devices.append({"name": "N" + name, "gate": gate, "polarity": polarity, "fins": sum(fins)})
            words = ["N" + name, drain, gate, source, body, model] + parameters
        elif kind not in ("r", "c", "x"):
            fail(f"element {words[0]} in {subcircuit['name']} is not a device, resistor, capacitor or instance")
        lines.append(" ".join(words))
    return lines


def write_cell(subcircuits, cell, path):
    top = subcircuits[cell.lower()]
    ports = {port.upper() for port in top["ports"]}
    if ports != {"VDD", "VSS"}:
        fail(f"cell {cell} has ports {' '.join(top['ports'])}, not VDD and VSS")

    # Collect the parasitic subcircuits below the cell
    order = []
    pending = [top]
    while pending:
        subcircuit = pending.pop()
        order.append(subcircuit)
        for words in subcircuit["body"]:
            if words[0][0].lower() != "x":
                continue
            reference = [word for word in words if "=" not in word][-1]
            if reference.lower() not in subcircuits:
                fail(f"subcircuit {reference} of {cell} not found in the netlist")
            child = subcircuits[reference.lower()]
            if child not in order and child not in pending:
                pending.append(child)

    devices = []
    raised = []
    text = []
    elements = {"r": 0, "c": 0}
    for subcircuit in reversed(order):
        body = rewrite_body(subcircuit, devices if subcircuit is top else [], raised)
        for line in body:
            if line[0].lower() in elements:
                elements[line[0].lower()] += 1
        text.append(f".subckt {subcircuit['name']} {' '.join(subcircuit['ports'])}")
        text.extend(body)
        text.append(".ends")
    if not devices:
        fail(f"cell {cell} holds no transistors")
    with open(path, "w") as stream:
        stream.write("* " + cell + "\n" + "\n".join(text) + "\n")
    elements["raised"] = len(raised)
    return top["ports"], devices, elements


def deck_text(cell, corner, model_file, voltage, temperature, ports, devices, small_signal):
    nodes = {"VDD": "vdd", "VSS": "0"}
    instance = " ".join(nodes[port.upper()] for port in ports)
    low = voltage * (1 - STEP / 2)
    high = voltage * (1 + STEP / 2)
    lines = [
        f"{cell} supply capacitance and leakage, {corner} corner",
        f".include {model_file}",
        f".include {cell}.sub",
        f".temp {temperature}",
        ".option abstol=1e-18 reltol=1e-5 chgtol=1e-22",
        f"VSUPPLY vdd 0 dc {voltage} ac 1 pwl(0 {low} {STEP_AT} {low} {STEP_AT + STEP_RISE} {high})",
        f"XCELL {instance} {cell}",
        ".control",
        "op",
        "let leakage = -i(vsupply)",
        'echo "DECAP LEAK $&leakage"',
    ]

    # Report each gate, to show that the cell settled with every device on
    for device in devices:
        if device["gate"].upper() in nodes:
            continue
        lines.append(f"let gate = v(xcell.{device['gate'].lower()})")
        lines.append(f'echo "DECAP GATE {device["name"]} {device["polarity"]} $&gate"')

    if small_signal:
        lines.append(f"foreach point {' '.join(f'{f:g}' for f in FREQUENCIES)}")
        lines.append("ac lin 1 $point $point")
        lines.append("let capacitance = -imag(i(vsupply)) / (2 * pi * frequency)")
        lines.append('echo "DECAP AC $&frequency $&capacitance"')
        lines.append("end")
        lines.append(f"tran 0.2p {CHARGE_TO} 0 0.5p")
        lines.append(f"meas tran charge integ i(vsupply) from={CHARGE_FROM} to={CHARGE_TO}")
        lines.append(f"meas tran current_before find i(vsupply) at={STEP_AT - 0.1e-9}")
        lines.append(f"meas tran current_after find i(vsupply) at={CHARGE_TO}")
        lines.append('echo "DECAP TRAN $&charge $&current_before $&current_after"')
    lines += [".endc", ".end", ""]
    return "\n".join(lines)


def run_deck(work, deck):
    log = deck[:-3] + ".log"
    with open(os.path.join(work, log), "w") as stream:
        try:
            result = subprocess.run(["ngspice", "-b", deck], cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT)
        except subprocess.TimeoutExpired:
            fail(f"ngspice ran past {SIMULATION_TIMEOUT} s on {deck} (log {log})")
    text = open(os.path.join(work, log)).read()
    if result.returncode != 0:
        errors = [line for line in text.splitlines() if "rror" in line][:5]
        fail(f"ngspice exited with {result.returncode} on {deck} (log {log}): " + " | ".join(errors))
    for line in text.splitlines():
        if line.startswith("Error") or "Simulation interrupted" in line or "DC solution failed" in line:
            fail(f"ngspice reported an error on {deck} (log {log}): {line.strip()}")

    # Parse the marked lines
    results = {"LEAK": [], "GATE": [], "AC": [], "TRAN": []}
    patterns = {
        "LEAK": re.compile(rf"^DECAP LEAK ({NUMBER})$"),
        "GATE": re.compile(rf"^DECAP GATE (\S+) (nmos|pmos) ({NUMBER})$"),
        "AC": re.compile(rf"^DECAP AC ({NUMBER}) ({NUMBER})$"),
        "TRAN": re.compile(rf"^DECAP TRAN ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    }
    for line in text.splitlines():
        if not line.startswith("DECAP "):
            continue
        kind = line.split()[1]
        match = patterns[kind].match(line.strip()) if kind in patterns else None
        if not match:
            fail(f"cannot parse ngspice output line in {log}: {line.strip()}")
        results[kind].append(match.groups())
    ignored = sorted(set(re.findall(r"unrecognized parameter \((\w+)\) - ignored", text)))
    return results, ignored


def main():
    parser = argparse.ArgumentParser(description="measure supply capacitance and leakage of the decap cells")
    parser.add_argument("--netlist", default=os.path.join(KIT, "netlist", "asap7sc7p5t_28_R.sp"))
    parser.add_argument("--models", default=os.path.join(KIT, "models", "ngspice"))
    parser.add_argument("--osdi", default=os.path.join(KIT, "models", "osdi", "bsimcmg.osdi"))
    parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"))
    parser.add_argument("--liberty", default=os.path.join(PLATFORM, "lib", "NLDM"))
    parser.add_argument("--cells", nargs="+", default=list(CELLS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Check the simulator and the kit files
    if shutil.which("ngspice") is None:
        fail("ngspice not found on PATH")
    version = subprocess.run(["ngspice", "-v"], capture_output=True, text=True).stdout
    match = re.search(r"ngspice-\S+", version)
    version = match.group(0) if match else "ngspice, version unknown"
    need_file(args.netlist, "netlist")
    need_file(args.osdi, "OSDI model")
    need_file(args.lef, "LEF")
    models = {corner: need_file(os.path.join(args.models, f"7nm_{corner.upper()}.pm"), f"{corner} model")
              for corner in CORNERS}

    # Read the corners from the Liberty files
    corners = {}
    for corner in CORNERS:
        found = sorted(glob.glob(os.path.join(args.liberty, f"asap7sc7p5t_INVBUF_RVT_{corner.upper()}_nldm_*.lib*")))
        if not found:
            fail(f"no INVBUF RVT {corner} Liberty file in {args.liberty}")
        voltage, temperature = read_corner(found[-1])
        corners[corner] = {"voltage_V": voltage, "temperature_C": temperature, "liberty": found[-1]}
        print(f"{SCRIPT}: {corner} corner at {voltage:g} V and {temperature:g} C from {os.path.basename(found[-1])}")

    # Find the cells in the netlist and the LEF
    print(f"{SCRIPT}: reading {args.netlist}")
    subcircuits = read_subcircuits(args.netlist)
    for cell in args.cells:
        if cell.lower() not in subcircuits:
            fail(f"cell {cell} not found in {args.netlist}")
    sizes = read_sizes(args.lef, args.cells)

    # Load the OSDI model from a .spiceinit beside the decks
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, ".spiceinit"), "w") as stream:
        stream.write(f"osdi {os.path.abspath(args.osdi)}\n")

    cells = {}
    ignored_parameters = set()
    for cell in args.cells:
        ports, devices, elements = write_cell(subcircuits, cell, os.path.join(args.work, f"{cell}.sub"))
        fins = sum(device["fins"] for device in devices)
        print(f"{SCRIPT}: {cell}: {len(devices)} transistors, {fins} fins, "
              f"{elements['r']} resistors and {elements['c']} capacitors of layout parasitics, "
              f"{elements['raised']} resistors raised to {MIN_RESISTANCE:g} ohm")

        # Simulate every corner, and the capacitance at tt only
        leakage = {}
        for corner in CORNERS:
            voltage = corners[corner]["voltage_V"]
            temperature = corners[corner]["temperature_C"]
            deck = f"{cell}_{corner}.sp"
            with open(os.path.join(args.work, deck), "w") as stream:
                stream.write(deck_text(cell, corner, os.path.abspath(models[corner]), voltage, temperature,
                                       ports, devices, corner == "tt"))
            print(f"{SCRIPT}: {cell}: simulating {deck}")
            results, ignored = run_deck(args.work, deck)
            ignored_parameters.update(ignored)

            # Check the operating point
            if len(results["LEAK"]) != 1:
                fail(f"no leakage line in the log of {deck}")
            current = float(results["LEAK"][0][0])
            if current <= 0:
                fail(f"{cell} {corner}: supply current {current:g} A is not positive")
            gates = results["GATE"]
            if len(gates) != sum(1 for device in devices if device["gate"].upper() not in ("VDD", "VSS")):
                fail(f"{cell} {corner}: {len(gates)} gate lines in the log of {deck}, expected one a transistor")
            for name, polarity, value in gates:
                on = float(value) > 0.9 * voltage if polarity == "nmos" else float(value) < 0.1 * voltage
                if not on:
                    fail(f"{cell} {corner}: gate of {name} settled at {float(value):.3g} V, so the {polarity} is off")
            leakage[corner] = current * voltage * 1e9
            print(f"{SCRIPT}: {cell}: {corner} leakage {leakage[corner]:.3g} nW at {voltage:g} V, {temperature:g} C")

            if corner != "tt":
                continue

            # Take the capacitance from the small-signal current
            if len(results["AC"]) != len(FREQUENCIES):
                fail(f"{cell}: {len(results['AC'])} AC lines in the log of {deck}, expected {len(FREQUENCIES)}")
            by_frequency = [(float(frequency), float(value)) for frequency, value in results["AC"]]
            for frequency, value in by_frequency:
                if value <= 0:
                    fail(f"{cell}: capacitance {value:g} F at {frequency:g} Hz is not positive")
                print(f"{SCRIPT}: {cell}: AC at {frequency / 1e6:g} MHz: {value * 1e15:.4g} fF")
            values = [value for _, value in by_frequency]
            spread = (max(values) - min(values)) / min(values)
            if spread > MAX_SPREAD:
                fail(f"{cell}: capacitance changes by {spread:.2%} from {FREQUENCIES[0]:g} to {FREQUENCIES[-1]:g} Hz, "
                     f"more than {MAX_SPREAD:.0%}")
            capacitance = values[0]

            # Check it against the charge of a supply step
            if len(results["TRAN"]) != 1:
                fail(f"no transient line in the log of {deck}")
            charge, before, after = (float(value) for value in results["TRAN"][0])
            static = before * (STEP_AT - CHARGE_FROM) + after * (CHARGE_TO - STEP_AT)
            transient = -(charge - static) / (voltage * STEP)
            if transient <= 0:
                fail(f"{cell}: transient capacitance {transient:g} F is not positive")
            disagreement = abs(transient - capacitance) / capacitance
            print(f"{SCRIPT}: {cell}: transient {transient * 1e15:.4g} fF, AC {capacitance * 1e15:.4g} fF, "
                  f"{disagreement:.2%} apart")
            if disagreement > MAX_DISAGREEMENT:
                fail(f"{cell}: AC and transient capacitance differ by {disagreement:.2%}, more than {MAX_DISAGREEMENT:.0%}")

        width, height = sizes[cell]
        area = width * height
        cells[cell] = {
            "width_um": width,
            "height_um": height,
            "area_um2": significant(area, 4),
            "transistors": len(devices),
            "fins": fins,
            "layout_parasitics": {"resistors": elements["r"], "capacitors": elements["c"]},
            "capacitance_fF": significant(capacitance * 1e15),
            "capacitance_transient_fF": significant(transient * 1e15),
            "capacitance_by_frequency_fF": {f"{frequency / 1e6:g} MHz": significant(value * 1e15, 4)
                                            for frequency, value in by_frequency},
            "capacitance_fF_per_um2": significant(capacitance * 1e15 / area),
            "leakage_nW": {corner: significant(leakage[corner]) for corner in CORNERS},
        }

    # Write the table
    if ignored_parameters:
        print(f"{SCRIPT}: ngspice ignored the model parameters {', '.join(sorted(ignored_parameters))}")
    table = {
        "generated_by": {
            "script": "scripts/decap_cells.py",
            "simulator": version,
            "inputs": {
                "netlist": args.netlist,
                "osdi": args.osdi,
                "models": {corner: models[corner] for corner in CORNERS},
                "lef": args.lef,
                "liberty": {corner: corners[corner]["liberty"] for corner in CORNERS},
            },
        },
        "about": "Capacitance between VDD and VSS and static leakage of the regular-Vt decap cells, "
                 "from transistor-level simulation of the kit's cell netlists with its BSIM-CMG models. "
                 "Capacitance is taken at the tt corner, leakage at every corner, each at the nominal "
                 "voltage and temperature of that corner's Liberty files.",
        "method": {
            "capacitance": "small-signal AC at the tt bias, imaginary supply current over 2 pi f V, "
                           "reported at the lowest frequency",
            "capacitance_transient": f"supply stepped from {1 - STEP / 2:g} to {1 + STEP / 2:g} of nominal, "
                                     "supply charge less leakage over the step",
            "frequencies_Hz": [int(frequency) for frequency in FREQUENCIES],
            "max_frequency_spread": MAX_SPREAD,
            "max_ac_transient_disagreement": MAX_DISAGREEMENT,
            "leakage": "supply current times supply voltage at the DC operating point",
            "min_resistance_ohm": MIN_RESISTANCE,
            "ignored_model_parameters": sorted(ignored_parameters),
        },
        "corners": {corner: {"voltage_V": corners[corner]["voltage_V"],
                             "temperature_C": corners[corner]["temperature_C"]} for corner in CORNERS},
        "cells": cells,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as stream:
        json.dump(table, stream, indent=2)
        stream.write("\n")
    print(f"{SCRIPT}: wrote {args.output} for {len(cells)} cells")
    print(f"{SCRIPT}: PASS")


if __name__ == "__main__":
    main()
