.. ===========================================================================
.. eco_rehearsals.rst : metal-only rehearsals on release 1.2
.. ===========================================================================

##############################################
Run record: metal-only rehearsals, release 1.2
##############################################

1 Runs
======

Sections 2 to 4 give the runs on the layout of the flow of commit
0f375b2, and section 5 those on the layout of commit 07911f5, which
replaced it as the release. Section 6 gives a fourth attempt at the top
change's cause, which closed it, and the runs of both changes on the
layout of the flow of commit 8482ed4, the release since.

Both changes of tests/eco ran through the metal-only stage on the routed
release of the flow of commit 0f375b2: the build folders of its
fresh-clone release run (run record of the release run of 1.2) were
copied into the working checkout's build folder, and the stage ran at
commit ed43120 of the checkout, whose flow is that of 0f375b2 and whose
logic step maps first on the spares within reach and anneals their
choice, with these commands:

::

    make eco CHANGE=tests/eco/fallback_hold
    make eco-signoff CHANGE=tests/eco/fallback_hold
    make eco CHANGE=tests/eco/bits_range

The figures of the stage of commit 0f375b2, where they differ, are given
beside them.

``make eco-case CHANGE=tests/eco/fallback_hold ECO_ALL=1``, which reads
the RTL, the cases and the bench and no layout, ran at commit d69f611 on
the same patches and cases.

Each ``make eco`` took a copy of the commit into
build/metal_eco/NAME/project, applied the change's two patches,
regenerated the cases and synthesized the patched level there.

2 fallback_hold (slice, rate control)
=====================================

The logic step found 4 changed endpoints (loop_qp[0..3]) and 3 new
registers (hold_left[0..2]). Each loop_qp bit keeps its old next-state
net and takes one gate with a condition (count_valid, not reset, and the
hold or fallback term), so the popcount that feeds it is untouched. The
mapping fitted the free spares within the 25 um reach at its first
round. The patch took 34 spares: 3 spare flops, 1 AND2, 2 AND3, 3 AO21,
1 AO221, 1 AO32, 5 inverters, 3 NAND2, 1 NOR2, 4 OA21, 1 OA211, 1 OAI21,
4 OR2, 2 OR3 and 2 XOR2, 8 of them repeaters (gates with their other
inputs left tied) for wires past the reach. It wrote 208 edits and proved
the patched routed netlist equal to the patched synthesized one at every
endpoint. The stage of commit 0f375b2 took 39 spares and wrote 228 edits.

The routing step rerouted the 62 nets that gained or lost a pin (68
before) on M2 and M3. It added, removed, moved and resized no cell,
refilled nothing (the flow's only fill is filler cells, none moved), and
left 0 router violations, 0 wiring faults and 0 unrouted nets. Shapes
changed on M1, V1, M2, V2 and M3, and on V3 and M4 of 5 nets whose old
wiring reached them (3 vias and 6 wires added where the new routes join
that wiring, 8 and 14 removed); V4 and M5 stayed as they were.

The table below gives the change beside the release.

===============================================  ==============  ==============
Figure                                           Release 1.2     fallback_hold
===============================================  ==============  ==============
Verdict                                          SIGNOFF PASS    SIGNOFF PASS
Checks passed                                    27              28 (frozen too)
Setup at SS, func (ps)                           +17.9           +18.0
Hold at FF, func (ps)                            +6.4            +6.4
Hold at SS, func (ps)                            +18.9           +18.8
Clock latency, sign-off (ps)                     277.1           277.1
Clock skew, sign-off (ps)                        46.7            46.7
Placed cells                                     88,475          88,475
Cells added, removed, moved, resized             -               0, 0, 0, 0
Nets rerouted                                    -               62
Routed wire (um)                                 683,596         684,476
Static IR drop                                   0.75%           0.75%
Power at TT on the workload (mW)                 65.34           58.65
===============================================  ==============  ==============

The whole ``signoff run signoff/pdsc_slice.toml --record`` in the copy
ended in SIGNOFF PASS with 28 checks passed, the frozen check among them
(7 of 7 items), on the changed layout, the patched RTL's synthesized
netlist (78,308 cells against 77,417) and the regenerated cases; lock,
antenna, rebuilt, levels, faults and record were not applicable, since
the copy has no locked folder. The change costs no slack: setup, hold and
the clock figures equal the release's within 0.1 ps, since the joining
gates sit beside registers with over 100 ps of setup in hand and the
clock nets were not touched. The power differs because the regenerated
workload case codes other blocks, not because of the spares: the macros'
share moved by 0.01 mW and the rest by 6.7 mW. The stage of commit
0f375b2 had signed off with the same verdict and the same slack, clock
and power figures, on 68 nets and 684,386 um of wire. On the first layout of
release 1.2 (flow of commit 22ac13d) the same change, with the same 39
spares, 228 edits and 68 nets, had also signed off at that layout's
slack (setup +15.2 ps, hold +3.5 ps at FF).

The sign-off's [frozen] check holds unchanged what it names. It ran with
the release's DEF as the start, keep = base_layers, ports, pins,
pin_order and outline, and layers = V4 and M5, the layers that the change
left untouched. Naming the changed layers there fails every one of them,
so the section names the kept ones. The bench ran the level's twelve runs
with the directed run ``+test=workload +case=fallback_hold`` in place of
the plain workload run, since the sign-off takes at most twelve;
``make eco-case ECO_ALL=1`` ran all twelve of the level's runs and the
directed case on the patched RTL with the regenerated cases and passed,
and the directed case failed on the released RTL, as it must.

3 bits_range (top, configuration source)
========================================

The logic step of commit 0f375b2 refused the change, and wrote no edit
list:

::

    eco_patch: error: no free ao21 spare within 25 um of the pins that ao21
    driving o19 joins (best placement spare_c04_ao21_0 at 124.7 um); the
    patch takes 81 spares, and 8 repeaters left the longest wire at
    71.9 um (nor2 driving new_n120), since the spares within reach of its
    ends are taken

The logic step of commit ed43120 refused it as well, with the same count
of spares: its first placement put the AO21 driving o19 148.0 um from its
pins, and 8 repeaters left the longest wire at 72.1 um.

The change rewrites 24 endpoints (chain_data[0..15] and shadow_bits[0..7])
and adds one register. Eight of the chain's high bits join their old
net with the new register (new = o & s), and the eight low bits take the
held value in place of the old data under one condition (new = s ? v : o),
which the logic step has done since commit 2bffae8; shadow_bits take a
new source and enable, and are walked back. ABC maps the patch to 71
gates (9 AND2, 15 AO21, 10 inverters, 12 NAND2, 21 NOR2 and 4 OA21).
AND2, AO21 and NOR2 run short within 50 um of the registers, and the
logic step rebuilds the excess on functions that are left there, with
inverters at their pins: 80 gates, which fit the free spares within
50 um by function. They do not fit by place: the 24 registers stand in a
7 by 19 um box at the west edge of the spine, where 3 clusters lie
within 25 um of them: 43 spares, tie cells left out, stand within 25 um
of at least one of the registers' D pins, and 107 within 50 um. The
patch takes 81 spares with its new register. Gates
placed farther out need wires past the reach, and repeaters can't
shorten them once the spares near the registers are taken.

The run before commit 2bffae8 refused the same change on the layout of
commit 22ac13d for want of functions: the patch then mapped to 91 gates
(24 AO21, 21 inverters, 15 NOR2 and 30 OA21, against 15 AO21 and 14 OA21
free within 50 um), since the chain's low bits and shadow_bits were
walked back, and the mapping took whichever ABC script gave the fewest
gates, however many of a function were free. The top's mix had been
enlarged once before that, at the same cause (section 5 of the run
record of the closure of the spare-cell layouts), and now stands at
49.35 um2 of the 3% bound's 50.43 um2 (3% of release 1.1's 1,681 um2).
The cause is the place of the change, not the mix: at the top's spare
density, about 15 cells a cluster on the 26 um grid, no mix within the
bound puts 81 spares within 25 um of one block at the spine's edge.

4 The top's change: three attempts at its cause
===============================================

Section 3 named the place of the change as the cause. Three changes aimed
at it, one at the grid, one at the mix and one at the logic step. Each was
judged by the logic step, which runs in half a minute and refuses before
any routing, on the layout that it made: a layout rebuilt from the top's
floorplan on the release's slice views, ``make eco`` on a copy of the
commit, or the step's own command with a spare list of the layout. None
closed the change, and the release keeps the top of the flow of commit
0f375b2.

Distances below are Manhattan, from the spare lists; "within 25 um"
counts spare gates and flops, tie cells left out, that stand within
25 um of at least one of the 24 registers' D pins.

=====  ====================================  ===========  ===========  ========  ===========
Run    Top spares                            Area (um2)   Within       Patch     Longest
                                                          25 um        spares    wire (um)
=====  ====================================  ===========  ===========  ========  ===========
R      release (flow of 0f375b2)             49.35        43           81        71.9
A      units by logic density (bba3691)      45.55        about 110    72        34.3
B      A with two-term gates (a62281d)       47.72        112          59        36.4
C      B, logic step of commit ed43120       47.72        112          61        28.1
C'     R, logic step of commit ed43120       49.35        43           81        72.1
=====  ====================================  ===========  ===========  ========  ===========

Rows R, A and B ran the logic step of commit 233deaf. The figure of A
within 25 um is estimated from its clusters (its spare list was not kept);
the others are counted.

A (grid). Each cluster of the 26 um grid took units of the top's mix in
proportion to the registers and logic gates nearest to its centre after
global placement, and a cluster whose share rounded to no unit took a
floor of six gates, up to 48 um2. On the release layout 8 of the 37
clusters are the nearest to half of those cells, and 2 to none. The
cluster at the configuration source took 4 units of 32, and with its two
neighbours along the spine 8, against 3 clusters' single mixes before:
535 spares, 2.87% of the layout's other cells, largest distance to a
cluster 16.2 um (the slice's layout came out identical, databases equal
byte for byte). The top had 10,919 cells, and its final report read setup
+8.5 ps and hold at FF +12.5 ps (the release's: +8.4 and +11.7). Its
sign-off was stopped when B began, after 22 checks had passed, slack,
corners and routing among them.

B (mix). The unit took the top's most used two-term gates, one each of
AO32, OAI22 and OA22, in place of the second AO21 and both OA21, and a
second AND2 in place of a NAND2 (the top's netlist, spares left out, has
336 AO32x1, 296 OAI22x1, 128 OA22x2, 55 AO21x1 and 38 NAND2x1): with a
shared select one gate makes a two-way choice, which took two or three
gates before. The patch fell to 59 spares. The layout took 566 more hold
cells than the release (HB1 1,698 against 1,276, HB2 497 against 330), at
11,485 cells and 1,691.0 um2 of cell area, with setup +21.6 ps and hold
+13.1 ps in the final report. It was not signed off.

C (logic step). The mapping counts first the free spares within the reach
of the endpoints, where its gates are to stand, and only then those
within twice the reach, and a seeded annealing of the spares' choice
follows where moves and swaps leave wires past the reach. On layout B
the longest wire fell to 28.1 um. Two placements of B's units nearer the
logic were tried on the step alone, with spare lists rewritten by script
and not laid out: the units of a cluster beyond its first at the centres
of its logic (k-means) left 26.7 um, and at the quarter points of its cell
by weight 33.9 um. On the release layout the step leaves the change as it
was (81 spares, 72.1 um).

What limits it: every gate of the change hangs on nets that reach all 24
registers (the refusal's condition, the new register), so the gates must
stand within 25 um of each other as well as of the registers, in effect
in one cluster. The densest cluster holds 4 units, about 56 gates, within
the 3% bound; the change needs about 60 and their repeaters, and the next
clusters, 24 um away along the spine, stand at the reach's distance.
Closing it would need about 5 units at that cluster, 19% of the top's
units where 14% of its registers and logic gates stand, or a reach longer
than the grid's pitch. Neither was made: the first bends the density rule
to one change, the second lengthens the wires that the stage promises to
keep short. The logic step of C is kept (commit ed43120); the flow of A
and B was reverted (commit bfde448).

5 On the release layout of commit 07911f5
=========================================

Commit 07911f5 adds the slice's clock tail on the routes to the flow, and
its release run replaced the layout of commit 0f375b2 (run record of the
release run of 1.2). Its build folders were copied into the working
checkout's build folder, and both changes ran again there, at commit
07911f5 of the checkout, whose logic step is that of commit ed43120:

::

    make eco CHANGE=tests/eco/fallback_hold
    make eco-signoff CHANGE=tests/eco/fallback_hold
    make eco CHANGE=tests/eco/bits_range

fallback_hold gave the same patch as on the layout of commit 0f375b2:
34 spares (3 flops), 208 edits, 62 nets rerouted on M2 and M3, 0 cells
added, removed, moved or resized, 0 router violations, wiring faults and
unrouted nets, with shapes changed on M1 to M4 and V4 and M5 kept. The
whole ``signoff run signoff/pdsc_slice.toml --record`` in the copy ended
in SIGNOFF PASS with 28 checks passed, frozen among them (7 of 7 items).

===============================================  ==============  ==============
Figure                                           Release 1.2     fallback_hold
===============================================  ==============  ==============
Verdict                                          SIGNOFF PASS    SIGNOFF PASS
Checks passed                                    27              28 (frozen too)
Setup at SS, func (ps)                           +17.9           +18.0
Hold at FF, func (ps)                            +6.4            +6.4
Hold at SS, func (ps)                            +18.9           +18.8
Clock latency, sign-off (ps)                     277.1           277.1
Clock skew, sign-off (ps)                        42.5            42.5
Placed cells                                     88,475          88,475
Routed wire (um)                                 683,596         684,476
Static IR drop                                   0.75%           0.75%
Power at TT on the workload (mW)                 65.34           58.65
===============================================  ==============  ==============

bits_range was refused again by the logic step, on the top of the new
release, which was laid out again on the new slice views (574 spares, 13
of them flops, in the same 37 clusters):

::

    eco_patch: error: no free nor2 spare within 25 um of the pins that nor2
    driving new_n120 joins (best placement spare_c12_nor2_0 at 76.3 um);
    the patch takes 81 spares, and 8 repeaters left the longest wire at
    76.8 um (repeater 81 for nor2 driving new_n120), since the spares
    within reach of its ends are taken

Counted from the cells' origins, 42 spares (tie cells left out) stand
within 25 um of the 24 registers, as on the layout of commit 0f375b2 by
the same count (43 there from the registers' D pins), and 107 within
50 um (104 there). The cause of section 4 stands, and the release keeps
the top's grid and mix.

6 Fourth attempt: fewer gates and spares where the logic is
===========================================================

Section 4 left the change needing about 60 gates on nets shared by its 24
registers, where the densest cluster could hold about 56 within the 3%
bound. The fourth attempt worked on both sides of that sum at once.

Fewer gates (logic step of commit 5bd260a). The step had built each
changed endpoint anew from its patched cone, or joined it to its old net
under a condition (section 3). Two more forms now come first where they
take fewer gates, a cone shared by several endpoints counting once among
them:

- Rewiring: a changed register whose old driver gate drives its data pin
  alone keeps that gate, with up to three of its inputs moved to nets
  that feed the same register's next state in the patched netlist within
  two gates, wherever the gate's own function then gives the new next
  state on every pattern. shadow_bits[0..3] keep their AO32s, with the
  hold term, the load term and the data bit moved to the patch's nets,
  and shadow_bits[6] its inverter; the load and hold terms come from one
  gate each for the bank.
- Shared conditions: endpoints that join their old net under one
  condition (new = o & s, o | s), whose old gates drive them alone and
  read one net in common, take the condition on that net instead:
  chain_data[8..15] keep their NOR2s, whose common input takes
  o | !s with s the new register's output, one gate for the eight in
  place of eight.

chain_data[0..7] keep their form s ? v : o, with v the shadow bit. Every
patch is still checked against the patched synthesized netlist at every
endpoint, by simulation and by proof. On the layout of the flow of commit
07911f5, whose spares are those of the release runs before, the step
brought the change from 81 spares to 52, and still refused it for reach
(longest wire 60.8 um), since about 43 spares stood within 25 um of the
24 registers. The slice's change kept its 34 spares (204 edits, where it
had taken 208).

Spares where the logic is (flow of commit 8482ed4). The units by logic
density of attempt A (section 4) came back: each cluster of the 26 um
grid takes units of the top's mix in proportion to the registers and
logic gates nearest to its centre after global placement, a cluster
whose share rounds to no unit keeps a floor of six basic gates, and the
units are as many as fit 48 um2. The top took 33 units over its 37
clusters, 554 spares in 47.14 um2 (2.72% of its other cells), with 4
units (60 spares) in the cluster at the configuration source and 3 (46)
in the next one along the spine; no point of its rows lies more than
16.2 um from a cluster. 126 spares, tie cells left out, stand within
25 um of the 24 registers' cells, against 43, and 207 within 50 um. The
slice's spares and layout did not change (its final DEF equals the one
of the release run of commit 07911f5 byte for byte).

On that layout the stage closed the change:

::

    make eco CHANGE=tests/eco/bits_range
    make eco-signoff CHANGE=tests/eco/bits_range

The logic step found 24 changed endpoints and one new register, rewired
5 endpoints with 13 inputs moved, moved the condition of 8 onto their
shared input and joined 8 under a condition. It mapped the rest onto the
spares within the 25 um reach at its first round, one gate rebuilt on a
function with spares left: 63 spares (1 spare flop, 2 AND2, 14 AO21,
4 buffers as repeaters, 11 inverters, 11 NAND2, 18 NOR2 and 2 OA21), 38
of them in the cluster at the configuration source, 11 in its neighbour
along the spine and 14 in the one below it. The longest wire is 24.8 um.
It wrote 442 edits, and proved the patched routed netlist equal to the
patched synthesized one at all 3,704 endpoints after two counterexamples
had joined its patterns.

The routing step rerouted the 118 nets that gained or lost a pin on M2
and M3. It added, removed, moved and resized no cell of the 371,661 it
checked, refilled nothing, and left 0 router violations, 0 wiring faults
and 0 unrouted nets. Shapes changed on M1 to M3 and their vias, and on
V3 to M5 of 5 nets whose old wiring reached them (1 wire added on M4
where a new route joins it, the rest removed dead branches); V5, M6, V6
and M7 stayed as they were, and the frozen section names them.

``make eco-signoff`` first signed the unchanged slice off again in the
copy, since the slice's bench plays the whole design and its release
verdict named the top's RTL among its inputs: a first run of the top's
sign-off alone had ended with 27 checks passed, drc open on the two
'tool:' rows and the levels check failed on that stale verdict (commit
44f5fd7 added the slice's run to the target). The slice's run ended in
SIGNOFF PASS with 27 checks passed. The top's whole
``signoff run signoff/pdsc_top.toml --record`` in the copy then ended in
SIGNOFF OPEN with 28 checks passed, frozen among them (9 of 9 items), and
drc open on the two 'tool:' rows of signoff/pending alone: 4,111 M4.W.3
markers on 18 SRAM copies and 30 M4.S.2 on 3, all on the SRAM abstracts
inside the slices (``make nested-markers`` in the copy: 0 elsewhere). It
ran on the changed layout, the patched RTL's synthesized netlist (7,588
cells against 7,560) and the regenerated cases, the bench with the
directed run ``+test=config +case=bits_range``.

The table below gives the change beside the release. The release's
figures are those of the top's sign-off on the same layout in the release
run of commit 44f5fd7 (run record of the release run of 1.2).

===============================================  ==============  ==============
Figure                                           Release 1.2     bits_range
===============================================  ==============  ==============
Verdict                                          SIGNOFF OPEN    SIGNOFF OPEN
Checks passed                                    27              28 (frozen too)
Setup at SS, func (ps)                           +20.4           +20.3
Hold at FF, func (ps)                            +11.7           +11.7
Hold at SS, func (ps)                            +15.8           +15.8
Clock latency, sign-off (ps)                     472.9           472.9
Clock skew, sign-off (ps)                        47.4            47.5
Placed cells                                     12,605          12,605
Routed wire (um)                                 138,490         139,846
Static IR drop                                   1.36%           1.36%
Power at TT on the workload (mW)                 307.37          307.37
===============================================  ==============  ==============

Setup differs from the release's by 0.1 ps and hold not at all: the
change's gates sit beside the configuration source's registers, whose
paths hold hundreds of ps of slack, and no clock net was touched.

The slice's change ran again on the same release, whose slice is that
of the layout of commit 07911f5 byte for byte, with the logic step of
commit 5bd260a:

::

    make eco CHANGE=tests/eco/fallback_hold
    make eco-signoff CHANGE=tests/eco/fallback_hold

The step rewired 2 of its 4 changed endpoints (one input each) and joined
the other 2 under a condition; it took 34 spares, 3 of them flops, and
wrote 204 edits (208 before). The routing step rerouted 65 nets on M2 and
M3, added, removed, moved and resized no cell, and left 0 router
violations, wiring faults and unrouted nets; shapes changed on M1 to M4
and their vias, and V4 and M5 were kept. The whole
``signoff run signoff/pdsc_slice.toml --record`` in the copy ended in
SIGNOFF PASS with 28 checks passed, frozen among them (7 of 7 items).

===============================================  ==============  ==============
Figure                                           Release 1.2     fallback_hold
===============================================  ==============  ==============
Verdict                                          SIGNOFF PASS    SIGNOFF PASS
Checks passed                                    27              28 (frozen too)
Setup at SS, func (ps)                           +17.9           +18.0
Hold at FF, func (ps)                            +6.4            +6.4
Hold at SS, func (ps)                            +18.9           +18.5
Clock latency, sign-off (ps)                     277.1           277.1
Clock skew, sign-off (ps)                        42.5            42.5
Placed cells                                     88,475          88,475
Routed wire (um)                                 683,596         684,457
Static IR drop                                   0.75%           0.75%
Power at TT on the workload (mW)                 65.34           58.65
===============================================  ==============  ==============

The power differs because the regenerated workload case codes other
blocks, as in section 2.

The cost falls on the top's layout, not on the change. The top with
units by logic density has 12,605 placed cells and 1,778.4 um2 of cell
area, against 11,325 and 1,680.7 in the layout of commit 07911f5, and
3,457 hold buffers (232.38 um2) against 2,225 (144.69 um2); the spares
themselves take 2.2 um2 less. The routed repair met 529 endpoints under
its hold margin (worst -65.8 ps at SS) after its balance rounds, against
281 (-42.8 ps), reached its buffer limit once and ended with the top's
registers 12.5 ps later on average (463.9 ps, against 451.4). The added
hold buffers sit mostly on the rate buffers' and the splitter's paths
(u_rbuf0 520, u_rbuf2 293, u_rbuf3 185 and u_splitter 228, against 7,
0, 9 and 84; ``make hold-classes``), away from the clusters that grew,
and 3,204 of them have over 20 ps of hold in hand at FF. Which change of
the placement made the tree later was not found. The design's hold
buffers come to 1.0% of its cell area (608.1 of 60,055 um2), which the
specification counts against its 7% limit, against 0.87% before.

7 Not run
=========

No whole stage ran at a reach above 25 um. The logic step alone ran the
top's change at 30, 35 and 40 um on the layout of commit 22ac13d, with
the mapping of commit 2bffae8 and before the stop for repeaters that
gain nothing: each placed its first gate 78.2 um from its pins and ran
out of spare buffers for repeaters, so a longer reach does not close it
either. The top's change was not rewritten to fit: a rehearsal that the
stage refuses is kept as it is.
