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

The two runs read the placed and final databases of runs A and B of the
run record of the flat timing: the slice of 16:49 (placed at 16:30) with
the top of 17:24 (placed at 17:13), and the slice of 17:47 (placed at
17:42) with the top of 18:24 (placed at 18:00). Run A was made at commit
3fef7d7 with the report scripts of commit 30505bf, run B at commit 8da9c75
with those of e519552. Each session took a few seconds. Run C reads the
signed-off levels that ``make gds`` built from the flow of commit 3a8acf9
(slice final of 22:54, top final of 22:56, on 2026-12-23), with the report
scripts of commit c1bfa3f. Run D reads the levels that ``make gds`` built
from the flow of commit 6fa93fd (slice and top final of 05:19 and 05:21
on 2026-12-24).

3 Results
=========

The table below gives the figures of the final databases. The placed
databases give the same starting utilization in both runs, 62.57% for the
slice and 87.67% for the top, no hold buffers but one in the slice, and an
SLVT share of 12.47% in the slice and 2.16% and 2.01% in the top.

==================  ============  ============  ============  ============  ============  ============  ============  ============
Figure              Slice, A      Slice, B      Slice, C      Slice, D      Top, A        Top, B        Top, C        Top, D
==================  ============  ============  ============  ============  ============  ============  ============  ============
Cells               93,166        92,933        92,936        88,620        13,663        14,455        12,141        12,235
Cell area (um2)     14,823.1      14,816.9      14,817.2      14,517.5      1,885.8       1,965.7       1,746.2       1,773.1
Hold buffers        8,683         8,766         8,771         3,891         5,305         6,096         3,711         3,726
SLVT share          14.20%        14.23%        14.23%        15.19%        5.42%         4.98%         2.87%         3.29%
Hold share          3.76%         3.82%         3.82%         1.65%         22.32%        25.09%        15.52%        16.04%
Design hold share                                                           4.33%         4.50%         4.16%         2.08%
Final utilization   73.05%        73.03%        73.03%        71.98%        88.29%        88.34%        88.19%        88.21%
Aspect                                                                      2.02:1        2.02:1        2.02:1        2.02:1
Channels (um)                                                               10.26, 10.26  10.26, 10.26  10.26, 10.26  10.26, 10.26
==================  ============  ============  ============  ============  ============  ============  ============  ============

Run D misses no figure either (0 of 40). Its slice was synthesized again
after the scan constraints changed (77,417 cells at synthesis, as before),
and its chains are reordered by clock leaf after the tree, which took
4,880 hold buffers out of the slice (run record of the hold buffers by
class).

Every figure with a limit passes in runs A to C (run C: 0 of 40
figures miss). In run C the top's placed SLVT share is 2.47%. In run B the top's own hold
buffers take 25.1% of its cell area (493 um2), and with the four slices
the design's share is 4.50%. The top's starting utilization counts the
slice instances as cells, so it has no limit. Of the top's 6,096 hold
buffers in run B, 73 are HB cells not named hold<N>, and of the slice's
8,766, 3.

4 Bad inputs
============

``make reports-fails`` runs the report, on the inputs of run A at commit
c9310e1, with the slice's final database named as the top's, and
it failed with:

::

    layout FAIL pdsc_top final build/reports/slice_1649/final.odb holds pdsc_slice, not pdsc_top

On the inputs of run C, with the scripts of commit c1bfa3f, the same case
failed with ``layout FAIL pdsc_top final build/pdsc_slice/final.odb holds
pdsc_slice, not pdsc_top``.

5 Open points
=============

- The channels are measured between the slice instances' outlines, which
  include the slice's die margin of one row and four sites.
