#!/usr/bin/env python3
# ============================================================================
# top_layout.py   ECO top against the frozen top, DEF and GDS
# ============================================================================

import argparse
import hashlib
from itertools import zip_longest
from pathlib import Path

from common import BUILD, CheckError, existing, main_guard

RELEASE = "release 1.2"
RELEASE_DEF_SHA256 = "37bb68512e27f0c1af5839ee8eaba76e1f12bba3a590c953553fb38cd65dcf4c"
RELEASE_GDS_SHA256 = "871bb22dc07e8108f321f2b7b31a58468c3721470c0bc42eaf10fe5da3a45348"
TOP = "dcv_top"
PARTITION = "dcv_part"

# ECO top file and the frozen top file that it must equal byte for byte
COPIES = (("final.def", "6_final.def"), ("6_final.def", "6_final.def"),
          ("6_final.v", "6_final.v"), ("6_final.spef", "6_final.spef"))


# ---------------------------------------------------------------- files
def sha256(path):
    digest = hashlib.sha256()
    with open(existing(path, "file"), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def first_difference(one, two):
    """Line number at which two files part, or None if they are equal."""
    with open(one, "rb") as first, open(two, "rb") as second:
        for number, (left, right) in enumerate(zip_longest(first, second), 1):
            if left != right:
                return number
    return None


# ---------------------------------------------------------------- GDS
def read_gds(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError(f"KLayout's Python module is missing ({error})")
    layout = db.Layout()
    try:
        layout.read(str(existing(path, "GDS")))
    except RuntimeError as error:
        raise CheckError(f"{path} could not be read: {error}")
    if layout.cells() == 0:
        raise CheckError(f"{path} holds no cell")
    return layout


def cell_digest(layout, cell):
    """Digest of one cell's own content: shapes and texts by layer and
    datatype, and instances by cell name, transformation, array and
    properties. Both lists are sorted, so the order of the stream does not
    count."""
    digest = hashlib.sha256()
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    for layer, datatype, index in layers:
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        digest.update(f"layer {layer}/{datatype}\n".encode())
        digest.update("\n".join(sorted(shape.to_s() for shape in shapes.each())).encode())
    digest.update(b"\ninstances\n")
    digest.update("\n".join(sorted(instance.to_s(True) for instance in cell.each_inst())).encode())
    return digest.hexdigest()


def hierarchy(layout):
    """Every cell's digest, the cells under the partition, and the cells
    that something other than the partition reaches."""
    partition = layout.cell(PARTITION)
    if partition is None:
        raise CheckError(f"no {PARTITION} cell in the layout")
    below = {layout.cell(index).name for index in partition.called_cells()}
    outside, stack = set(), [cell.cell_index() for cell in layout.top_cells()]
    while stack:
        cell = layout.cell(stack.pop())
        if cell.name in outside or cell.name == PARTITION:
            continue
        outside.add(cell.name)
        stack.extend(cell.each_child_cell())
    digests = {cell.name: cell_digest(layout, cell) for cell in layout.each_cell()}
    return digests, below, outside


def compare_gds(frozen_path, eco_path, part_path):
    """Faults and notes of the ECO top's GDS against the frozen top's."""
    failures, notes = [], []
    frozen, eco = read_gds(frozen_path), read_gds(eco_path)
    for name, layout in (("frozen", frozen), ("ECO", eco)):
        tops = sorted(cell.name for cell in layout.top_cells())
        if tops != [TOP]:
            failures.append(f"{name} GDS has top cells {', '.join(tops)}, not {TOP}")
    if frozen.dbu != eco.dbu:
        failures.append(f"database units differ: {frozen.dbu} um frozen, {eco.dbu} um ECO")
    frozen_digests, frozen_below, frozen_outside = hierarchy(frozen)
    eco_digests, eco_below, eco_outside = hierarchy(eco)

    # Cells that only one of them has may belong to the partition alone.
    for name in sorted(set(eco_digests) - set(frozen_digests)):
        if name in eco_below and name not in eco_outside:
            notes.append(f"new cell {name}, used by {PARTITION} alone")
        else:
            failures.append(f"new cell {name} outside {PARTITION}")
    for name in sorted(set(frozen_digests) - set(eco_digests)):
        if name in frozen_below and name not in frozen_outside:
            notes.append(f"cell {name} dropped, used by the frozen {PARTITION} alone")
        else:
            failures.append(f"cell {name} of the frozen top is missing")

    common = sorted(set(frozen_digests) & set(eco_digests) - {PARTITION})
    changed = [name for name in common if frozen_digests[name] != eco_digests[name]]
    for name in changed:
        failures.append(f"cell {name} differs from the frozen top's")
    if frozen_digests[PARTITION] == eco_digests[PARTITION]:
        failures.append(f"cell {PARTITION} equals the frozen partition's, so the merge took the wrong partition")

    # The merged partition must be the ECO partition's own GDS.
    if part_path is not None:
        part = read_gds(part_path)
        part_digests, part_below, _ = hierarchy(part)
        for name in sorted(part_below | {PARTITION}):
            if name not in eco_digests:
                failures.append(f"cell {name} of {part_path} is missing from the ECO top")
            elif part_digests[name] != eco_digests[name]:
                failures.append(f"cell {name} of the ECO top differs from {part_path}")

    summary = {"frozen cells": len(frozen_digests), "ECO cells": len(eco_digests), "identical": len(common) - len(changed),
               "changed": len(changed), "partition": (frozen_digests[PARTITION][:16], eco_digests[PARTITION][:16])}
    return failures, notes, summary


# ---------------------------------------------------------------- report
def main():
    parser = argparse.ArgumentParser(description="Check that ECO 1 changed the top's layout in its partition cell alone.")
    parser.add_argument("--top", type=Path, default=BUILD / "dcv_top_eco1", help="the ECO top's folder")
    parser.add_argument("--part", type=Path, default=BUILD / "dcv_part_eco1", help="the ECO partition's folder")
    parser.add_argument("--frozen-top", type=Path, default=BUILD / "dcv_top")
    parser.add_argument("--frozen-part", type=Path, default=BUILD / "dcv_part")
    parser.add_argument("--release-def-sha256", default=RELEASE_DEF_SHA256)
    parser.add_argument("--release-gds-sha256", default=RELEASE_GDS_SHA256)
    arguments = parser.parse_args()

    rows, failures = [], []

    def row(what, path, against, passed):
        rows.append((what, str(path), against, "pass" if passed else "FAIL"))
        if not passed:
            failures.append(f"{what} {path} does not equal {against}")

    frozen_def = arguments.frozen_top / "6_final.def"
    frozen_gds = arguments.frozen_top / "final.gds"
    row("frozen DEF", frozen_def, f"{RELEASE} (SHA-256)", sha256(frozen_def) == arguments.release_def_sha256)
    row("frozen GDS", frozen_gds, f"{RELEASE} (SHA-256)", sha256(frozen_gds) == arguments.release_gds_sha256)
    for eco_name, frozen_name in COPIES:
        eco_file = existing(arguments.top / eco_name, "ECO top file")
        frozen_file = existing(arguments.frozen_top / frozen_name, "frozen top file")
        line = first_difference(eco_file, frozen_file)
        row("ECO " + eco_name, eco_file, f"frozen {frozen_name}" + ("" if line is None else f" (line {line})"),
            line is None)
    eco_lef = existing(arguments.part / f"{PARTITION}.lef", "ECO partition LEF")
    frozen_lef = existing(arguments.frozen_part / f"{PARTITION}.lef", "frozen partition LEF")
    line = first_difference(eco_lef, frozen_lef)
    row(f"ECO {PARTITION}.lef", eco_lef, "frozen LEF" + ("" if line is None else f" (line {line})"), line is None)

    gds_failures, notes, summary = compare_gds(frozen_gds, arguments.top / "final.gds", arguments.part / "final.gds")
    failures += gds_failures

    print(f"top layout of ECO 1 against the frozen top of {RELEASE}")
    print(f"{'file':<18}  {'against':<30}  {'result':<6}  path")
    for what, path, against, verdict in rows:
        print(f"{what:<18}  {against:<30}  {verdict:<6}  {path}")
    print(f"GDS cells: {summary['frozen cells']} frozen, {summary['ECO cells']} ECO, {summary['identical']} identical "
          f"by content, {summary['changed']} changed outside {PARTITION}")
    print(f"{PARTITION} digest: {summary['partition'][0]} frozen, {summary['partition'][1]} ECO")
    for note in notes:
        print(f"  {note}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"TOP LAYOUT FAIL: {len(failures)} faults")
        return 1
    print("TOP LAYOUT PASS")
    return 0


if __name__ == "__main__":
    main_guard(main)
