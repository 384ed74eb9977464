.. ===========================================================================
.. release13.rst : release run of version 1.3
.. ===========================================================================

################################
Run record: release run of 1.3
################################

1 Run
=====

Commit 73a85de carries the flow of version 1.2 with the top's supply
mended: each supply's bumps on a 50 um grid with pads that stay clear of
each other, and each net's M9 straps 12.5 um apart (run record of the
top's supply). It was cloned afresh into a folder of its own, with its
build folder a link to an empty folder, and ``make signoff`` ran once in
it, at the thread counts that the Makefile sets (8 for synthesis and
layout). The run started at 06:05:16 on 2026-12-26 and ended at
08:25:59, after 141 minutes, with no error from make (its exit status
was not recorded). CI ran in
another clone at the same time, so the run shared the machine's cores
for most of its length. It synthesized both levels, laid them out to
GDS, ran the whole sign-off of the slice and then of the top, each with
``--record``, and then the nested-marker check, the flat timing, clock,
layout and corner reports, the hold classes, the breakdown, the scan
shift and four-state runs, the equivalence of both routed netlists and
``make handoff``. The runs/signoff.csv of the README is the one that
this run wrote.

The working checkout built the same flow before the clone, and the final
DEFs of both levels of the clone equal its own byte for byte (MD5
be91bf861eed08cff3d63870a3b54b08 for the slice,
fc837988b22fbad669d62daeb766322e for the top). The slice's DEF is that of
the release run of commit 44f5fd7.

2 Verdicts
==========

The sign-off lines of the run were:

::

    SIGNOFF PASS pdsc_slice: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pdsc_top (not signed off): 27 passed; open: drc; not
    applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood where the sign-off finds no locked folder to compare, so
its lock check was not applicable. The top's drc was open on the two
'tool:' rows of signoff/pending alone: 3,959 M4.W.3 markers on 18 SRAM
copies and 22 M4.S.2 markers on 2, all on the SRAM abstracts inside the
slices (``make nested-markers``: 0 elsewhere). The deck drew 308 of the
top's 1,540 windows and 60 of the slice's 299. The top's ir check passed
on the new bump map:

::

    drop/VDD: 1.5657 % (at most 2), 11 mV at u_slice1 (118.8, 203.31)
    drop/VSS: 1.4806 % (at most 2), 10.4 mV at u_slice3 (427.248, 67.23)

The project's own checks of the run all passed: flat timing (0 of 44
figures missed), clock report (0 of 42), layout report (0 of 40), corner
report (0 of 150), the nested-marker check, the scan shift through 8
slice and 36 top chains, the four-state run, the equivalence of both
routed netlists and the hand-off views, whose manifest names commit
73a85de.

3 Figures
=========

The table below gives the main figures of the run beside those of the
release run of commit 44f5fd7 (version 1.2).

==========================================  ==============  ==============
Figure                                      1.2             1.3
==========================================  ==============  ==============
Top setup at SS, func (sign-off)            +20.4 ps        +19.7 ps
Top hold at FF, func (sign-off)             +11.7 ps        +12.2 ps
Top hold at SS, func (sign-off)             +15.8 ps        +15.1 ps
Top placed cells                            12,605          12,559
Top hold buffers (um2)                      3,457 (232.38)  3,423 (226.97)
Top cell area (um2)                         1,778.4         1,772.8
Top SLVT share of cells                     3.9%            3.5%
Design power at TT, workload                307.37 mW       307.35 mW
Top static IR drop, VDD and VSS             1.36% on a map  1.57%, 1.48%
                                            that no chip
                                            can feed
Slice static IR drop, VDD and VSS           0.45%, 0.75%    0.45%, 0.75%
Flat setup at SS                            +9.8 ps         +9.8 ps
Flat hold at SS and FF                      +15.2, +8.1 ps  +14.5, +8.1 ps
Hold between the levels, SS and FF          +63.0, +54.1    +64.1, +54.8
                                            ps              ps
Design insertion at SS                      494.5 ps        492.9 ps
Design registers' spread at SS              84.7 ps         84.5 ps
Top registers' spread at SS                 48.3 ps         46.6 ps
Tap spread at SS                            0.9 ps          1.3 ps
==========================================  ==============  ==============

The slice's sign-off figures are those of version 1.2: setup +17.9 ps at
SS, hold +6.4 ps at FF, 88,475 placed cells, 65.34 mW. The design has
366,459 placed cells (4 x 88,475 + 12,559), 10,850 of them spares, and
its hold buffers are 1.00% of its cell area. The flat clock report puts
the slice's latest register 291.3 ps from its pin at SS and the top's
own registers within 46.6 ps, 3.4 ps inside their 50 ps budget.

4 Continuous integration
========================

``.ci/run`` ran on commit 73a85de in a fresh clone with an empty home and
build folder, at the Makefile's 8 layout threads, from 06:49:20 to
08:46:37 on 2026-12-26, beside the release run for most of that time.
All 24 steps passed, in 117 minutes, among them the layout to GDS, the
early verdicts of both levels, the check of the bump pads and its bad
case, the macros, grid, routing and slack checks of both routed levels,
and the slice's rehearsal change with its frozen, routing and slack
checks. The final DEFs of both levels that its layout step built equal
those of the release run byte for byte. The steps that shared the
machine with the release run's sign-off took longest: the layout 26
minutes, the routed slice's checks 21 and the rehearsal's checks 18.

A second run, on commit cd508eb (the flow of commit 73a85de with the
records of this run), ran alone on the machine from 08:47:49. Its first
20 steps passed in 74 minutes: the layout in 23 minutes, the routed
slice's checks in 13 and the slice's rehearsal change in 6. It was
stopped at 10:01:48, during the rehearsal's frozen, routing and slack
checks, and its last four steps (those checks, the equivalence, the
scan shift and their bad cases) did not run, so the time of a whole run
alone was not measured. Those steps had passed in the run above.
