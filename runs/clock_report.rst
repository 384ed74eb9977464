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

The two runs read the routed levels of runs A and B of the run record of
the flat timing (run A at commit 3fef7d7 with the report scripts of commit
30505bf, run B at commit 8da9c75 with those of e519552). Each session took
about one minute at 3 threads and 4.4 GB.

3 Results
=========

The table below gives the figures at SS and FF. The slice rows are equal
within 2 ps over the four copies, and the table gives u_slice0.

=================  =========  =========  =========  =========  ==============
Figure             A, SS      A, FF      B, SS      B, FF      Verdict in B
=================  =========  =========  =========  =========  ==============
insertion, min     249.6      152.9      331.3      202.8
insertion, mean    429.9      284.2      431.4      285.6
insertion, max     469.0      302.0      531.6      324.9      pass
macro pins, max    411.2      275.6      409.3      275.3      pass
skew               219.5      149.1      200.3      122.1      miss
tap_spread         1.6        1.1        1.1        0.8        pass
slice_insertion    292.4      198.3      291.0      200.2      pass
slice_skew         73.1       49.8       72.7       52.4       miss
top_skew           219.5      132.4      200.3      122.1      miss
=================  =========  =========  =========  =========  ==============

At TT run B gives 399.7 ps of insertion, 149.8 ps of skew, 0.9 ps of tap
spread, 58.6 ps of slice skew and 149.8 ps of top skew.

The H-tree is balanced, with about 1 ps of spread over the four slice pins.
The skew of the design is that of the top's own registers, which in run B
run from 331.3 to 531.6 ps at SS while the slices' run from 378 to 451 ps.
The top's delay chains of run B were set on the routed top, which moved
its earliest registers 82 ps later than in run A and brought hold between
the levels in (run record of the flat timing), but some of its registers
now stand 80 ps after the slices' latest.

The slice's registers spread over 72.7 ps at SS against the budget of
50 ps, with the earliest at 218.3 ps from the pin and the mean at
272.6 ps. A development run on the slice of 16:14 gave 36.8 ps in the same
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

``make reports-fails`` runs the clock report, on the inputs of run A at
commit c9310e1, with a top netlist whose u_slice2 names a module that no
netlist holds (tests/cases/flat_unlinked.sed), and it failed with:

::

    flat FAIL link of pdsc_top: ...

where the link finds no master for u_slice2.

5 Open points
=============

- Skew of the design (200.3 ps at SS in run B) and of the top's own
  registers miss at every corner, as do the slice's registers (72.7 ps at
  SS, section 3).
- The slice's skew at SS and TT misses its 50 ps budget on extracted
  wires (73.1 ps at SS).
- Skew is the spread over every register of the design, as the budget
  defines it. The timer's skew between registers joined by a path
  (report_clock_skew) is written to the log only.
