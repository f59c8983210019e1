#!/usr/bin/env python3
# Static IR drop per rail at 1.25 times full-load power

import argparse
import csv
import glob
import gzip
import os
import re
import struct
import sys
import zlib

import numpy

import netlist

NAME = "check_ir_drop"
RAILS = {"VDD": "power", "VSS": "ground"}


def supply_voltage(process="TT"):
    path = sorted(glob.glob(os.path.join(netlist.PLATFORM, "lib", "NLDM", f"asap7sc7p5t_INVBUF_RVT_{process}_nldm_*.lib*")))
    if not path:
        raise netlist.NetlistError(f"no {process} Liberty to read the supply from")
    opener = gzip.open if path[0].endswith(".gz") else open
    with opener(path[0], "rt") as stream:
        for line in stream:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", line)
            if match:
                return float(match.group(1))
    raise netlist.NetlistError(f"no VDD voltage in {path[0]}")


def column(header, names):
    normal = [re.sub(r"[^a-z]", "", h.lower()) for h in header]
    for index, name in enumerate(normal):
        if name in names:
            return index
    return None


def read_voltages(path):
    """Return arrays of x, y (um) and voltage (V) from a rail's voltage table."""
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        raise netlist.NetlistError(f"{path} holds no points")
    header = rows[0]
    x_column = column(header, {"x", "xum", "xlocation", "xmicron", "xmicrons"})
    y_column = column(header, {"y", "yum", "ylocation", "ymicron", "ymicrons"})
    v_column = column(header, {"v", "voltage", "voltagev", "volts", "vv"})
    if x_column is None or y_column is None or v_column is None:
        raise netlist.NetlistError(f"cannot find x, y and voltage columns in the header of {path}: {header}")
    points = []
    for number, row in enumerate(rows[1:], 2):
        try:
            points.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
        except (IndexError, ValueError):
            raise netlist.NetlistError(f"{path}:{number}: cannot read {row}")
    values = numpy.array(points)
    return values[:, 0], values[:, 1], values[:, 2]


def colour(fraction):
    """Green at no drop, yellow at half the limit, red at the limit and above."""
    fraction = numpy.clip(fraction, 0.0, 1.0)
    red = numpy.clip(2.0 * fraction, 0.0, 1.0)
    green = numpy.clip(2.0 - 2.0 * fraction, 0.0, 1.0)
    return numpy.stack([red, green, numpy.zeros_like(fraction)], axis=-1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(path, x, y, drop, limit, width_px=750):
    """Draw the worst drop in each square of the die against the limit, in grey where no point falls."""
    x = x - min(0.0, x.min())
    y = y - min(0.0, y.min())
    pixel_um = max(1.0, 1.5 * float(numpy.sqrt(x.max() * y.max() / len(x))))
    columns = int(numpy.ceil(x.max() / pixel_um)) + 1
    rows = int(numpy.ceil(y.max() / pixel_um)) + 1
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, ((y / pixel_um).astype(int), (x / pixel_um).astype(int)), drop)
    image = colour(worst / limit)
    image[worst < 0] = 0.3
    image = image[::-1]

    # Add a scale from no drop at the bottom to the limit at the top
    scale = colour(numpy.linspace(1.0, 0.0, rows))[:, None, :].repeat(max(4, columns // 30), axis=1)
    gap = numpy.ones((rows, 2, 3))
    image = numpy.concatenate([image, gap, scale], axis=1)
    zoom = max(1, width_px // image.shape[1])
    image = image.repeat(zoom, axis=0).repeat(zoom, axis=1)
    write_png(path, (image * 255).astype(numpy.uint8))


def main():
    parser = argparse.ArgumentParser(description="static IR drop per rail, scaled to 1.25 times full-load power, with maps")
    parser.add_argument("ir_dir", help="folder of the sign-off IR results (NET.voltage.csv)")
    parser.add_argument("--maps", required=True, help="folder for the PNG maps")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--max-drop-pct", type=float, default=3.0)
    args = parser.parse_args()

    # Read the supply and each rail's voltages
    try:
        supply = supply_voltage()
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(NAME, error)
    limit_v = supply * args.max_drop_pct / 100.0
    print(f"{NAME}: supply {supply:.3f} V, limit {args.max_drop_pct:.1f}% = {1000 * limit_v:.1f} mV at "
          f"{args.scale:.2f} times the analysed power")
    print(f"{NAME}: maps run from green at no drop to red at the limit, grey where no cell pin lies")
    os.makedirs(args.maps, exist_ok=True)
    failures = []
    worst_pct = 0.0
    for rail, kind in RAILS.items():
        path = os.path.join(args.ir_dir, f"{rail}.voltage.csv")
        print(f"{NAME}: reading {path}")
        try:
            x, y, voltage = read_voltages(path)
        except (OSError, netlist.NetlistError) as error:
            netlist.fail(NAME, error)

        # Scale the drop with the current
        # Static drop is linear in the load current, so 1.25 times the power
        # gives 1.25 times the drop at every point.
        drop = (supply - voltage) if kind == "power" else voltage
        drop = numpy.maximum(drop, 0.0) * args.scale
        index = int(numpy.argmax(drop))
        pct = 100.0 * drop[index] / supply
        worst_pct = max(worst_pct, pct)
        picture = os.path.join(args.maps, f"{rail}_ir.png")
        draw_map(picture, x, y, drop, limit_v)
        print(f"{NAME}: {rail}: {len(drop)} points, worst {1000 * drop[index]:.2f} mV ({pct:.2f}%) at "
              f"({x[index]:.1f}, {y[index]:.1f}) um, mean {1000 * drop.mean():.2f} mV, map {picture}")
        if drop[index] > limit_v:
            failures.append(rail)

    verdict = "FAIL" if failures else "PASS"
    print(f"{NAME}: {verdict} worst drop {worst_pct:.2f}% of the supply at {args.scale:.2f} times full-load power "
          f"(limit {args.max_drop_pct:.1f}%)" + (f", over on {', '.join(failures)}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
