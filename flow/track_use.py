#!/usr/bin/env python3
# ============================================================================
# track_use.py   Spine and junction track use from the global route
# ============================================================================

import re
from collections import defaultdict

VERTICAL = ("M3", "M5", "M7")
HORIZONTAL = ("M2", "M4", "M6")
# Track pitches of the ASAP7 technology LEF, in um.
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
# The reserve over the partitions' spine-side margin, in um from the edge.
MARGIN = 60.0
# The plan's counts (specification, section 7.3): wires along the spine, at
# a row end with both halo clusters, and of one column at a junction.
PLAN_ALONG = 363
PLAN_ROW_END = 623
PLAN_ARM = 260


def read_guides(path, units):
    """Each net's guide boxes as (layer, x0, y0, x1, y1) in um."""
    guides = defaultdict(list)
    net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (int(word) / units for word in words[:4])
                guides[net].append((words[4], x0, y0, x1, y1))
    return guides


def across_y(guides, layers, y, x_low, x_high):
    """Nets whose guides on each layer cross the line at y between x_low and x_high."""
    found = {layer: set() for layer in layers}
    for net, boxes in guides.items():
        for layer, x0, y0, x1, y1 in boxes:
            if layer in found and y0 < y < y1 and x0 < x_high and x1 > x_low:
                found[layer].add(net)
    return found


def across_x(guides, layers, x, y_low, y_high):
    """Nets whose guides on each layer cross the line at x between y_low and y_high."""
    found = {layer: set() for layer in layers}
    for net, boxes in guides.items():
        for layer, x0, y0, x1, y1 in boxes:
            if layer in found and x0 < x < x1 and y0 < y_high and y1 > y_low:
                found[layer].add(net)
    return found


def counted(found):
    return {layer: len(nets) for layer, nets in found.items()}, found


def capacity(layers, width):
    return sum(int(width / PITCH[layer] + 1e-6) for layer in layers)


def measure(guide_path, units, spine, rows, channel):
    """Rows of the track-use table.

    spine is (x0, x1) of the spine channel, rows the (bottom, top) of each
    partition row, and channel the height of a row channel.
    """
    guides = read_guides(guide_path, units)
    x0, x1 = spine
    width = x1 - x0
    spine_capacity = capacity(VERTICAL, width)
    result = []
    for row, (bottom, top) in enumerate(rows):
        for place, y, plan in (("south end", bottom + 10.0, PLAN_ROW_END),
                               ("middle", (bottom + top) / 2, PLAN_ALONG),
                               ("north end", top - 10.0, PLAN_ROW_END)):
            inside, nets = counted(across_y(guides, VERTICAL, y, x0, x1))
            over = len(across_y(guides, ("M7",), y, x0 - MARGIN, x0)["M7"]) + \
                len(across_y(guides, ("M7",), y, x1, x1 + MARGIN)["M7"])
            used = sum(inside.values())
            result.append({"place": f"row {row} {place}", "cut": f"y = {y:.1f}", "layers": inside, "used": used,
                           "capacity": spine_capacity, "over": over, "plan": plan, "nets": nets})
    arm_capacity = capacity(HORIZONTAL, channel)
    for junction in range(1, len(rows)):
        low = rows[junction - 1][1]
        high = low + channel
        for side, x in (("west arm", x0), ("east arm", x1)):
            crossing, nets = counted(across_x(guides, HORIZONTAL, x, low, high))
            result.append({"place": f"J{junction} {side}", "cut": f"x = {x:.1f}", "layers": crossing,
                           "used": sum(crossing.values()), "capacity": arm_capacity, "over": None,
                           "plan": PLAN_ARM, "nets": nets})
    return result


def text_rows(result):
    rows = []
    for entry in result:
        layers = ", ".join(f"{layer} {count}" for layer, count in entry["layers"].items())
        share = 100.0 * entry["used"] / entry["capacity"] if entry["capacity"] else 0.0
        rows.append((entry["place"], entry["cut"], layers, entry["used"], entry["capacity"], f"{share:.0f}%",
                     "-" if entry["over"] is None else entry["over"], entry["plan"]))
    return rows


def guide_units(def_path):
    """Database units per micron of the DEF beside the guides."""
    with open(def_path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                return float(match.group(1))
    return 1000.0
