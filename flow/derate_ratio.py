#!/usr/bin/env python3
"""Slow-to-typical and fast-to-typical delay ratios of the ASAP7 cells."""

import argparse
import gzip
import os
import re
import statistics
import sys

FAMILIES = {
    "INVBUF": "220122",
    "SIMPLE": "211120",
    "AO": "211120",
    "OA": "211120",
    "SEQ": "220123",
}
CORNERS = ("SS", "TT", "FF")


def library_path(directory, family, vt, corner):
    name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{FAMILIES[family]}.lib"
    path = os.path.join(directory, name)
    return path if os.path.exists(path) else path + ".gz"


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def centre_delays(text):
    """Map (cell, arc number, table) to the delay at the centre of its table."""
    delays = {}
    cell = None
    arc = 0
    pattern = re.compile(
        r'cell\s*\(\s*"?(\w+)"?\s*\)|(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}',
        re.S)
    for match in pattern.finditer(text):
        if match.group(1):
            cell = match.group(1)
            arc = 0
            continue
        table, body = match.group(2), match.group(3)
        values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S)
        if not values:
            continue
        rows = [[float(v) for v in row.split(",")]
                for row in re.findall(r'"([^"]*)"', values.group(1))]
        centre_row = rows[len(rows) // 2]
        delays[(cell, arc, table)] = centre_row[len(centre_row) // 2]
        arc += 1
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--vt", default="LVT")
    arguments = parser.parse_args()

    ratios = {"SS": [], "FF": []}
    for family in FAMILIES:
        tables = {}
        for corner in CORNERS:
            path = library_path(arguments.lib_dir, family, arguments.vt, corner)
            print(f"reading {os.path.basename(path)}", flush=True)
            tables[corner] = centre_delays(read_text(path))
        for key, typical in tables["TT"].items():
            if typical <= 0:
                continue
            for corner in ratios:
                if key in tables[corner]:
                    ratios[corner].append(tables[corner][key] / typical)

    slow = statistics.median(ratios["SS"])
    fast = statistics.median(ratios["FF"])
    print(f"arcs compared: {len(ratios['SS'])}")
    print(f"slow/typical median {slow:.3f} (min {min(ratios['SS']):.3f}, max {max(ratios['SS']):.3f})")
    print(f"fast/typical median {fast:.3f} (min {min(ratios['FF']):.3f}, max {max(ratios['FF']):.3f})")
    print(f"late derate {max(1.10, slow):.2f}, early derate {min(0.90, fast):.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
