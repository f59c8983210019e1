# Clock tree measurements

import csv
import glob
import gzip
import os
import re

import netlist

PROCESS = {"slow": "SS", "fast": "FF", "typical": "TT"}


class Measurement:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            header = stream.readline().split()
            if len(header) < 6 or header[0] != "#":
                raise netlist.NetlistError(f"{path}: no header line")
            values = header[2::2] + [""] * len(header)
            fields = dict(zip(header[1::2], values))
            self.mode = fields["mode"]
            self.corner = fields["corner"]
            limit = fields.get("clock_path_limit_ps", "")
            self.clock_path_limit = float(limit) if limit else None
            self.rows = []
            for row in csv.DictReader(stream, delimiter="\t"):
                try:
                    row["slew_ps"] = float(row["slew_ps"])
                    row["arrival_ps"] = float(row["arrival_ps"])
                    row["port_register"] = row["port_register"] == "1"
                    row["clocks"] = row["clocks"].split(",")
                except (KeyError, TypeError, ValueError):
                    raise netlist.NetlistError(f"{path}: cannot read the row {row}")
                self.rows.append(row)
        if not self.rows:
            raise netlist.NetlistError(f"{path}: no clocked pins")


def read_measurements(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.tsv")))
    if not paths:
        raise netlist.NetlistError(f"no clock tree measurements in {folder}")
    return [Measurement(path) for path in paths]


def liberty_limit_ps(process, macros):
    """Smallest default max transition of a corner's cell or macro views, in ps."""
    pattern = "fakeram*.lib" if macros else f"asap7sc7p5t_*_*VT_{process}_nldm_2*.lib*"
    paths = glob.glob(os.path.join(netlist.PLATFORM, "lib", "NLDM", pattern))
    if macros:
        paths += glob.glob(os.path.join(netlist.PLATFORM, "lib", "NLDM", "fakeregfile*.lib"))
    limit = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        scale = 1.0
        with opener(path, "rt") as stream:
            for line in stream:
                unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', line)
                if unit:
                    scale = 1000.0 if unit.group(1) == "ns" else 1.0
                value = re.search(r"default_max_transition\s*:\s*([\d.]+)", line)
                if value:
                    found = float(value.group(1)) * scale
                    limit = found if limit is None else min(limit, found)
                    break
    if limit is None:
        raise netlist.NetlistError(f"no default_max_transition found in the {process} views")
    return limit
