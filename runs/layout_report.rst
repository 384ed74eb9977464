.. ===========================================================================
.. layout_report.rst : cell mix, utilization and outline of both levels
.. ===========================================================================

#######################################
Run record: layout report of both levels
#######################################

1 Method
========

``make layout-report`` (scripts/layout_report.tcl) reads the placed and
the final database of each level in a session of its own. Fill, decap and
tap cells count as no cell, and macros and slice instances count only
towards utilization.

Hold buffers are recognized in two ways. The hold repair names every cell
that it inserts hold<N>, and the flow frees the kit's hold cells (HB1 to
HB4) for hold repair alone. A cell is a hold buffer when its name is
hold<N> or its master is HB*. On the routed slice of 16:14 the two sets
were the same 10,365 cells. A cell that setup repair later resized keeps
its name, so it still counts.

Table 1 gives the figures and their limits, which are those of the
specification's floorplan and cell budgets.

==========================  ====================================  ===============
Figure                      Measured over                         Limit
==========================  ====================================  ===============
slvt_share                  cells of the level ending in _SL      at most 32%
hold_share                  hold-buffer area over the slice's     under 7%
                            cell area
design_hold_share           hold-buffer area of the top and four  under 7%
                            slices over their cell area
starting_utilization        synthesized cells and macros over     63% +-1
                            the placed core (slice)
aspect                      top die width over height             2.0 +-0.1
long_side                   top die wider than tall               south
channel                     gap between a south and a north       at most 12 um
                            slice copy
==========================  ====================================  ===============

The top's own hold share is printed without a verdict, because the delay
cells on the partition nets outweigh 7% of its small cell area, so the
specification counts them against the whole design. The placement and
final utilization (every cell but fill, over the core) have no limit.

2 Runs
======

The routed top was not built while this record was written. Table 2 gives
the run, made by the scripts of commit a141fa5. The top's "final" figures
are development figures from its clock tree database.

==========  ===========================================================
Database    Source
==========  ===========================================================
Slice       final.odb of 16:14 (flow at commit 402911d), and 2_place.odb
            of 16:21, the next run's placement of the same synthesized
            netlist
Top         2_place.odb of 10:24, and in place of final.odb the clock
            tree database 3_cts.odb of 12:24
==========  ===========================================================

Each session took a few seconds.

3 Results
=========

Table 3 gives the figures.

========================  =============  =============  =============  =============
Figure                    Slice placed   Slice final    Top placed     Top at tree
========================  =============  =============  =============  =============
Cells                     82,803         94,480         8,160          11,063
Cell area (um2)           13,841.7       14,892.0       1,433.4        1,729.1
Hold buffers              3              10,365         0              2,755
SLVT share                10.60%         14.38%         2.67%          2.87%
Hold share                0.00%          4.46%          0.00%          15.30%
Design hold share                                       0.00%          4.76%
Starting utilization      62.57%                        87.49%
Stage utilization         69.61%         73.29%         87.79%         88.01%
Aspect                                                  2.02:1         2.02:1
Channels (um)                                           10.80, 10.80   10.80, 10.80
========================  =============  =============  =============  =============

Every figure with a limit passes. The top's starting utilization counts
the slice instances as cells, so it has no limit.

4 Bad inputs
============

``make reports-fails`` runs the report with the slice's final database
named as the top's, and it failed with:

::

    layout FAIL pdsc_top final build/reports/dev/slice_route.odb holds pdsc_slice, not pdsc_top

5 Open points
=============

- The top's final figures wait for its routed database.
- The channels are measured between the slice instances' outlines, which
  include the slice's die margin of one row and four sites.
