.. ===========================================================================
.. top_place.rst : first placement of the top on the slice views
.. ===========================================================================

#########################################
Run record: top placement on slice views
#########################################

1 Run
=====

The top of commit b7422fa (7,560 synthesized cells, 2,541 flip-flops, six
SRAM macros) was floorplanned and placed by the flow of commit 1f4df62
(make layout-top, 8 threads) around four copies of the placed slice at 72
candidates (section 5 of the run record of the slice's setup), read as
its LEF and SS timing view. The outline came out at
546.048 x 270.000 um (2.022:1) with channels of 10.8 um. It was timed at
SS in functional mode with ideal clocks and wires estimated from the
placement, and routed globally on M2 to M7.

2 Result
========

The placement met the target with margin. The worst path runs from the
scan_out pin of u_slice1 to the top's scan_out[14], which the functional
mode times at the output budget of 305 ps, through four BUFx6f repeaters
up the spine to the south pin field:

::

    u_slice1/scan_out[6] (pdsc_slice)       146.59  146.59
    rebuffer90/Y (BUFx6f_SL)                 40.28  186.88
    load_slew808/Y (BUFx6f_SL)               33.20  220.07
    rebuffer1076/Y (BUFx6f_SL)               31.92  251.99
    rebuffer1077/Y (BUFx6f_SL)               33.17  285.16
    scan_out[14]                                    332.51
    required (680 - 20 - 305)                       355.00
    slack                                            22.49

The slice's clock-to-output of 147 ps there comes from its view, written
with ideal clocks, so the figure will move once the slice has its clock
tree. The busiest gcell of the global route is at 86% of what detailed
routing can fill, beside the pins of u_rbuf1.

Table 1 gives the figures at placement.

===================================  ==================
Figure                               Value
===================================  ==================
WNS, TNS                             +22.5 ps, 0 ps
Global route overflow                0
Cells of the top's own logic         8,160
Of them scan flip-flops              2,541
SLVT cells                           2.7%
Cell area                            1,433.4 um2
Core filled by cells, blocks, SRAMs  87.8%
Scan chains                          four, of 635 and 636 flip-flops
===================================  ==================

The pictures of the placed top and of its spine in the documents' image
folder were drawn from this run by make picture-top. The spine logic sits
in the strips in front of the macro pins and in the pin band at the south
end, and the lane and rate-buffer registers of each quadrant stand at the
edge of their slice.

3 Not checked
=============

The figures rest on the slice's abstract and on the SRAMs' typical-only
views, so they are estimates. The H-tree, the top's clock trees, hold and
the 40 ps delay cells on the partition nets are not built yet, and flat
timing across both levels has not been run. The supply mesh is drawn but
its drop has not been analysed.
