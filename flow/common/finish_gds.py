import re
import sys

import pya

# Arguments come as KLayout variables: design, def_file, gds_out, tech_file,
# lef_files and gds_files (space-separated), allow_empty (a regular expression).
lef_files = lef_files.split()  # noqa: F821
gds_files = gds_files.split()  # noqa: F821

# DEF WITH ITS LEFS
# The technology's reader options give the layer map. Its LEF list is
# relative to where KLayout runs, so every LEF is named here in full.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821
if top is None:
    sys.exit(f"finish_gds: {def_file} holds no cell {design}")  # noqa: F821

macros = set()
for path in lef_files:
    macros.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
used = {layout.cell(index).name for index in top.called_cells()} & macros

# CELL LAYOUTS
# Each GDS overwrites the abstract of a cell of the same name. A partition's
# GDS brings its own cells, which are the same as the kit's.
drawn = set()
for path in gds_files:
    names = pya.Layout()
    names.read(path)
    drawn.update(cell.name for cell in names.each_cell())
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(path, gds_options)

# Fake macros have no layout: they stay empty black boxes. Any other cell
# without a GDS stops the run.
missing = []
for name in sorted(used - drawn):
    if re.fullmatch(allow_empty, name):  # noqa: F821
        layout.cell(name).clear()
        print(f"finish_gds: {name} left empty")
    else:
        missing.append(name)
if missing:
    sys.exit(f"finish_gds: no GDS for {', '.join(missing)}")

# Library cells that the design does not use go.
for cell in layout.top_cells():
    if cell.name != design:  # noqa: F821
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_out)  # noqa: F821
print(f"finish_gds: wrote {gds_out} with {len(used)} cells from {len(gds_files)} files")  # noqa: F821
