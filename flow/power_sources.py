#!/usr/bin/env python3
# ============================================================================
# power_sources.py   Sign-off feed points on the top's M9 straps
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
# The chip's bumps stand on a 50 um grid that starts 25 um in from the
# block's south-west corner.
PITCH = 50.0
START = 25.0
LAYER = "M9"
NETS = ("VDD", "VSS")


def straps(def_path):
    """Die size and the x centres of each supply net's vertical straps on the layer, in um."""
    text = Path(def_path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                         text).groups()]
    section = text.split("SPECIALNETS", 1)[1].split("END SPECIALNETS", 1)[0]
    found = {net: set() for net in NETS}
    for block in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", block)
        if head is None or head.group(1) not in found:
            continue
        # A vertical strap is a path on the layer whose end points share x.
        for width, x0, y0, x1, y1 in re.findall(
                rf"{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
                block):
            if x1 in ("*", x0):
                found[head.group(1)].add(int(x0) / units)
    return die, {net: sorted(values) for net, values in found.items()}


def points(die, centres):
    """For each grid point, the nearest strap of each net, at the grid point's height."""
    _, _, width, height = die
    rows = []
    y = START
    while y < height:
        x = START
        row = {net: [] for net in NETS}
        while x < width:
            for net in NETS:
                row[net].append((min(centres[net], key=lambda centre: abs(centre - x)), y))
            x += PITCH
        rows.append(row)
        y += PITCH
    return rows


def toml(rows):
    lines = []
    for net in NETS:
        lines.append(f"{net} = [")
        for row in rows:
            lines.append("  " + ", ".join(f'["{LAYER}", {x:6.1f}, {y:5.1f}]' for x, y in row[net]) + ",")
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the [power.sources] arrays from the top's layout.")
    parser.add_argument("--def", dest="def_file", default=ROOT / "build" / "dcv_top" / "final.def")
    arguments = parser.parse_args()
    die, centres = straps(arguments.def_file)
    for net in NETS:
        if not centres[net]:
            sys.exit(f"no {LAYER} strap of {net} in {arguments.def_file}")
    print(toml(points(die, centres)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
