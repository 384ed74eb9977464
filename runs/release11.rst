.. ===========================================================================
.. release11.rst : release run of version 1.1
.. ===========================================================================

################################
Run record: release run of 1.1
################################

1 Run
=====

Commit 5a40246 carries the release notes of version 1.1 and the README
with its figures, whose layout is that of the flow of commit eee2a91. It
was cloned afresh into a folder of its own, with its build folder a link
to an empty folder, and ``make signoff`` ran once in it, at the thread
counts that the Makefile sets (8 for synthesis and layout). The run
started at 19:07 and ended at 20:03 on 2026-12-24, after 56 minutes 21
seconds, with exit status 0. It synthesized both levels, laid them out to
GDS, ran the whole sign-off of the slice and then of the top, each with
``--record``, and then the nested-marker check, the flat timing, clock and
layout reports, the corner and hold-class reports, the scan shift and
four-state runs, the equivalence of both routed netlists and
``make handoff``, whose manifest names commit 5a40246.

2 Verdicts
==========

The sign-off lines of the run were:

::

    SIGNOFF PASS pdsc_slice: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN pdsc_top (not signed off): 27 passed; open: drc; not
    applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood where the sign-off finds no locked folder to compare, so
its lock check was not applicable. The lock check passed in the run of
the working checkout from which the README's figures were taken (28
checks passed at each level). The top's drc was open on the same two
rules and counts as in the README (3,959 M4.W.3 and 22 M4.S.2 markers),
both pending as limits of the sign-off command, and ``make
nested-markers`` passed. Each project report passed: the flat timing (0
of 44 figures missed), the clock report (0 of 42), the layout report (0 of
40), the corner report, the scan shift through all chains, the four-state
run, both equivalence proofs and every check of the hand-off views.

3 Comparison with the README
============================

The run's runs/signoff.csv equals the one committed at 5a40246, so every
sign-off figure of the README and the release notes was met again, to the
last digit that the record keeps. The reports of the run, less their
header lines of commit and file dates, equal those of the working
checkout from which the README's figures were taken: the flat timing
summary, the clock report rows, the layout report, the corner report and
the hold-class report. The files of both levels below are equal byte for
byte to those of the working checkout's build.

===============================  ================
File                             MD5, first 12
===============================  ================
pdsc_slice/final.gds             9c512e2fea12
pdsc_top/final.gds               df46c110c7fa
pdsc_slice/final.v               06fd9ee746cb
pdsc_top/final.v                 ce8a875f0b31
pdsc_slice/final.def             8ec2184c1a27
pdsc_top/final.def               535892e95cd2
pdsc_slice/final.spef            14a86a7c6dea
pdsc_top/final.spef              dbcacb1bc04a
pdsc_slice/pdsc_slice_SS.lib     0bcfb5bbcbae
pdsc_top/pdsc_top_SS.lib         ed3a8605ce0b
===============================  ================

No figure differed.

4 Not checked
=============

- The breakdown by class (``make breakdown``) is not part of
  ``make signoff`` and was run on the working checkout's build only; its
  inputs, the netlists and the sign-off's power tables of both levels,
  equal those of this run byte for byte.
- The run is not a run of continuous integration; ``.ci/run`` was
  rehearsed apart (README).
- Release 1.0 was not rebuilt in this run; its own release run stands in
  the run record of the release run of 1.0.
