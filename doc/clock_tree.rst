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
   and the spare flip-flops are held apart until the local trees stand.
3. It places clk_root 10 um north of the pin, clk_centre at the H centre,
   clk_west and clk_east at the two tap columns on the centre line, and at
   each tap one branch buffer with the slice's pin buffer 1 um above it
   and the local root buffer 1 um below it. The cells are then legalized.
4. It holds the tree nets to M6 and M7 and marks the tree's cells and nets
   dont_touch, so that no later step resizes or reroutes them.
5. It builds the local trees (section 4), lifts the clock gates, hangs the
   SRAM clock pins and the spare flip-flops, and grows the delay chains
   until each quadrant's registers trail the slice pin by the slice's own
   insertion.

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

The table below gives the positions that the script took in the top of
release 1.3, built from the flow of commit 73a85de in its release run.
The clock tree stage of that run logs the four taps, which are those of
release 1.2 (flow of commit 8482ed4) and of the layout of the flow of
commit 07911f5, and the other nodes follow from the taps, the clk pin and
the die as section 1.1 describes. The die is 546.048 by 270.540 um.

=====================  ======================  =========================
Node                   Position (um)           Drives
=====================  ======================  =========================
clk pin                (273.04, 0.12)          clk_root
clk_root               (273.04, 10.24)         Trunk to the H centre
clk_centre             (273.04, 135.27)        West and east arms
clk_west               (237.16, 135.27)        Taps of u_slice0, u_slice1
clk_east               (308.89, 135.27)        Taps of u_slice2, u_slice3
Tap of u_slice0        (237.16, 67.21)         Pin and local buffers
Tap of u_slice1        (237.16, 203.29)        Pin and local buffers
Tap of u_slice2        (308.89, 203.29)        Pin and local buffers
Tap of u_slice3        (308.89, 67.21)         Pin and local buffers
=====================  ======================  =========================

The trunk is 125 um long, each arm 36 um and each branch 68 um, so every
tap lies 229 um of wire from clk_root, and the four paths are equal in
length and in the number of cells.

The tree nets take the default width and spacing of M6 and M7, with no
non-default rule and no shielding. The trunk and the two branches run
north and south on M7, and the arms run east and west on M6, the
preferred directions of those layers. Each end of a tree net drops to its
buffer pin through a via stack with a few tenths of a um of M2 to M5.

The table below gives the routed length of each tree net in the top of
release 1.3, from the clock record that ``make handoff`` wrote in the
release run of commit 73a85de (flow of commit 73a85de, routed lengths
read from the top's DEF). Every length is that of release 1.2 (flow of
commit 8482ed4). The clk net from the pin to clk_root is not held to M6
and M7, and in this layout the router kept its 10 um below M6 (the layout
of the flow of commit 0f375b2 took it up to M7).

=====================  ==================  ========  ========  ==========
Net                    Driver              M6 (um)   M7 (um)   Total (um)
=====================  ==================  ========  ========  ==========
clk                    clk pin             0.00      0.00      10.08
clk_root_out           clk_root            0.86      124.86    125.89
clk_centre_out         clk_centre          71.66     0.13      71.92
clk_west_out           clk_west            1.17      135.94    137.19
clk_east_out           clk_east            1.20      135.94    137.22
clk_tap_u_slice0_out   clk_tap_u_slice0    1.06      1.86      3.03
clk_tap_u_slice1_out   clk_tap_u_slice1    1.01      1.92      3.03
clk_tap_u_slice2_out   clk_tap_u_slice2    1.04      1.92      3.06
clk_tap_u_slice3_out   clk_tap_u_slice3    1.04      1.86      3.02
clk_pin_u_slice0_out   clk_pin_u_slice0    4.22      0.96      5.38
clk_pin_u_slice1_out   clk_pin_u_slice1    4.22      0.90      5.33
clk_pin_u_slice2_out   clk_pin_u_slice2    3.36      1.02      4.56
clk_pin_u_slice3_out   clk_pin_u_slice3    3.36      0.90      4.43
=====================  ==================  ========  ========  ==========

In the layout of the flow of commit 0f375b2, the west arm took 36.5 um
and the east arm 35.4 um of the 71.7 um of M6 on clk_centre_out, because
the router joins the buffers' pins where the legalized cells put them,
not at the points that the script computed, and each branch ran about
69 um south and 68 um north; the routed path to a west tap was about
1.1 um longer than to an east one, which agreed with the west taps
arriving about 1 ps later. These splits were measured on that DEF by
cutting each net's routed segments at the x of the trunk and at the y
of the H centre, and were not measured again on the layouts of the flows
of commits 07911f5 and 8482ed4, whose arms and branches differ from those
lengths by 0.13 um at most, and whose west taps arrive up to 0.6 and
0.9 ps later. Nor were they measured on the layout of release 1.3, whose
east taps arrive after the west ones (section 6).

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

In the layout of release 1.3 (flow of commit 73a85de) the delay
chains hold eight BUFx4 cells in the quadrant of u_slice0, seven in
those of u_slice1 and u_slice2 and five in that of u_slice3, as in
release 1.2, and the top's leaves carry 81 BUFx12f delay buffers
(section 4), against 76 in release 1.2 (flow of commit 8482ed4). The
layout of the flow of commit 07911f5 had chains of seven, seven, seven
and six and 32 such buffers. The counts of release 1.3 were read from
the top's final DEF of the release run of commit 73a85de by the cells'
names (clk_delay_u_slice* and clk_leaf_delay*), as those of release 1.2
were. Those of commit 07911f5 were read by following each chain from its
clk_top net.

The H-tree cells and nets are dont_touch, so neither repair nor the tree
builder changes them.

4 Local trees of the top
========================

The top's registers and clock gates are given to the local tree of their
quadrant by position, and the SRAM clock pins and the spare flip-flops are
held off the clock while the trees are built. The tree builder then builds
the local trees from the clk_top nets and from every net behind a top
clock gate, so gated branches are built and balanced with the rest. Each
SRAM clock pin then hangs, through a buffer of its own, up to three
buffers above the leaf of the nearest register whose clock reaches clk
through buffers alone, and each spare flip-flop joins such a leaf
(section 5).

The tree builder ignores the insertion of the slice behind its clk pin.
The slice's timing view gives that insertion as max_clock_tree_path, and
the script adds BUFx4 cells one at a time at the root of each local tree
until the mean arrival of the quadrant's registers, less the arrival at
the slice pin, reaches it. Those chains are sized on estimated wires, which
put the top's clock wires two to three times slower than the extraction,
so the repair stage of the routed top sets them again on extracted wires
(flow/pdsc_top/balance.tcl), a buffer a round, and routes the top again
after each round.

An SRAM clock pin that hangs on a local root would sit behind that root's
whole chain. In release 1.0 that clocked an output FIFO SRAM 24 ps after
the gated u_out_mux registers that write it, and its data pins met the
SRAM's 50 ps hold by 2.2 ps at FF. Once the chains stand, each SRAM clock
buffer on a chain's last net therefore moves two chain buffers up. In the
layout of the flow of commit 07911f5 the buffers of both FIFO SRAMs
stood two buffers ahead of the end of their chains (u_slice0 and u_slice3
quadrants), and the top's sign-off timing at FF gave the FIFO's write
data 53.7 ps of hold slack (u_out_fifo.u_ram_hi wd_in[12]; 54.6 ps at
u_ram_lo wd_in[62]), against 53.0 ps in release 1.1, 55.9 ps in the
layout of the flow of commit 0f375b2, and 27.7 ps in the first layout of
release 1.2 (flow of commit 22ac13d), whose u_slice0 chain was one buffer
longer. On the layout of release 1.3 the FIFO's own write-data slack was
not read again. The worst hold path inside the top at SS in the corner
report of the release run of commit 73a85de shows the buffer of
u_out_fifo.u_ram_hi two buffers ahead of the end of the u_slice3 chain,
and that report puts the worst hold at any of the top's SRAMs at 33.2 ps
at FF (an estimate, section 7).

The tree builder leaves the branches behind the top's clock gates late,
by the gate and its own tree, so each gate's clock pin moves up its local
tree by as many buffers as its branch is deep. On the routed top the
repair stage then lifts the clock pin of any gate whose registers arrive
more than 18 ps after the mean of the top's registers one buffer further,
and gives any leaf whose first register arrives more than 18 ps ahead of
that mean a BUFx12f in front of its registers, routing the top again after
each round. The top's own registers must spread 50 ps at most. In release
1.3 they spread 46.6 ps at SS in the clock report of the release run of
commit 73a85de, which leaves 3.4 ps of that budget (1.7 ps in release
1.2, 14.6 ps in the layout of the flow of commit 07911f5, 20.5 ps in
release 1.1). The repair's balance rounds ended with 15 leaves still
early by over 18 ps, where those of release 1.2 ended with 7 and those of
the layout of commit 07911f5 with none.

5 Slice tree
============

The slice builds its tree from its clk pin of SLVT BUFx12 and BUFx16f
cells, with a BUFx16f root, leaves aimed at 45 ps of slew, sink clusters of
up to 40 registers and a skew bound of 50 ps. That gave 12 levels in
release 1.1 and 13 in release 1.2 (path depth 9 to 13 in the tree stage's
log). The slice of release 1.3 is that of release 1.2 byte for byte.
Once it stands, every BUFx12 of the tree becomes a BUFx10, which
drives a leaf's 20 to 30 fF as fast for a fifth less internal power and
loads the level above less, so the registers come 3 to 4 ps earlier. Clock
wires are estimated on M5 and routed on M4 and M5 alone. On the routed
slice a balance round lifts any clock gate, or any leaf buffer outside the
lifted gates, whose registers arrive more than 15 ps after the mean one
buffer up the tree, gives any leaf whose first register arrives more than
18 ps ahead a BUFx12f, and routes the slice again, up to three rounds
(flow/pdsc_slice/balance.tcl). After the rounds, a leaf with a register
later than 303 ps on the flow's figure gets a BUFx16f, or, where it has
one already and hangs on a clock gate, the buffer that feeds the gate
does. In release 1.2 the rounds sized up one leaf (clknet_leaf_64_clk,
latest register at 306.5 ps) and the feed of u_bp_search.g_sad[7]'s gate
(clkbuf_leaf_14_clk, 312.7 ps), and the slice carries 7 BUFx12f delay
buffers. The routed repair that follows routes the nets that it changes,
and the router moves clock wires with them, so a leaf can come past the
cap again: as its last step, a leaf whose last register then stands past
the cap gets a BUFx16f, placed and routed alone in a trial that is taken
back if the latest register, setup or hold loses
(flow/common/clock_trim.tcl). In release 1.2 that sized
clkbuf_leaf_0__019652_ of u_bp_search.g_sad[16], whose 33 registers
stood at 304.3 ps once repaired, to 300.1 ps. Before the balance rounds, the routed stage put 210 delay cells
at the line buffers' SRAM inputs and routed the slice again; their
clocks are not changed by them. The SRAM clock pins and the spare
flip-flops are held off the tree while it is built. Then each SRAM clock
pin hangs three buffers above the leaf of its nearest register through a
buffer of its own, so that the SRAMs are clocked ahead of the registers
and meet their 50 ps hold without hold cells.

Table 3 gives the arrivals of the routed slice of release 1.2 on its
extracted wires. The sign-off rows come from the slice's sign-off run on
the layout of the flow of commit 07911f5, the final-stage rows from
the clock report of that layout's final stage, and the last row from the
slice's SS timing view of the same build. The release run of commit
44f5fd7 built that slice again byte for byte, and its sign-off gave the
same figures.

========================================  ==================  ============
Figure                                    Value               Budget
========================================  ==================  ============
Mean insertion at SS (sign-off)           277.1 ps            300 ps
Registers at SS (final stage)             259.4 to 300.1 ps   --
SRAM clock pins at SS (final stage)       218.4 to 263.7 ps   --
Clock skew at SS (sign-off's measure)     42.5 ps             50 ps
Largest clock slew (sign-off)             39.2 ps             --
View's max_clock_tree_path at SS          300.3 ps            --
========================================  ==================  ============

The registers spread over 40.7 ps at SS from first to last in the final
stage's report (36.0 ps in release 1.1), within the 50 ps budget read as a
spread, and sign-off's own skew figure is 42.5 ps. The SRAM clock pins come
from 41.0 ps ahead of the earliest register to 4.3 ps after it, and all of
them at least 12 ps ahead of the registers' mean of 276.6 ps. Read from the
slice's pin in the top, the latest register stands 291.3 ps behind it at
SS, inside the 300 ps budget by 8.7 ps (293.0 ps in release 1.1, 297.3 ps
in release 1.0, 295.5 ps in the layout of the flow of commit 0f375b2).

Both levels carry spare flip-flops (SDFHx1) for metal-only changes. A
spare flip-flop that stands more than 10 um from every register of the
ungated tree after placement gives its place to gates. The rest wait off
the clock while the tree is built and then join the leaf of the nearest
register whose clock runs through buffers alone. In release 1.3 the slice
keeps 38 of its 84 spare flip-flops, on 17 leaves and at most 9.8 um from
their registers, and the top keeps 13 of its 15. None of them hangs through a clock buffer of its own. They are
counted with the registers in every figure of this document (19,041 in
the slice and 2,554 in the top).

6 Arrivals at the taps
======================

Table 4 gives the arrivals of clk at the four slice pins and at the top's
own registers, midway between early and late arrival. It comes from the
flat clock report of the release run of 1.3, on the layout of the flow
of commit 73a85de (run record of the clock report, run I).
A slice pin is read at the cell that it drives inside the copy, the same
cell on the same wire in all four.

======  =========================  ===========  ========================
Corner  Slice pins                 Tap spread   Top registers
======  =========================  ===========  ========================
SS      157.9 to 159.2 ps          1.3 ps       446.3 to 492.9 ps
TT      123.0 to 124.0 ps          0.9 ps       334.1 to 364.6 ps
FF      103.3 to 104.0 ps          0.7 ps       269.2 to 290.8 ps
======  =========================  ===========  ========================

A slice register sees the pin's arrival plus the slice's own insertion,
250.5 to 291.3 ps at SS from its pin, so the slices' registers arrive from
408.5 to 450.4 ps at SS, and the top's registers, at a mean of 467.4 ps,
follow them. Over the whole design the registers spread 84.5 ps at SS
against the 120 ps budget. The top's latest registers stand behind the
slices' latest and set both the design's insertion and its spread.

The table below gives the arrival at each slice clk pin itself, midway
between early and late, from the clock record that ``make handoff`` wrote
in the same run. It is timed at the top alone on the top's extracted
wires with the slice's timing views, and stops at the pin, which is why it
lies about 2.4 ps ahead of the flat figures above. The spread is the same
as in the flat figures.

======  ==========  ==========  ==========  ==========  ===========
Corner  u_slice0    u_slice1    u_slice2    u_slice3    Tap spread
======  ==========  ==========  ==========  ==========  ===========
SS      155.8 ps    155.5 ps    156.5 ps    156.8 ps    1.3 ps
TT      121.0 ps    120.7 ps    121.3 ps    121.6 ps    0.9 ps
FF      101.2 ps    100.9 ps    101.4 ps    101.6 ps    0.7 ps
======  ==========  ==========  ==========  ==========  ===========

The east taps (u_slice2 and u_slice3) arrive after the west ones at every
corner. In release 1.2, on the same routed H-tree, the west taps arrived
up to 0.9 ps after the east ones. The
limit of the specification is 10 ps at SS and at FF.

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

The table below gives the figures of ``make corner-report`` in the
release run of 1.3, on the layout of the flow of commit 73a85de, in
functional mode. Values are in ps, and hold figures are slacks. The SRAM
rows are estimates, and so is the hold inside the top at SS, whose worst
path starts at the read data of the output FIFO's SRAM u_out_fifo.u_ram_hi.

================================  ==========  ========  ========  ========  ==========
Figure                            Design      SS        TT        FF        Limit
================================  ==========  ========  ========  ========  ==========
Tap spread                        top         1.3       0.9       0.7
Tap spread                        flat        1.3       0.9       0.7       10, SS, FF
Skew at flops                     slice       40.7      37.4      36.9
Skew at flops                     top         46.6      30.5      21.6
Skew at flops                     flat        84.5      47.6      37.5      120
Insertion                         slice       300.1     238.0     206.1
Insertion                         top         492.9     364.6     290.8
Insertion                         flat        492.9     364.6     304.6     640
Trunk arrival at the slice pins   top         156.2     121.2     101.3
Trunk arrival at the slice pins   flat        158.6     123.5     103.6
Hold inside slice                 slice       16.9      12.3      8.1       0, SS, FF
Hold inside slice                 flat        16.9      12.3      8.1       0, SS, FF
Hold inside top                   top         14.5      20.9      12.4      0, SS, FF
Hold inside top                   flat        14.5      20.9      12.4      0, SS, FF
Hold top to slice                 top         187.8     112.2     62.5      0, SS, FF
Hold top to slice                 flat        188.5     112.8     63.1      0, SS, FF
Hold slice to top                 top         64.6      56.2      55.1      0, SS, FF
Hold slice to top                 flat        64.1      56.0      54.8      0, SS, FF
Hold slice to slice               top, flat   no path   no path   no path
Hold from input ports             slice       60.0      31.8      12.5      0, SS, FF
Hold from input ports             top         64.7      38.5      20.4      0, SS, FF
Hold from input ports             flat        24.4      21.9      20.1      0, SS, FF
Hold to output ports              slice       68.4      27.5      3.6       0, SS, FF
Hold to output ports              top         66.7      43.9      30.4      0, SS, FF
Hold to output ports              flat        102.0     54.3      23.5      0, SS, FF
Hold at SRAMs (estimate)          slice       64.3      31.3      11.4      0, SS, FF
Hold at SRAMs (estimate)          top         14.5      59.4      33.2      0, SS, FF
Hold at SRAMs (estimate)          flat        14.5      31.3      11.4      0, SS, FF
Largest trunk OCV between levels  top         10.0      7.8       6.5
Largest trunk OCV between levels  flat        10.2      8.0       6.7
Hold of that path                 top         219.8     132.4     77.8      0, SS, FF
Hold of that path                 flat        220.5     133.0     78.4      0, SS, FF
================================  ==========  ========  ========  ========  ==========

Every figure meets its limit. Shift mode gives the same figures, except
hold from the input ports, whose shift budgets differ. The slice's hold
to its output ports at FF, 3.6 ps read alone on its port budgets, is the
smallest figure of the table. In the flat design those paths run from
a slice into the top, and hold by 54.8 ps at FF. The SRAM
hold of the slice, 11.4 ps at FF, was 7.2 ps in the first layout of
release 1.2 (flow of commit 22ac13d), before the delay cells at the line
buffers' SRAM inputs. The trunk carries about a third of the insertion at
every corner (158.6 of 492.9 ps at SS in the flat design). The worst
paths from the top into a partition share the clock path down to the tap
node of their quadrant, so the trunk adds only 1.3 to 2.0 ps of OCV to
them in the flat design, and so does the worst path from a partition
into the top at FF. At SS and TT the worst path from a partition into
the top runs from u_entropy.ready of u_slice3 to the splitter's
ready_return[3], which stands in the quadrant of u_slice0 and hangs on
its local tree. Its two clock paths share only clk_root and clk_centre,
so it carries as much trunk OCV as any path between the levels. The path
with the most trunk OCV shares only clk_root and clk_centre as well. Its
trunk OCV is 10.2 ps at SS in the flat design, and it meets hold by
220.5 ps. The specification plans at most 40 ps of OCV at
SS on the unshared parts of both clock branches of such a path
(Pembina-DSC specification, section 10.2), which includes this trunk
share.

The flat design gives the history macros inside the partitions the 10%
derate of a typical-only view (scripts/flat_design.tcl), as the slice's
own constraints do. The insertion of the slice in this table is read
from its own clk port in the slice alone, which is about 9 ps later than
the clock report reads it from the slice's pin in the top (291.3 ps at
SS, runs G, H and I of the clock report).
