#!/usr/bin/env python3
# ============================================================================
# pin_order.py   Pin orders of the partition and the top
# ============================================================================

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bus_plan import ROOT, Layout, file_digest, heading, paragraph, relative, table  # noqa: E402
from common import BUILD, CheckError, existing, latest_def, main_guard  # noqa: E402

EDGE_TOLERANCE = 0.5
LANES = 8
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
CLUSTERS = (("south halo", r"halo_s_"), ("north halo", r"halo_n_"))


# ---------------------------------------------------------------- ports
def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def signal_ports(layout):
    """Each port's bits as (bit, x, y, layer), signal ports only."""
    ports = defaultdict(list)
    for name, port in layout.ports.items():
        if port["use"] in ("POWER", "GROUND") or port["location"] is None:
            continue
        base, bit = split_bit(name)
        ports[base].append((bit if bit is not None else 0, *port["location"], port["layer"], port["direction"]))
    if not ports:
        raise CheckError(f"{layout.path} has no placed signal pins")
    return {name: sorted(bits) for name, bits in ports.items()}


def run_of(bits, axis):
    """First and last place along the edge, the pitch if even, and the bit order."""
    places = [bit[axis] for bit in bits]
    steps = [round(later - earlier, 4) for earlier, later in zip(places, places[1:])]
    pitch = f"{steps[0]:.3f}" if steps and len(set(steps)) == 1 else ("-" if not steps else "uneven")
    if not steps:
        order = "single"
    elif all(step > 0 for step in steps):
        order = "rising"
    elif all(step < 0 for step in steps):
        order = "falling"
    else:
        order = "mixed"
    return places[0], places[-1], pitch, order


def width_text(bits):
    return str(len(bits)) if len(bits) > 1 or bits[0][0] else "1"


# ---------------------------------------------------------------- partition
def partition_section(layout, number):
    die = layout.die
    ports = signal_ports(layout)
    off_edge = sorted(name for name, bits in ports.items()
                      if any(abs(bit[1] - die[0]) > EDGE_TOLERANCE for bit in bits))
    if off_edge:
        raise CheckError(f"partition ports off the spine edge (x = {die[0]:.3f}): {', '.join(off_edge)}")

    def cluster(name):
        return next((label for label, pattern in CLUSTERS if re.match(pattern, name)), "middle")

    ordered = sorted(ports.items(), key=lambda item: min(bit[2] for bit in item[1]))
    rows, extents = [], defaultdict(list)
    for name, bits in ordered:
        first, last, pitch, order = run_of(bits, 2)
        layers = ", ".join(sorted({bit[3] for bit in bits}))
        rows.append((f"``{name}``", DIRECTIONS.get(bits[0][4], bits[0][4].lower()), width_text(bits),
                     f"{first:.3f}", f"{last:.3f}", pitch, order, layers, cluster(name)))
        extents[cluster(name)] += [bit[2] for bit in bits]

    mixed = [row[0] for row in rows if row[6] not in ("rising", "single")]
    lines = [heading(f"{number}. Partition spine edge", "="), ""]
    lines += [paragraph(f"Every signal port of ``dcv_part`` sits on its spine edge (x = {die[0]:.3f} um in the "
                        f"abstract, {die[3] - die[1]:.3f} um long), bit 0 to the south. The east column is placed "
                        "unrotated and the west column mirrored about the y axis, so the order along the edge is "
                        "the same in both columns and the spine sees one bit order."), ""]
    lines += [paragraph("The clusters take the following stretches of the edge (y in um). The halo clusters "
                        "face the junctions at the two ends, and the load, unload and control ports fill the "
                        "middle."), ""]
    cluster_rows = []
    for label in ("south halo", "middle", "north halo"):
        values = extents.get(label, [])
        if values:
            cluster_rows.append((label, len(values), f"{min(values):.3f}", f"{max(values):.3f}"))
    lines += [table(("cluster", "pins", "lowest y", "highest y"), cluster_rows), ""]
    overlap = [(one, two) for one, two in zip(cluster_rows, cluster_rows[1:]) if float(one[3]) >= float(two[2])]
    if overlap:
        lines += [paragraph("Note that the clusters overlap along the edge: " +
                            ", ".join(f"{one[0]} and {two[0]}" for one, two in overlap) + "."), ""]
    lines += [paragraph("The ports follow in the table below from south to north. The y of a bit is the centre "
                        "of its pin, in um from the partition's south edge, and bit i lies at the first bit's y "
                        "plus i times the pitch where the pitch is even."), ""]
    lines += [table(("port", "dir", "bits", "y of bit 0", "y of last bit", "pitch", "order", "layer", "cluster"),
                    rows), ""]
    if mixed:
        lines += [paragraph("Note that these ports do not rise from bit 0 to the north: " + ", ".join(mixed) + "."), ""]
    return lines, mixed


# ---------------------------------------------------------------- top
def top_section(layout, number):
    die = layout.die
    centre = (die[0] + die[2]) / 2
    ports = signal_ports(layout)
    off_edge = sorted(name for name, bits in ports.items()
                      if any(abs(bit[2] - die[1]) > EDGE_TOLERANCE for bit in bits))

    ordered = sorted(ports.items(), key=lambda item: min(bit[1] for bit in item[1]))
    rows = []
    for name, bits in ordered:
        first, last, pitch, order = run_of(bits, 1)
        half = "west" if max(bit[1] for bit in bits) < centre else "east" if min(bit[1] for bit in bits) > centre \
            else "centre"
        rows.append((f"``{name}``", DIRECTIONS.get(bits[0][4], bits[0][4].lower()), width_text(bits),
                     f"{first:.3f}", f"{last:.3f}", pitch, order, ", ".join(sorted({bit[3] for bit in bits})), half))

    lines = [heading(f"{number}. Top south edge", "="), ""]
    lines += [paragraph(f"Every port of ``dcv_top`` sits on its south edge (y = {die[1]:.3f} um), which "
                        f"is {die[2] - die[0]:.3f} um long with its centre at x = {centre:.3f} um. Ingest takes the "
                        "west half and egress the east half, each in lane order from west to east, so that the "
                        "neighbours that abut the south edge meet their lanes in the same order. The ring, scan, "
                        "clock and reset ports lie between them."), ""]
    lines += [paragraph("The ports follow in the table below from west to east, with x in um from the block's "
                        "west edge."), ""]
    lines += [table(("port", "dir", "bits", "x of bit 0", "x of last bit", "pitch", "order", "layer", "half"),
                    rows), ""]
    if off_edge:
        lines += [paragraph("Note that these ports are not on the south edge: " + ", ".join(off_edge) + "."), ""]

    faults = list(off_edge)
    for port, lane_bits, side in (("in_data", 12, "west"), ("out_data", 16, "east")):
        if port not in ports:
            faults.append(f"{port} missing")
            continue
        bits = {bit[0]: bit for bit in ports[port]}
        lane_rows, previous = [], None
        for lane in range(LANES):
            xs = [bits[index][1] for index in range(lane * lane_bits, (lane + 1) * lane_bits) if index in bits]
            if len(xs) != lane_bits:
                faults.append(f"{port} lane {lane} has {len(xs)} pins")
                continue
            lane_rows.append((lane, f"{port}[{(lane + 1) * lane_bits - 1}:{lane * lane_bits}]",
                              f"{min(xs):.3f}", f"{max(xs):.3f}", f"{statistics.fmean(xs):.3f}"))
            if previous is not None and min(xs) <= previous:
                faults.append(f"{port} lane {lane} is not east of lane {lane - 1}")
            previous = max(xs)
            if (side == "west") != (max(xs) < centre):
                faults.append(f"{port} lane {lane} is not in the {side} half")
        lines += [paragraph(f"The lanes of ``{port}`` lie on the edge as follows, lane 0 westmost (x in um)."), ""]
        lines += [table(("lane", "bits", "west x", "east x", "centre x"), lane_rows), ""]
    return lines, faults


def partition_places(layout, number):
    rows = []
    for name, component in sorted(layout.components.items()):
        if component["master"] == "dcv_part" and component["location"] is not None:
            index = int(re.sub(r"\D", "", name) or 0)
            rows.append((name, index // 2, "west" if index % 2 == 0 else "east", component["orient"],
                         f"{component['location'][0]:.3f}", f"{component['location'][1]:.3f}"))
    if len(rows) != 8:
        raise CheckError(f"{layout.path} places {len(rows)} partitions, not 8")
    lines = [heading(f"{number}. Partition places", "="), ""]
    lines += [paragraph("The eight partitions are placed in the top as follows. The origin is the lower left "
                        "corner of the placed instance, in um, so a partition pin's y in the top is its y in "
                        "section 1 plus the origin's y."), ""]
    lines += [table(("instance", "row", "column", "orientation", "x", "y"), rows), ""]
    return lines


# ---------------------------------------------------------------- main
def database(argument, level):
    if argument:
        return existing(argument, f"{level} DEF")
    final = BUILD / level / "final.def"
    if final.is_file() and final.stat().st_size > 0:
        return final
    return latest_def(level)


def main():
    parser = argparse.ArgumentParser(description="Write the pin orders of the partition and the top.")
    parser.add_argument("--part-def", help="partition layout (default: its final.def, else its latest stage)")
    parser.add_argument("--top-def", help="top layout (default: its final.def, else its latest stage)")
    parser.add_argument("--output", default=ROOT / "doc" / "pin_order.rst")
    arguments = parser.parse_args()

    part_def = database(arguments.part_def, "dcv_part")
    top_def = database(arguments.top_def, "dcv_top")
    part = Layout(part_def, sections=("PINS",))
    top = Layout(top_def, sections=("COMPONENTS", "PINS"))

    title = "Itaipu-DCV deconvolver: pin orders"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [".. " + "-" * 72, ".. pin_order.rst   Spine and south edge pins, generated by flow/pin_order.py",
              ".. " + "-" * 72, ""]
    lines += [f".. source {relative(part_def)} sha256 {file_digest(part_def)}",
              f".. source {relative(top_def)} sha256 {file_digest(top_def)}", ""]
    lines += [paragraph(f"The pin places below are read from the partition's layout ``{relative(part_def)}`` and "
                        f"the top's layout ``{relative(top_def)}`` by ``flow/pin_order.py``, and are regenerated "
                        "with ``make pin-order``. Pins are placed at the floorplan and do not move after it."), ""]

    part_lines, mixed = partition_section(part, 1)
    top_lines, faults = top_section(top, 2)
    lines += part_lines + top_lines + partition_places(top, 3)
    output = Path(arguments.output)
    output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"wrote {output} from {part_def} and {top_def}")

    problems = [f"partition port {name} not rising to the north" for name in mixed] + faults
    for problem in problems:
        print(f"  {problem}")
    if problems:
        raise CheckError(f"{len(problems)} pin order faults; see {output}")
    return 0


if __name__ == "__main__":
    main_guard(main)
