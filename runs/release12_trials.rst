.. ===========================================================================
.. release12_trials.rst : closure of the spare-cell layouts of release 1.2
.. ===========================================================================

##########################################################
Run record: closure of the spare-cell layouts, release 1.2
##########################################################

1 Starting point
================

Release 1.1 (layout of the flow of commit eee2a91) carries no spare cell.
Release 1.2 places spare clusters in both levels (doc/eco.rst) and closes
both levels again, with release 1.1's margins: setup at SS at least
+10 ps at each level by sign-off and +5 ps flat, hold at FF at least
+5 ps everywhere, and the slice's latest register at least 5 ps inside
its 300 ps budget.

The builds below ran in order at 8 threads, each from the floorplan of the
frozen netlist. Flow figures are the final stage's own report
(6_final.rpt and 6_final.clock.rpt, SS on the flow's extraction), which
reads the latest register about 10 ps later than the flat clock report.
Sign-off figures come from ``signoff run signoff/pdsc_slice.toml --only
slack,clocks`` on the build's layout, or from the whole run where the text
says so.

2 Builds
========

The table below gives the slice of each build.

=====  ======================================================  ========  =========  ==========  ===========
Build  Change                                                  Setup SS  Hold FF    Latest reg  Spread SS
=====  ======================================================  ========  =========  ==========  ===========
1      spare flops on the clock from placement                 +5.6      +5.0       320.6       30.7
2      spare flops held off the tree, hung after it            +5.8      +1.1       not read    not read
3      constraints read again after balancing, setup kept 8    +8.5      +8.0       298.3       45.8
4      flops far from a leaf through a BUFx4f, hold kept 10    stopped   -5.0       not read    not read
5      the same, SRAM clocks a fourth buffer up                +8.8      +5.6       325.4       70.3
6      far flops' buffer beside the leaf driver, on M4-M5      stopped   -10.2      not read    not read
7      far flops removed, AO21 and OA21 four a cluster         +8.9      +4.7       345.9       73.2
8      far flops give their place to gates of the same width   +9.0      +7.2       305.0       44.7
=====  ======================================================  ========  =========  ==========  ===========

Build 1 let the tree builder take the 84 spare flops with the registers.
On a grid over the whole slice they gave it a thirteenth level: the
tree stage read 313 to 343 ps of insertion, against 287 to 316 ps in
release 1.1, and 93 ps of slew at a register. From build 2 on, the spare
flops wait off the clock while the tree is built and join the leaf of the
nearest ungated register after it, and the tree stage reads 279 to
312 ps again.

Build 2 met hold at 8 ps in the routed repair, and its final report read
1.1 ps on the input ports. The port budgets count from the registers'
mean arrival as the constraints are read, and the repair had read them
before the balance rounds moved that mean. From build 3 on the repair
reads the constraints again after balancing, and the final report then
agrees with the repair. The slice also keeps 8 ps of setup in hand in
place of 5.

Build 3 passed slack at sign-off (setup +13.9 ps, hold +4.1 ps at FF) and
failed clocks: six spare flops hung on leaves up to 45 um away saw
89.5 ps of clock slew against the 60 ps limit, and the slice's skew read
49.6 ps against 50. Its worst hold was the line buffers' write data into
u_lbuf.u_ram0 at FF, which read 8 ps in the flow.

Builds 4 to 6 tried a clock buffer of its own for each far flop, and more
hold margin at the SRAMs. A BUFx4f beside the flop, fed through the long
wire, came 20 to 40 ps after its leaf (build 5: latest register
325.4 ps). Fed from beside the leaf's driver, it slowed the net that also
feeds an SRAM clock, and the repair stopped at -10.2 ps of hold on the
SRAM write data, since it placed no cell in the line-buffer channels
(builds 4 and 6 were stopped after their rounds stayed there). Build 5
also took the SRAM clocks a fourth buffer up the tree, which put the
line buffers' gated leaves 30 ps late. None of these was kept.

Build 7 removed the far flops after legalization and gave the slice's
clusters a fourth AO21 and OA21 to keep the area. The changed placement
gave the tree builder its thirteenth level again (insertion 309 to
335 ps at the tree stage), and the latest register came at 345.9 ps.

Build 8 keeps the mix and placement of build 3 and swaps each spare flop
that stands more than 10 um from every register on the clock port's net
for an AO21, an OA21, a NAND2 and a NOR2, which fill its 1.35 um exactly.
Nothing else moves, the tree is that of build 3, and 38 of the 84 flops
remain, each within 9.8 um of its register. The routed repair also counts
11 ps of hold uncertainty at the SRAM clock pins in place of 8. It padded
no write-data path of u_lbuf.u_ram0 (0 buffers in each of its rounds),
since those paths run inside the channel region that the repair's cells
do not join, so the SRAM write data stay at about the hold of build 3.

3 The top
=========

The top's first mix held one gate of each basic function and a scan flop
a cluster (37 clusters, 43.70 um2). On it the logic step refused the
configuration-source rehearsal at 25 um: the patch needed 13 AND2, 10
AO21, 20 inverters, 15 NAND2, 17 NOR2 and 18 OA21 within 50 um of the
changed registers, and 8 of each were free. The mix was then set to 13
two-input and and-or gates a cluster, with an XOR2 and a scan flop in
every other one, at 49.35 um2 (2.94% of release 1.1's 1,681 um2). The
patch still needs 24 AO21, 21 inverters, 15 NOR2 and 30 OA21 there, and
15 AO21 and 14 OA21 are free. Two more such gates a cluster would take
the spares to about 3.4%, over the 3% bound, so the rehearsal stays
refused (runs/eco_rehearsals.rst).

4 Release layout
================

Build 8, the flow of commit 22ac13d, was first released; its whole
sign-off from a fresh clone read setup +15.2 ps and hold +3.5 ps at FF in
the slice, and the flat clock report put the slice's latest register at
295.7 ps. Build 12 (section 6), the flow of commit 0f375b2, replaced it.
Its whole sign-off from a fresh clone (runs/release12.rst) reads setup
+17.9 ps and hold +6.4 ps at FF in the slice, and setup +27.3 ps and hold
+11.5 ps in the top; flat setup is +9.8 ps and flat hold at FF +8.1 ps.
The slice's hold at FF met release 1.1's 5 ps margin at the fourth
attempt, after builds 4, 5 and 6 (hold kept at 10 ps, SRAM clocks
lifted, SRAM hold uncertainty) had not.

Build 12 missed one of release 1.1's margins: the flat clock report put
the slice's latest register at 295.5 ps, 4.5 ps inside the 300 ps budget
against 5 ps (293.0 ps in release 1.1, 295.7 ps in build 8). Three
rules aimed at it (section 6): the tail's sizing of the buffer that feeds
a late clock gate (builds 10 and 12), the padding ahead of the balance
rounds (build 13) and a lower cap for the tail (build 14). The tree of the spare-cell layouts has 13 levels
against 12 in release 1.1, and every full reroute of the slice moves the
latest register by several ps either way. Build 15 (section 7), the flow
of commit 07911f5, sizes the late leaf after the last of those reroutes,
on the routes, and puts the slice's latest register at 291.3 ps, 8.7 ps
inside the budget. It replaced build 12 as the release layout.

5 Checks of the stages
======================

The placement and final stages stop when a spare leaves its tie net or
drives a net, or when a point of the rows lies more than 20 um from a
cluster; a trial with two clusters only stopped at placement on 221.1 um.
The clock stage stops when a spare flop stands more than 20 um from its
ungated register; a run between builds 6 and 7, which chose the clusters
with flops before legalization, stopped there on 43.7 um. The stage's configuration
script refuses a bench list without runs, a full list with no run of the
directed test, and a routing report without its kept layers (each tried
once on a bad file). ``make check-floorplan`` on the release layout
passed every item at both levels, with the spare flops counted off the
scan chains (38 in the slice, 15 in the top), and ``make
check-floorplan-fails`` failed as it must.

6 Hold cells in the channels
============================

Six more builds, each from the same route as build 8 (the flow's stages
are deterministic at 8 threads: the DEFs up to the route equal build 8's
byte for byte), tried the line buffers' SRAM write data with hold cells
that join the channel's group, and a tail rule of the balance rounds for
a late leaf behind a clock gate.

=====  ======================================================  ========  =========  ==========  ===========
Build  Change                                                  Setup SS  Hold FF    Latest reg  Spread SS
=====  ======================================================  ========  =========  ==========  ===========
9      HB1 at 100 macro inputs under 14 ps after the repair    +11.8     -1.0       302.4       41.7
10     HB1 at 210 macro inputs under 12 ps ahead of the repair +20.2     +4.2       298.5       39.3
11     sizes chosen by the timer after each insertion          stopped   not read   not read    not read
12     sizes chosen by the kit's delays at FF                  +17.9     +6.4       304.3       44.9
13     as 12, padded ahead of the balance rounds               +14.1     +5.6       304.2       46.6
14     as 12, the tail's cap at 298 ps in place of 303 ps      +9.1      +7.7       307.9       45.9
=====  ======================================================  ========  =========  ==========  ===========

Setup and hold of builds 10 and 12 are sign-off's (whole runs of the
slice, SIGNOFF PASS); those of builds 9 and 13 are the flow's final
report, and the latest register and the spread are the final stage's own
(SS), which reads about 10 ps above the flat clock report. Build 14's
figures are the flow's final report too.

Build 9 padded the SRAM inputs after the repair and routed the whole
slice again: the new wires moved the clock nets, and hold at FF fell to
-1.0 ps on u_px_in's shift register after the repair had ended. From
build 10 on, the padding comes ahead of the repair, so that the repair's
rounds see the padded and rerouted slice. Read there, 210 inputs of the
four line-buffer SRAMs were under 12 ps, 41 of them negative, which the
repair would have mended in part. With an HB1 each, the write data
u_lbuf.u_ram0 wd_in[1], which read -8.6 ps ahead of the repair, came to
+4.2 ps at sign-off. Build 11 let the timer choose a larger cell after
each insertion, but the timer reads the new net without wires until the
level is extracted again, and one HB1 seemed to give 24 ps: only 14
inputs took an HB2. It was stopped. Build 12 chooses the smallest cell
whose delay at FF in the kit's tables (14.0, 20.0, 26.7 and 34.1 ps for
HB1 to HB4, at 5 ps of slew and 1.44 fF) brings the input to 12 ps: 181
HB1, 9 HB2, 11 HB3 and 9 HB4, each in its channel's group. Its slice
signs off with hold at FF +6.4 ps, on u_px_in's scan and shift paths,
with no SRAM input among the worst.

The same builds also size up the buffer that feeds a clock gate when a
leaf behind the gate stays past the cap with the fast buffer already in
place (u_bp_search.g_sad[7], 312.7 ps after the balance rounds). That
took the latest register of build 10 from 305.0 to 298.5 ps, but the
full reroutes that follow the padding move the tree's wires, and build
12 ends at 304.3 ps (295.5 ps in the flat clock report). Build 13 padded
the SRAM inputs ahead of the balance rounds, so that the rounds and the
tail rule measure the padded and rerouted slice. Read there, before the
balance rounds had moved the SRAM clocks' neighbours, only 34 inputs were
under 12 ps; the rounds then took other branches, and the final stage
read the latest register at 304.2 ps and hold at FF 5.6 ps, so build 13
was not kept, nor signed off. In build 12 the latest register is a leaf
of u_bp_search.g_sad[16] behind a BUFx10, 7 ps behind the next leaf, which
the tail had left under its cap and the repair's reroutes then moved to
304.3 ps. Build 14 set the cap 5 ps lower, at 298 ps: the tail sized up
two more leaves (clknet_leaf_65_clk and clknet_leaf_66_clk, at 300.1 and
299.9 ps), the repair's rounds then took other paths, and the final
stage read the latest register at 307.9 ps and setup at SS +9.1 ps.
It was not kept, nor signed off. Build 12 is the release layout.

7 The tail on the routes
========================

Build 12 showed where the latest register goes late: the balance rounds
and the tail leave every leaf under the cap, and the full reroute of the
padded SRAM inputs and the routed repair's rounds, which route the nets
that they change and move the wires round them, then move the clock
wires again. In build 12 the leaf clknet_leaf_0__019652_ of
u_bp_search.g_sad[16] (33 registers behind a BUFx10) stood at 304.3 ps
on the flow's figure once repaired, 1.3 ps past the 303 ps cap and 7 ps
behind the next leaf (297.1 ps).

Build 15 keeps build 12 whole and adds one step at the end of the routed
repair (flow/common/clock_trim.tcl, procedure size_routed_tail, called
from flow/common/eco.tcl): a leaf whose last register stands past the cap
then gets the tail's fast buffer, BUFx16f, in a trial that places the
changed cells and routes the changed nets alone (tools/pnr_trial.tcl), so
that no other wire moves. The trial is taken back unless the latest
register comes earlier, the router leaves no violation, and setup and
hold at each corner stay at least at the smaller of their value before
and the stage's margin. A probe on build 12's repaired database gave the
same step in 3 s before it entered the flow.

The stage's log of build 15:

::

    tail: leaf clknet_leaf_0__019652_ at 304.3 ps past the cap
    tail: SS setup 9.8 to 9.8 ps, hold 16.9 to 16.9 ps
    tail: FF setup 250.2 to 250.2 ps, hold 8.1 to 8.1 ps
    tail: latest register 304.3 to 300.1 ps, 1 leaves sized, router violations 0, kept

The other leaf of the same gate moved from 297.1 to 298.1 ps, since the
larger buffer loads the gate's net more. The stages before the repair's
end are those of build 12, and the final report differs from build 12's
in the cell area alone (14,569.2 against 14,569.1 um2).

=====  ======================================================  ========  =========  ==========  ===========
Build  Change                                                  Setup SS  Hold FF    Latest reg  Spread SS
=====  ======================================================  ========  =========  ==========  ===========
12     sizes chosen by the kit's delays at FF                  +17.9     +6.4       304.3       44.9
15     as 12, late leaves sized on the routes after the repair +17.9     +6.4       300.1       40.7
=====  ======================================================  ========  =========  ==========  ===========

Setup and hold are sign-off's (whole runs of the slice in the release
runs of commits 0f375b2 and 07911f5, SIGNOFF PASS), the latest register
and the spread the final stage's own. Sign-off's own skew fell from 46.7
to 42.5 ps, and its mean insertion stayed at 277.1 ps. The flat clock
report of the release run of commit 07911f5 puts the slice's latest
register at 291.3 ps from its pin at SS (295.5 ps in build 12), 8.7 ps
inside the 300 ps budget, and its registers' spread at 40.7 ps. The
flat setup (+9.8 ps at SS) and hold (+8.1 ps at FF) are those of build 12.

The slice's views carry the new insertion (the SS view's largest
clock-tree path fell by 4.3 ps), so the top, whose delay chains are set to
that insertion, was laid out again from its floorplan, with the same flow.

8 Not run
=========

No build tried the top's spares denser at its configuration source: the
top's rehearsal change takes 81 spares, and 42 stand within 25 um of its
changed registers (runs/eco_rehearsals.rst).
