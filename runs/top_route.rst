.. ===========================================================================
.. top_route.rst : H-tree, routing and repair of the top
.. ===========================================================================

##############################################
Run record: H-tree, routing and repair of the top
##############################################

1 Runs
======

The top was laid out with ``make route-top`` at 8 threads on the views of
the routed slice (LEF, and a Liberty view of each corner written in a
session of its own from an SDC without port drivers). Each run took the
floorplan, placement, H-tree and local trees, global route, detailed
route, the repair stage and fill in about eight minutes. Table 1 gives
the runs in order.

====  ==============================================  ==============================================
Run   Change                                          Result
====  ==============================================  ==============================================
1     First run of the H-tree script                  Stopped: an SRAM clock pin was hung on an
                                                      H-tree net, which is dont_touch
2     The SRAM clock lift stops below the H-tree      Routed, 2 router markers (M1 corner spacing
                                                      among hold cells); top registers 165 to
                                                      346 ps at SS, the quadrant of u_slice3 with
                                                      one delay buffer
3     Delay chains set again on the routed top        Quadrant lags from 172 to 208 ps up to 220 to
                                                      234 ps against the view's 227.5 ps; the
                                                      incremental route round the new buffers
                                                      left six nets open
4     Every wire routed afresh after each round       No open; 1 router marker left
5     Cells under a marker padded and routed again    0 router markers
6     Views and reports take the extracted wires      The slice view's tree path rose from 227.5 to
      through the timer                               297.8 ps, and the chains grew to match
7     Constraints read again after the balance        Setup at SS from -33.2 to -4.1 ps; the repair
                                                      had strung up to 300 ps of hold cells on
                                                      scan inputs against a clock read before the
                                                      wires
8     Clock gates moved up their local tree by their  Top register spread at SS from 207.0 to
      branch's depth                                  105.6 ps; port registers within 66 ps of the
                                                      mean (118 before)
====  ==============================================  ==============================================

2 Delay chains
==============

The tree builder does not see the slice's insertion, so each quadrant's
local tree starts behind a chain of BUFx4 cells. The clock stage sizes the
chains on estimated wires, which put the top's clock wires two to three
times slower than the extraction does. The repair stage therefore sets
the chains again on the routed, extracted top (flow/pdsc_top/balance.tcl):
it adds or removes one buffer a quadrant a round until the quadrant's
registers lag the slice pin by the slice's insertion within half a
buffer, and routes the whole top again after each round. Table 2 gives
the last run.

==========  ================  ====================  ============================
Quadrant    Chain at the      Lag after the         Slice insertion (view, SS)
            clock stage       repair stage
==========  ================  ====================  ============================
u_slice0    8 buffers         295.3 ps              297.8 ps
u_slice1    6 buffers         280.1 ps              297.8 ps
u_slice2    7 buffers         299.8 ps              297.8 ps
u_slice3    4 buffers         281.1 ps              297.8 ps
==========  ================  ====================  ============================

3 Figures of the last run
=========================

The last run, of the flow at commit b0e6b6b on the slice of the same
session, has these figures from the final stage's report on extracted
wires. The clock row counts the top's registers and SRAM clock pins.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Cells of the top's own logic    14,238 (7,560 synthesized)
SLVT share                      2.7% of cells
WNS at SS, functional           -7.8 ps (flow report; sign-off's slack
                                passes, section 4)
Hold at FF                      +10.8 ps
Router markers                  0
Insertion at SS                 374.7 to 480.3 ps, mean 447.6 ps
Insertion at FF                 224.8 to 295.7 ps, mean 271.4 ps
==============================  ==========================================

The flow's worst path runs from the scan output of u_slice1 up the spine
to the south pin field at the functional output budget. The spread of the
top's own registers came from the local trees behind the top's clock
gates, which the tree builder does not balance against the ungated
branches when it is given the nets. Moving each gate up its tree halved
it, but 105.6 ps still misses the skew budget, and the port registers of
the pixel input and the output stage stand up to 66 ps from the mean
arrival, against sign-off's 34 ps (5% of the period). Both stay open.

