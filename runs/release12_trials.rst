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

Build 8 is the release layout, the flow of commit 22ac13d. Its whole
sign-off, from a fresh clone (runs/release12.rst), reads setup +15.2 ps
and hold +3.5 ps at FF in the slice, and setup +24.8 ps and hold
+11.9 ps in the top; flat setup is +9.0 ps and flat hold at FF +7.2 ps.
The flat clock report puts the slice's latest register at 295.7 ps.

Two of release 1.1's margins are missed:

- Slice hold at FF, +3.5 ps against 5 ps. The worst paths are the line
  buffers' write data into u_lbuf.u_ram0, inside the channel region,
  where the repair places no hold cell and the SRAM clock can't move
  earlier without delaying the line buffer's gated leaves (build 5).
- The slice's latest register, 295.7 ps, 4.3 ps inside the 300 ps budget
  against 5 ps. Release 1.1 stood at 293.0 ps with the same tree stage.

The three attempts at the hold margin are builds 4, 5 and 6 (hold kept at
10 ps, SRAM clocks lifted, SRAM hold uncertainty); none is kept, and both
misses stand open in the README.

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

6 Not run
=========

No build tried the line-buffer channel regions with room for hold cells,
or hold cells as members of the channels' groups.
