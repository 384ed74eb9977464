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
(clock_arrival::sinks), which leaves out clock gates. It is meant to leave
out macros too, but in this timer its macro test reads no macro, and it
returns 26 SRAM clock pins among the registers. Since run C the report
takes every clock pin of a macro out of the register figures (the log
line ``clock sinks`` counts them) and reads the macro clock pins (26
macros, 30 pins, since the history macros have two) separately. The SRAM
clock pins are hung three buffers above their nearest leaf on purpose
(doc/clock_tree.rst), so they are no flops of the skew budget.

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

Runs A and B read the routed levels of runs A and B of the run record of
the flat timing (run A at commit 3fef7d7 with the report scripts of commit
30505bf, run B at commit 8da9c75 with those of e519552). Each session took
about one minute at 3 threads and 4.4 GB. Run C reads the signed-off
levels that ``make gds`` built from the flow of commit 3a8acf9 (slice
final of 22:54, top final of 22:56, both on 2026-12-23), with the report
script of commit c1bfa3f, which takes the macro clock pins out of the
register figures. Runs A and B counted them as registers. Run D reads the
levels that ``make gds`` built from the flow of commit 6fa93fd (slice final
and top final of 05:19 and 05:21 on 2026-12-24). Run E reads the levels of
release 1.2, which ``make signoff`` built from the flow of commit
22ac13d (slice final and top final of 01:18 and 01:19 on
2026-12-25), with the report script of the same commit. Run F reads the
levels of release 1.2 that the release run built from the flow of commit
0f375b2 (slice final and top final of 06:22 and 06:24 on 2026-12-25),
with the report script of the same commit. Run G reads the levels of
release 1.2 that the release run built from the flow of commit 07911f5
(slice final and top final of 11:41 and 11:42 on 2026-12-25), with the
report script of the same commit. Run H reads the levels of release 1.2
that the release run of commit 44f5fd7 built from the flow of commit
8482ed4 (slice final and top final of 17:19 and 17:20 on 2026-12-25),
whose slice is that of run G byte for byte and whose top takes its
spares by logic density, with the report script of the same commit. Run I
reads the levels of release 1.3 that the release run of commit 73a85de
built from the flow of the same commit (slice final and top final of
06:22 and 06:28 on 2026-12-26), with the report script of the same
commit. That flow gives the top a new M9 supply mesh and bump map. Its
slice is that of run H byte for byte, and its top is laid out as in run
H up to the routed repair, whose extraction reads the new mesh, so the
top's balance rounds, hold buffers and final figures are its own.

3 Results
=========

The table below gives the figures at SS and FF. The slice rows are equal
within 2 ps over the four copies, and the table gives u_slice0. In runs A
and B the register rows hold the SRAM clock pins as well (section 1).

=================  =========  =========  =========  =========  =========  =========  =========  =========  ==========
Figure             A, SS      A, FF      B, SS      B, FF      C, SS      C, FF      D, SS      D, FF      Verdict D
=================  =========  =========  =========  =========  =========  =========  =========  =========  ==========
insertion, min     249.6      152.9      331.3      202.8      421.7      260.4      419.1      268.7
insertion, mean    429.9      284.2      431.4      285.6      435.1      287.8      437.5      289.0
insertion, max     469.0      302.0      531.6      324.9      482.3      307.2      481.4      305.1      pass
macro pins, max    411.2      275.6      409.3      275.3      413.1      279.4      453.4      265.3      pass
skew               219.5      149.1      200.3      122.1      60.7       46.8       62.3       36.4       pass
tap_spread         1.6        1.1        1.1        0.8        1.7        1.2        1.6        1.1        pass
slice_insertion    292.4      198.3      291.0      200.2      293.1      201.3      297.3      199.5      pass
slice_skew         73.1       49.8       72.7       52.4       31.0       27.7       37.4       27.2       pass
top_skew           219.5      132.4      200.3      122.1      50.0       36.3       35.5       23.7       pass
=================  =========  =========  =========  =========  =========  =========  =========  =========  ==========

Run C misses no figure at any corner (0 of 42 rows). At TT it gives
363.8 ps of insertion, 40.9 ps of skew, 1.4 ps of tap spread, 28.1 ps of
slice skew and 40.9 ps of top skew. The top's own registers spread exactly
to their 50 ps budget at SS (50.0 ps, from 432.4 to 482.3 ps), which
leaves no margin there.

The H-tree is balanced, with under 2 ps of spread over the four slice
pins. In run B the SRAM clock pins, hung early on purpose, stood among the
registers and set the earliest arrival of the slice (218.3 ps from its pin)
and of the top, which made the slice's figure 72.7 ps and the top's
200.3 ps. With the macro pins apart, the slice's registers run from 262.1
to 293.1 ps from the pin at SS, and the SRAM clock pins, read as macro
pins, from 379.6 to 413.1 ps of insertion in the design.

The flow's own report of each stage (flow/common/corners.tcl,
STAGE.clock.rpt) counted the SRAM clock pins as registers in the same way
until commit 0ee8abe, and gave 73.1 ps of spread for the final slice; read
with the pins apart on the same database, it gives 31.0 ps over 19,003
registers at SS and 27.7 ps at FF, and the five SRAM clock pins from 230.6
to 262.4 ps.

Run D misses no figure either (0 of 42 rows). The top's own registers
spread 35.5 ps at SS and 23.7 ps at FF (25.1 ps at TT), which leaves
14.5 ps of the 50 ps budget at SS. Two changes of the flow made that
margin. The late end of run C was the gated branches of the top
(u_pix_rx, u_out_mux, u_out_tx and u_rbuf head gates, up to 40.6 ps late
of the top's mean), whose gates the top's balance now lifts one buffer up
their tree; the early end was leaves of the u_slice0 quadrant, which get a
delay buffer from 18 ps early instead of 26 ps. The balance log of run D's
top reads:

::

    balance: gates round 0, mean 473.5 ps, 8 gates lifted
    balance: leaves round 4, mean 464.5 ps, 2 leaves early by over 18.0 ps

The slice's own tree needed two changes as well, once the scan stage
changed its placement. Routed with the signals, one build spread 60.3 ps
with the latest register 325 ps from the slice's clock node, and the tree
builder had made 13 levels in place of 12. The clock nets of the slice now
keep to M4 and M5, on which the tree stage estimates them, its sink
clusters hold up to 40 registers (12 levels), and a balance round on the
routed slice lifts late branches and delays early leaves. The slice's
latest register in run D stands 297.3 ps from its pin, 2.7 ps inside the
300 ps budget, and its registers spread 37.4 ps.

=================================  ==========  ==========  ==========
Slice build                        Spread      Latest      Levels
=================================  ==========  ==========  ==========
Signal layers, no balance          60.3        324.9       13
M4 and M5, no balance (trial)      53.4        320.4       12
M4 and M5, balance                 37.3        325.2       13
M4 and M5, balance, clusters 40    37.4        306.9       12
=================================  ==========  ==========  ==========

The figures of this table are the flow's own final report (from the
slice's clk port at SS), which reads about 10 ps later than the clock
report from the slice's pin in the top.

Run E misses no figure either (0 of 42 rows). The table below gives its
figures at SS and FF, u_slice0 for the slice rows. Every register count
includes the spare flip-flops that stay on the tree (38 in each slice copy
and 15 in the top).

=================  =========  =========
Figure             E, SS      E, FF
=================  =========  =========
insertion, min     408.2      267.4
insertion, mean    427.2      280.6
insertion, max     482.7      300.1
macro pins, max    414.9      277.1
skew               74.5       32.6
tap_spread         1.3        0.9
slice_insertion    295.7      196.3
slice_skew         44.7       31.7
top_skew           43.9       19.3
=================  =========  =========

Against run D, the slice's latest register stands 1.6 ps nearer its pin
(4.3 ps inside the budget), and the slice's registers spread 44.7 ps,
5.3 ps inside their budget. The top's registers spread
43.9 ps at SS, from 438.8 to 482.7 ps, which leaves 6.1 ps of their budget,
and the top's latest register sets the design's insertion and skew.

Run F misses no figure either (0 of 42 rows). The table below gives its
figures at SS and FF, u_slice0 for the slice rows, with the spare
flip-flops counted (38 in each slice copy and 14 in the top).

=================  =========  =========
Figure             F, SS      F, FF
=================  =========  =========
insertion, min     408.4      266.8
insertion, mean    427.1      280.5
insertion, max     476.3      306.1
macro pins, max    413.6      276.0
skew               67.9       39.3
tap_spread         0.9        0.7
slice_insertion    295.5      202.3
slice_skew         44.9       38.5
top_skew           37.7       15.8
=================  =========  =========

Against run E, the slice's latest register stands 0.2 ps nearer its pin
(4.5 ps inside the budget), and the top's registers spread 37.7 ps at
SS, 12.3 ps inside their budget; the design's registers spread 67.9 ps.

Run G misses no figure either (0 of 42 rows). The table below gives its
figures at SS and FF, u_slice0 for the slice rows, with the spare
flip-flops counted (38 in each slice copy and 13 in the top).

=================  =========  =========
Figure             G, SS      G, FF
=================  =========  =========
insertion, min     409.2      260.7
insertion, mean    427.6      281.0
insertion, max     472.5      304.9
macro pins, max    414.1      276.5
skew               63.3       44.3
tap_spread         0.6        0.5
slice_insertion    291.3      200.6
slice_skew         40.7       36.9
top_skew           35.4       22.3
=================  =========  =========

Against run F, the slice's latest register stands 4.2 ps nearer its pin
(8.7 ps inside the budget), since the slice's flow sizes a leaf that the
routed repair left past its cap (run record of the closure of the
spare-cell layouts, section 7), and the slice's registers spread 40.7 ps.
The top, laid out again on the new slice views, has its registers within
35.4 ps at SS, 14.6 ps inside their budget; the design's registers
spread 63.3 ps.

Run H misses no figure either (0 of 42 rows). The table below gives its
figures at SS and FF beside run G's, u_slice0 for the slice rows, with
the spare flip-flops counted (38 in each slice copy and 13 in the top).

=================  =========  =========  =========  =========
Figure             G, SS      G, FF      H, SS      H, FF
=================  =========  =========  =========  =========
insertion, min     409.2      260.7      409.7      263.2
insertion, mean    427.6      281.0      428.7      281.7
insertion, max     472.5      304.9      494.5      305.5
macro pins, max    414.1      276.5      414.9      277.1
skew               63.3       44.3       84.7       42.3
tap_spread         0.6        0.5        0.9        0.7
slice_insertion    291.3      200.6      291.3      200.6
slice_skew         40.7       36.9       40.7       36.9
top_skew           35.4       22.3       48.3       28.8
=================  =========  =========  =========  =========

The slice's figures are run G's. The top's registers run from 446.2 to
494.5 ps at SS, 48.3 ps apart and 1.7 ps inside their budget, and its
latest registers set the design's insertion (494.5 ps) and spread
(84.7 ps, 35.3 ps inside the 120 ps budget). The top's routed repair
ended its balance rounds with 7 leaves still early by over 18 ps, where
that of run G had none.

Run I misses no figure either (0 of 42 rows). Every row of the report
passes, except tap_spread at TT, which is given for information. The
table below gives its figures at SS and FF beside run H's, u_slice0 for
the slice rows, with the spare flip-flops counted (38 in each slice copy
and 13 in the top).

=================  =========  =========  =========  =========
Figure             H, SS      H, FF      I, SS      I, FF
=================  =========  =========  =========  =========
insertion, min     409.7      263.2      408.5      267.1
insertion, mean    428.7      281.7      427.6      280.8
insertion, max     494.5      305.5      492.9      304.6
macro pins, max    414.9      277.1      414.0      276.2
skew               84.7       42.3       84.5       37.5
tap_spread         0.9        0.7        1.3        0.7
slice_insertion    291.3      200.6      291.3      200.6
slice_skew         40.7       36.9       40.7       36.9
top_skew           48.3       28.8       46.6       21.6
=================  =========  =========  =========  =========

The slice's figures are run H's. The top's registers run from 446.3 to
492.9 ps at SS, 3.4 ps inside their budget, and its latest registers
again set the design's insertion and spread. The H-tree is routed as in
run H, yet its taps spread wider at SS. The top's routed repair ended its balance
rounds with more leaves still early by over 18 ps than that of run H.
Its log reads:

::

    balance: gates round 2, mean 454.8 ps, 2 gates lifted
    balance: leaves round 4, mean 462.5 ps, 15 leaves early by over 18.0 ps

4 Bad inputs
============

``make reports-fails`` runs the clock report, on the inputs of run A at
commit c9310e1, with a top netlist whose u_slice2 names a module that no
netlist holds (tests/cases/flat_unlinked.sed), and it failed with:

::

    flat FAIL link of pdsc_top: ...

where the link finds no master for u_slice2. On the inputs of run C,
with the report script of commit c1bfa3f, the same case failed with
``flat FAIL link of pdsc_top: ORD-2013``.

5 Open points
=============

- The top's own registers spread 50.0 ps at SS in run C, at their budget
  with no margin; 35.5 ps in run D, 43.9 ps in run E, 37.7 ps in run F,
  35.4 ps in run G and 48.3 ps in run H, 1.7 ps inside the budget,
  and 46.6 ps in run I, 3.4 ps inside it.
- The slice's latest register stands 2.7 ps inside its 300 ps budget in
  run D, 4.3 ps inside it in run E, 4.5 ps in run F and 8.7 ps in runs G,
  H and I. The tree builder's choice of
  levels moved it by about 20 ps between placements that differ by a few
  cells, and the tree of run E has 13 levels.
- Skew is the spread over every register of the design, as the budget
  defines it. The timer's skew between registers joined by a path
  (report_clock_skew) is written to the log only.
