.. ===========================================================================
.. clock_report.rst : insertion, skew and tap spread read flat
.. ===========================================================================

#######################################
Run record: clock report of both levels
#######################################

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
insertion          every register and macro clock pin           640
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

The routed top was not built while this record was written (run record of
the flat timing). The figures below are development figures from the
inputs of the flat timing's development run (the routed slice of 16:49
with the top's clock tree database of 12:24, placement-estimated), made at
commit 9ff0999 with the scripts of commit 30505bf. The session took about
one minute at 3 threads and 4.4 GB.

3 Results
=========

The table below gives the development figures. The slice rows are equal
within 0.1 ps over the four copies, and the table gives u_slice0.

=================  =========  =========  =========  ==============
Figure             SS (ps)    TT (ps)    FF (ps)    Verdict
=================  =========  =========  =========  ==============
insertion, max     815.4      605.8      484.6      miss at SS
insertion, mean    463.0      362.9      308.3
skew               415.4      290.0      214.8      miss
tap_spread         0.5        0.5        0.5        pass
slice_insertion    292.5      230.3      198.3      pass
slice_skew         73.1       57.2       49.8       miss at SS, TT
top_skew           287.0      210.0      165.6      miss
=================  =========  =========  =========  ==============

The top's figures, and with them the skew and insertion of the design,
belong to the old top, which clocks its own registers from 528 to 815 ps
at SS against 400 to 474 ps in the slices. Its delay chains were sized
from the views of an older slice. The tap spread of 0.5 ps shows the
H-tree itself balanced.

The slice figures are those of the routed slice on its extracted wires,
with the clock pin driven by the top's tap. Its registers spread over
73.1 ps at SS against the budget of 50 ps, with the earliest at 219.4 ps
from the pin and the mean at 273.5 ps. The slice run of 16:14 spread over
36.8 ps in the same report.

The slice's tree measures differently in the flow's own report. For the
slice of 16:14 the final stage gives a mean insertion of 204.6 ps at SS
(6_final.clock.rpt). One session of the router on that final database with
the functional constraints read 204.6 ps before read_spef and 289.8 ps
after it, and hold at FF went from -42.5 to +5.1 ps. A second session that
repeated the steps of the timing views (propagated clocks, the platform's
wire settings, extract_parasitics) read 204.6 ps before and after the
extraction. The final stage and the views thus extract the wires without
handing them to the timer, which gets them only from a SPEF read back, so
both report the slice without its wires. The view of 16:49 gives a
max_clock_tree_path of 227.5 ps at SS, against a latest register arrival
of 292.5 ps from the pin here. The top's delay chains are sized from that
view, which is about 65 ps short at SS. This report reads the
SPEF, so its slice figures are the extracted ones.

4 Bad inputs
============

``make reports-fails`` runs the clock report on a top netlist whose
u_slice2 names a module that no netlist holds (tests/cases/flat_unlinked.sed),
and it failed with:

::

    flat FAIL link of pdsc_top: ...

where the link finds no master for u_slice2.

5 Open points
=============

- The clock figures of the routed top have not been run.
- The slice's skew at SS and TT misses its 50 ps budget on extracted
  wires (73.1 ps at SS).
- Skew is the spread over every register of the design, as the budget
  defines it. The timer's skew between registers joined by a path
  (report_clock_skew) is written to the log only.
