.. ===========================================================================
.. release12.rst : release run of version 1.2
.. ===========================================================================

################################
Run record: release run of 1.2
################################

1 Run
=====

Commit 0f375b2 carries the flow of version 1.2, with its spare cells and
the hold cells at the line buffers' SRAM inputs. It was cloned afresh
into a folder of its own, with its build folder a link to an empty
folder, and ``make signoff`` ran once in it, at the thread counts that
the Makefile sets (8 for synthesis and layout). The run started at
06:12:54 and ended at 07:05:54 on 2026-12-25, after 53 minutes, with
exit status 0. It synthesized both levels, laid them out to GDS, ran the
whole sign-off of the slice and then of the top, each with ``--record``,
and then the nested-marker check, the flat timing, clock, layout and
corner reports, the hold classes, the breakdown, the scan shift and
four-state runs, the equivalence of both routed netlists and ``make
handoff``, whose manifest names commit 0f375b2. The runs/signoff.csv of
the README is the one that this run wrote.

The working checkout built the same flow before the clone (build 12 of
the run record of the closure of the spare-cell layouts): its slice's
whole sign-off gave the same figures (setup +17.9 ps, hold +6.4 ps at
FF, 88,475 placed cells, 65.34 mW), and its DEFs up to the detailed
route equal those of the clone byte for byte.

2 Verdicts
==========

The sign-off lines of the run were:

::

    SIGNOFF PASS pdsc_slice: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pdsc_top (not signed off): 27 passed; open: drc; not
    applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood where the sign-off finds no locked folder to compare, so
its lock check was not applicable; in the working checkout the slice's
whole run on the same flow passed 28 checks, lock among them. The top's
drc was open on the two 'tool:' rows of signoff/pending: 3,959 M4.W.3
markers on 18 SRAM copies and 22 M4.S.2 markers on 2, all on the SRAM
abstracts inside the slices (``make nested-markers``: 0 elsewhere). The
deck draws a sample of 308 of the top's 1,540 windows, so the counts
differ from those of the earlier run (4,037 and 30).

signoff/pending also held a row of the project's own, keyed
target:slice_power_outside_srams, for the power target that release 1.1
missed. The command read it, named it nowhere, and passed the slice.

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
Setup at SS, func (sign-off)                +17.9 ps        +27.3 ps
Hold at FF, func (sign-off)                 +6.4 ps         +11.5 ps
Hold at SS, func (sign-off)                 +18.9 ps        +23.9 ps
Placed cells                                88,475          11,001
Placed cells less spares                    85,901          10,430
Spare cells                                 2,574           571
Cell area                                   14,569.1 um2    1,660.3 um2
Hold buffers                                1,363, 93.94    1,952, 129.19
                                            um2             um2
Power at TT, workload                       65.34 mW        306.98 mW
Power outside the SRAMs                     29.43 mW        6.04 mW
Static IR drop                              0.75%           1.36%
Clock skew (sign-off)                       46.7 ps         38.5 ps
==========================================  ==============  ==============

The slice's hold buffers count the 210 delay cells at its SRAM inputs
(181 HB1, 9 HB2, 11 HB3 and 9 HB4). The flat reports of the run give
setup +9.8 ps at SS and hold +8.1 ps at FF over both levels, and hold
between the levels +55.9 ps at SS and +45.9 ps at FF. The flat clock
report puts the slice's latest register 295.5 ps from its pin at SS
(267.8 ps mean, 44.9 ps spread), the top's registers within 37.7 ps, and
the four slice pins within 0.9 ps of each other.

4 Timing views
==============

The slice's timing views are written one corner a session
(flow/common/abstract.tcl), from the constraints without port drivers.
In the run's views the clock-to-output of the first output arc reads
436.3, 326.3 and 266.3 ps at SS, TT and FF (smallest load), so the fast
view carries the fast corner's delays.

5 Earlier run
=============

A first release run, from a fresh clone of commit 22ac13d, took 69
minutes and ended in the same verdicts, with the slice's hold at FF
+3.5 ps on the line buffers' SRAM write data, setup +15.2 ps, 88,523
placed cells, and the top's setup +24.8 ps and hold +11.9 ps (4,037
M4.W.3 and 30 M4.S.2 markers). Commit 0f375b2 replaced that layout; the
comparison of the builds is in the run record of the closure of the
spare-cell layouts.

5.1 Continuous integration on a later commit
--------------------------------------------

``.ci/run`` ran on commit 99f50f6, whose flow is that of 0f375b2, in a
fresh clone with an empty home and build folder, at the Makefile's
8 layout threads. All 22 steps passed, in 55 minutes, among
them the layout to GDS, the early and the routing and slack verdicts of both
levels, and the slice's rehearsal change with its frozen, routing and
slack checks. The final DEFs of both levels that its layout step built
are equal byte for byte to those of this release run (their MD5 sums
of build/pdsc_slice/final.def and build/pdsc_top/final.def are equal).


6 Excerpts of the sign-off
==========================

The check lines of the slice's run, in the order that they ended (the
lines of checks that were not applicable, and the notes, are left out):

::

    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  grid         7 of 7 items passed, 92 s
    PASS  bench        15 of 15 items passed, 124 s
    PASS  macros       11 of 11 items passed, 174 s
    PASS  crossings    2 of 2 items passed, 180 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  electrical   13 of 13 items passed, 415 s
    PASS  parasitics   3 of 3 items passed, 420 s
    PASS  corners      11 of 11 items passed, 423 s
    PASS  slack        36 of 36 items passed, 424 s
    PASS  rtl          7 of 7 items passed, 557 s
    PASS  gatesim      24 of 24 items passed, 762 s
    PASS  exceptions   3 of 3 items passed, 792 s
    PASS  constrained  19 of 19 items passed, 793 s
    PASS  clocks       10 of 10 items passed, 793 s
    PASS  drc          3 of 3 items passed, 794 s
    PASS  sdc          20 of 20 items passed, 794 s
    PASS  routing      6 of 6 items passed, 834 s
    PASS  mutants      2 of 2 items passed, 858 s
    PASS  power        3 of 3 items passed, 914 s
    PASS  ir           2 of 2 items passed, 1019 s
    PASS  goals        2 of 2 items passed, 0 s

The check lines of the top's run, and its drc items:

::

    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 41 s
    PASS  crossings    3 of 3 items passed, 41 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  parasitics   3 of 3 items passed, 50 s
    PASS  electrical   13 of 13 items passed, 50 s
    PASS  slack        36 of 36 items passed, 52 s
    PASS  rtl          6 of 6 items passed, 54 s
    PASS  corners      11 of 11 items passed, 54 s
    PASS  grid         7 of 7 items passed, 57 s
    PASS  exceptions   3 of 3 items passed, 96 s
    PASS  clocks       10 of 10 items passed, 96 s
    PASS  constrained  19 of 19 items passed, 96 s
    PASS  sdc          20 of 20 items passed, 97 s
    PASS  bench        15 of 15 items passed, 114 s
    PASS  gatesim      24 of 24 items passed, 117 s
    PASS  macros       15 of 15 items passed, 130 s
    PASS  power        3 of 3 items passed, 162 s
    PASS  routing      6 of 6 items passed, 390 s
    PASS  coverage     3 of 3 items passed, 406 s
    PASS  ir           2 of 2 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 891 s
    OPEN  drc          3 of 5 items passed, 1125 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/M4.W.3: 3959 of 'M4 vertical width may not be an even
        integer multiple of its minimum width'
    note: the deck ran on 308 of the die's 1540 windows; --seed draws others
