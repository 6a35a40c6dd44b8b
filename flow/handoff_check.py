#!/usr/bin/env python3
# ============================================================================
# handoff_check.py   Check of the hand-off folder
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

TOP = "dcv_top"
PART = "dcv_part"
LEVELS = (PART, TOP)
PLACEMENTS = {"MY": 4, "R0": 4}

# KLayout's rotation codes 0 to 7 in DEF's names.
ORIENTATIONS = ("R0", "R90", "R180", "R270", "MX", "MXR90", "MY", "MYR90")

# A Tcl command that reads another file, or a path into the installed tools.
FORBIDDEN = re.compile(r"\bsource\b|\bpackage\s+require\b|\bload\b|/opt/")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------- views
def check_views(folder, names):
    faults = []
    for name in names:
        path = folder / name
        if not path.is_file():
            faults.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name}: empty")
    return faults


def check_sdc(path):
    faults = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if FORBIDDEN.search(line):
            faults.append(f"{path.name}:{number}: {line.strip()[:100]}")
    return faults


# ---------------------------------------------------------------- GDS
def placements(path, top, part):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        return None
    counts = {}
    for inst in cell.each_inst():
        if inst.cell.name != part:
            continue
        orientation = ORIENTATIONS[inst.cell_inst.trans.rot]
        counts[orientation] = counts.get(orientation, 0) + inst.cell_inst.size()
    return counts


def check_gds(path):
    if not path.is_file() or path.stat().st_size == 0:
        return []
    try:
        counts = placements(path, TOP, PART)
    except ImportError as error:
        return [f"{path.name}: the klayout module is missing ({error})"]
    except RuntimeError as error:
        return [f"{path.name}: does not read ({error})"]
    if counts is None:
        return [f"{path.name}: no cell {TOP}"]
    if counts != PLACEMENTS:
        found = ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "none"
        wanted = ", ".join(f"{count} {name}" for name, count in sorted(PLACEMENTS.items()))
        return [f"{path.name}: {PART} instances in {TOP}: {found}, not {wanted}"]
    return []


# ---------------------------------------------------------------- manifest
def check_manifest(folder):
    path = folder / "MANIFEST"
    if not path.is_file():
        return ["MANIFEST: missing"]
    faults = []
    sections = {}
    section = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        heading = re.fullmatch(r"\[(\w+)\]", line.strip())
        if heading:
            section = heading.group(1)
            sections.setdefault(section, [])
        elif section is None:
            faults.append(f"MANIFEST:{number}: outside a section")
        else:
            sections[section].append((number, line))

    verdicts = {}
    for number, line in sections.get("signoff", []):
        words = line.split()
        if len(words) < 3 or words[0] not in LEVELS:
            faults.append(f"MANIFEST:{number}: unparsed sign-off line")
            continue
        verdicts[words[0]] = words[1]
    for level in LEVELS:
        if level not in verdicts:
            faults.append(f"MANIFEST: no sign-off verdict of {level}")

    listed = set()
    for number, line in sections.get("files", []):
        match = re.fullmatch(r"([0-9a-f]{64})\s+(\d+)\s+(\S+)", line)
        if not match:
            faults.append(f"MANIFEST:{number}: unparsed file line")
            continue
        digest, size, name = match.groups()
        listed.add(name)
        file = folder / name
        if not file.is_file():
            faults.append(f"MANIFEST:{number}: {name} is not in the folder")
        elif file.stat().st_size != int(size) or file_digest(file) != digest:
            faults.append(f"MANIFEST:{number}: {name} differs from its checksum")
    for file in sorted(folder.iterdir()):
        if file.name != "MANIFEST" and file.name not in listed:
            faults.append(f"MANIFEST: {file.name} is not listed")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the views, constraints, top GDS and manifest of a hand-off folder.")
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+", help="file names that the folder must hold")
    args = parser.parse_args()

    folder = Path(args.folder)
    if not folder.is_dir():
        print(f"no folder {folder}\nFAIL")
        return 1

    faults = check_views(folder, args.views)
    sdc_files = sorted(folder.glob("*.sdc"))
    if not sdc_files:
        faults.append("no SDC in the folder")
    for path in sdc_files:
        faults += check_sdc(path)
    faults += check_gds(folder / f"{TOP}.gds")
    faults += check_manifest(folder)

    for fault in faults:
        print(fault)
    print(f"{len(args.views)} views, {len(sdc_files)} SDC files, {len(faults)} faults")
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
