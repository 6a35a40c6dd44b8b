# ============================================================================
# gds.py   Stream a final DEF and merge the cells' own GDS
# ============================================================================

# Run by klayout -zz -r flow/gds.py with -rd design_def=, out=, top=,
# tech=, lefs=, gds=, allow_empty= and pins=. Lists are separated by spaces.

import re
import sys

import pya


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def words(name):
    return globals().get(name, "").split()


# ---------------------------------------------------------------- read the DEF
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = words("lefs")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
design = layout.cell(top)
if design is None:
    fail(f"the DEF holds no cell {top}")

# ---------------------------------------------------------------- merge cells
# Every cell of a library replaces the LEF view of the same name. The LEF
# views that no library holds must match allow_empty.
drawn = set()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in words("gds"):
    library = pya.Layout()
    library.read(path)
    names = {cell.name for cell in library.each_cell()}
    names.discard(top)
    drawn |= names
    layout.read(path, merge)

allowed = re.compile(globals().get("allow_empty", "^$"))
missing = []
for cell in layout.each_cell():
    if cell.name == top or cell.name in drawn or cell.name.upper().startswith("VIA"):
        continue
    if cell.is_top():
        continue
    if allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} has no GDS, its LEF view stays")
    else:
        missing.append(cell.name)
if missing:
    fail(f"no GDS for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# Cells of the libraries that the design does not use.
for cell in list(layout.top_cells()):
    if cell.name != top:
        cell.prune_cell()

# ---------------------------------------------------------------- pin metal
# The DEF's pin shapes land on the pin datatype only. They are copied onto
# the drawn metal, so that a parent's wire that ends on a pin meets metal.
pin_datatype = int(globals().get("pins", "0"))
if pin_datatype:
    for info in list(layout.layer_infos()):
        if info.datatype != pin_datatype:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, 0)
        design.shapes(target).insert(design.shapes(source))

# ---------------------------------------------------------------- write
# No time stamps, so that the same layout always gives the same file, which
# the top's sign-off compares with the partition's own.
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(out, writer)
print(f"gds: wrote {out}, {sum(1 for _ in layout.each_cell())} cells")
