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

The table below gives the inputs of the run, made at commit 3fef7d7 with
the report scripts of commit 30505bf, and again with the worst path of
each pair of levels added, which gave the same figures. Copies of the files were read from
build/reports, so that the layout runs going on beside it could not change
them halfway.

=================  ============================================================
Input              Source
=================  ============================================================
Slice netlist      final.v of the slice run that finished at 16:49, whose flow
                   changes landed as commit 702c9df (its final report gives
                   the +32.0 ps of setup at SS that the commit names)
Slice SPEF         final.spef of that run, read for each of the four copies
Top netlist        final.v of the top run that finished at 17:24, laid out on
                   the views of that slice from the working tree of commit
                   9ff0999 with uncommitted changes to
                   flow/common/macro_clocks.tcl and flow/pdsc_top/clock.tcl
Top SPEF           final.spef of that top run
=================  ============================================================

Each mode took about one minute at 3 threads and 6 GB. Earlier
development runs, on the slice of 16:14 and 16:49 with an old top from its
clock tree stage and placement-estimated wires, served to prove the report
and gave no figure of the design.

3 Results
=========

The table below gives the figures in functional mode. Slack is in ps, and
"failing" counts endpoints with negative slack.

==========  ======  ==================  ==========  ==========  =======  =========
Corner      Check   Paths               Worst       TNS         Failing  Endpoints
==========  ======  ==================  ==========  ==========  =======  =========
SS          setup   all                 -81.4       -290.1      16       160,002
SS          hold    all                 +4.5        0           0        160,001
FF          setup   all                 +130.6      0           0        160,002
FF          hold    all                 -38.4       -1,387.1    77       160,001
SS          hold    top to slices       +12.6       0           0        272
SS          hold    slices to top       +114.5      0           0        604
FF          hold    top to u_slice0     +12.3       0           0        68
FF          hold    top to u_slice1     +10.7       0           0        68
FF          hold    top to u_slice2     -17.3       -141.3      21       68
FF          hold    top to u_slice3     -38.4       -1,196.2    53       68
FF          hold    slices to top       +57.2       0           0        604
==========  ======  ==================  ==========  ==========  =======  =========

Shift mode gives the same hold figures, since the functional ports keep
their budgets there, and setup of +633.9 ps at SS and +655.7 ps at FF. No
path runs from one slice straight into another, because the configuration
chain and the returns pass spine registers.

Hold fails at FF on the paths from the spine into the two east slices,
rb_level and the lane inputs above all. The worst runs from
u_rbuf3.rb_level[1] to u_slice3/u_entropy.level[1]:

::

    clk_tap_u_slice3/Y (BUFx16f_ASAP7_75t_L)                    19.0   76.9 ^
    clk_top_u_slice3/Y (BUFx12_ASAP7_75t_L)                     12.6   89.5 ^
    clk_delay_u_slice31151/Y (BUFx4_ASAP7_75t_L)                24.2  113.7 ^
    clkbuf_leaf_2_clk_top_u_slice3_out/Y (BUFx12_ASAP7_75t_SL)  27.4  141.1 ^
    u_rbuf3.rb_level[1]$_SDFF_PP0_/CLK                           3.1  144.2 ^
    ...
    u_slice3/u_entropy.level[1]$_SDFF_PP0_/D                     0.0  266.4 v
    clk_pin_u_slice3/Y (BUFx12_ASAP7_75t_L)                     15.6  104.0 ^
    u_slice3/u_entropy.level[1]$_SDFF_PP0_/CLK                   1.6  302.5 ^
                                                                     -38.4   slack (VIOLATED)

The spine register is clocked 158 ps before the slice register that
captures it. The top's clock stage gave the u_slice3 quadrant one delay
buffer, because at that stage its registers already stood 215 ps behind
the slice pin on estimated wires, against the 227.5 ps of the slice view's
max_clock_tree_path. Both figures are low. The view gives the slice tree
without its extracted wires (run record of the clock report), and on the
extracted wires the quadrant's registers are clocked only about 40 ps
after the slice pin at FF. The worst path into u_slice2 (-17.3 ps) also
launches from that local tree, at u_splitter.px_data[76]. The other three
quadrants got five delay buffers each, and the paths into u_slice0 and
u_slice1 meet hold by 12.3 and 10.7 ps. The report now writes the worst
path of each pair of levels in full.

Setup at SS fails on 16 endpoints. The worst are functional-mode scan
paths, from scan_in[7] to the first register of a chain in u_slice0
(-81.4 ps) and from chain ends to scan_out (-21.8 ps), which keep the
functional 270 and 305 ps budgets in that mode. One clock-gate enable in
u_out_tx misses by 10.4 ps. The port budgets count here from the register
nearest the mean of every register of the flat design, which stands
later than the mean of the top's own registers that the top's sign-off
uses, so port paths look worse flat than in the top alone.

4 Bad inputs
============

``make reports-fails`` runs the report on bad inputs, and each must fail
with the line named in scripts/reports.mk. On the inputs of section 2, at
commit c9310e1, it gave:

::

    flat FAIL missing input build/reports/fails/missing.spef
    flat FAIL u_slice2 has 98470 loaded drivers without parasitics, first u_slice2/_083050_/Y
    flat FAIL link of pdsc_top: ...

The second case gives u_slice2 a SPEF that holds only the clock port
(tests/cases/flat_no_nets.spef). The third is the clock report on a top
netlist whose u_slice2 names a module that no netlist holds
(tests/cases/flat_unlinked.sed). It stops in the loading step that both
reports share, where the link finds no master for u_slice2.

5 Open points
=============

- Hold between levels misses at FF by up to 38.4 ps on 74 endpoints, and
  setup at SS by up to 81.4 ps on 16 endpoints (section 3).
- The top of 17:24 came from flow files that were not committed. The
  committed clock stage of commit 9ff0999, run on the same slice views in
  build/reports, stopped where the spine macros' clock pins are hung above
  their leaf, on joining a pin to clk_east_out, an H-tree net marked
  dont_touch. The uncommitted change to flow/common/macro_clocks.tcl stops
  the climb at such a net.
- 694 drivers have no parasitics in every run, each on a net without a
  load (spare sum and carry outputs of adders, 172 in each slice copy and
  8 in the top). They are counted and left out.
- Only the worst path of each endpoint is grouped, so a second path to the
  same endpoint from another level is not counted separately.
- The port budgets of the top count from the mean arrival of every register
  of the flat design, slice registers included, while the top's own
  sign-off counts from its own registers.
