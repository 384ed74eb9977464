.. ===========================================================================
.. recovery_trials.rst : slice trials of hold repair on routed wires
.. ===========================================================================

####################################################
Run record: slice trials of hold repair on routed wires
####################################################

1 Cause
=======

The breakdown of release 1.0 (runs/breakdown.rst) and the hold classes
(runs/hold_classes.rst) show that 2,529 of the slice's 2,655 functional
hold buffers keep more than 20 ps of hold slack at both corners once
routed, and that 1,717 of them came from the global-route stage and 937
from the tree stage. The tree that those stages repaired against is not
the tree that is signed off. At global route the slice's registers spread
57.3 ps at SS (insertion 288.1 to 345.4 ps), and the balance round on
the routed wires brings them back to 37.4 ps (269.6 to 306.9 ps). Capture
clocks that were late at global route come earlier once the late branches
are lifted, so the buffers padded for them are left with slack that no
path needs.

2 Change tried
==============

The trials start from the placed slice of release 1.0 (the same
1_floorplan and 2_place databases, 8 threads), so that only the stages
after placement differ.

Trial A takes hold repair out of the tree stage and the global-route stage
and leaves it to the routed repair, which runs after the clock balance on
extracted wires with the same 5 ps margin. The kit's hold cells (HB*) are
freed for that call alone, as the tree stage freed them before. The
scan-shift links keep their fix at the chain order, which is unchanged.

Trial B is trial A with sink clusters of 64 registers in place of 40, to
see whether a shallower tree with fewer leaf buffers takes power out of
the clock network.

Trial C keeps the hold repair of the tree stage, whose tree is the one
that is balanced later, and takes out only that of the global-route
stage, whose clock estimate spread the registers over 57.3 ps. It starts
from the tree-stage database of release 1.0.

3 Results
=========

Table 1 compares the trials with release 1.0. All figures come from the
flow's own reports of each run (6_final.rpt and 6_final.clock.rpt, func
mode, extracted wires), except power, which is the sign-off's power check
(``signoff run signoff/pdsc_slice.toml --only power``) on the trial's
final layout. Insertion is the flow's figure from the slice's clk pin,
which read 306.9 ps on release 1.0 where the flat clock report reads
297.3 ps.

============================  ============  ============  ============  ============
Figure                        Release 1.0   Trial A       Trial B       Trial C
============================  ============  ============  ============  ============
Placed cells                  88,620        85,622        85,216        86,575
Cell area (um2)               14,517.5      14,348.5      14,302.2      14,392.4
Hold buffers                  3,891         976           926           1,986
Hold-buffer area (um2)        240.09        68.22         64.95         131.93
Setup, SS (ps)                +6.0          +9.7          +12.0         +6.1
Hold, FF, func (ps)           +5.5          +5.2          +5.1          +4.7
Hold, FF, scan_en free (ps)   +5.5          +2.4          +3.7          +3.1
Latest register, SS (ps)      306.9         310.0         336.3         311.0
Register spread, SS (ps)      37.4          39.0          38.3          39.5
Slice power, TT (mW)          65.99         66.05         not run       not run
Outside the SRAMs (mW)        30.08         30.14         not run       not run
Clock network (mW)            9.47          9.53          not run       not run
============================  ============  ============  ============  ============

The routed repair of trial A found 643 endpoints under the hold margin
(worst -50.4 ps at FF) and needed seven rounds, each of which routed its
new cells again, to reach +5.2 ps on its own estimate. The whole slice
flow after placement took 7 min 48 s, against about 10 minutes for
release 1.0. The repair's estimate prices most nets quickly, and the full
extraction afterwards read +2.4 ps at FF with scan_en free, under the
5 ps margin.

4 Findings
==========

Trial A meets two of the recovery targets of release 1.1 at the slice:
hold-buffer area falls from 240.09 to 68.22 um2 (72%), and placed cells
from 88,620 to 85,622. It does not move power, because the hold buffers
draw 0.084 mW of the slice's 30.08 mW outside its SRAMs (runs/breakdown.rst).
Its latest register comes 3.1 ps later than in release 1.0 on the flow's
own figure, which the slice's 2.7 ps of margin to the 300 ps insertion
budget cannot take, and its hold at FF with scan_en free stands at
+2.4 ps. The clock tree is the same at the tree stage in both builds
(insertion 280.0 to 309.5 ps at SS), so the later register comes from
the routes and the balance rounds, which ran on a different set of cells.

Trial B moves the latest register to 336.3 ps, far over the budget, and
was not taken further. Larger clusters do not shorten this tree.

Trial C neither halves the hold-buffer area (131.93 um2, 45% less) nor
keeps the insertion: its latest register comes at 311.0 ps. In both
trials whose tree equals release 1.0's, the three balance rounds on the
routed wires end 3 to 4 ps later than release 1.0's did, with different
cells in the routes. The 2.7 ps of insertion margin is therefore within
the spread of the balance itself, and a recovery that changes the routes
needs an earlier tree first, or a balance that aims under the budget
rather than at the mean.

The slice's power is held by its registers (13.17 mW) and its clock
network (9.47 mW), which together take three quarters of the 30.08 mW
outside the SRAMs. The 1.5 mW that the release 1.1 target asks for must
come from there or from sizing of the logic, not from hold buffers.

5 Not run
=========

No trial was signed off, and none was carried to the top, so the
flat timing, the clock report and the top's figures of these slices are
unknown. The changes of the trials are not in the committed flow.
