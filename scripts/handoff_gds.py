# ============================================================================
# handoff_gds.py : slice layout inside the top's GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="GDS of the top")
parser.add_argument("top_def", help="routed DEF of the top")
parser.add_argument("block_def", help="routed DEF of the slice")
parser.add_argument("--top", default="pdsc_top")
parser.add_argument("--block", default="pdsc_slice")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff_gds FAIL {message}")


# DEF orientation as KLayout's rotation code
ORIENTATIONS = {
    name: trans.rot for name, trans in {
        "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
        "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
    }.items()
}

# ------------------------------------------------------------------ DEFs
# Only the header and the component lines are read.
def read_def(path, block):
    units = die = count = None
    placements = {}
    with open(path) as stream:
        for line in stream:
            if units is None and (found := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(found.group(1))
            elif die is None and (found := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = tuple(int(value) for value in found.groups())
            elif count is None and (found := re.match(r"COMPONENTS (\d+) ;", line)):
                count = int(found.group(1))
            elif block and (found := re.match(
                    rf"\s*- (\S+) {block} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", line)):
                name, x, y, orientation = found.groups()
                placements[name] = (int(x), int(y), orientation)
            elif line.startswith("END COMPONENTS"):
                break
    if units is None or die is None or count is None:
        sys.exit(f"handoff_gds FAIL {path} has no units, die area or component count")
    return units, die, count, placements


top_units, _, _, placements = read_def(args.top_def, args.block)
block_units, block_die, block_count, _ = read_def(args.block_def, None)
if not placements:
    fail(f"{args.top_def} places no {args.block}")

# ------------------------------------------------------------------ GDS
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
if top.name != args.top:
    fail(f"top cell is {top.name}, not {args.top}")

block = layout.cell(args.block)
if block is None:
    sys.exit(f"handoff_gds FAIL no cell {args.block} in {args.gds}")

# ------------------------------------------------------- block contents
# The block cell must hold the slice's own layout: one cell instance for
# every component of its DEF, and shapes of its own wiring.
cells = 0
vias = 0
for inst in block.each_inst():
    size = inst.size() if inst.is_regular_array() else 1
    if "via" in inst.cell.name.lower():
        vias += size
    else:
        cells += size
shapes = sum(block.shapes(layer).size() for layer in layout.layer_indexes())
print(f"handoff_gds {args.block} holds {cells} cells, {vias} vias and {shapes} shapes of its own")
if block.is_empty() or cells == 0 or shapes == 0:
    fail(f"{args.block} is an empty abstract in {args.gds}")
elif cells != block_count:
    fail(f"{args.block} holds {cells} cells, its DEF {block_count} components")

width = (block_die[2] - block_die[0]) / block_units
height = (block_die[3] - block_die[1]) / block_units
box = block.dbbox()
if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
    fail(f"{args.block} spans {box.width():.3f} x {box.height():.3f} um, its DEF {width:.3f} x {height:.3f} um")

# ------------------------------------------------------------ instances
# Each instance must stand where the top's DEF places it, in the same
# orientation, and no other copy may stand anywhere.
found = []
for inst in top.each_inst():
    if inst.cell.cell_index() == block.cell_index():
        found.append((inst.dbbox(), inst.trans.rot))
print(f"handoff_gds {top.name} holds {len(found)} instances of {args.block}, its DEF {len(placements)}")
if len(found) != len(placements):
    fail(f"{len(found)} instances of {args.block} in the GDS, {len(placements)} in the DEF")

for name, (x, y, orientation) in sorted(placements.items()):
    left, bottom = x / top_units, y / top_units
    match = [entry for entry in found
             if abs(entry[0].left - left) < 1e-3 and abs(entry[0].bottom - bottom) < 1e-3]
    if not match:
        fail(f"no instance of {args.block} at ({left:.3f}, {bottom:.3f}) for {name}")
    elif match[0][1] != ORIENTATIONS[orientation]:
        fail(f"{name} stands in another orientation than {orientation}")
    else:
        print(f"handoff_gds {name} at ({left:.3f}, {bottom:.3f}) {orientation}")

if failures:
    sys.exit(1)
print(f"handoff_gds PASS {len(placements)} instances of {args.block} with its layout in {args.gds}")
