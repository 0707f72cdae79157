# =============================================================================
# stream_gds.py   DEF to GDS with the kit's cell layouts
# =============================================================================

import os
import re
import sys

import pya

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Passed with klayout -rd: def_file, gds_file, top and views_file, whose
# lines name the .lyt, the LEF and GDS files and the cells without layout.
# lef_paths=platform keeps the .lyt's own LEF paths, which count from the
# DEF's folder.
lef_paths = globals().get("lef_paths", "absolute")

views = {"tech": [], "lef": [], "gds": [], "blackbox": []}
with open(views_file) as handle:
    for line in handle:
        kind, value = line.split()
        views[kind].append(value)

technology = pya.Technology()
technology.load(views["tech"][0])
options = technology.load_layout_options
if lef_paths == "absolute":
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in views["lef"]]
    options.lefdef_config.macro_resolution_mode = 0

# -----------------------------------------------------------------------------
# DEF and cell layouts
# -----------------------------------------------------------------------------

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF abstracts are emptied and filled again from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in views["gds"]:
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed_top = streamed.create_cell(top)
streamed_top.copy_tree(layout.cell(top))

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

errors = []
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in views["blackbox"]:
        errors.append(f"cell {cell.name} has no layout")
    if cell.name != top and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# Every via of the technology LEF that the DEF's routing names must stand in
# the GDS, once for each use. Supply routing can place arrays of them.
with open(def_file) as handle:
    text = handle.read()
lef_vias = set()
for path in views["lef"]:
    with open(path) as handle:
        lef_vias.update(re.findall(r"^VIA (\S+)", handle.read(), re.M))
used = {}
for section in ("SPECIALNETS", "NETS"):
    start = text.find(f"\n{section} ")
    if start < 0:
        continue
    body = text[start:text.index(f"\nEND {section}", start)]
    # A point can carry several vias in a row (a stack), so every word outside
    # the parentheses is read, not only the one after a point
    for token, name, columns, rows in re.findall(r"(\([^)]*\))|(\w+)(?: DO (\d+) BY (\d+))?", body):
        if name in lef_vias:
            used[name] = used.get(name, 0) + (int(columns) * int(rows) if columns else 1)
placed = {}
for instance in streamed_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") and not instance.cell.is_empty():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[name[4:]] = placed.get(name[4:], 0) + count
for name in sorted(used):
    found = placed.get(name, 0)
    print(f"stream: via {name:8s} in DEF {used[name]:8d}, in GDS {found:8d}")
    if found != used[name]:
        errors.append(f"via {name}: {used[name]} in the DEF, {found} in the GDS")
if not used:
    errors.append("the DEF's routing names no via of the technology LEF")

if errors:
    for error in errors[:20]:
        print(f"stream: ERROR {error}")
    print(f"stream: {len(errors)} errors, {gds_file} not written")
    sys.exit(1)

streamed.write(gds_file)
print(f"stream: {gds_file} written, {streamed_top.child_instances()} instances in {top}")
