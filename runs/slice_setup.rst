.. ===========================================================================
.. slice_setup.rst : setup of the placed slice
.. ===========================================================================

#####################################
Run record: setup of the placed slice
#####################################

1 Runs
======

The slice netlist at 128 candidates was placed by the flow (make
layout-slice, 8 threads) with the channel regions of the line-buffer
record, and timed at SS in functional mode: scan flops, clock gates, 5%
OCV and 20 ps of setup uncertainty, ideal clocks and wires estimated from
the placement. The target at placement is a WNS of -34 ps or better.

2 Failure
=========

With one setup repair, between the design repair and legalization, the
slice reached a WNS of -125.1 ps and a TNS of -4,448 ps. The worst path
runs from the lane's pixel register to one candidate's absolute
difference:

::

    u_px_in.pixel[4]/QN (SDFHx4)                          63.65   63.65
    _107007_/Y (INVx5_SL)           18 loads              26.30   89.95
    rebuffer4628/Y (BUFx6f_SL)      13 loads              57.09  147.04
    rebuffer4626/Y (BUFx6f_SL)      10 loads              44.75  191.79
    rebuffer18216/Y (BUFx6f_SL)     10 loads              49.78  241.57
    _148258_/CON (FAx1)             15.87 fF, 402 ps slew 220.43  501.77
    _148260_/Y (XNOR2x2_SL)                              105.03  606.80
    u_bp_search.g_abs[4].g_candidate[3].sum_q[5]/D               754.87
    slack                                                       -125.13

Two things add up here. The pixel of the lane register reaches every
candidate of bp_search, so its buffer tree takes 280 ps from the pin edge
to the search. The full adder at its end, which has no stronger drive in
the kit, was left driving 16 fF after legalization had moved its load
away. Only three endpoints were worse than -69 ps; the next were at -37 ps.

3 Fix
=====

The placement stage repairs setup a second time on the legal places and
legalizes again. The repair buffers the far loads of such cells.

Table 1 gives the figures before and after.

=====================================  =========  =========  ========  ==========
Placement stage                        WNS (ps)   TNS (ps)   Overflow  Cells
=====================================  =========  =========  ========  ==========
One setup repair before legalizing     -125.1     -4,448     0         106,770
A second repair after legalizing       -16.5      -85        0         106,905
=====================================  =========  =========  ========  ==========

After the second repair, 17.1% of the cells are SLVT, against the limit
of 32%, and cells, taps and macros fill 70.3% of the core.

4 At 72 candidates
==================

The slice of commit b7422fa, at 72 candidates (11,864 um2 of cells,
19,115 flip-flops), was placed by the same flow (commit 23575ee) in an
outline of 228.096 x 125.280 um. Its WNS is -112.6 ps and its TNS
-3,916 ps, with no overflow. 73 endpoints miss, 44 of them by more than
the target, and all 44 are value and position registers of level 3 of
bp_search's minimum tree. The worst path is logic, not wire:

::

    u_bp_search.g_tree[1].g_level[2].value[49]/QN          66.28
    rebuffer7540/Y (INVx1_SL)                              123.68
    _087243_/Y (AO32x1)                                    163.62
    seven OA332x1 in a row, 54 to 61 ps each               574.36
    remap13738/Y (AO21x2_SL)                               603.30
    _130801_/Y (AND3x2_SL)                                 635.76
    rebuffer2630/Y (BUFx4f_SL)      14 loads               670.29
    u_bp_search.g_tree[1].g_level[3].value[6]/D            733.99
    slack                                                 -112.55

The seven OA332 cells are the ripple of one magnitude comparison in the
tree, about 420 ps, which the repair's logic rebuilding left as it was.
The synthesized netlist already misses by 21.5 ps with ideal wires on
these paths. The fix lies in the tree's pipeline or in its synthesis, not
in the placement, and stays open here.

Table 2 gives the figures of the 72-candidate slice.

=====================================  =========  =========  ========  ==========
Placement stage                        WNS (ps)   TNS (ps)   Overflow  Cells
=====================================  =========  =========  ========  ==========
Two setup repairs, 72 candidates       -112.6     -3,916     0         82,932
=====================================  =========  =========  ========  ==========

14.6% of its cells are SLVT, and cells, taps and macros fill 69.7% of the
core.

5 Not checked
=============

The figures rest on ideal clocks, on wire estimates from placement and on
the kit's typical-only SRAM views, derated by 10% in the constraints, so
they are estimates. Hold has not been repaired or judged at this stage.
The broadcast of the lane pixel to every candidate stays the longest
structure of the slice: a register stage in the search ahead of the
candidates would take it off the critical path, and is for the RTL to
decide.
