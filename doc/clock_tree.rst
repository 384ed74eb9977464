.. ===========================================================================
.. clock_tree.rst : H-tree of the top and the slice clock tree
.. ===========================================================================

###########################
Pembina-DSC clock tree
###########################

1 Structure
===========

clk enters pdsc_top at the centre of the south edge and reaches the four
partition clock pins and the top's own registers through a scripted
H-tree. The script (flow/pdsc_top/clock.tcl) runs in the clock tree stage
of every top run. It reads the clock pin of the die and the clk pin of
each placed slice from the database, so the tree follows the floorplan
whenever the slice outline or the partition positions change. Each slice
builds its own tree from its clk pin at its level.

1.1 Rebuild from the floorplan
------------------------------

The script builds the tree anew in every run, in these steps:

1. It takes the centre of the die's clk pin as the x of the trunk, half
   the die height as the y of the H centre, and the clk pin of each placed
   slice, moved 4 um into the spine, as that slice's tap.
2. It takes every clock sink of the top off clk and gives each register
   and clock gate to the quadrant in which it stands. The SRAM clock pins
   are held apart until the local trees stand.
3. It places clk_root 10 um north of the pin, clk_centre at the H centre,
   clk_west and clk_east at the two tap columns on the centre line, and at
   each tap one branch buffer with the slice's pin buffer 1 um above it
   and the local root buffer 1 um below it. The cells are then legalized.
4. It holds the tree nets to M6 and M7 and marks the tree's cells and nets
   dont_touch, so that no later step resizes or reroutes them.
5. It builds the local trees (section 4), lifts the clock gates, hangs the
   SRAM clock pins and grows the delay chains until each quadrant's
   registers trail the slice pin by the slice's own insertion.

Nothing in the script names a coordinate, so a new slice outline or a new
partition position moves the tree with it.

2 H-tree geometry
=================

The trunk runs on M7 from the clk pin north to the H centre at half the
die height. Two arms run on M6 from the centre east and west to the tap
columns, and from each arm end a branch runs on M7 north and south to the
two taps of that side. A tap stands 4 um into the spine from the clk pin
of its slice, level with the pin. The nets of the H-tree are held to M6
and M7 in every routing stage.

The table below gives the positions that the script read from the top
floorplan of commit 1f4df62, whose die is 546.048 by 270.000 um.

=====================  ======================  =========================
Node                   Position (um)           Drives
=====================  ======================  =========================
clk pin                (273.02, 0.12)          clk_root
clk_root               (273.02, 10.2)          Trunk to the H centre
clk_centre             (273.02, 135.00)        West and east arms
clk_west               (237.16, 135.00)        Taps of u_slice0, u_slice1
clk_east               (308.89, 135.00)        Taps of u_slice2, u_slice3
Tap of u_slice0        (237.16, 66.97)         Pin and local buffers
Tap of u_slice1        (237.16, 203.05)        Pin and local buffers
Tap of u_slice2        (308.89, 203.05)        Pin and local buffers
Tap of u_slice3        (308.89, 66.97)         Pin and local buffers
=====================  ======================  =========================

The trunk is 125 um long, each arm 36 um and each branch 68 um, so every
tap lies 229 um of wire from clk_root, and the four paths are equal in
length and in the number of cells.

The tree nets take the default width and spacing of M6 and M7, with no
non-default rule and no shielding. The trunk and the two branches run
north and south on M7, and the arms run east and west on M6, the
preferred directions of those layers. Each end of a tree net drops to its
buffer pin through a via stack with a few tenths of a um of M2 to M5.

The table below gives the routed length of each tree net in the top built
from the flow of commit 3a8acf9, read from its DEF by
scripts/handoff_tree.py in ``make handoff``. The clk net from the pin to
clk_root is not held to M6 and M7 and runs its 10 um on M5.

=====================  ==================  ========  ========  ========
Net                    Driver              M6 (um)   M7 (um)   Total (um)
=====================  ==================  ========  ========  ========
clk                    clk pin             0.53      0.00      10.60
clk_root_out           clk_root            0.24      124.86    125.18
clk_centre_out         clk_centre          71.66     0.13      71.93
clk_west_out           clk_west            1.17      135.94    137.19
clk_east_out           clk_east            1.20      135.94    137.22
clk_tap_u_slice0_out   clk_tap_u_slice0    1.08      1.86      3.05
clk_tap_u_slice1_out   clk_tap_u_slice1    1.01      1.92      3.03
clk_tap_u_slice2_out   clk_tap_u_slice2    1.04      1.92      3.06
clk_tap_u_slice3_out   clk_tap_u_slice3    1.04      1.86      3.02
clk_pin_u_slice0_out   clk_pin_u_slice0    4.22      0.96      5.38
clk_pin_u_slice1_out   clk_pin_u_slice1    4.22      0.90      5.33
clk_pin_u_slice2_out   clk_pin_u_slice2    3.36      1.02      4.56
clk_pin_u_slice3_out   clk_pin_u_slice3    3.36      0.90      4.43
=====================  ==================  ========  ========  ========

Of the 71.7 um on clk_centre_out, the west arm takes 37.2 um and the east
arm 34.5 um, because the router joins the buffers' pins where the
legalized cells put them, not at the points that the script computed.
Each branch runs about
68 um north and 68 um south. The routed path to a west tap is therefore
about 2.7 um longer than to an east one, which agrees with the west taps
arriving about 1 ps later (section 6).

3 Buffers
=========

Every branch point holds the same buffer, and each tap node drives two
equal buffers, one to the slice's clk pin and one to the top's local tree
of that quadrant, so the four partition pins see equal loads. The table
below gives the cells.

=====================  ======================  ======  =====================
Instance               Cell                    Count   Output net
=====================  ======================  ======  =====================
clk_root               BUFx16f_ASAP7_75t_L     1       clk_root_out
clk_centre             BUFx16f_ASAP7_75t_L     1       clk_centre_out
clk_west, clk_east     BUFx16f_ASAP7_75t_L     2       clk_west_out, ...
clk_tap_u_slice*       BUFx16f_ASAP7_75t_L     4       clk_tap_*_out
clk_pin_u_slice*       BUFx12_ASAP7_75t_L      4       clk_pin_*_out
clk_top_u_slice*       BUFx12_ASAP7_75t_L      4       clk_top_*_out
clk_delay_u_slice*     BUFx4_ASAP7_75t_L       per     chain to the local tree
=====================  ======================  ======  =====================

In the layout of commit 3a8acf9 the delay chains hold seven BUFx4 cells in
the quadrants of u_slice0, u_slice1 and u_slice2 and six in that of
u_slice3.

The H-tree cells and nets are dont_touch, so neither repair nor the tree
builder changes them.

4 Local trees of the top
========================

The top's registers and clock gates are given to the local tree of their
quadrant by position, and the SRAM clock pins are held off the clock while
the trees are built. The tree builder then builds the local trees from
the clk_top nets and from every net behind a top clock gate, so gated
branches are built and balanced with the rest. Each SRAM clock pin then
joins the leaf of the nearest register whose clock reaches clk through
buffers alone.

The tree builder ignores the insertion of the slice behind its clk pin.
The slice's timing view gives that insertion as max_clock_tree_path, and
the script adds BUFx4 cells one at a time at the root of each local tree
until the mean arrival of the quadrant's registers, less the arrival at
the slice pin, reaches it. Those chains are sized on estimated wires, which
put the top's clock wires two to three times slower than the extraction,
so the repair stage of the routed top sets them again on extracted wires
(flow/pdsc_top/balance.tcl), a buffer a round, and routes the top again
after each round.

The tree builder leaves the branches behind the top's clock gates late,
by the gate and its own tree, so each gate's clock pin moves up its local
tree by as many buffers as its branch is deep. The repair stage then gives
any leaf whose registers arrive more than 26 ps ahead of the mean a
BUFx12f in front of them, since sign-off holds each port register within
34 ps (5% of the period) of the mean arrival from which the port budgets
count.

5 Slice tree
============

The slice builds its tree from its clk pin of SLVT BUFx12 and BUFx16f
cells, with a BUFx16f root, leaves aimed at 45 ps of slew and a skew bound
of 50 ps. Clock wires are estimated on M5. The SRAM clock pins are held off
the tree while it is built, then each hangs three buffers above the leaf of
its nearest register through a buffer of its own, so that the SRAMs are
clocked about 50 ps ahead of the registers and meet their 50 ps hold
without hold cells. Table 3 gives the arrivals of the routed slice on its
extracted wires, from the slice's sign-off run and the final stage.

========================================  ==================  ============
Figure                                    Value               Budget
========================================  ==================  ============
Mean insertion at SS (sign-off)           284.2 ps            300 ps
Registers at SS (final stage)             272.7 to 303.7 ps   --
SRAM clock pins at SS (final stage)       230.6 to 262.4 ps   --
Clock skew at SS (sign-off's measure)     36.6 ps             50 ps
Largest clock slew (sign-off)             47.7 ps             --
View's max_clock_tree_path at SS          297.8 ps            --
========================================  ==================  ============

The registers spread over 31.0 ps at SS from first to last (27.7 ps at
FF), within the 50 ps budget read as a spread, and sign-off's own skew
figure is 36.6 ps. The SRAM clock pins come 10 to 73 ps ahead of the
earliest register, as they are hung. Until commit 0ee8abe the final
stage's report and the flat clock report counted the SRAM clock pins as
registers, and so gave a spread of 73.1 ps (runs/clock_report.rst). The
final-stage figures are those of the slice built from the flow of commit
3a8acf9, read with the report of commit 0ee8abe.

6 Arrivals at the taps
======================

Table 4 gives the arrivals of clk at the four slice pins and at the top's
own registers, from the flat clock report (runs/clock_report.rst, run C)
on the signed-off levels built from the flow of commit 3a8acf9, midway
between early and late arrival. A slice pin is read at the cell that it
drives inside the copy, the same cell on the same wire in all four.

======  =========================  ===========  ========================
Corner  Slice pins                 Tap spread   Top registers
======  =========================  ===========  ========================
SS      159.6 to 161.4 ps          1.7 ps       432.4 to 482.3 ps
TT      124.5 to 125.9 ps          1.4 ps       322.9 to 363.8 ps
FF      104.7 to 105.9 ps          1.2 ps       260.4 to 296.7 ps
======  =========================  ===========  ========================

A slice register sees the pin's arrival plus the slice's own insertion,
262.1 to 293.1 ps at SS from its pin, so the slices' registers arrive from
421.7 to 454.4 ps at SS, and the top's registers, at a mean of 455.7 ps,
follow them. Over the whole design the registers spread 60.7 ps at SS
against the 120 ps budget, and the top's own registers 50.0 ps, at their
50 ps budget.

The table below gives the arrival at each slice clk pin itself, midway
between early and late, from ``make handoff`` on the same layout. It is
timed at the top alone on the top's extracted wires with the slice's timing
views, and stops at the pin, which is why it lies about 3 ps ahead of the
flat figures above. The spread is the same, 1.7, 1.4 and 1.2 ps.

======  ==========  ==========  ==========  ==========  ===========
Corner  u_slice0    u_slice1    u_slice2    u_slice3    Tap spread
======  ==========  ==========  ==========  ==========  ===========
SS      158.2 ps    157.8 ps    156.6 ps    156.5 ps    1.7 ps
TT      122.8 ps    122.4 ps    121.5 ps    121.4 ps    1.4 ps
FF      102.7 ps    102.3 ps    101.6 ps    101.5 ps    1.2 ps
======  ==========  ==========  ==========  ==========  ===========

The west taps (u_slice0 and u_slice1) arrive about 1 ps after the east
ones at every corner. The limit of the specification is 10 ps at SS and
at FF.

7 Corner figures
================

``make corner-report`` times the slice alone, the top alone and the flat
design at SS, TT and FF, in functional and in shift mode, on the extracted
parasitics of each level. Each design reads the constraints of its level
and mode, so every cell and wire carries the 5% OCV that they set, and the
SRAMs 10%. The top alone sees each partition through the slice's timing
view of the corner. The flat design links the slice netlist into all four
partitions, each with its own parasitics, as the flat timing does.

7.1 Figures
-----------

Clock arrivals are taken midway between early and late. Skew at flops is
the spread over every register, without the SRAM clock pins, which are
hung early on purpose. Insertion is the latest arrival at a register or an
SRAM clock pin. Tap spread is read over the four slice clock pins, at the
pin in the top alone and at the first cell inside each copy in the flat
design. The clock figures do not depend on the mode and are read in
functional mode.

Hold is the worst slack of every min-delay check in a class, which
includes clock-gate hold and removal. A class is set by the level that
launches a path and the level that captures it, so a path that leaves a
partition and returns to it through the top counts as inside that
partition. The table below lists the classes.

==============  ==================================  ==================================
Class           Launch                              Capture
==============  ==================================  ==================================
Inside slice    Register of a partition             Register of the same partition
Inside top      Top register                        Top register
Top to slice    Top register                        Partition register
Slice to top    Partition register                  Top register
Slice to slice  Partition register                  Register of another partition
Input ports     Input port                          Any register
Output ports    Any register                        Output port
SRAMs           Any register or SRAM                SRAM, and the reverse
==============  ==================================  ==================================

No path runs from one partition straight into another, since the
configuration chain and the rate-buffer returns pass spine registers, so
the slice-to-slice class is empty. Every other class must hold paths,
and each partition must launch and capture paths to and from the top.

The trunk is the H-tree from clk through clk_root, clk_centre, clk_west or
clk_east, clk_tap and clk_pin to a slice clock pin. It lies in the clock
path of every slice register, and down to the tap node in that of every
top register. A clock path leaves the trunk at the load of its last H-tree
cell. For a hold path the report gives the early arrival at that point on
the launch clock path, the late arrival on the capture clock path, and the
trunk OCV. The trunk OCV is half the early-to-late difference at each of
the two points, less the reconvergence credit of the part of the trunk
that the two clock paths share. It is zero when both leave the trunk at
the same pin. A port path has the capture side alone, because the timer
folds the clock path of the budget's reference register into the input
arrival. Over the worst path of every endpoint between levels the report
also finds the one that carries the most trunk OCV.

A figure is marked as an estimate when its worst path starts or ends at
an SRAM, or when its latest clock sink is an SRAM clock pin, because the
kit's SRAM views are typical only. The specification's clock limits apply
to the flat design. Hold must be met at SS and FF in every design, and TT
hold is given for information.

7.2 Results
-----------

The table below gives the figures of ``make corner-report`` of 2026-12-24
on the layout built from the flow of commit 3a8acf9, with the slice timing
views on which that top was built, in functional mode. Values are in ps,
and hold figures are slacks. Only the SRAM rows are estimates.

================================  ==========  ========  ========  ========  ==========
Figure                            Design      SS        TT        FF        Limit
================================  ==========  ========  ========  ========  ==========
Tap spread                        top         1.7       1.4       1.2
Tap spread                        flat        1.7       1.4       1.2       10, SS, FF
Skew at flops                     slice       31.0      28.1      27.7
Skew at flops                     top         50.0      40.9      36.3
Skew at flops                     flat        60.7      40.9      46.8      120
Insertion                         slice       303.7     240.2     207.9
Insertion                         top         482.3     363.8     296.7
Insertion                         flat        482.3     363.8     307.2     640
Trunk arrival at the slice pins   top         157.3     122.0     102.0
Trunk arrival at the slice pins   flat        160.4     125.1     105.3
Hold inside slice                 slice       19.3      10.2      5.1       0, SS, FF
Hold inside slice                 flat        19.3      10.2      5.1       0, SS, FF
Hold inside top                   top         33.0      18.6      10.7      0, SS, FF
Hold inside top                   flat        33.0      18.6      10.7      0, SS, FF
Hold top to slice                 top         162.5     96.4      54.8      0, SS, FF
Hold top to slice                 flat        163.6     97.4      55.6      0, SS, FF
Hold slice to top                 top         94.7      72.7      62.6      0, SS, FF
Hold slice to top                 flat        93.9      72.1      62.3      0, SS, FF
Hold slice to slice               top, flat   no path   no path   no path
Hold from input ports             slice       66.1      36.4      17.8      0, SS, FF
Hold from input ports             top         73.6      42.6      25.4      0, SS, FF
Hold from input ports             flat        51.0      38.3      34.7      0, SS, FF
Hold to output ports              slice       50.5      24.9      8.6       0, SS, FF
Hold to output ports              top         80.7      53.6      37.1      0, SS, FF
Hold to output ports              flat        101.6     55.2      24.9      0, SS, FF
Hold at SRAMs (estimate)          slice       64.6      31.8      11.5      0, SS, FF
Hold at SRAMs (estimate)          top         67.8      35.3      14.9      0, SS, FF
Hold at SRAMs (estimate)          flat        64.6      31.8      11.5      0, SS, FF
Largest trunk OCV between levels  top         10.0      7.8       6.5
Largest trunk OCV between levels  flat        10.3      8.1       6.8
Hold of that path                 top         210.6     125.7     75.5      0, SS, FF
Hold of that path                 flat        211.7     106.1     76.3      0, SS, FF
================================  ==========  ========  ========  ========  ==========

Every figure meets its limit. Shift mode gives the same figures, except at
the slice's own ports, whose shift budgets differ. There hold from the
inputs is 67.9 ps at SS, and hold to the outputs 78.8 ps at SS and 35.0 ps
at TT.

The trunk carries about a third of the insertion at every corner (160.4 of
482.3 ps at SS in the flat design). The worst paths between a partition
and the top share the clock path down to the tap node of their quadrant,
because each spine register hangs on the local tree of its own quadrant,
so the trunk adds only 1.1 to 2.1 ps of OCV to them. The path with the
most trunk OCV is the configuration chain from u_cfg_src, on the u_slice1
quadrant, into u_slice2, whose clock paths share only clk_root and
clk_centre. Its trunk OCV is 10.3 ps at SS in the flat design, and it
meets hold by 211.7 ps. The specification plans at most 40 ps of OCV at
SS on the unshared parts of both clock branches of such a path
(Pembina-DSC specification, section 10.2), which includes this trunk
share.

The flat design reads the top's constraints, which derate the
fakeram_256x128 and fakeram_256x64 views by 10% but do not name
fakeregfile_128x64. The history macros inside the flat partitions
therefore carry the 5% of the other cells. No figure in the table rests on
a history-macro path.
