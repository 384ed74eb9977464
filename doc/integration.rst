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
the extracted wires, so the view's max_clock_tree_path (300.3 ps at SS in release 1.2)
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
outputs beyond it. Every bus runs from bit 0 at its west end to its
highest bit at its east end.

Table 3 gives the order from west to east and the x range of each group's
pin centres in the top built from the flow of commit 3a8acf9, whose
outline is 546.048 x 270.540 um. The Bit 0 column names the end of the
group that holds bit 0, and ``make handoff`` holds the top's LEF to this
order (section 9).

===============  ======  ======  ==================  ==========================
Group            Bits    Bit 0   x (um)              Function
===============  ======  ======  ==================  ==========================
scan_in          36      west    234.300 to 242.508  Scan inputs
scan_en          1       --      242.700             Scan enable
rst_n            1       --      242.940             Asynchronous reset
pix_valid        1       --      243.180             Pixel input
pix_sof          1       --      243.420             Pixel input
pix_eol          1       --      243.660             Pixel input
pix_data         120     west    243.900 to 271.788  Pixel input
pix_ready        1       --      272.028             Pixel input
clk              1       --      273.036             Clock
out_ready        1       --      274.044             Compressed output
out_valid        1       --      274.236             Compressed output
out_data         128     west    274.476 to 303.516  Compressed output
scan_out         36      west    303.756 to 311.772  Scan outputs
===============  ======  ======  ==================  ==========================

4 Scan chains
=============

Every flip-flop is swapped for its SDFH scan twin after the floorplan and
stitched by location after the first global placement. Once the clock
tree stands, each chain keeps its flip-flops and its ends and takes them
one clock leaf at a time, so that neighbours in a chain share their clock
path. SDFH has QN only, so every link of a chain inverts: a bit shifted in
emerges at scan_out inverted once for each flip-flop of the chain. Each
chain enters through a port buffer and an AND with scan_en in front of its
first SI, and leaves through an AND with scan_en and a port buffer, so
scan_out reads 0 in functional mode. Each slice has eight chains
of its own, and each chain ends on the slice's own scan_out pin, so no
shift path runs from one partition into another. The top stitches only its
own registers, into four chains. No chain ends on the first stage of a
synchronizer.

Table 4 gives the chains and their lengths in the same run.

=================  ===============  ===============  ==========================
Chains             Top scan_in      Top scan_out     Length (flip-flops)
=================  ===============  ===============  ==========================
u_slice0, 8        7 to 0           7 to 0           2,375 or 2,376
u_slice1, 8        15 to 8          15 to 8          2,375 or 2,376
u_slice2, 8        23 to 16         23 to 16         2,375 or 2,376
u_slice3, 8        31 to 24         31 to 24         2,375 or 2,376
Top, 4             35 to 32         35 to 32         635 or 636
=================  ===============  ===============  ==========================

Each chain takes one band of its level that runs away from the scan ports
(horizontal bands in the slice, vertical ones in the spine), runs out along
one half of the band and back along the other, so both of its ends lie at
the ports. scan_en reaches every SE pin through a buffer tree that the
placement's repair builds under a fanout bound of 24.


5 Clock
=======

clk is the only clock of both levels. Its tree inside pdsc_top is the
H-tree and the local trees of the Pembina-DSC clock tree record, so the chip's
clock tree ends at the clk pin and must not be balanced into the block.
The port budgets of section 6 count from the mean clock arrival at the
top's own registers, so that arrival is the insertion that the chip
balances against the registers of the display pipe and the link layer. A
neighbour's register that is clocked the insertion earlier than the clk
pin of pdsc_top meets the budgets as they stand.

Table 5 gives the target insertion from the clk pin at each corner, with
the reference register that the hand-off SDC counts from and the mean over
every register of the design. The means are those of the flat clock report
(run D), and the reference register's arrivals come from ``make handoff``
on the same layout, built from the flow of commit 6fa93fd.

======  ==================  ===============================  ================
Corner  Target insertion    Reference register, early and    All registers,
        (top registers,     late (ps)                        mean (ps)
        mean, ps)
======  ==================  ===============================  ================
SS      464.8               433.1 and 494.2                  437.5
TT      348.4               325.8 and 371.0                  341.4
FF      281.7               264.6 and 300.7                  289.0
======  ==================  ===============================  ================

The insertion limit of the specification is 640 ps to any register, and
the largest insertion is 481.4 ps at SS. The clk pin is modelled with a
BUFx8_ASAP7_75t_L driving it, and the chip's last clock buffer must be at
least that strong.

6 Port budgets
==============

Every port budget of pdsc_top counts from the mean clock arrival at the
top's own registers. The constraints take the register nearest that mean
at every corner as the reference, and the clock carries 20 ps of setup and
8 ps of hold uncertainty and 5% OCV on cells and wires. An input budget is
the time after the reference clock edge at which the data arrives at the
pin, and an output budget is the time that the neighbour needs after the
pin before its own clock edge. Every input is driven by a
BUFx4_ASAP7_75t_L and every output carries 20 fF.

Table 6 gives the budgets of the top's ports in ps. The slice's own
budgets and their derivation stand in the specification, section 10.3.

===========================================  ===  ===========  ========  ========
Ports                                        Dir  Modes        Max (ps)  Min (ps)
===========================================  ===  ===========  ========  ========
pix_data, pix_sof, pix_eol, pix_valid        in   all          270       0
pix_ready                                    out  all          270       0
out_data, out_valid                          out  all          305       0
out_ready                                    in   all          305       0
scan_in                                      in   func         270       0
scan_out                                     out  func         305       0
scan_in                                      in   shift        3000      0
scan_out                                     out  shift        3000      0
===========================================  ===  ===========  ========  ========

rst_n is asynchronous and has no budget against the clock. Its path from
the pin to the first stage of the reset synchronizer is held to 680 ps,
and it has no hold check. scan_en is
held by the mode, at 0 in the functional mode and at 1 in scan shift, and
it is timed in neither mode.

7 Reset
=======

rst_n is asynchronous and active low, and must stay low for at least 8
cycles of clk. The top synchronizes it in two flip-flops and passes it
through further register stages to its units and to the four slices, so
every unit is in reset from the fifth rising edge of clk after rst_n falls
to the fifth rising edge after it rises. pix_ready and out_valid are low in
every cycle of that reset, and pix_ready rises in the first cycle after it
ends. A beat offered in that cycle is accepted, and it must be a
configuration beat or the first beat of a frame. The SRAM contents are not
cleared by a reset. A frame in progress at the reset is abandoned.

8 Supplies and IR drop
======================

pdsc_top has one supply, VDD, and its ground, VSS, at 0.63 V at the SS
corner. Both are taken from bumps on the top's M9 mesh, which the chip's
bump array must meet. Each bump pad is 16 um square. Each supply's bumps
stand on a square grid of 50 um, and the VSS grid is offset from the VDD
grid by half a pitch (25 um) along the M9 straps and by 6.25 um across
them, so rows of VDD and VSS bumps alternate 25 um apart. The nearest VDD
and VSS pads are 25.8 um apart centre to centre and 9 um apart edge to
edge. A pad stands where it covers two M9 straps of its own net, and
feeds three points 6 um apart along each. signoff/pdsc_top.bumps.toml
lists the pads and the points, scripts/bumps.py writes it from the
floorplan's M9 straps (``make bumps``), and ``make bumps-check`` refuses
pads that overlap, leave the die or feed a point outside them.

Table 7 gives the bumps and the share of the static IR drop limit, which
is 3% of the supply in all, from the bumps to the cells. The drop is
measured at the workload's power at the typical corner (0.70 V), in the
release run of commit 73a85de.

==================  ===========  ============  ==============================
Level               Bumps        Drop limit    Measured (sign-off)
==================  ===========  ============  ==============================
pdsc_top            55 VDD,      2.0%          VDD 1.57%, VSS 1.48%
                    55 VSS       (14 mV)
pdsc_slice          --           1.0%          VDD 0.45%, VSS 0.75%
                                 (7 mV)
==================  ===========  ============  ==============================

The top's share runs from the bumps to the slices' M5 supply pins and the
slice's share from those pins to its cells. The drop in the chip's own
grid and package, up to the bumps, is outside these 3% and must be
budgeted by the chip.

9 Hand-off views
================

``make handoff`` gathers the views of both routed levels into
build/handoff from the layout that ``make gds`` left in the build folder,
and never rebuilds that layout. It writes the top's LEF and timing views
from the routed top, each corner in a session of its own, and the
stand-alone SDC of each level, mode and corner. Table 8 gives the files.

===============================  ==============================================
File                             Contents
===============================  ==============================================
pdsc_top.gds                     GDS of the top with the four slice instances
                                 and the slice's layout inside them
pdsc_top.lef                     Outline, pins and obstructions of the top, the
                                 signal pins on the south edge in the order of
                                 table 3
pdsc_slice.lef                   Abstract of the slice (section 1)
pdsc_top_SS.lib and TT, FF       Timing views of the top at each corner
pdsc_slice_SS.lib and TT, FF     Timing views of the slice at each corner
pdsc_top.v, pdsc_slice.v         Routed netlists
pdsc_top.spef, pdsc_slice.spef   Extracted parasitics
constraints/\*.sdc               Stand-alone SDC of each level, mode (func,
                                 shift) and corner (SS, TT, FF), named
                                 LEVEL.MODE.CORNER.sdc
pdsc_top_clock.rpt               Clock arrival at each slice clock pin and the
                                 routed length of each H-tree net
integration.rst, clock_tree.rst  These notes and the clock tree record
MANIFEST                         Size and SHA-256 of every file, the commit of
                                 the checkout and its uncommitted inputs
===============================  ==============================================

The MANIFEST names the commit of the checkout in which ``make handoff``
ran. The views match that commit only when ``make gds`` built the layout
from the same checkout, and the MANIFEST lists every file under rtl,
constraints, flow, tools, scripts and doc that differs from the commit.

9.1 Checks of the views
-----------------------

``make handoff`` fails when one of its checks fails, and ``make
handoff-fails`` shows each check failing once on a bad copy of a view.
The checks are the following:

- scripts/handoff_gds.py reads the top's GDS with KLayout and requires
  exactly the slice instances of the top's DEF, at their places and
  orientations, and a slice cell that holds one cell instance for every
  component of the slice's DEF, with the slice's outline. A copy whose
  slice cell was emptied (tests/cases/handoff_gds_hollow.py) fails it.
- scripts/handoff_lef.py holds every signal pin of the top's LEF to the
  south edge and to table 3: the groups from west to east, the number of
  pins of each group and the end that holds bit 0. A copy with pix_data[7]
  and pix_data[8] exchanged (tests/cases/handoff_lef_swapped.sed) fails
  it. The x ranges are printed beside the table's and are not held.
- scripts/handoff_compare.py compares the worst slacks of section 9.2.

9.2 Stand-alone SDC
-------------------

The project's constraints take the reference of every port budget from
the sign-off command's SDC helper, which names the register nearest the
mean clock arrival after the tree is built. The hand-off SDC resolves that
reference to numbers, so a timer reads it without the helper, and no file
sources another. For each level and mode, scripts/handoff_timing.tcl
reads the routed database and its SPEF with the SS and FF corners loaded,
as the final stage and sign-off time them, reads the mode's constraints
and writes them back with the reference register named. A second session
with all three corners reads that file and takes the clock arrival at the
reference register at each corner. It writes one file per corner in which
each input delay includes the late arrival for setup and the early one for
hold, and each output delay is reduced by the early arrival for setup and
the late one for hold. Every other line is kept, with the driving cells
taken from the corner's own library, and the clock is propagated.

Table 9 compares the worst slacks at SS of each level and mode, timed with
the project's constraints and with the stand-alone SDC of SS in the same
setup, from ``make handoff`` on the layout built from the flow of commit
6fa93fd.

==========  =====  ======  ========  ==========  ==========
Level       Mode   Check   Paths     Project     Stand-alone
                                     (ps)        (ps)
==========  =====  ======  ========  ==========  ==========
pdsc_slice  func   setup   inputs    128.276     128.276
pdsc_slice  func   setup   inner     5.996       5.996
pdsc_slice  func   setup   outputs   66.136      39.108
pdsc_slice  func   hold    inputs    68.344      68.344
pdsc_slice  func   hold    inner     25.150      25.150
pdsc_slice  func   hold    outputs   104.489     84.078
pdsc_slice  shift  setup   outputs   5736.315    5715.143
pdsc_slice  shift  hold    outputs   104.489     84.078
pdsc_top    func   setup   inputs    17.051      17.051
pdsc_top    func   setup   inner     16.153      16.153
pdsc_top    func   setup   outputs   23.255      8.146
pdsc_top    func   hold    inputs    62.172      62.172
pdsc_top    func   hold    inner     26.197      26.197
pdsc_top    func   hold    outputs   79.303      65.848
pdsc_top    shift  setup   outputs   6648.255    6633.146
pdsc_top    shift  hold    outputs   79.303      65.848
==========  =====  ======  ========  ==========  ==========

Paths from the inputs and between registers give the same worst slacks in
every level and mode. Paths to the outputs come out 20.4 to 27.0 ps worse
in the slice and 13.5 to 15.1 ps worse in the top. With a reference register, the
timer credits the clock path that the launching register shares with the
reference register (clock reconvergence pessimism), 9.5 ps on the trunk
alone at SS, and a number carries no such credit. The stand-alone figure
is the one a neighbour sees, since its register does not share the
block's tree. The comparison fails when a path from an input or between
registers differs by more than 0.01 ps, or when any figure of the
stand-alone file is better than the project's. A copy of the top's SS
file with the late budget of pix_data[0] raised to 900 ps
(tests/cases/handoff_sdc_drift.sed) fails it.

The comparison runs at SS only. The TT and FF files are written by the
same steps and were not timed against the project's constraints.
