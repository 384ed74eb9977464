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

The run read the routed slice of 16:49 and the routed top of 17:24 (run
record of the flat timing gives their sources), at commit 3fef7d7 with the
report scripts of commit 30505bf. The session took about one minute at 3
threads and 4.4 GB.

3 Results
=========

The table below gives the figures. The slice rows are equal within 2 ps
over the four copies, and the table gives u_slice0.

=================  =========  =========  =========  ==============
Figure             SS (ps)    TT (ps)    FF (ps)    Verdict
=================  =========  =========  =========  ==============
insertion, min     249.6      187.6      152.9
insertion, mean    429.9      335.4      284.2
insertion, max     469.0      353.7      302.0      pass
macro pins, max    411.2      323.4      275.6      pass
skew               219.5      166.2      149.1      miss
tap_spread         1.6        1.3        1.1        pass
slice_insertion    292.4      230.2      198.3      pass
slice_skew         73.1       57.2       49.8       miss at SS, TT
top_skew           219.5      164.1      132.4      miss
=================  =========  =========  =========  ==============

The H-tree is balanced, with 1.6 ps of spread over the four slice pins at
SS. The skew of the design is that of the top's own registers, which run
from 249.6 to 469.0 ps at SS while the slices' run from 376 to 451 ps. The
top's local trees are early because their delay chains were sized on
estimated wires against the slice view's max_clock_tree_path, which is
low (below), so the u_slice3 quadrant got one delay buffer where the
others got five. That also gives the hold misses into u_slice3 in the run
record of the flat timing.

The slice's registers spread over 73.1 ps at SS against the budget of
50 ps, with the earliest at 219.3 ps from the pin and the mean at
273.4 ps. A development run on the slice of 16:14 gave 36.8 ps in the same
report.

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
of 292.4 ps from the pin here. This report reads the SPEF, so its slice
figures are the extracted ones.

4 Bad inputs
============

``make reports-fails`` runs the clock report, on the inputs of section 2 at
commit c9310e1, with a top netlist whose u_slice2 names a module that no
netlist holds (tests/cases/flat_unlinked.sed), and it failed with:

::

    flat FAIL link of pdsc_top: ...

where the link finds no master for u_slice2.

5 Open points
=============

- Skew of the design (219.5 ps at SS) and of the top's own registers
  miss, as do the slice's registers at SS and TT (section 3).
- The slice's skew at SS and TT misses its 50 ps budget on extracted
  wires (73.1 ps at SS).
- Skew is the spread over every register of the design, as the budget
  defines it. The timer's skew between registers joined by a path
  (report_clock_skew) is written to the log only.
