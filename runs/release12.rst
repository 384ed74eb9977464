.. ===========================================================================
.. release12.rst : release run of version 1.2
.. ===========================================================================

################################
Run record: release run of 1.2
################################

1 Run
=====

Commit 44f5fd7 carries the flow of version 1.2, with its spare cells, the
top's spares laid by logic density (flow of commit 8482ed4), the hold
cells at the line buffers' SRAM inputs and the slice's clock tail on the
routes. It was cloned afresh into a folder of its own, with its build
folder a link to an empty folder, and ``make signoff`` ran once in it, at
the thread counts that the Makefile sets (8 for synthesis and layout).
The run started at 17:12:20 and ended at 17:59:49 on 2026-12-25, after
48 minutes, with exit status 0. It synthesized both levels, laid them out
to GDS, ran the whole sign-off of the slice and then of the top, each
with ``--record``, and then the nested-marker check, the flat timing,
clock, layout and corner reports, the hold classes, the breakdown, the
scan shift and four-state runs, the equivalence of both routed netlists
and ``make handoff``, whose manifest names commit 44f5fd7. The
runs/signoff.csv of the README is the one that this run wrote.

The working checkout built the same flow before the clone, and the final
DEFs, GDS files, netlists and SPEF files of both levels of the clone
equal its own byte for byte (DEF MD5 be91bf861eed08cff3d63870a3b54b08 for
the slice, 605c3adfa5f1493fdaf3de09346ee603 for the top). The slice's
DEF, GDS and timing views also equal those of the release run of commit
07911f5: the top's spares changed, the slice's did not.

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
'tool:' rows of signoff/pending: 4,037 M4.W.3 markers on 18 SRAM copies
and 30 M4.S.2 markers on 3, all on the SRAM abstracts inside the slices
(``make nested-markers``: 0 elsewhere). The deck drew 308 of the top's
1,540 windows.

signoff/pending also held rows of the project's own, keyed
target:slice_power_outside_srams and target:top_eco_rehearsal, as they
stood at commit 44f5fd7. The command read them, named them nowhere, and
passed the slice. The row of the top's rehearsal was removed after this
run, on whose layout that change closes (run record of the metal-only
rehearsals, section 6).

The project's own checks of the run all passed: flat timing (0 of 44
figures missed), clock report (0 of 42), layout report (0 of 40), corner
report (0 of 150), the scan shift through 8 slice and 36 top chains, the
four-state run, the equivalence of both routed netlists and the hand-off
views.

3 Figures
=========

The table below gives the main figures of the run.

==========================================  ==============  ==============
Figure                                      pdsc_slice      pdsc_top
==========================================  ==============  ==============
Setup at SS, func (sign-off)                +17.9 ps        +20.4 ps
Hold at FF, func (sign-off)                 +6.4 ps         +11.7 ps
Hold at SS, func (sign-off)                 +18.9 ps        +15.8 ps
Placed cells                                88,475          12,605
Placed cells less spares                    85,901          12,051
Spare cells                                 2,574           554
Cell area                                   14,569.2 um2    1,778.4 um2
Hold buffers                                1,363, 93.94    3,457, 232.38
                                            um2             um2
Power at TT, workload                       65.34 mW        307.37 mW
Power outside the SRAMs                     29.44 mW        6.41 mW
Static IR drop                              0.75%           1.36%
Clock skew (sign-off)                       42.5 ps         47.4 ps
==========================================  ==============  ==============

The slice's hold buffers count the 210 delay cells at its SRAM inputs
(181 HB1, 9 HB2, 11 HB3 and 9 HB4). The flat reports of the run give
setup +9.8 ps at SS and hold +8.1 ps at FF over both levels, and hold
between the levels +63.0 ps at SS and +54.1 ps at FF. The flat clock
report puts the slice's latest register 291.3 ps from its pin at SS
(267.8 ps mean, 40.7 ps spread), the top's registers within 48.3 ps, and
the four slice pins within 0.9 ps of each other; the design's registers
spread 84.7 ps, and the latest of them, the top's, stand 494.5 ps from
clk.

Against the release run of commit 07911f5 the slice's figures are the
same. The top's setup is 2.5 ps lower and its hold at FF 0.6 ps higher;
its hold buffers rose from 2,225 to 3,457 and its registers' spread from
35.4 to 48.3 ps at SS, 1.7 ps inside their 50 ps budget. Its routed
repair met 529 hold endpoints after the balance rounds, against 281, and
the balance rounds ended with 7 leaves still early by over 18 ps (run
record of the metal-only rehearsals, section 6).

4 Timing views
==============

The slice's timing views are written one corner a session
(flow/common/abstract.tcl), from the constraints without port drivers.
In the run's views the clock-to-output of the first output arc reads
436.3, 326.3 and 266.3 ps at SS, TT and FF (smallest load), so the fast
view carries the fast corner's delays. The views equal those of the
release run of commit 07911f5 byte for byte.

5 Earlier runs
==============

A first release run, from a fresh clone of commit 22ac13d, took 69
minutes and ended in the same verdicts, with the slice's hold at FF
+3.5 ps on the line buffers' SRAM write data, setup +15.2 ps, 88,523
placed cells, and the top's setup +24.8 ps and hold +11.9 ps (4,037
M4.W.3 and 30 M4.S.2 markers). Commit 0f375b2 replaced that layout; the
comparison of the builds is in the run record of the closure of the
spare-cell layouts.

A second release run, from a fresh clone of commit 0f375b2, ran from
06:12:54 to 07:05:54 on 2026-12-25 (53 minutes) and ended in the same
verdicts. Its slice is that of this run up to the end of the routed
repair, and gave the same sign-off slack (setup +17.9 ps, hold +6.4 ps at
FF), with sign-off's skew at 46.7 ps; the flat clock report put the
slice's latest register at 295.5 ps from its pin (44.9 ps spread), 4.5 ps
inside its budget against the 5 ps margin. Its top had 11,001 placed
cells, 571 of them spares and 1,952 hold buffers (129.19 um2), with setup
+27.3 ps and hold +11.5 ps at FF, and the same drc markers. Its final
DEFs have the MD5 sums c99656882d7cd3813ecd1fa404b1cef1 (slice) and
a6dc18886d15a04155b179531e175464 (top). Commit 07911f5 replaced that
layout (run record of the closure of the spare-cell layouts, section 7).

A third release run, from a fresh clone of commit 07911f5, ran from
11:31:31 to 12:29:42 on 2026-12-25 (58 minutes) and ended in the same
verdicts. Its slice is that of this run byte for byte. Its top had the
spares of one unit in every cluster (574 cells, 49.35 um2) and 11,325
placed cells with 2,225 hold buffers (144.69 um2), setup +22.9 ps and
hold +11.1 ps at FF, its registers spread 35.4 ps at SS, and 3,959
M4.W.3 and 22 M4.S.2 markers (DEF MD5 da377f02f7aa186cac07e8aced1616fd).
On that top the configuration source's rehearsal change was refused for
reach. Commit 8482ed4 replaced that top.

5.1 Continuous integration on a later commit
--------------------------------------------

``.ci/run`` ran on commit 1f04d72, whose flow is that of this run and
which carries its runs/signoff.csv, in a fresh clone with an empty home
and build folder, at the Makefile's 8 layout threads, from 18:14:41 to
18:55:04 on 2026-12-25. All 22 steps passed, in 40 minutes, among them
the layout to GDS, the early and the routing and slack verdicts of both
levels, and the slice's rehearsal change with its frozen, routing and
slack checks (34 spares, 204 edits). The final DEFs of both levels that
its layout step built are equal byte for byte to those of this release
run (MD5 sums of section 1). Earlier runs on commits 99f50f6 and 07911f5
had passed the same 22 steps in 55 and 49 minutes and rebuilt their
layouts byte for byte.


6 Excerpts of the sign-off
==========================

The check lines of the slice's run, in the order that they ended (the
lines of checks that were not applicable, and the notes, are left out):

::

    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    4 of 4 items passed, 41 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  bench        15 of 15 items passed, 91 s
    PASS  macros       11 of 11 items passed, 114 s
    PASS  crossings    2 of 2 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  parasitics   3 of 3 items passed, 271 s
    PASS  electrical   13 of 13 items passed, 271 s
    PASS  slack        36 of 36 items passed, 279 s
    PASS  corners      11 of 11 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 444 s
    PASS  rtl          7 of 7 items passed, 477 s
    PASS  exceptions   3 of 3 items passed, 580 s
    PASS  constrained  19 of 19 items passed, 581 s
    PASS  clocks       10 of 10 items passed, 581 s
    PASS  sdc          20 of 20 items passed, 581 s
    PASS  gatesim      24 of 24 items passed, 632 s
    PASS  drc          3 of 3 items passed, 659 s
    PASS  routing      6 of 6 items passed, 678 s
    PASS  power        3 of 3 items passed, 782 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  goals        2 of 2 items passed, 0 s

The check lines of the top's run, and its drc items:

::

    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    4 of 4 items passed, 37 s
    PASS  crossings    3 of 3 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  rtl          6 of 6 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 56 s
    PASS  electrical   13 of 13 items passed, 57 s
    PASS  slack        36 of 36 items passed, 57 s
    PASS  corners      11 of 11 items passed, 58 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  clocks       10 of 10 items passed, 104 s
    PASS  exceptions   3 of 3 items passed, 104 s
    PASS  constrained  19 of 19 items passed, 104 s
    PASS  sdc          20 of 20 items passed, 105 s
    PASS  bench        15 of 15 items passed, 110 s
    PASS  macros       15 of 15 items passed, 122 s
    PASS  gatesim      24 of 24 items passed, 136 s
    PASS  power        3 of 3 items passed, 149 s
    PASS  routing      6 of 6 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 418 s
    PASS  ir           2 of 2 items passed, 437 s
    PASS  lvs          7 of 7 items passed, 562 s
    PASS  mutants      2 of 2 items passed, 892 s
    OPEN  drc          3 of 5 items passed, 1074 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/M4.W.3: 4037 of 'M4 vertical width may not be an even
        integer multiple of its minimum width'
    note: the deck ran on 308 of the die's 1540 windows; --seed draws others

7 More draws of the deck
========================

The deck checks a sample of windows in each run. On the release layout
of the flow of commit 07911f5 (the release run's build, copied into the
working checkout), more draws ran after that release run, each in a
folder of its own. The slice of that layout is the slice of this run
byte for byte, so its draws hold for it; the top's draw was made on the
top of commit 07911f5, which this run replaced, and no further draw was
made on the new top:

::

    signoff run signoff/pdsc_slice.toml --only drc -j 4 --seed N --out OUT
    signoff run signoff/pdsc_top.toml --only drc -j 6 --seed 3 --out OUT

The slice's nine draws, seeds 2 to 10, each took 60 of its 299 windows
and passed, with no marker in a judged rule (661 to 697 s a draw). The
windows of a draw were told apart by the corner of the M2 shapes in each
window's GDS, rounded to 1 um, which gives 60 distinct windows a draw.
With the release run's draw, the ten draws took 216 distinct windows of
the 299; the last three added 4, 5 and 1, so that further draws add few,
and 83 windows were taken by no draw and not checked.

The top's draw with seed 3 took 308 of its 1,540 windows (1,640 s) and
found the two rules of signoff/pending alone: 3,641 M4.W.3 markers and 32
M4.S.2, which ``make nested-markers`` on that draw's marker list placed
on the M4 pins of 18 and 3 SRAM copies inside the slices, 0 elsewhere.
How many of its windows the release run's draw had taken too was not
counted: at the top a window's shapes include those of the slice
instances that it cuts, and the corner method above did not tell its
windows apart.
