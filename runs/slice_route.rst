.. ===========================================================================
.. slice_route.rst : clock tree and routing of the slice
.. ===========================================================================

############################################
Run record: clock tree and routing of the slice
############################################

1 Runs
======

The placed slice of commit 1f4df62 (2_place.odb, WNS +15.5 ps with ideal
clocks) was taken through the clock tree, global route, detailed route and
fill stages of commit 300f896 and its successors, each stage run alone at
8 threads with the flow's environment (make's rules were not used, because
the slice netlist was out of date against the checkout's RTL). Timing was
read at SS and FF in functional mode for setup, and with scan_en free for
hold, with 5% OCV, 20 ps of setup and 8 ps of hold uncertainty.

2 Clock tree
============

The first tree used the tree builder's own buffer choice (BUFx4, BUFx8 and
BUFx12). It had 13 levels and 395 to 420 ps of insertion by its own report.
The SRAM clock pins had been hung on the nearest register's leaf, which
for the history macro was a leaf behind a clock gate:

::

    SS  registers  19120  insertion  388.2 to  480.2 ps  mean  400.5  spread  92.0
    clock: u_ich.u_ram.u_macro/rclk on clknet_leaf_3__019800_

A leaf behind a clock gate changes the function, so the macros now join
the leaf of the nearest register whose clock reaches clk through buffers
alone. Trees were then judged at the tree stage, before repair, from the
registers' arrivals. Table 1 gives the trials.

==============================================  ==============  ========  ======
Tree                                            Insertion (SS)  Spread    Levels
==============================================  ==============  ========  ======
BUFx4, BUFx8, BUFx12, root BUFx12               388 to 480 ps   92 ps     13
BUFx12, root BUFx16f                            353 to 391 ps   38 ps     13
BUFx12 and BUFx16f, root BUFx16f, 55 ps slew    354 to 377 ps   23 ps     13
BUFx12 and BUFx16f, root BUFx16f, 45 ps slew    299 to 333 ps   33 ps     11
==============================================  ==============  ========  ======

The last is the flow's tree. With the SRAMs off the tree while it is
built its arrivals in the stage are 327 to 376 ps at SS (mean 337 ps,
spread 49 ps) and 205 to 246 ps at FF (mean 213 ps).

3 Hold buffers
==============

Hold repair with scan_en free, at a margin of 10 ps and with the flow's
dont_use list, added 12,591 BUFx2 after the tree. Most sit on scan links
from QN to SI between flops on different leaves. That is 5.3% of the cell
area at this stage alone, near the 7% limit before routing. The kit's hold
cells (HB1 to HB4) are barred with the other thin cells by the pattern
*xp*, so the repair now frees them for hold alone, at a margin of 5 ps.
It then added 7,655 cells, and the cell area after the stage fell from
15,227 to 14,725 um2.

4 Global route
==============

The first global route left 4 gcell edges over capacity, three of them of
zero capacity on the pin edge of u_ram1, where the gcell straddles the
macro's edge. The stage now keeps a route with overflow for repair and
its figures, and the detailed route stage refuses overflow further than
3 um from a macro.

After setup and hold repair on the global routes, one hold cell
(HB2xp67) was left driving the write data of two macros across a channel,
38 fF:

::

    u_lbuf.ram_wdata[17]/QN (SDFHx3)                   126.35   507.32
    _094837_/Y (INVx1)                                 103.52   610.83
    hold14404/Y (HB2xp67)         38.32 fF             337.13   947.96
    u_lbuf.u_ram1.u_macro/wd_in[17]                    107.09  1055.05
    slack                                                       -77.68

A last setup repair after hold repair resizes such cells. Table 2 gives the
figures of the global route stage.

=====================================  =========  =========  ===========  ========
Global route stage                     WNS (ps)   TNS (ps)   Hold FF (ps)  Overflow
=====================================  =========  =========  ===========  ========
Setup repair, then hold repair         -77.7      -390       -6.2          9
A last setup repair after hold         -21.8      -272       -0.2          5
=====================================  =========  =========  ===========  ========

The overflow column counts the edges of a fresh global route made for the
report, after the stage has saved its database.

5 Detailed route
================

The detailed route stage routes globally again, since the guides of the
incremental route are not carried over. That route left 13 edges over
capacity, all within 3 um of a macro, and a WNS of -35.9 ps at SS. A setup
repair on it, followed by legalization and an incremental route, ended at
-264.9 ps, because the incremental route led repaired nets round the
crowded channel mouths. The stage therefore routes the fresh global route
without a further repair, and its floor on setup before detailed routing
is -40 ps.

The detailed route of that global route (5_route.odb, 8 threads) ended
with 0 router violations after eight iterations and two new starts,
about 21 minutes of wall time. The count fell from 7,722 after the first
pass to 89, then stood between 18 and 38 for several minutes before the
last start cleared it.

6 Routed slice through make
===========================

The stages above were then run through ``make route-slice`` at 8 threads,
each from its own saved database, with the netlist of the current RTL
(77,417 cells). Table 3 gives the runs in order, with the figure that
decided the next one. Timing on extracted wires is from the flow's own
extraction.

====  =========================================  ==========================================
Run   Change                                     Result
====  =========================================  ==========================================
1     Tree of SLVT buffers                       Mean insertion 297.9 ps at SS after the
                                                 tree (337 before), spread 68.5 ps
2     SRAM clock pins on a buffer of their own   Register spread 25.7 ps after the tree;
      beside their leaf                          the history macro had made its leaf's two
                                                 registers 40 ps late
3     Port buffers on every port                 Sign-off's port_buffers item had failed on
                                                 12 ports that met logic directly
4     Same, fresh global route before the        Route stage refused it: -170.9 ps at SS on
      detailed route                             write data to u_ram2 through an HB1xp67
                                                 hold cell driving 34 fF
5     SRAM clocks three buffers above their      No hold cell left on the write data; setup
      leaf, slew repair on the global routes     +9.9 ps at global route, +13.6 ps after
                                                 the repair stage
6     Repair stage on the routed database        Hold at FF from -45.5 to +5.1 ps on the
                                                 extracted wires
7     Hold cells padded by a site; wires from    Sign-off's deck had flagged one
      M2 up                                      V0.M1.AUX.3 marker in each of two runs
                                                 (a pin whose width an M1 wire changed)
====  =========================================  ==========================================

The repair stage (flow/common/eco.tcl) repairs setup and hold on the
extracted wires of the routed database, routes the changed nets and
extracts again, and keeps a round only if it gains. The write data of the
line buffer's SRAMs had needed hold cells because the SRAMs ask 50 ps of
hold at every corner. An SRAM clock that arrives about 50 ps ahead of the
registers meets that hold by itself, and the write paths have most of a
cycle to spare, so the hold cells and the weak drivers they put on long
nets went away.

Routing from M2 took the detailed route from 312 s to 117 s, with no
router violation.

7 Figures of the last run
=========================

The last run, of the flow at commit 9b06591, has the figures below, from
the final stage's own report on extracted wires.

==============================  =====================
Figure                          Value
==============================  =====================
Cells, with repair and tree     92,936
Cell area                       14,817 um2
Utilization                     73.0% (62.6% at start)
SLVT share                      14.2% of cells
WNS at SS, functional           +13.6 ps
Hold at FF                      +5.1 ps
Router violations               0
Insertion at SS, all sinks      230.6 to 303.7 ps, mean 284.7 ps
Insertion at FF, all sinks      155.8 to 207.9 ps, mean 189.6 ps
==============================  =====================

The lowest arrivals are the SRAM clock pins, which are early by design.
The spread of the registers alone, read flat in the clock report
(runs/clock_report.rst), is over the slice's 50 ps budget, and stays
open.
