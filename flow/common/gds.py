# ============================================================================
# gds.py : GDS of a routed level, cells kept as instances
# ============================================================================

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
lef_files = os.environ["LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
block_gds = os.environ.get("BLOCK_GDS", "").split()

# Macros whose kit views have no layout and stay empty cells
empty_allowed = re.compile(r"^fake")

# ----------------------------------------------------------- layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cell_gds
# Cells take their layout from the kit's GDS, never from LEF shapes
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# -------------------------------------------------------- hardened blocks
# A block's own GDS is read into the layout, its cells taking the place of
# those of the same name, so that its cell stays as the block drew it and
# the standard cells inside it are not doubled.
for path in block_gds:
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    target = layout.cell(name)
    if target is None:
        sys.exit(f"gds: no instance of {name} in {def_file}")
    if not target.is_empty():
        sys.exit(f"gds: {name} already has a layout")
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds: {path} has a database unit of {block.dbu}, the top {layout.dbu}")
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(path, merge)
    if layout.cell(name).is_empty():
        sys.exit(f"gds: {name} is still empty after reading {path}")

# --------------------------------------------------------- empty cells
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + " ".join(sorted(missing)))

# No dates in the library header, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")
