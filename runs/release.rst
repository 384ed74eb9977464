.. ===========================================================================
.. release.rst : release run of version 1.0
.. ===========================================================================

################################
Run record: release run of 1.0
################################

1 Run
=====

Commit fe50958 carries the release notes of version 1.0 and the README
with its figures. It was cloned afresh beside the working checkout, with
its build folder a link to an empty folder, and ``make signoff`` ran once
in it, at the thread counts that the Makefile sets (8 for synthesis and
layout). The run started at 06:20 and ended at 07:13 on 2026-12-24, after
52 minutes 45 seconds, with exit status 0. It synthesized both levels,
laid them out to GDS, ran the whole sign-off of the slice and then of the
top, each with ``--record``, and then the nested-marker check, the flat
timing, clock and layout reports, the corner and hold-class reports, the
scan shift and four-state runs, the equivalence of both routed netlists
and ``make handoff``.

2 Verdicts
==========

The sign-off lines of the run were:

::

    SIGNOFF PASS pdsc_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF OPEN pdsc_top (not signed off): 28 passed; open: drc; not
    applicable: frozen, antenna, rebuilt, faults, record

The top's drc was open on the same two rules and counts as in the README
(4,059 M4.W.3 and 30 M4.S.2 markers), both pending as limits of the
sign-off command, and ``make nested-markers`` passed. Each project report
passed: the flat timing (0 of 44 figures missed), the clock report (0 of
42), the layout report (0 of 40), the corner report (0 of 150), the scan
shift through all chains, the four-state run, both equivalence proofs and
every check of the hand-off views, whose manifest names commit fe50958.

3 Comparison with the README
============================

The run's runs/signoff.csv equals the one committed at fe50958, so every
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
pdsc_slice/final.gds             0c6020db1cf1
pdsc_top/final.gds               8fb8490c9a87
pdsc_slice/final.v               da1f7333b458
pdsc_top/final.v                 66319952c740
pdsc_slice/final.def             f4ebec156830
pdsc_top/final.def               6a6a9681460e
pdsc_slice/final.spef            79df271ccb47
pdsc_top/final.spef              16b9908acbe3
pdsc_slice/pdsc_slice_SS.lib     7233caa6663a
pdsc_top/pdsc_top_SS.lib         28cb3539e3f2
===============================  ================

No figure differed.

4 Not checked
=============

- The run is not a run of continuous integration. ``.ci/run`` was
  rehearsed apart, in a fresh clone of commit 19a8e2e with an empty HOME,
  and passed all 17 steps in 34 minutes 27 seconds.
- The commits after fe50958 change documents, records and a test input
  of the floorplan check only; the run did not cover them.
