.. ===========================================================================
.. eco_rehearsals.rst : metal-only rehearsals on release 1.2
.. ===========================================================================

##############################################
Run record: metal-only rehearsals, release 1.2
##############################################

1 Runs
======

Both changes of tests/eco ran through the metal-only stage on the routed
release of the flow of commit 0f375b2: the build folders of its
fresh-clone release run (run record of the release run of 1.2) were
copied into the working checkout's build folder, and the stage ran at
commit 0f375b2 of the checkout, with these commands:

::

    make eco CHANGE=tests/eco/fallback_hold
    make eco-signoff CHANGE=tests/eco/fallback_hold
    make eco CHANGE=tests/eco/bits_range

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
patch took 39 spares: 3 spare flops, 1 AND2, 2 AND3, 6 AO21, 1 AO221, 1
AO32, 1 buffer, 5 inverters, 3 NAND2, 1 NOR2, 4 OA21, 1 OA211, 1 OAI21, 5
OR2, 3 OR3 and 1 XOR2, some of them repeaters for wires past the 25 um
reach. It wrote 228 edits and proved the patched routed netlist equal to
the patched synthesized one at every endpoint.

The routing step rerouted the 68 nets that gained or lost a pin on M2 and
M3. It added, removed, moved and resized no cell, refilled nothing (the
flow's only fill is filler cells, none moved), and left 0 router
violations, 0 wiring faults and 0 unrouted nets. Shapes changed on M1, V1,
M2, V2 and M3, and on V3 and M4 of 3 nets whose old wiring reached them;
V4 and M5 stayed as they were.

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
Nets rerouted                                    -               68
Routed wire (um)                                 683,596         684,386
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
share moved by 0.01 mW and the rest by 6.7 mW. On the first layout of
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

The logic step refused the change, and wrote no edit list:

::

    eco_patch: error: no free ao21 spare within 25 um of the pins that ao21
    driving o19 joins (best placement spare_c04_ao21_0 at 124.7 um); the
    patch takes 81 spares, and 8 repeaters left the longest wire at
    71.9 um (nor2 driving new_n120), since the spares within reach of its
    ends are taken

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
7 by 19 um box at the west edge of the spine, where 3 clusters with 42
spares lie within 25 um of them (8 clusters and 104 spares within
50 um), and the patch takes 81 spares with its new register. Gates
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

4 Not run
=========

No whole stage ran at a reach above 25 um. The logic step alone ran the
top's change at 30, 35 and 40 um on the layout of commit 22ac13d, with
the mapping of commit 2bffae8 and before the stop for repeaters that
gain nothing: each placed its first gate 78.2 um from its pins and ran
out of spare buffers for repeaters, so a longer reach does not close it
either. The top's change was not rewritten to fit: a rehearsal that the
stage refuses is kept as it is.
