#!/usr/bin/env python3
# IR drop pictures for the hand-off

import argparse
import csv
import hashlib
import json
import os
import re
import subprocess
import zlib

import numpy

import check_ir_drop
import netlist
from rst_page import rst_table, wrapped

NAME = "ir_pictures"
WIDTH = 480
MAP_WIDTH = 396
TITLE_HEIGHT = 26
TEXT_HEIGHT = 60


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def search(pattern, path):
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    match = re.search(pattern, open(path).read(), re.M)
    if match is None:
        raise InputError(f"{path} does not hold {pattern!r}")
    return match


def instance_names(path):
    with open(path) as stream:
        header = next(csv.reader(stream))
        if "Instance" not in header:
            raise InputError(f"{path} has no Instance column")
        column = header.index("Instance")
        return [row[column].replace("\\", "") for row in csv.reader(stream)]


def macro_names(def_file):
    masters = "|".join(netlist.MACRO_NAMES)
    with open(def_file) as stream:
        text = stream.read()
    names = {name.replace("\\", "") for name in re.findall(rf"^\s*- (\S+) (?:{masters}) ", text, re.M)}
    if not names:
        raise InputError(f"{def_file} places no macro")
    return names


def provenance(signoff_dir, def_file):
    """Confirm that the IR results are of this layout with the workload's activity, and return their source."""
    report_path = os.path.join(signoff_dir, "report.json")
    if not os.path.exists(report_path):
        raise InputError(f"missing {report_path}")
    report = json.load(open(report_path))
    recorded = report.get("inputs", {}).get(def_file)
    if recorded is None:
        raise InputError(f"{report_path} does not name {def_file} as an input")
    print(f"{NAME}: comparing {def_file} with the layout of the sign-off run")
    if recorded != sha256(def_file):
        raise InputError(f"{def_file} has changed since the sign-off run in {signoff_dir}")

    # Power script, activity and window of the IR analysis
    power_tcl = os.path.join(signoff_dir, "power", "power.tcl")
    annotate = search(r'^set ::so::annotate "([^"]+)"', power_tcl).group(1)
    search(r"^source \$::so::annotate$", power_tcl)
    if os.path.dirname(annotate) != os.path.realpath(os.path.join(signoff_dir, "activity")):
        raise InputError(f"{power_tcl} reads the activity {annotate}, not that of the sign-off bench run")
    command = os.path.join(signoff_dir, "activity", "run.log.cmd")
    test = search(r"\+test=(\w+)", command).group(1)
    start = float(search(r"\+so_from_ns=([\d.]+)", command).group(1))
    end = float(search(r"\+so_to_ns=([\d.]+)", command).group(1))
    if test != "workload":
        raise InputError(f"the IR power comes from bench test {test}, not the workload")
    search(r"^BENCH PASS$", os.path.join(signoff_dir, "activity", "run.log"))
    watts = float(search(r"^Total power\s*:\s*(\S+)", os.path.join(signoff_dir, "ir", "VDD.log")).group(1))
    return {"verdict": report.get("verdict"), "test": test, "start": start, "end": end, "power_mw": 1000 * watts,
            "macro_mw": report.get("figures", {}).get("macro_power_mw")}


def read_png(path):
    """Read back an 8-bit RGB picture without row filters, as the check writes it."""
    data = open(path, "rb").read()
    chunks = {}
    position = 8
    while position < len(data):
        length = int.from_bytes(data[position:position + 4], "big")
        kind = data[position + 4:position + 8]
        chunks[kind] = chunks.get(kind, b"") + data[position + 8:position + 8 + length]
        position += 12 + length
    width, height, depth, colour = (int.from_bytes(chunks[b"IHDR"][0:4], "big"),
                                    int.from_bytes(chunks[b"IHDR"][4:8], "big"), chunks[b"IHDR"][8], chunks[b"IHDR"][9])
    if depth != 8 or colour != 2:
        raise InputError(f"{path} is not 8-bit RGB")
    rows = numpy.frombuffer(zlib.decompress(chunks[b"IDAT"]), numpy.uint8).reshape(height, 1 + 3 * width)
    if rows[:, 0].any():
        raise InputError(f"{path} uses row filters")
    return rows[:, 1:].reshape(height, width, 3)


def compose(work, rail, x, y, drop, limit_v, supply, figure, picture):
    # Draw the map and scale with the check's own drawing
    plain = os.path.join(work, f"{rail}_map.png")
    check_ir_drop.draw_map(plain, x, y, drop, limit_v)
    image = read_png(plain)
    white = numpy.flatnonzero((image == 255).all(axis=(0, 2)))
    if not len(white):
        raise InputError(f"{plain} has no gap between map and scale")
    map_px = int(white[0])
    zoom = MAP_WIDTH / image.shape[1]
    map_height = round(image.shape[0] * zoom)

    # Mark the worst point
    # The check's map starts at x = 0 and y = 0 and ends near the farthest
    # point, so the marker is placed to within one map square.
    left, bottom = min(0.0, x.min()), min(0.0, y.min())
    marker_x = 2 + (figure["x"] - left) / (x.max() - left) * (map_px - 1) * zoom
    marker_y = TITLE_HEIGHT + map_height - (figure["y"] - bottom) / (y.max() - bottom) * map_height
    scale_x = 2 + MAP_WIDTH + 4

    # Write the figures beside and under the map
    kind = "a macro" if figure["macro"] else "a cell"
    lines = [f"Worst {figure['worst_mv']:.2f} mV ({figure['worst_pct']:.2f}% of {supply:.2f} V) at "
             f"({figure['x']:.1f}, {figure['y']:.1f}) um, {kind}",
             f"Worst at a cell {figure['cell_mv']:.2f} mV ({figure['cell_pct']:.2f}%), mean {figure['mean_mv']:.2f} mV",
             f"Limit {1000 * limit_v:.1f} mV ({100 * limit_v / supply:g}% of the supply), grey where no pin lies"]
    height = TITLE_HEIGHT + map_height + TEXT_HEIGHT
    command = ["magick", "-limit", "thread", "1", "-size", f"{WIDTH}x{height}", "xc:white",
               "(", plain, "-resize", f"{MAP_WIDTH}x", ")", "-geometry", f"+2+{TITLE_HEIGHT}", "-composite",
               "-font", "DejaVu-Sans", "-fill", "black", "-pointsize", "13",
               "-annotate", "+4+18", f"{rail} static IR drop at {figure['scale']:g} times full-load power",
               "-pointsize", "11",
               "-annotate", f"+{scale_x}+{TITLE_HEIGHT + 10}", f"{1000 * limit_v:.1f} mV",
               "-annotate", f"+{scale_x}+{TITLE_HEIGHT + 23}", "limit",
               "-annotate", f"+{scale_x}+{TITLE_HEIGHT + map_height // 2 + 4}", f"{500 * limit_v:.1f} mV",
               "-annotate", f"+{scale_x}+{TITLE_HEIGHT + map_height}", "0 mV",
               "-stroke", "black", "-strokewidth", "2", "-fill", "none",
               "-draw", f"circle {marker_x:.0f},{marker_y:.0f} {marker_x + 7:.0f},{marker_y:.0f}",
               "-stroke", "none", "-fill", "black", "-pointsize", "12"]
    for number, line in enumerate(lines):
        command += ["-annotate", f"+4+{TITLE_HEIGHT + map_height + 17 + 16 * number}", line]
    temporary = os.path.join(work, f"{rail}_picture.png")
    command += ["-colors", "64", "-strip", f"PNG8:{temporary}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(temporary):
        raise InputError(f"the picture of {rail} was not drawn: {result.stderr.strip()}")
    os.replace(temporary, picture)


def main():
    parser = argparse.ArgumentParser(description="IR drop pictures and table from the sign-off IR results")
    parser.add_argument("ir_dir", help="folder of the sign-off IR results (NET.voltage.csv)")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that sign-off analysed")
    parser.add_argument("--pictures", required=True, nargs=2, metavar=("VDD", "VSS"))
    parser.add_argument("--table", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True, help="name of the recorded sign-off run")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--max-drop-pct", type=float, default=3.0)
    args = parser.parse_args()

    # Confirm the source of the results
    signoff_dir = os.path.dirname(os.path.normpath(args.ir_dir))
    try:
        for rail in check_ir_drop.RAILS:
            if not os.path.exists(os.path.join(args.ir_dir, f"{rail}.voltage.csv")):
                raise InputError(f"missing {os.path.join(args.ir_dir, rail + '.voltage.csv')}")
        source = provenance(signoff_dir, args.def_file)
        supply = check_ir_drop.supply_voltage()
        macros = macro_names(args.def_file)
    except (OSError, ValueError, InputError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    print(f"{NAME}: sign-off {source['verdict']}, instance power of bench test {source['test']} from "
          f"{source['start']:.1f} to {source['end']:.1f} ns, {source['power_mw']:.1f} mW in the IR analysis")
    limit_v = supply * args.max_drop_pct / 100.0

    # Draw each rail
    os.makedirs(args.work, exist_ok=True)
    figures = []
    for (rail, kind), picture in zip(check_ir_drop.RAILS.items(), args.pictures):
        path = os.path.join(args.ir_dir, f"{rail}.voltage.csv")
        print(f"{NAME}: reading {path}")
        try:
            x, y, voltage = check_ir_drop.read_voltages(path)
            names = instance_names(path)
            if len(names) != len(voltage):
                raise InputError(f"{path} has rows without an instance")
            analysed = numpy.maximum((supply - voltage) if kind == "power" else voltage, 0.0)
            drop = analysed * args.scale
            worst = int(numpy.argmax(drop))
            if drop[worst] <= 0.0:
                raise InputError(f"{path} shows no drop at all")
            is_macro = numpy.array([name in macros for name in names])
            if is_macro.sum() != len(macros):
                raise InputError(f"{path} holds {is_macro.sum()} of the {len(macros)} macros")
            cell = int(numpy.argmax(numpy.where(is_macro, -1.0, drop)))
            figure = {"rail": rail, "points": len(drop), "scale": args.scale, "instance": names[worst],
                      "macro": bool(is_macro[worst]), "x": x[worst], "y": y[worst],
                      "analysed_mv": 1000 * analysed[worst], "worst_mv": 1000 * drop[worst],
                      "worst_pct": 100 * drop[worst] / supply, "cell_mv": 1000 * drop[cell],
                      "cell_pct": 100 * drop[cell] / supply, "cell_x": x[cell], "cell_y": y[cell],
                      "mean_mv": 1000 * drop.mean(), "image": os.path.relpath(picture, os.path.dirname(args.table))}
            compose(args.work, rail, x, y, drop, limit_v, supply, figure, picture)
        except (OSError, InputError, netlist.NetlistError) as error:
            netlist.fail(NAME, error)
        print(f"{NAME}: {rail}: worst {figure['worst_mv']:.2f} mV ({figure['worst_pct']:.2f}%) at "
              f"({figure['x']:.1f}, {figure['y']:.1f}) um on {figure['instance']}, worst cell "
              f"{figure['cell_mv']:.2f} mV ({figure['cell_pct']:.2f}%), picture {picture} "
              f"({os.path.getsize(picture) // 1024} kB)")
        figures.append(figure)

    # Write the page
    generator = f"scripts/{os.path.basename(__file__)}"
    scale = f"{args.scale:g} x"
    rows = [("Figure", *(f["rail"] for f in figures)),
            ("Worst drop at the analysed power", *(f"{f['analysed_mv']:.2f} mV" for f in figures)),
            (f"Worst drop at {scale}", *(f"{f['worst_mv']:.2f} mV ({f['worst_pct']:.2f}%)" for f in figures)),
            ("Place of the worst drop", *(f"({f['x']:.1f}, {f['y']:.1f}) um" for f in figures)),
            ("Instance there", *(f"``{f['instance']}``" for f in figures)),
            (f"Worst drop at a standard cell at {scale}",
             *(f"{f['cell_mv']:.2f} mV ({f['cell_pct']:.2f}%)" for f in figures)),
            ("Place of that cell", *(f"({f['cell_x']:.1f}, {f['cell_y']:.1f}) um" for f in figures)),
            (f"Mean drop at {scale}", *(f"{f['mean_mv']:.2f} mV" for f in figures)),
            ("Limit", *(f"{1000 * limit_v:.1f} mV ({args.max_drop_pct:g}%)" for f in figures)),
            ("Pins analysed", *(f"{f['points']:,}" for f in figures))]
    macro_share = f" ({source['macro_mw']:.1f} mW of it in the macros)" if source["macro_mw"] else ""
    lines = [f".. Generated by {generator} (make {' '.join(args.pictures)}). Do not edit.", "",
             "Jacamar-DSRA static IR drop", "===========================", "",
             f"This page and its pictures are generated by ``{generator}`` from the static IR analysis of "
             f"sign-off run {args.run} (see ``runs/``) on the routed layout ``{args.def_file}``. That analysis takes the instance power at "
             f"the typical corner with the activity of the bench test ``{source['test']}`` on the final netlist, "
             f"from {source['start']:.1f} to {source['end']:.1f} ns, which is the full-load window. The block then "
             f"draws {source['power_mw']:.1f} mW{macro_share}. Static drop is linear in the load current, so every "
             f"drop is scaled by {args.scale:g} to give the drop at {args.scale:g} times full-load power.", "",
             f"The limit is {args.max_drop_pct:g}% of the {supply:.2f} V supply, {1000 * limit_v:.1f} mV, on each "
             "rail. The macro power of the analysis rests on the specification's macro figures and on the macros' "
             "typical-only views, so every figure here is an estimate.", ""]
    lines += rst_table(rows) + [""]
    if any(f["macro"] for f in figures):
        lines += ["The analysis reports each macro at one point (the dot in each grey macro area of the maps), "
                  "and a macro draws several milliwatts there, so the worst drop on a rail can sit at a macro. "
                  "The worst drop at a standard cell is therefore given as well.", ""]
    for f in figures:
        lines += [f".. image:: {f['image']}", f"   :alt: {f['rail']} drop map, green at no drop to red at the limit",
                  ""]
    temporary = args.table + ".tmp"
    with open(temporary, "w") as stream:
        stream.write("\n".join(wrapped(lines)).rstrip() + "\n")
    os.replace(temporary, args.table)
    worst_pct = max(f["worst_pct"] for f in figures)
    print(f"{NAME}: wrote {args.table}, worst drop {worst_pct:.2f}% of the supply at {args.scale:g} times "
          f"full-load power (limit {args.max_drop_pct:g}%)")


if __name__ == "__main__":
    main()
