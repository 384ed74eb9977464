.. ===========================================================================
.. layout_report.rst : cell mix, utilization and outline of both levels
.. ===========================================================================

########################################
Run record: layout report of both levels
########################################

1 Method
========

``make layout-report`` (scripts/layout_report.tcl) reads the placed and
the final database of each level in a session of its own. Fill, decap and
tap cells count as no cell, and macros and slice instances count only
towards utilization.

Hold buffers are recognized in two ways. The hold repair names every cell
that it inserts hold<N>, and the flow frees the kit's hold cells (HB1 to
HB4) for hold repair alone. A cell is a hold buffer when its name is
hold<N> or its master is HB*. On the routed slice of 16:49, 8,677 cells
carry the name and 6 more are HB cells named otherwise: five port buffers
(input23, input53, input54, output127, output184) and one slew buffer
(load_slew7447) that hold repair resized to hold cells. They count as hold
buffers. A hold buffer that setup repair later resized keeps its name, so
it still counts.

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

The table below gives the inputs of the run, made at commit 3fef7d7 with
the report scripts of commit 30505bf.

==========  ===========================================================
Database    Source
==========  ===========================================================
Slice       2_place.odb of 16:30 and final.odb of 16:49, one run of the
            flow whose changes landed as commit 702c9df
Top         2_place.odb of 17:13 and final.odb of 17:24, laid out on the
            views of that slice (run record of the flat timing)
==========  ===========================================================

Each session took a few seconds.

3 Results
=========

The table below gives the figures.

========================  =============  =============  =============  =============
Figure                    Slice placed   Slice final    Top placed     Top final
========================  =============  =============  =============  =============
Cells                     82,828         93,166         8,338          13,663
Cell area (um2)           13,861.2       14,823.1       1,445.9        1,885.8
Hold buffers              1              8,683          0              5,305
SLVT share                12.47%         14.20%         2.16%          5.42%
Hold share                0.00%          3.76%          0.00%          22.32%
Design hold share                                       0.00%          4.33%
Starting utilization      62.57%                        87.67%
Stage utilization         69.68%         73.05%         87.97%         88.29%
Aspect                                                  2.02:1         2.02:1
Channels (um)                                           10.26, 10.26   10.26, 10.26
========================  =============  =============  =============  =============

Every figure with a limit passes. The top's own hold buffers take 22.3% of
its cell area (421 um2), and with the four slices the design's share is
4.33%. The top's starting utilization counts the slice instances as cells,
so it has no limit. Of the top's 5,305 hold buffers, 47 are HB cells not
named hold<N>.

4 Bad inputs
============

``make reports-fails`` runs the report, on the inputs of section 2 at
commit c9310e1, with the slice's final database named as the top's, and
it failed with:

::

    layout FAIL pdsc_top final build/reports/slice_1649/final.odb holds pdsc_slice, not pdsc_top

5 Open points
=============

- The hold cells that the missed hold between levels still needs (run
  record of the flat timing) are not in these figures.
- The channels are measured between the slice instances' outlines, which
  include the slice's die margin of one row and four sites.
