#!/usr/bin/env python3
# ============================================================================
# targets.py   Block targets that sign-off does not measure
# ============================================================================

import argparse
import gzip
import os
import re
from pathlib import Path

from common import (BUILD, ROOT, CheckError, corner_libs, design_files, existing, latest_def, level_lefs, main_guard,
                    shown)

SLVT_LIMIT_PCT = 32.0
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT_UM = 10.0
LATENCY_LIMITS = {"latency_ingest": 6, "latency_egress": 6, "latency_halo": 5}
PARTITIONS = 8
PARTITION = "dcv_part"
SOUTH_REGIONS = ("ingest", "egress")

# Taps, fill, decaps and end caps carry no logic and are not counted.
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")
FILL_CLASSES = ("CORE SPACER",)
SLVT_SUFFIX = "_ASAP7_75t_SL"


# ---------------------------------------------------------------- reading
def statements(path, sections=None):
    """Yield (section, tokens) for each statement of a LEF or DEF file.

    With sections given, statements inside other DEF sections are skipped
    without being split, which keeps a routed DEF quick to read.
    """
    opener = gzip.open if str(path).endswith(".gz") else open
    section, tokens = None, []
    with opener(path, "rt", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None and len(words) >= 2 and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS",
                                                                     "REGIONS", "GROUPS", "VIAS", "BLOCKAGES"):
                section = words[0]
                continue
            if section is not None and words[:2] == ["END", section]:
                section = None
                continue
            if sections is not None and section is not None and section not in sections:
                if section == "NETS" and "ROUTED" in words:
                    yield section, ["ROUTED"]
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
            if tokens and tokens[0] in ("MACRO", "SITE", "END") and len(tokens) <= 2:
                yield section, tokens
                tokens = []


class Library:
    def __init__(self):
        self.masters = {}
        self.sites = {}

    def read(self, path):
        master, site = None, None
        for _, words in statements(existing(path, "LEF")):
            if words[0] == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif site is not None and words[0] == "SIZE" and len(words) >= 4:
                self.sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and words[:2] == ["END", site]:
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                master = {"name": words[1], "class": "", "size": None}
                self.masters[words[1]] = master
            elif master is not None and words[0] == "END" and len(words) == 2 and words[1] == master["name"]:
                master = None
            elif master is not None and words[0] == "CLASS":
                master["class"] = " ".join(words[1:])
            elif master is not None and words[0] == "SIZE" and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))


def liberty_cells(paths):
    """Cell names of the Liberty files, with the threshold flavour of each file."""
    cells = {}
    for path in paths:
        flavour = next((name for name in ("SLVT", "LVT", "RVT") if f"_{name}_" in path.name), None)
        opener = gzip.open if path.name.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cells[match.group(1)] = flavour
    if not cells:
        raise CheckError("no cell found in the Liberty files")
    return cells


class Layout:
    def __init__(self, path):
        self.path = Path(path)
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.regions = {}
        self.routed = False
        for section, words in statements(existing(path, "DEF"), sections=("COMPONENTS", "REGIONS")):
            if section is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = float(words[3])
            elif section is None and words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                self.die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
            elif section is None and words[0] == "ROW":
                self.rows.append(words)
            elif section == "COMPONENTS" and words[0] == "-":
                self.component(words)
            elif section == "REGIONS" and words[0] == "-":
                numbers = [float(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
                self.regions[words[1]] = numbers
            elif section == "NETS":
                self.routed = True
        if self.units is None or self.die is None or not self.components:
            raise CheckError(f"{path} has no units, die area or components")

    def component(self, words):
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        location, orient = None, None
        if status is not None:
            index = words.index(status)
            location = (float(words[index + 2]), float(words[index + 3]))
            orient = words[index + 5]
        self.components.append({"name": words[1], "master": words[2], "location": location, "orient": orient})

    def um(self, value):
        return value / self.units

    def core_area(self, library):
        """Area spanned by the rows, in square microns."""
        if not self.rows:
            raise CheckError(f"{self.path} has no rows")
        boxes = []
        for words in self.rows:
            if words[2] not in library.sites:
                raise CheckError(f"site {words[2]} of {self.path} is in no LEF")
            site_width, site_height = (self.units * size for size in library.sites[words[2]])
            x, y = float(words[3]), float(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = float(words[11]) if count_x > 1 else site_width
            step_y = float(words[12]) if count_y > 1 else site_height
            boxes.append((x, y, x + count_x * step_x, y + count_y * step_y))
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        return self.um(x1 - x0) * self.um(y1 - y0)


# ---------------------------------------------------------------- measures
def master_of(library, name):
    master = library.masters.get(name)
    if master is None:
        raise CheckError(f"cell {name} is in no LEF")
    return master


def is_physical(master):
    return any(master["class"].startswith(kind) for kind in PHYSICAL_CLASSES)


def slvt_count(layout, library, cells):
    """Logic cells and SLVT cells of a level, blocks and macros left out."""
    total = slvt = 0
    for component in layout.components:
        master = master_of(library, component["master"])
        if not master["class"].startswith("CORE") or is_physical(master):
            continue
        flavour = cells.get(component["master"])
        if flavour is None:
            raise CheckError(f"cell {component['master']} of {layout.path} is in no Liberty file")
        total += 1
        if flavour == "SLVT":
            if not component["master"].endswith(SLVT_SUFFIX):
                raise CheckError(f"cell {component['master']} is SLVT in Liberty but not by name")
            slvt += 1
    return slvt, total


def utilization(layout, library):
    """Standard cells, taps and macros over the rows' extent, fill left out."""
    used = 0.0
    for component in layout.components:
        master = master_of(library, component["master"])
        if master["size"] is None:
            raise CheckError(f"cell {component['master']} has no size")
        if not master["class"].startswith(FILL_CLASSES):
            used += master["size"][0] * master["size"][1]
    return 100.0 * used / layout.core_area(library)


def partition_boxes(layout, library):
    width, height = master_of(library, PARTITION)["size"]
    boxes = {}
    for component in layout.components:
        if component["master"] != PARTITION:
            continue
        if component["location"] is None:
            raise CheckError(f"partition {component['name']} is not placed")
        x, y = (layout.um(value) for value in component["location"])
        across, along = (height, width) if component["orient"] in ("E", "W", "FE", "FW") else (width, height)
        boxes[component["name"]] = (x, y, x + across, y + along)
    if len(boxes) != PARTITIONS:
        raise CheckError(f"{layout.path} places {len(boxes)} partitions, not {PARTITIONS}")
    return boxes


def channels(layout, library):
    """Gaps between facing partitions, and between the partitions and the south strip."""
    boxes = partition_boxes(layout, library)
    found = []
    names = sorted(boxes)
    for one in names:
        for two in names:
            a, b = boxes[one], boxes[two]
            # b east of a, facing across x
            if b[0] >= a[2] - 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6:
                between = [c for name, c in boxes.items() if name not in (one, two)
                           and c[0] < b[0] and c[2] > a[2] and min(c[3], a[3]) - max(c[1], a[1]) > 1e-6]
                if not between:
                    found.append(("spine", f"{one}-{two}", b[0] - a[2]))
            # b north of a, facing across y
            if b[1] >= a[3] - 1e-6 and min(a[2], b[2]) - max(a[0], b[0]) > 1e-6:
                between = [c for name, c in boxes.items() if name not in (one, two)
                           and c[1] < b[1] and c[3] > a[3] and min(c[2], a[2]) - max(c[0], a[0]) > 1e-6]
                if not between:
                    found.append(("row", f"{one}-{two}", b[1] - a[3]))

    regions = [layout.regions[name] for name in SOUTH_REGIONS if name in layout.regions]
    if len(regions) != len(SOUTH_REGIONS):
        raise CheckError(f"{layout.path} lacks the south strip's regions {', '.join(SOUTH_REGIONS)}")
    strip_top = layout.um(max(max(region[1::2]) for region in regions))
    lowest = min(box[1] for box in boxes.values())
    for name, box in boxes.items():
        if abs(box[1] - lowest) < 1e-6:
            found.append(("south strip", name, box[1] - strip_top))
    return found


def bench_sources(file_list, source):
    """Check that the latency bench compiled every RTL file of the source
    folder's top; a log of other RTL says nothing of this one."""
    design, rtl = design_files(source, "dcv_top")
    listed = {Path(os.path.normpath(ROOT / line.strip()))
              for line in existing(file_list, "bench file list").read_text().splitlines() if line.strip()}
    missing = [path for path in rtl if path not in listed]
    if missing:
        raise CheckError(f"the latency bench of {file_list} did not compile {shown(missing[0])} "
                         f"of {shown(design)} ({len(missing)} files)")
    return design


def latencies(path):
    figures, passed = {}, False
    for number, line in enumerate(existing(path, "latency log").read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 3 and words[1] in LATENCY_LIMITS:
            if words[1] in figures:
                raise CheckError(f"{path}:{number}: {words[1]} given twice")
            if not re.fullmatch(r"\d+", words[2]):
                raise CheckError(f"{path}:{number}: unparsed figure '{line}'")
            figures[words[1]] = int(words[2])
        elif line.strip() == "BENCH FAIL" or line.strip().startswith("BENCH FAIL"):
            raise CheckError(f"{path}: the latency bench failed")
        elif line.strip() == "BENCH PASS":
            passed = True
    missing = [name for name in LATENCY_LIMITS if name not in figures]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    if not passed:
        raise CheckError(f"{path} does not end on BENCH PASS")
    return figures


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser(description="Measure the block targets that sign-off does not.")
    parser.add_argument("--part-def", help="the partition's layout (default: its latest DEF)")
    parser.add_argument("--top-def", help="the top's layout (default: its latest DEF)")
    parser.add_argument("--part-build", type=Path, default=BUILD / "dcv_part", help="the partition's build folder")
    parser.add_argument("--top-build", type=Path, default=BUILD / "dcv_top", help="the top's build folder")
    parser.add_argument("--latency-log", required=True, help="output of the latency testbench")
    parser.add_argument("--bench-files", help="file list of the latency testbench, checked against --source")
    parser.add_argument("--source", type=Path, default=ROOT, help="folder of the design description that the bench ran")
    parser.add_argument("--part-lef", action="append", help="LEF files of the partition (default: the kit's and its macros')")
    parser.add_argument("--top-lef", action="append", help="LEF files of the top (default: the kit's, its macro's and the partition's)")
    parser.add_argument("--liberty", action="append", help="Liberty files that name the cells (default: the kit's SS views)")
    arguments = parser.parse_args()

    part_def = Path(arguments.part_def) if arguments.part_def else latest_def("dcv_part", folder=arguments.part_build)
    top_def = Path(arguments.top_def) if arguments.top_def else latest_def("dcv_top", folder=arguments.top_build)
    part_library, top_library = Library(), Library()
    for lef in arguments.part_lef or level_lefs("dcv_part"):
        part_library.read(lef)
    for lef in arguments.top_lef or level_lefs("dcv_top", part_folder=arguments.part_build):
        top_library.read(lef)
    design = bench_sources(arguments.bench_files, arguments.source) if arguments.bench_files else None
    cells = liberty_cells([existing(path, "Liberty") for path in arguments.liberty] if arguments.liberty
                          else corner_libs("SS", []))

    part = Layout(part_def)
    top = Layout(top_def)
    print(f"partition layout {part_def}{' (routed)' if part.routed else ''}")
    print(f"top layout       {top_def}{' (routed)' if top.routed else ''}")
    print(f"latency log      {arguments.latency_log}"
          + (f" (RTL of {shown(design)})" if design is not None else ""))
    rows = []

    def row(target, measured, limit, passed):
        rows.append((target, measured, limit, passed))

    part_slvt, part_cells = slvt_count(part, part_library, cells)
    top_slvt, top_cells = slvt_count(top, top_library, cells)
    block_slvt = PARTITIONS * part_slvt + top_slvt
    block_cells = PARTITIONS * part_cells + top_cells
    for name, slvt, total in (("SLVT share, dcv_part", part_slvt, part_cells),
                              ("SLVT share, dcv_top own cells", top_slvt, top_cells),
                              ("SLVT share, whole block", block_slvt, block_cells)):
        share = 100.0 * slvt / total
        row(name, f"{share:.1f}% ({slvt} of {total})", f"<= {SLVT_LIMIT_PCT:g}%", share <= SLVT_LIMIT_PCT)

    share = utilization(part, part_library)
    within = abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE
    row("partition utilization" + ("" if part.routed else ", placed"), f"{share:.1f}%",
        f"{UTILIZATION_PCT:g}% +-{UTILIZATION_TOLERANCE:g}", within if part.routed else None)

    for kind in ("spine", "row", "south strip"):
        gaps = [gap for gap in channels(top, top_library) if gap[0] == kind]
        if not gaps:
            raise CheckError(f"no {kind} channel found in {top_def}")
        widest = max(gaps, key=lambda gap: gap[2])
        row(f"{kind} channel, widest of {len(gaps)}", f"{widest[2]:.3f} um ({widest[1]})",
            f"<= {CHANNEL_LIMIT_UM:g} um", widest[2] <= CHANNEL_LIMIT_UM + 1e-6)

    figures = latencies(Path(arguments.latency_log))
    for name, limit in LATENCY_LIMITS.items():
        row(name.replace("_", " ") + " (cycles)", str(figures[name]), f"<= {limit}", figures[name] <= limit)

    print(f"{'target':<34}  {'measured':<26}  {'limit':<12}  result")
    for target, measured, limit, passed in rows:
        verdict = "report" if passed is None else ("pass" if passed else "MISS")
        print(f"{target:<34}  {measured:<26}  {limit:<12}  {verdict}")
    print("Taps, fill, decaps and end caps are left out of the SLVT counts, and the partitions and macros too.")
    misses = sum(1 for item in rows if item[3] is False)
    if misses:
        print(f"TARGETS FAIL: {misses} missed")
        return 1
    print("TARGETS PASS")
    return 0


if __name__ == "__main__":
    main_guard(main)
