# ============================================================================
# handoff_gds_hollow.py : top GDS whose slice cell is an empty abstract
# ============================================================================

# Writes a copy of the routed top's GDS in which the slice cell keeps its
# four instances but loses its cells and wiring. The GDS check must refuse it.

import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(source)
block = layout.cell("pdsc_slice")
block.prune_subcells()
block.clear_shapes()
layout.write(target)
