.. ===========================================================================
.. flat_timing.rst : setup and hold of both levels read flat
.. ===========================================================================

######################################
Run record: flat timing of both levels
######################################

1 Method
========

Hold on the paths between the slices and the spine can only be seen with
both levels in one timer, because each level alone stands on a budget and
the other level's view. ``make flat-timing`` (scripts/flat_timing.tcl)
reads the top's routed netlist and the slice's routed netlist together and
links pdsc_top with its hierarchy kept, so that each of u_slice0 to
u_slice3 is a copy of the slice netlist. The top's SPEF is read for the
top, and the slice's SPEF once for each copy with ``read_spef -path``, at
each corner. The hierarchy is kept because the timer joins the top's half
and the slice's half of a boundary net only through the slice's ports.

The top's constraints of each mode are then read as the flow reads them
(constraints/pdsc_top.func.sdc or pdsc_top.shift.sdc, each sourcing
pdsc_clock.sdc and the port file) with the tree marked as built, so the
port budgets count from the mean arrival of all registers of the flat
design, and every clock is propagated. Each mode is one session with the
SS and FF corners, 5% OCV and the uncertainties of the constraints.

A path between levels is one that passes a port of a slice copy other than
clk. Its hold is grouped by the level that launches it and the level that
captures it (top, or the slice copy). The worst path of each endpoint is
kept, so an endpoint reached from two levels counts once, under the level
of its worst path.

The run stops, and the target fails, when a netlist or SPEF is missing, a
slice copy does not hold every cell of the slice netlist, a driver with a
load has no parasitics, or a mode and corner has no timed path or a slice
copy has no path in or out. The target also fails, after writing the whole
report, when any group has negative slack.

2 Runs
======

The routed top was not built while this record was written, because the
top's clock stage stops (section 5). The figures below are development
figures and do not describe the design. They come from the run in the
table below, made at commit 9ff0999 with the scripts of commit 30505bf.

=================  ============================================================
Input              Source
=================  ============================================================
Slice netlist      final.v of the slice run that finished at 16:49, whose flow
                   changes landed as commit 702c9df (its final report gives
                   the +32.0 ps of setup at SS that the commit names)
Slice SPEF         final.spef of that run, read for each of the four copies
Top netlist        written from the top's clock tree database of 12:24
                   (3_cts.odb, built on the views of an older slice)
Top SPEF           estimated from placement (scripts/extract_views.tcl), since
                   that top has no routes
=================  ============================================================

The make call was ``make flat-timing`` with FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
FLAT_SLICE_NETLIST and FLAT_SLICE_SPEF naming copies of those files in
build/reports. Each mode took about one minute at 3 threads and 6 GB.

3 Results
=========

The table below gives the development figures in functional mode. Slack
is in ps, and "failing" counts endpoints with negative slack.

==========  ======  ==================  ==========  ==========  =======  =========
Corner      Check   Paths               Worst       TNS         Failing  Endpoints
==========  ======  ==================  ==========  ==========  =======  =========
SS          setup   all                 -347.9      -55,121     307      160,002
SS          hold    all                 -429.6      -111,955    1,285    160,001
FF          setup   all                 +54.5       0           0        160,002
FF          hold    all                 -231.5      -69,025     1,433    160,001
SS          hold    top to slices       +70.8       0           0        272
SS          hold    slices to top       -130.2      -39,307     423      604
FF          hold    top to slices       +27.3       0           0        272
FF          hold    slices to top       -67.8       -19,746     422      604
==========  ======  ==================  ==========  ==========  =======  =========

In shift mode the paths between levels give the same figures, since the
functional ports keep their budgets there. Setup in shift mode is +649.8 ps
at SS and +664.0 ps at FF. No path runs from one slice straight into
another, because the configuration chain and the returns pass spine
registers.

The worst path between levels at FF runs from u_slice0/u_entropy.cw_data[81]
to u_rbuf0.write_word[81]. Its launch reaches the slice register at
279.0 ps and its capture reaches the spine register at 441.0 ps, after the
top's delay chain of BUFx4 cells on the local tree of that quadrant:

::

    clk_pin_u_slice0/Y (BUFx12_ASAP7_75t_L)                   14.0  108.3 ^
    u_slice0/u_entropy.cw_data[81]$_SDFF_PP0_/CLK              0.9  279.0 ^
    u_slice0/u_entropy.cw_data[81]$_SDFF_PP0_/QN              32.9  311.9 ^
    ...
    clkbuf_leaf_13_clk_top_u_slice0_out/Y (BUFx12_ASAP7_75t_L) 30.5  437.8 ^
    u_rbuf0.write_word[81]$_SDFF_PP0_/CLK                      3.2  441.0 ^
                                                                   -67.8   slack (VIOLATED)

The top in this run was balanced to the views of an older slice, and its
spine registers are clocked about 160 ps after the slice registers at FF,
so the paths out of the slices miss hold, and setup at SS misses on the
top's own late registers. These misses belong to the mismatched inputs,
and the run served to prove the report. The figures of the design come
with the routed top.

4 Bad inputs
============

``make reports-fails`` runs the report on bad inputs, and each must fail
with the line named in scripts/reports.mk. On the development inputs above
it gave:

::

    flat FAIL missing input build/reports/dev/fails/missing.spef
    flat FAIL u_slice2 has 98410 loaded drivers without parasitics, first u_slice2/_081496_/Y
    flat FAIL link of pdsc_top: ...

The second case gives u_slice2 a SPEF that holds only the clock port
(tests/cases/flat_no_nets.spef). The third is the clock report on a top
netlist whose u_slice2 names a module that no netlist holds
(tests/cases/flat_unlinked.sed). It stops in the loading step that both
reports share, where the link finds no master for u_slice2.

5 Open points
=============

- The flat figures of the routed top have not been run. The top's clock
  stage of commit 9ff0999, run on the slice views of 16:49 in
  build/reports, stopped after the local trees were built. By the order of
  its log it stopped where the spine macros' clock pins are hung three
  buffers above their leaf, on joining a pin to clk_east_out, an H-tree net
  marked dont_touch.
- 694 drivers have no parasitics in every run, each on a net without a
  load (spare sum and carry outputs of adders, 172 in each slice copy and
  8 in the top). They are counted and left out.
- Only the worst path of each endpoint is grouped, so a second path to the
  same endpoint from another level is not counted separately.
- The port budgets of the top count from the mean arrival of every register
  of the flat design, slice registers included, while the top's own
  sign-off counts from its own registers.
