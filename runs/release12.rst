.. ===========================================================================
.. release12.rst : release run of version 1.2
.. ===========================================================================

################################
Run record: release run of 1.2
################################

1 Run
=====

Commit 22ac13d carries the flow of version 1.2, with its spare cells. It
was cloned afresh into a folder of its own, with its build folder a link
to an empty folder, and ``make signoff`` ran once in it, at the thread
counts that the Makefile sets (8 for synthesis and layout). The run
started at 01:01 and ended at 02:10 on 2026-12-25, after 68 minutes 42
seconds, with exit status 0. It synthesized both levels, laid them out to
GDS, ran the whole sign-off of the slice and then of the top, each with
``--record``, and then the nested-marker check, the flat timing, clock,
layout and corner reports, the hold classes, the breakdown, the scan shift
and four-state runs, the equivalence of both routed netlists and ``make
handoff``, whose manifest names commit 22ac13d. The runs/signoff.csv of
the README is the one that this run wrote.

The same layout was also built in the working checkout at the same
commit. Its final DEF, netlist, SPEF and spare list of both levels equal
the clone's byte for byte (sha256).

2 Verdicts
==========

The sign-off lines of the run were:

::

    SIGNOFF PASS pdsc_slice: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pdsc_top (not signed off): 27 passed; open: drc; not
    applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood where the sign-off finds no locked folder to compare, so
its lock check was not applicable; ``signoff run signoff/pdsc_slice.toml
--only lock`` in the working checkout passed 3 of 3 items. The top's drc
was open on the two 'tool:' rows of signoff/pending, 4,037 M4.W.3 markers
on 18 SRAM copies and 30 M4.S.2 markers on 3, all on the SRAM abstracts
inside the slices (``make nested-markers``: 0 elsewhere).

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
Setup at SS, func (sign-off)                +15.2 ps        +24.8 ps
Hold at FF, func (sign-off)                 +3.5 ps         +11.9 ps
Hold at SS, func (sign-off)                 +19.3 ps        +23.6 ps
Placed cells                                88,523          12,244
Placed cells less spares                    85,949          11,676
Spare cells                                 2,574           568
Cell area                                   14,570.9 um2    1,752.9 um2
Hold buffers                                1,411, 95.89    3,165, 210.00
                                            um2             um2
Power at TT, workload                       65.34 mW        307.30 mW
Power outside the SRAMs                     29.44 mW        6.34 mW
Static IR drop                              0.75%           1.36%
Clock skew (sign-off)                       44.9 ps         44.9 ps
==========================================  ==============  ==============

The flat reports of the run give setup +9.0 ps at SS and hold +7.2 ps at
FF over both levels, and hold between the levels +85.3 ps at SS. The flat
clock report puts the slice's latest register 295.7 ps from its pin at
SS (268.3 ps mean, 44.7 ps spread), the top's registers within 43.9 ps,
and the four slice pins within 1.3 ps of each other.
