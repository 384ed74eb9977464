.. ===========================================================================
.. clock_report.rst : insertion, skew and tap spread read flat
.. ===========================================================================

######################################
Run record: clock report of both levels
######################################

1 Method
========

``make clock-report`` (scripts/clock_report.tcl) loads both levels flat as
the flat timing does (run record of the flat timing), with the SS, TT and
FF corners in one session and the functional constraints. Every clock
arrival is taken midway between its early and late value, as the port
budgets take it, so OCV does not widen the figures. Register arrivals come
from the procedure that the constraints use for the port budgets
(clock_arrival::sinks), which leaves out clock gates and macros. The macro
clock pins (26 macros, 30 pins, since the history macros have two) are
read separately.

A slice's clock pin has no timing node in the flat design. Its arrival is
read at the cell that the pin drives inside the copy (u_sliceN/clkbuf_0_clk),
which is the same cell on the same wire in all four copies, so the spread
over the four taps is exact. The slice's insertion is a register's arrival
less that of its own copy's tap.

Table 1 gives the figures and their limits, which are those of the
specification's clock budget. The slice and top figures are planned
budgets there, and are printed with a verdict all the same.

=================  ===========================================  =============
Figure             Measured over                                Limit (ps)
=================  ===========================================  =============
insertion          every register and macro clock pin, from clk  640
skew               every register of the design                 120
tap_spread         the four slice clock pins, SS and FF         10
slice_insertion    each copy, from its own clock pin            300 (budget)
slice_skew         the registers of each copy                   50 (budget)
top_skew           the top's own registers                      50 (budget)
=================  ===========================================  =============

The target fails when a figure has no arrival to read, and, after writing
the whole report, when any figure misses.

2 Runs
======

The routed top was not built while this record was written. The figures
below are development figures from the inputs of the flat timing's
development run (the routed slice of 16:14 with the top's clock tree
database of 12:24, placement-estimated), made by the scripts of commit
a141fa5. The session took 66 s at 3 threads and 4.4 GB.

3 Results
=========

Table 2 gives the development figures. The slice rows are equal within
0.1 ps over the four copies, and the table gives u_slice0.

=================  =========  =========  =========  ========
Figure             SS (ps)    TT (ps)    FF (ps)    Verdict
=================  =========  =========  =========  ========
insertion, max     815.4      605.8      484.6      miss at SS
insertion, mean    469.2      367.6      312.2
skew               369.6      255.5      185.9      miss
tap_spread         0.6        0.5        0.5        pass
slice_insertion    301.9      239.7      206.4      miss at SS
slice_skew         36.8       32.0       28.9       pass
top_skew           287.0      210.0      165.6      miss
=================  =========  =========  =========  ========

The skew and the insertion are set by the top's own registers, which this
old top clocks from 528 to 815 ps at SS, against 446 to 483 ps in the
slices. Its delay chains were sized from the views of an older slice. The
tap spread of 0.6 ps shows the H-tree itself balanced.

The slice's tree alone measures differently in the flow's own report. The
final stage of the slice at 16:14 gives a mean insertion of 204.6 ps at SS
(6_final.clock.rpt). One session of the router on that final database with
the functional constraints read 204.6 ps before read_spef and 289.8 ps
after it, and hold at FF went from -42.5 to +5.1 ps. The final stage and
the timing views extract the wires without handing them to the timer (the
extraction goes to the timer only by write_spef and read_spef, or with
-for_timing), so both report the slice without its extracted wires. A
second session that repeated the steps of the views (propagated clocks,
the platform's wire settings, extract_parasitics) read 204.6 ps before
and after the extraction. The top's delay chains are sized from those
views, so they come out about 85 ps short at SS. This report reads the
SPEF, so its slice figures are the extracted ones.

4 Bad inputs
============

``make reports-fails`` runs the clock report on a top netlist whose
u_slice2 names a module that no netlist holds (tests/cases/flat_unlinked.sed),
and it failed with:

::

    flat FAIL link of pdsc_top: ORD-2013

5 Open points
=============

- The clock figures of the routed top have not been run.
- The slice's insertion at SS, 301.9 ps, is 1.9 ps over its 300 ps budget
  on extracted wires.
- Skew is the spread over every register of the design, as the budget
  defines it. The timer's skew between registers joined by a path
  (report_clock_skew) is written to the log only.
