.. ===========================================================================
.. eco.rst : metal-only changes on the spare cells
.. ===========================================================================

##################################
Pembina-DSC metal-only changes
##################################

Both levels carry spare cells in their base layers, so that a late fix
can be made in the metal and via layers alone. A change is written as an
RTL patch, synthesized with the project's own script, mapped onto free
spares near the logic that it joins and routed on the lower layers, with
every cell and every other wire of the release left in place. The sign-off
then judges the changed level against the release database.

1 Spare cells
=============

1.1 Mix
-------

The spares are grouped in clusters. The mix of each level follows the
functions and drive strengths that its own netlist uses most. Every
cluster of the slice holds the mix below. A cluster of the top holds
units of its column, with an XOR2 and a scan flip-flop in every other
unit counted over the level, as many units as its share of the top's
registers and logic gates gives (section 1.2); a cluster whose share
rounds to no unit holds a floor of an inverter, a buffer, a NAND2, a
NOR2, an AO21 and an OA21. A scan flip-flop that stands more than 10 um from every register of the
ungated clock tree once placed gives its place to an AO21, an OA21, a NAND2
and a NOR2, which fill its width exactly (section 1.3). Tie cells
(TIELOx1) hold every spare input low, at most 16 inputs a tie cell in the
slice and 32 at the top. Outputs are left open.

The table below gives the cells of one cluster of the slice and of one
unit of the top.

=================  ======  ========================  ================
Function           Slice   Top, one unit             Cell
=================  ======  ========================  ================
inverter           8 + 2   3                         INVx1, INVx2
buffer             4       1                         BUFx2
NAND2              3       2                         NAND2x1
NOR2               3       2                         NOR2x1
AND2               3       1                         AND2x2
OR2                3       -                         OR2x2
AND3, OR3          1 + 1   -                         AND3x1, OR3x1
AO21               3       2                         AO21x1
OA21               3       2                         OA21x2
AOI21, OAI21       1 + 1   -                         AOI21x1, OAI21x1
AO22               2       -                         AO22x1
AO32               3       -                         AO32x1
AO221              1       -                         AO221x1
OA211              1       -                         OA211x2
XOR2               2       1, every other unit       XOR2x2
XNOR2              2       -                         XNOR2x1
majority           1       -                         MAJx2
scan flip-flop     2       1, every other unit       SDFHx1
tie cell           8       1                         TIELOx1
=================  ======  ========================  ================

1.2 Amount and grid
-------------------

The clusters stand on a square grid of 26 um pitch over the rows of each
level. A grid point that falls on a macro moves to the nearest row, and
one that then lies within half a pitch of another is dropped. The pitch
is chosen so that no point of a row lies more than 20 um from a cluster's
centre. Each stage that places or finishes a level measures that distance
on the legalized cells and stops above 20 um.

The slice's clusters each take the mix once. The top's take units of its
mix in proportion to the registers and logic gates nearest to each
centre after global placement, since a late fix changes logic where
logic is and the top's logic crowds round its configuration source and
the spine's foot, while the spine's upper half is mostly clock tree. The
units are as many as fit 48 um2, tie cells included: 33 units over 37
clusters in this layout, 4 of them (60 spares) in the cluster at the
configuration source and 3 (46) in its neighbour along the spine, and 16
clusters with the floor alone.

The table below gives the spares of release 1.2, from the final stage's
report and the spare lists of the layout of the flow of commit 8482ed4.
Distances are from the rows, in a straight line (to a spare flop:
sampled every 2 um along every other row); leakage is the sign-off's
power table of the same layout (``make breakdown``).

=================================  ==============  ==============
Figure                             pdsc_slice      pdsc_top
=================================  ==============  ==============
Clusters                           42              37
Spare cells, tie cells included    2,574           554
Area                               232.70 um2      47.14 um2
Share of release 1.1's cell area   1.62%           2.80%
Largest distance to a cluster      18.3 um         16.2 um
Spare flip-flops (clusters)        38 (20)         13 (11)
Largest distance to a spare flop   104.4 um        71.5 um
Leakage at TT                      0.002 mW        0.001 mW
=================================  ==============  ==============

The amount follows from the grid. A cluster of the slice holds enough
two-input and and-or gates for a change of about 20 gates, and a change
of 60 draws on the two to four clusters within reach. The top's spine
holds little logic, and its spares are sized to stay within 3% of its
1,681 um2; where its logic stands dense, as at the configuration source,
a change of about 60 gates fits the clusters there.

1.3 Flip-flops and their clock
------------------------------

Spare flip-flops are SDFHx1, the scan flop that both levels use. The
flop stores the inverse of D on QN, and has no reset, so a reset of a new
register is logic on its D input. The flops are clock sinks from the
release on. They are held off the clock while the tree is built, since
sinks spread over the whole block gave the tree builder a thirteenth
level, and then each joins the leaf of the nearest register whose clock
runs through buffers alone, never behind a clock gate. A change that uses
a spare flop therefore leaves the clock tree alone.

A flop far from every such register would hang on a long wire: one 45 um
away saw 89 ps of clock slew against the 60 ps limit. Such flops give
their place to gates once the level is placed, so spare flops stand only
where the ungated tree reaches, each within 10 um of a register on its
leaf. The west of the slice, which holds the gated line buffers, has
none, and a new register there is refused for want of a flop in reach.

Spare flops sit on no scan chain. Their SI and SE are tied low, and a
register that a change maps onto one is not reached by scan.

2 Running a change
==================

2.1 The change folder
---------------------

A change is a folder under tests/eco that holds:

- change.toml, with the level (pdsc_slice or pdsc_top), the name of the
  directed case, the bench run that plays it and a summary;
- rtl.patch and model.patch, applied with ``patch -p1`` at the project
  root. With model.patch applied, ``python3 model/gen_cases.py`` writes
  every case as the changed design behaves, the directed case included;
- case/, the directed case as the patched model writes it.

``make eco-case CHANGE=tests/eco/NAME`` shows that the directed case fails
on the released RTL and passes on the patched one.

2.2 The stage
-------------

``make eco CHANGE=tests/eco/NAME`` starts from the routed release of the
level in the build folder (``make gds`` builds it) and works in a copy of
the checkout's commit under build/metal_eco/NAME/project, which has a
build folder of its own:

1. The copy takes the change's two patches, regenerates the cases and
   adds the directed case's run to the level's bench list.
2. The patched RTL of the level is synthesized by the project's script.
3. The logic step (scripts/eco_patch.py) compares the release's and the
   patched synthesized netlists by simulation on the same random values,
   finds the endpoints whose function changed and takes for each the
   form that needs the fewest new gates, a cone shared by several
   endpoints counting once among them: the endpoint's old driver gate,
   where it drives that endpoint alone, kept with up to three of its
   inputs moved to nets of the patch (a register bank's load and hold
   terms then come from one gate each); its old next-state net joined
   under a condition (new = old & s, old | s, or s ? v : old with v one
   net), the condition taken on an input that the old gates of several
   such endpoints share where that serves; else its new cone walked back
   to nets that exist in the routed netlist. It maps the rest onto the
   functions of the free spares (ABC, on a library of the spare
   functions), counting first the spares within the 25 um reach of the
   endpoints and, where no mapping fits those, the spares within 50 um; a
   function that the mapping needs more of than are free is rebuilt on
   another function with spares left, with inverters at its pins, or
   costs more in the next mapping round. It places each gate on the
   nearest free spare, moves and swaps gates to shorten wires past the
   reach, and anneals the choice where some still pass it (seeded, so
   that a run repeats exactly). It adds spare buffers where a wire would still pass the
   reach, stopping when eight of them in a row leave the longest wire as
   long as before. It checks the patched
   routed netlist against the patched synthesized one by simulation and
   by proof before it writes the edit list, and refuses with one line and
   no edit list when a function or flip-flop has no free spare in reach.
4. The routing step (flow/common/eco_route.tcl) applies the edits,
   reroutes only the nets that gained or lost a pin, on M2 and M3 with
   every other net held as it is, checks the router's rules, the wiring
   and every instance against the release, and extracts the result.
5. The GDS is streamed, and the level's sign-off configuration in the
   copy gets a [frozen] section: the release's DEF as the start, its base
   layers, ports, pins, pin order and outline kept, and the routing and
   cut layers that the change left untouched.

``make eco-signoff CHANGE=tests/eco/NAME`` then runs the level's whole
sign-off in the copy, on the changed layout, the patched RTL's netlist and
the regenerated cases. Nothing is added, removed, moved or resized, and
nothing is refilled, since the flow's only fill is filler cells.

The [frozen] check holds unchanged the layers that it names, so the
section names the layers that the change did not touch. A net that loses
a pin loses its dead branch, on whatever layer that branch ran, so an
upper layer can change by removed shapes alone.

2.3 Records
-----------

The table below lists what the stage leaves in the copy's build folder.

=====================================  =========================================
File                                   Content
=====================================  =========================================
LEVEL/eco/report.txt                   changed endpoints, matched nets, patch
                                       gates, spares used and their distances
LEVEL/eco/edits.tsv                    the edit list: net, disconnect, connect
LEVEL/eco_route.rpt                    cells added, removed, moved and resized
                                       (all 0), nets rerouted, layers changed
                                       and kept, router DRC, slacks at SS and FF
LEVEL/eco_route.layers.rpt             the layers of every rerouted net
LEVEL/final.def, .v, .spef, .gds       the changed layout
=====================================  =========================================

3 Limits
========

- Reach is 25 um, Manhattan, from a spare to the nearest pin of each net
  that it joins and of the endpoint that it drives. A change whose logic
  needs more gates than the free spares within 50 um hold, after
  rebuilding short functions on others, is refused with the counts that
  it needed and found; one whose gates fit there by function but not by
  place, so that repeaters can't bring every wire within reach, is
  refused with the longest wire that it would need.
- The gates of a change that share nets must also stand within reach of
  each other, so such a change fits about one cluster and the spares
  around it: some 60 cells in the slice; in the top, whose clusters stand
  26 um apart, about 110 in the two clusters where its logic is densest
  (the configuration source) and the floor's 6 to 15 where it has none.
  A change of the top's logic away from its dense clusters that needs
  more than a few tens of gates on shared nets is refused for this. The
  top's rehearsal change, 63 spares on nets shared by 24 registers, fits
  with its longest wire at 24.8 um (section 5).
- Only the functions of section 1.1 exist. Others are decomposed into
  them, which costs cells: a wide and-or or a mux takes two to four spare
  gates.
- A new register needs a free spare flip-flop within reach. It is clocked
  from an ungated leaf: a register behind a clock gate becomes a
  register with its enable folded into D. No clock gate can be added.
- Changed nets are routed on M2 and M3. Timing of the new wires is read
  from the stage's extraction and judged by the sign-off, not by the
  stage.
- The spares of one change are gone for the next: the spare list of a
  changed level is that of the release less the cells that the edit list
  names.

4 Cost
======

The spare cells take 1.6% of the slice's cell area and 2.7% of the top's
in this layout (``make breakdown``); against release 1.1's cell areas,
the bound's base, they are 1.62% and 2.80%. Their power at TT on the
workload is 0.073 mW in each slice and 0.025 mW in the top, nearly all of
it the spare flops' clock pins; leakage is 0.002 and 0.001 mW. The
placed cells of the slice less its spares are 85,901, against 85,763 in
release 1.1, and the slice's power outside its SRAMs is 29.44 mW against
29.51 mW. The spares' share of that power is 0.25%.

The top laid out with its spares by logic density takes 3,423 hold
buffers (226.97 um2) in release 1.3 and took 3,457 in release 1.2,
against 2,225 (144.69 um2) in the layout of commit 07911f5, whose
clusters each took one unit. Its registers spread 46.6 ps at SS (48.3 ps
in release 1.2) against 35.4 ps. The added buffers sit mostly on the
rate buffers' and the splitter's paths, away from the clusters that
grew, and which change of the placement made its tree later was not
found (run record of the metal-only rehearsals, section 6). They take
0.110 mW at TT on the workload, and the design's hold buffers stay at
1.0% of its cell area.

5 Rehearsals
============

Two changes under tests/eco rehearse the stage on the release (run record
of the metal-only rehearsals, section 6). The table below gives their
results with the logic step of commit 5bd260a on the layout of the flow
of commit 8482ed4.

=============  ==========  ======================================  ==================================
Change         Level       Stage                                   Sign-off of the changed level
=============  ==========  ======================================  ==================================
fallback_hold  pdsc_slice  34 spares (3 flops), 204 edits, 65      SIGNOFF PASS, 28 checks, frozen
                           nets on M2 and M3, 0 router violations  included; slack as the release's
bits_range     pdsc_top    63 spares (1 flop), 442 edits, 118      SIGNOFF OPEN, 28 checks, frozen
                           nets on M2 and M3, 0 router violations  included, drc open on the two
                                                                   tool: rows alone; slack as the
                                                                   release's
=============  ==========  ======================================  ==================================

Both add, remove, move and resize no cell. The top's change rewrites 24
registers of the configuration source, at the west edge of the spine,
and adds one. Its gates hang on nets that reach all 24, so they must
stand within reach of each other as well as of the registers: 38 of its
spares come from the cluster at the configuration source and 25 from its
two neighbours, and its longest wire is 24.8 um. It closed once both
sides of that sum moved: the logic step keeps the old driver gates of
13 registers with inputs moved or a shared condition on their common
input, which brought the change from 81 spares to 52 on the former
layout, and the top's units of spares follow its logic, which put 126
spares within 25 um of those registers where 43 stood. With one unit in
every cluster, as in the layouts before, it was refused for reach. A
change of similar size at a place where the top has little logic would
still be refused (section 3).

Release 1.3 keeps the top's placement and spares of release 1.2 and
changes its M9 mesh, and its routed repair parts from release 1.2's
there. On that top the same change maps onto 59 spares, 424 edits and
114 nets on M2 and M3 with 0 router violations, and the stage's own
timing puts it at -2.5 ps of setup at SS on u_cfg_src.chain_data[5],
through six spare gates, one of them a NAND2x1 driving 16 loads. Its
sign-off was not run.
