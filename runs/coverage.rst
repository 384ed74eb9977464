.. ===========================================================================
.. coverage.rst : line and branch coverage of the testbench
.. ===========================================================================

####################################
Run record: line and branch coverage
####################################

1 Method
========

``make coverage`` runs the sign-off coverage check of each level,
pdsc_slice and then pdsc_top, with 4 cores. The check builds the testbench
with line and branch coverage, runs all twelve runs of the level's design
description, merges them and judges the result against the bar of 90% of
lines and of branches. The target keeps each level's report under
build/coverage/LEVEL/ and writes the figures to build/coverage/summary.txt.
It fails when a level's check fails, and when a report is missing, lacks
the coverage check or holds a figure line that is not understood.

The slice level counts the modules of pdsc_slice, which the testbench
reaches through the top. The top level counts every module of the top's
design description, the slice's modules included, since the sign-off check
gives no figure for the top's own modules alone. A module's four instances
count as one.

2 Results
=========

The run of commit d9acb5d gave the figures below. The whole target took
5 minutes 28 seconds.

==========  ===============  ===============  ==============
Level       Lines            Branches         Check
==========  ===============  ===============  ==============
pdsc_slice  887 of 887       307 of 307       pass
pdsc_top    1,186 of 1,186   437 of 437       pass
==========  ===============  ===============  ==============

Both levels reach 100%, so no directed case was added for coverage and no
exclusion is written. Four points in constant functions, or in code that
constants switch off, are not counted by the check. Line and branch
coverage does not show whether a value reaches its output, and the mutant
check answers that part.

3 Failure on a bad input
========================

The summary was run on a folder that held only a bench report of pdsc_top
and no report of pdsc_slice. It failed with these lines and exit 1:

::

    coverage_summary: build/verify/nocov/pdsc_slice/report.json: cannot be read ([Errno 2] No such file or directory: ...)
    coverage_summary: build/verify/nocov/pdsc_top/report.json: holds no coverage check

A figure line that does not match the check's form was also refused
(``lines item not understood``). The 90% bar itself belongs to the sign-off
check, so it was not driven with a shortened run list here.
