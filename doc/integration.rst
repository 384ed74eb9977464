.. ===========================================================================
.. integration.rst : pin order, views and scan chains of both levels
.. ===========================================================================

##############################
Pembina-DSC integration notes
##############################

1 Partition abstract
====================

pdsc_slice is hardened once and placed four times under pdsc_top. Its
abstract is a LEF of the placed slice, CLASS BLOCK, with every layer from
M1 to M5 obstructed over the whole outline, and one Liberty timing view
for each of the SS, TT and FF corners. M6 and above are free for the top.

The views are written from the routed database, each corner in a session
of its own, and from the flow's constraints less their set_driving_cell
lines, because the timing model would otherwise count the clock port's
driving cell into every arc. They are timed with the built clock tree on
the extracted wires, so the view's max_clock_tree_path (297.8 ps at SS)
is the insertion that the top's delay chains match.

Table 1 gives the views that make abstract-slice writes into the slice's
build folder.

==========================  ==================================================
File                        Contents
==========================  ==================================================
pdsc_slice.lef              Outline, signal pins on M4, VDD and VSS on M5
pdsc_slice_SS.lib           Timing view at SS, 0.63 V, 100 C
pdsc_slice_TT.lib           Timing view at TT
pdsc_slice_FF.lib           Timing view at FF
==========================  ==================================================

The supply pins are the slice's own M5 straps, 0.216 um wide, one VDD and
one VSS strap in every 4.32 um, over the full height of the outline. The
top reaches them with via stacks from its M8 mesh wherever an M8 strap of
the same net crosses them.

2 Slice pin order
=================

Every signal pin of the slice lies on its east edge in R0, which faces the
spine in all four copies, because the east copies are mirrored (MY). The
pins are 0.24 um long on M4, on M4 tracks, and spread evenly over each
half of the edge. clk stands at the middle of the edge. The order runs
from south to north, each bus from bit 0 upwards, so that the lanes and
scan ports, which come up the spine from the south pin field, meet the
south half and the rate-buffer word meets the north half, beside the rate
buffer.

The floorplan reads the ports from the netlist and stops if a port has no
place in this order. Table 2 gives the order and the y range of each group
in the slice of commit b7422fa as placed by the flow of commit 1f4df62,
whose outline is 228.096 x 125.280 um.

===============  ======  ==================  =================================
Group            Bits    y (um)              Peer in the top
===============  ======  ==================  =================================
scan_in          8       1.980 to 8.124      Top scan_in[8k+7:8k]
scan_out         8       9.036 to 15.132     Top scan_out[8k+7:8k]
scan_en          1       16.044              Top scan_en
rst_n            1       16.908              rst_sync
px_valid         1       17.772              Splitter lane k
px_sof           1       18.684              Splitter lane k
px_eol           1       19.548              Splitter lane k
px_data          30      20.412 to 45.852    Splitter lane k
px_ready         1       46.716              Splitter
cfg_in_valid     1       47.628              Previous chain stage
cfg_in_data      16      48.492 to 61.644    Previous chain stage
clk              1       62.652              H-tree tap
cfg_out_valid    1       63.660              Next chain stage
cfg_out_data     16      64.044 to 69.852    Next chain stage
rb_level         9       70.236 to 73.308    Rate buffer k
cw_valid         1       73.692              Rate buffer k
cw_data          128     74.076 to 123.276   Rate buffer k
===============  ======  ==================  =================================

3 Top pin order
===============

Every port of pdsc_top lies on the south edge, inside the spine, on M5
tracks, with 0.24 um of M5 reaching in from the edge. clk stands at the
centre of the edge. The pixel input lies west of clk with rst_n and the
scan inputs beyond it, and the compressed output east of clk with the scan
outputs beyond it. Each bus runs from bit 0 towards the west end or the
east end of the field as table 3 shows.

Table 3 gives the order from west to east and the x range of each group in
the top of the same run, whose outline is 546.048 x 270.000 um.

===============  ======  ==================  =================================
Group            Bits    x (um)              Function
===============  ======  ==================  =================================
scan_in          36      234.300 to 242.508  Scan inputs, 0 to 35
scan_en          1       242.700             Scan enable
rst_n            1       242.940             Asynchronous reset
pix_valid        1       243.180             Pixel input
pix_sof          1       243.420             Pixel input
pix_eol          1       243.660             Pixel input
pix_data         120     243.900 to 271.788  Pixel input, bit 0 westmost
pix_ready        1       272.028             Pixel input
clk              1       273.036             Clock
out_ready        1       274.044             Compressed output
out_valid        1       274.236             Compressed output
out_data         128     274.476 to 303.516  Compressed output, bit 0 westmost
scan_out         36      303.756 to 311.772  Scan outputs, 0 to 35
===============  ======  ==================  =================================

4 Scan chains
=============

Every flip-flop is swapped for its SDFH scan twin after the floorplan and
stitched by location after the first global placement. SDFH has QN only,
so every link of a chain inverts: a bit shifted in emerges at scan_out
inverted once for each flip-flop of the chain. Each slice has eight chains
of its own, and each chain ends on the slice's own scan_out pin, so no
shift path runs from one partition into another. The top stitches only its
own registers, into four chains. No chain ends on the first stage of a
synchronizer.

Table 4 gives the chains and their lengths in that run.

=================  ===============  ===============  ==========================
Chains             Top scan_in      Top scan_out     Length (flip-flops)
=================  ===============  ===============  ==========================
u_slice0, 8        7 to 0           7 to 0           2,389 or 2,390
u_slice1, 8        15 to 8          15 to 8          2,389 or 2,390
u_slice2, 8        23 to 16         23 to 16         2,389 or 2,390
u_slice3, 8        31 to 24         31 to 24         2,389 or 2,390
Top, 4             35 to 32         35 to 32         635 or 636
=================  ===============  ===============  ==========================

Each chain takes one band of its level that runs away from the scan ports
(horizontal bands in the slice, vertical ones in the spine), runs out along
one half of the band and back along the other, so both of its ends lie at
the ports. scan_en reaches every SE pin through a buffer tree that the
placement's repair builds under a fanout bound of 24.

5 Hand-off views of the top
===========================

``make handoff`` builds both levels to GDS and gathers the views of the
routed top in build/handoff. Table 6 gives them.

==========================  ==================================================
File                        Contents
==========================  ==================================================
pdsc_top.gds                GDS of the top with the four slice instances and
                            the slice's layout inside them
pdsc_top.lef                Outline and pins of the top, the pixel, output and
                            scan pins on the south edge in the order of
                            section 3
pdsc_top_SS.lib and others  Timing view of each corner, written in a session
                            of its own
pdsc_top.v, pdsc_slice.v    Routed netlists of the top and of the slice
pdsc_top.spef and others    Extracted parasitics of both levels
constraints/                SDC of the functional and shift modes, with the
                            clock and port files that they source
clock_tree.rst              Record of the H-tree and its measured arrivals
==========================  ==================================================

The SDC files take the registers' mean clock arrival from the sign-off
command's SDC helper, so a timer that reads them needs that helper on its
path.
