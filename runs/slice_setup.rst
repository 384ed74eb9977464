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
tree. The same placed database timed with the flow's constraints, which
leave scan_en free, gives this path +50.8 ps and the slice +22.4 ps, and
the repair had closed it by that measure. With scan_en held low, as in the
functional constraints, each OA332 reads 54 to 61 ps against 37 ps: the
timer then takes the kit's state-dependent arcs of these cells, which the
flow's constraints leave it to skip. The repair had worked on figures that
sign-off does not read.

5 Fix at 72 candidates
======================

The placement stage now reads the functional constraints over the flow's
before its setup repair, and repairs and reports in functional mode. The
views keep the flow's constraints, written out before that point, so the
top still sees the shift arcs. Commit 1f4df62 holds the change.

Table 2 gives the figures of the 72-candidate slice before and after.

======================================  =========  =========  ========  ==========
Placement stage                         WNS (ps)   TNS (ps)   Overflow  Cells
======================================  =========  =========  ========  ==========
Setup repair on the flow's constraints  -112.6     -3,916     0         82,932
Setup repair in functional mode         +15.5      0          0         81,762
======================================  =========  =========  ========  ==========

After the change 11.2% of the cells are SLVT, and cells, taps and macros
fill 69.9% of the core. The busiest gcell of the global route stands at
119% of what detailed routing can fill, at the south-east corner of
u_ram3, and 9.4% of the die is above 100%.

6 Not checked
=============

The figures rest on ideal clocks, on wire estimates from placement and on
the kit's typical-only SRAM views, derated by 10% in the constraints, so
they are estimates. Hold has not been repaired or judged at this stage.
The 128-candidate figures of section 3 were repaired on the flow's
constraints and were not timed again in functional mode. The broadcast of
the lane pixel to every candidate and the ripple comparisons of the
minimum tree remain the longest structures of the slice.
