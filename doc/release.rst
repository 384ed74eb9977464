.. ===========================================================================
.. release.rst : release notes of Pembina-DSC
.. ===========================================================================

##########################
Pembina-DSC release notes
##########################

1 Version 1.0
=============

Version 1.0 is the layout that ``make gds`` builds from commit fe50958,
whose flow is that of commit 6fa93fd and whose RTL is frozen at commit
a69f3b1. The design is four pdsc_slice partitions under pdsc_top, 317,228
cells at synthesis (4 x 77,417 + 7,560) and 366,715 placed cells at the
two levels (4 x 88,620 + 12,235), 26 SRAM macros, at 680 ps at the SS
corner. The hand-off views are gathered by ``make handoff`` and described
in the integration notes.

2 Sign-off verdicts
===================

The table below gives the verdict of each level's whole ``signoff run`` on
that layout.

==========  ==============  ======================================================
Level       Verdict         Checks
==========  ==============  ======================================================
pdsc_slice  SIGNOFF PASS    28 passed
pdsc_top    SIGNOFF OPEN    28 passed, drc open on two rules pending as tool: limits
==========  ==============  ======================================================

The project's own checks on the same layout all passed: the flat timing
(44 figures), the clock report (42), the layout report (40), the corner
report, the hold-class report, the scan shift simulation through all 8
slice and 36 top chains, the four-state run of both netlists and the
equivalence of both routed netlists to the RTL.

3 Open items
============

The table below lists what is open in version 1.0, with its figure.

=========================================  ====================================================
Item                                       Figure and cause
=========================================  ====================================================
Top drc, rules M4.W.3 and M4.S.2           4,059 M4.W.3 and 30 M4.S.2 markers, every one on the M4 pins of a kit
                                           SRAM inside a slice copy, which the sign-off's deck
                                           does not draw at the top. Pending rows with reasons
                                           that begin with 'tool:', stand-in
                                           ``make nested-markers`` passes. A pad that is legal
                                           on its own inside the 96 nm rail holds one V4 cut,
                                           not two (run record of the top's deck markers).
Unsampled DRC windows                      The deck checks a sample of windows a run (60 of the
                                           slice's 299, 308 of the top's 1,540); the windows
                                           that no draw took were not checked.
Mutant 109 of the top                      Argued unreachable by a stream that keeps the frame
                                           rule; reached by frames of 11 beats; its proof for
                                           legal frames had no verdict after 16 minutes.
Hold padding on estimated wires            2,655 of the slice's 3,891 hold buffers are
                                           functional, most from the global-route stage, and
                                           most keep over 20 ps of slack; the design's hold
                                           share is 2.08%, under the 7% limit.
Slice insertion margin                     297.3 ps at SS from the slice's pin, 2.7 ps inside
                                           the 300 ps budget.
Slice equivalence                          Any netlist value passes where the RTL gives x.
=========================================  ====================================================

4 Limits of the SRAM models
===========================

The kit's SRAMs (fakeram_256x128, fakeram_256x64 and fakeregfile_128x64)
have one timing view, at typical conditions, and no layout. The
constraints derate them by 10% each way at every corner, so every path
through an SRAM, and the hold figures at SRAM pins, are estimates. Their
power is what their Liberty states, so power and static IR drop are
estimates too. The deck draws them as their LEF pins, and LVS takes them
as black boxes.

5 Release run
=============

The release commit is fe50958. ``make signoff`` ran once from a fresh
clone of it on an empty build folder, in 53 minutes, and ended with the
verdicts of section 2. Its sign-off record, its reports and the GDS,
netlists, DEF, SPEF and timing views of both levels equal those from
which the README's figures were taken (run record of the release run).
