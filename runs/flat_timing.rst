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

Two runs read routed levels, both at 3 threads, about one minute a mode
and 6 GB. Copies of the files were read from build/reports, so that the
layout runs going on beside them could not change them halfway. The table
below gives their inputs.

=====  ======================================  ======================================
Run    Slice (netlist and SPEF)                Top (netlist and SPEF)
=====  ======================================  ======================================
A      final of 16:49, flow of commit 702c9df  final of 17:24, on the views of that
                                               slice, working tree of 9ff0999 with
                                               flow/common/macro_clocks.tcl and
                                               flow/pdsc_top/clock.tcl changed
B      final of 17:47, views of 17:59          final of 18:24, on those views,
                                               working tree of 8da9c75 with
                                               flow/common/eco.tcl changed
=====  ======================================  ======================================

Run C read the signed-off levels that ``make gds`` built from the flow of
commit 3a8acf9 (slice final of 22:54, top final of 22:56, on 2026-12-23),
straight from build/, with the report scripts of commit c1bfa3f, at 3
threads.

Run D read the levels that ``make gds`` built from the flow of commit
6fa93fd (slice final of 05:19, top final of 05:21, on 2026-12-24),
straight from build/, at 3 threads, with the report scripts of commit
5a43118, which give the slices' history macros the 10% derate of a
typical-only view as the slice's own constraints do. The earlier runs
gave them 5%.

Run A was made at commit 3fef7d7 and again at c9310e1, with the same
figures. Run B was made at commit 8da9c75 with the report scripts of commit
e519552. Earlier development runs, on
older slices with a top from its clock tree stage and placement-estimated
wires, served to prove the report and gave no figure of the design.

3 Results
=========

The table below gives the figures in functional mode. Slack is in ps, and
the count is of endpoints with negative slack.

======  ======  ==================  ==============  ==============  ==============  ==============  =========
Corner  Check   Paths               Run A           Run B           Run C           Run D           Endpoints
======  ======  ==================  ==============  ==============  ==============  ==============  =========
SS      setup   all                 -81.4 (16)      -90.5 (16)      -9.9 (6)        +5.8            159,930
SS      hold    all                 +4.5            +17.6           +19.3           +25.1           159,929
FF      setup   all                 +130.6          +129.7          +135.7          +152.4          159,930
FF      hold    all                 -38.4 (77)      -18.0 (5)       +5.1            +5.1            159,929
SS      hold    top to slices       +12.6           +81.6           +83.8           +194.8          240
SS      hold    slices to top       +114.5          +159.0          +93.9           +100.5          572
FF      hold    top to u_slice0     +12.3           +16.3           +34.8           +68.8           60
FF      hold    top to u_slice1     +10.7           +37.8           +66.2           +76.9           60
FF      hold    top to u_slice2     -17.3 (21)      +43.9           +65.6           +81.8           60
FF      hold    top to u_slice3     -38.4 (53)      +15.3           +52.2           +73.0           60
FF      hold    slices to top       +57.2           +81.8           +62.3           +60.5           572
======  ======  ==================  ==============  ==============  ==============  ==============  =========

The endpoint counts are those of run D. In run D the scan ports carry no
path in functional mode (run record of the scan ports), so the endpoints
between levels are fewer than in run C, where the top's ports to the
slices' scan pins counted with the top. Run D meets every figure (0 of 44
rows miss). Its worst functional setup path lies inside the slices (from
u_xform.xform_coef[13] to u_quant.transform_magnitude[12]), and shift mode
meets setup by 633.7 ps at SS and hold by 5.1 ps at FF.

Shift mode gives the same hold figures, since the functional ports keep
their budgets there, and setup of +632.9 ps at SS and +654.8 ps at FF in
run B. No path runs from one slice straight into another, because the
configuration chain and the returns pass spine registers.

In run A hold failed at FF on the paths from the spine into the two east
slices. The worst ran from u_rbuf3.rb_level[1] to
u_slice3/u_entropy.level[1]:

::

    clk_top_u_slice3/Y (BUFx12_ASAP7_75t_L)                     12.6   89.5 ^
    clk_delay_u_slice31151/Y (BUFx4_ASAP7_75t_L)                24.2  113.7 ^
    clkbuf_leaf_2_clk_top_u_slice3_out/Y (BUFx12_ASAP7_75t_SL)  27.4  141.1 ^
    u_rbuf3.rb_level[1]$_SDFF_PP0_/CLK                           3.1  144.2 ^
    ...
    u_slice3/u_entropy.level[1]$_SDFF_PP0_/D                     0.0  266.4 v
    clk_pin_u_slice3/Y (BUFx12_ASAP7_75t_L)                     15.6  104.0 ^
    u_slice3/u_entropy.level[1]$_SDFF_PP0_/CLK                   1.6  302.5 ^
                                                                     -38.4   slack (VIOLATED)

The spine register was clocked 158 ps before the slice register that
captures it. The top's clock stage had given the u_slice3 quadrant one
delay buffer, because its registers already stood 215 ps behind the slice
pin there on estimated wires, against the 227.5 ps of the slice view's
max_clock_tree_path. The worst path into u_slice2 launched from the same
local tree. The top of run B sets its delay chains again on the routed,
extracted top, and every path between levels then meets hold, by 15.3 ps
at the least.

In run C only functional-mode setup at SS misses, on six scan_out ports
(scan_out[8], [9], [11] to [14]), by up to 9.9 ps and 43.6 ps in all. The
worst runs from the last register of a chain in u_slice1
(u_cfg_node.link_data[5], clocked at 458.7 ps) through the slice's two
hold cells on its scan_out pin (130 ps, which shift-mode hold asked for)
and two top buffers to scan_out[12], arriving at 777.1 ps against a
required time of 767.3 ps. The budget counts from a register of u_slice2
(u_bp_search.g_window[0].g_group[5].entry[40], 402.8 ps of latency), which
the constraints take as nearest the mean arrival of all 78,553 registers
of the flat design (435.1 ps at SS). The top's own final report on the
same layout counts from a top register at 420.4 ps and meets the path with
+6.3 ps. Every hold figure is met, between levels by 34.8 ps at the least
(FF, top to u_slice0), and shift mode meets setup by 631.7 ps at SS.

What fails in run B are the top's port paths. Setup at SS fails on 16
endpoints, the worst the functional-mode scan paths from scan_in[7] to the
first register of a chain in u_slice0 (-90.5 ps) and from chain ends to
scan_out (-32.1 ps), which keep the functional 270 and 305 ps budgets in
that mode, and the clock-gate enable of u_out_tx (-17.8 ps). Hold at FF
fails on five outputs: out_valid (-18.0 ps), pix_ready and scan_out[32]
to scan_out[34]. The budgets count from the register that the constraints
take as nearest the mean arrival, and in the flat design that is a slice
register (u_slice3/u_recon.quarter[262], 306.6 ps at FF), while the top's
own sign-off takes a top register. The mean of every register at FF is
285.6 ps, and that of the top's own registers 257.1 ps, so the top's
ports are judged about 29 ps later flat than alone, which is about what
out_valid misses by.

4 Bad inputs
============

``make reports-fails`` runs the report on bad inputs, and each must fail
with the line named in scripts/reports.mk. On the inputs of run A, at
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

- Run C missed setup at SS in functional mode by up to 9.9 ps on six
  scan_out ports (section 3); run D meets it, with the scan ports gated
  by scan_en (run record of the scan ports). A trial build of the top whose routed
  repair kept 30 ps in hand, in place of 15, on the same slice, ended
  with the top's own worst slack at +10.6 ps (+6.3 ps at 15) and the
  scan_out arrivals about 4 ps earlier; the repair's second round gained
  too little and was undone. Within the slice, the path carries two hold
  cells (130 ps) that the functional hold budget of its scan_out pins
  (-55 ps) asked for. The trial was not kept, since it would not close
  the flat figure. The flat figures of the top's ports stand on
  a reference register of the flat design, not on the top's own mean, and
  that choice is not settled here. The architecture's port table gives
  scan_out to shift mode only; the constraints give it the compressed
  output's budget in functional mode as well.
- The slice's timing views give the tree without its extracted wires (run
  record of the clock report), which misled the top's delay chains in
  run A.
- Drivers on nets without a load have no parasitics (spare sum and carry
  outputs of adders): 694 in runs A and B, 1,106 in run C, none of them
  loaded. They are counted and left out.
- Only the worst path of each endpoint is grouped, so a second path to the
  same endpoint from another level is not counted separately.
