.. ===========================================================================
.. eco_rehearsals.rst : metal-only rehearsals on release 1.2
.. ===========================================================================

##############################################
Run record: metal-only rehearsals, release 1.2
##############################################

1 Runs
======

Both changes of tests/eco ran through the metal-only stage on the routed
release of the flow of commit 22ac13d, rebuilt by ``make gds`` in the
working checkout (its DEF, netlists, SPEF and spare lists equal those of
the fresh-clone release run byte for byte, run record of the release run
of 1.2). The stage ran at commit d69f611 of the checkout for the slice's
change and at fedf340 for the top's (the two differ only in how the
directed run joins the bench list), whose logic step resubstitutes
changed endpoints (section 2), with these commands:

::

    make eco CHANGE=tests/eco/fallback_hold
    make eco-signoff CHANGE=tests/eco/fallback_hold
    make eco-case CHANGE=tests/eco/fallback_hold ECO_ALL=1
    make eco CHANGE=tests/eco/bits_range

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
Setup at SS, func (ps)                           +15.2           +15.2
Hold at FF, func (ps)                            +3.5            +3.5
Hold at SS, func (ps)                            +19.3           +19.3
Clock latency, sign-off (ps)                     277.8           277.8
Clock skew, sign-off (ps)                        44.9            44.8
Placed cells                                     88,523          88,523
Cells added, removed, moved, resized             -               0, 0, 0, 0
Nets rerouted                                    -               68
Routed wire (um)                                 686,011         686,801
Static IR drop                                   0.75%           0.75%
Power at TT on the workload (mW)                 65.34           58.66
===============================================  ==============  ==============

The whole ``signoff run signoff/pdsc_slice.toml --record`` in the copy
ended in SIGNOFF PASS with 28 checks passed, the frozen check among them
(7 of 7 items), on the changed layout, the patched RTL's synthesized
netlist (78,308 cells against 77,417) and the regenerated cases; lock,
antenna, rebuilt, levels, faults and record were not applicable, since
the copy has no locked folder. The change costs no slack: setup, hold and
the clock figures equal the release's within 0.1 ps, since the joining
gates sit beside registers with 117 to 203 ps of setup in hand and the
clock nets were not touched. The power differs because the regenerated
workload case codes other blocks, not because of the spares: the macros'
share moved by 0.01 mW and the rest by 6.7 mW. The slice's hold at FF is
the release's +3.5 ps, below the 5 ps margin, and open as there.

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

    eco_patch: error: the patch maps to 24 ao21, 21 inv, 1 nand2, 15 nor2,
    30 oa21 spares, and within 50 um of the changed endpoints only 8 and2,
    15 ao21, 8 buf, 24 inv, 16 nand2, 16 nor2, 14 oa21, 3 xor2 are free

The change rewrites 24 endpoints (chain_data[0..15] and shadow_bits[0..7])
and adds one register. Ten of them resubstitute, but chain_data[0..7]
take a multiplexer between two data nets and shadow_bits a new source and
enable, which rebuild their cones. The cause is the top's spare density:
its clusters hold 13 gates (one in four an OA21, one in six an AO21) at
2.94% of its area, against the 3% bound. The top's mix was enlarged once
at this cause, from one gate of each basic function a cluster, when the
same change needed 18 OA21 and 10 AO21 there and 8 of each were free (run
record of the closure of the spare-cell layouts). A further two gates a
cluster would take the spares past 3%. The change stays a listed result,
not signed off.

4 Not run
=========

No rehearsal ran at a reach above 25 um on the release, and the top's
change was not rewritten to fit: a rehearsal that the stage refuses is
kept as it is.
