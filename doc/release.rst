.. ===========================================================================
.. release.rst : release notes of Pembina-DSC
.. ===========================================================================

##########################
Pembina-DSC release notes
##########################

Four versions stand. Version 1.3 mends the top's supply of version 1.2
and is the layout that this checkout builds (sections 16 to 18). Version
1.2 adds spare cells to both levels and a metal-only change stage, on the
RTL and testbench of version 1.0. Versions 1.2, 1.1 and 1.0 stay
buildable from their own commits (sections 1, 6 and 11).

1 Version 1.2
=============

Version 1.2 is the layout that ``make gds`` built from commit 44f5fd7
(flow of commit 8482ed4), on the RTL frozen at commit a69f3b1 and the
testbench of version 1.0. It keeps the flow of version 1.1 and adds:

- Spare cells in the base layers of both levels: clusters on a 26 um grid,
  placed after scan stitching, inputs tied low, outputs open, held
  through every later step. The slice has 42 clusters of 2,574 cells
  (232.70 um2, 1.62% of its cell area in version 1.1), the top 37 of 554
  cells (47.14 um2, 2.80% of its cell area in version 1.1), whose
  clusters take units of its mix in proportion to the registers and
  logic gates nearest to them. No point of a level's rows lies more than
  18.3 um (slice) or 16.2 um (top) from a cluster. The spare flip-flops
  (38 in the slice, 13 in the top) are clock sinks on the nearest ungated
  leaf and sit on no scan chain. Mix, grid, reach and cost are in the
  description of metal-only changes (doc/eco.rst).
- The routed repair reads the constraints again after the balance rounds,
  so that the input ports' budgets follow the balanced tree, keeps 8 ps of
  setup in the slice, and counts 3 ps more hold uncertainty at the SRAM
  clock pins.
- Ahead of that repair, each SRAM input of the slice under 12 ps of hold
  at FF gets a delay cell (HB1 to HB4, by the kit's delay at FF) in the
  line-buffer channel's placement group, where the repair places none:
  210 inputs of the four line-buffer SRAMs.
- As the last step of the slice's routed repair, a clock leaf whose last
  register stands past the tail's cap (303 ps on the flow's figure) gets
  a BUFx16f, placed and routed alone in a trial that is taken back if
  the latest register, setup or hold loses; in this layout one leaf of
  u_bp_search.g_sad[16], from 304.3 to 300.1 ps.
- A metal-only change stage, ``make eco CHANGE=tests/eco/NAME`` and
  ``make eco-signoff``, which maps a patched RTL onto the free spares of a
  routed level, keeping old driver gates with inputs moved where that
  takes fewer gates, and routes it on M2 and M3 with every cell and every
  other wire in place.
- ``make signoff`` runs the breakdown, and ``make handoff`` carries each
  level's spare list and the description of metal-only changes.

The design has 366,505 placed cells (4 x 88,475 + 12,605), of which
10,850 are spares. The closure of the spare-cell layouts is recorded in
the run record of the closure of the spare-cell layouts of release 1.2.

2 Sign-off verdicts of version 1.2
==================================

The table below gives the verdict of each level's whole ``signoff run``
from a fresh clone of commit 44f5fd7 (run record of the release run of
1.2).

==========  ==============  ======================================================
Level       Verdict         Checks
==========  ==============  ======================================================
pdsc_slice  SIGNOFF PASS    27 passed (lock passed in the working checkout)
pdsc_top    SIGNOFF OPEN    27 passed, drc open on two rules pending as tool: limits
==========  ==============  ======================================================

The project's own checks on the same layout all passed: flat timing (0 of
44 figures missed), clock report (0 of 42), layout report (0 of 40),
corner report (0 of 150), the nested-marker check, the scan shift through
all 8 slice and 36 top chains, the four-state run, the equivalence of
both routed netlists to the RTL and the hand-off views. The run took 48
minutes. Earlier release runs, of commits 22ac13d, 0f375b2 and 07911f5,
ended in the same verdicts, the first with the slice's hold at FF at
+3.5 ps, the second with the slice's latest register 4.5 ps inside its
budget, the third with the slice of this layout and a top whose spares
took one unit in every cluster, on which the top's rehearsal was refused;
this layout replaced them.

The two metal-only rehearsals are in section 4.

3 Version 1.2 against version 1.1
=================================

The table below compares the two layouts, from the same sources as
section 8.

===============================================  ==============  ==============
Figure                                           1.1             1.2
===============================================  ==============  ==============
Placed cells, design                             354,421         366,505
Slice placed cells                               85,763          88,475
Slice placed cells less spares                   85,763          85,901
Slice spare cells (um2)                          none            2,574 (232.70)
Slice clock tree buffers                         991             946
Slice hold buffers (um2)                         1,303 (89.29)   1,363 (93.94)
Slice repair buffers                             5,964           6,047
Slice cell area (um2)                            14,349.2        14,569.2
Slice SLVT share                                 15.0%           15.3%
Slice power (mW)                                 65.42           65.34
Slice power outside the SRAMs (mW)               29.51           29.44
Slice registers, power (mW)                      13.18           13.21
Slice clock network, power (mW)                  8.97            8.75
Slice spare cells, power (mW)                    none            0.073
Top placed cells                                 11,369          12,605
Top spare cells (um2)                            none            554 (47.14)
Top hold buffers (um2)                           2,890 (195.58)  3,457 (232.38)
Top cell area (um2)                              1,680.8         1,778.4
Design power (mW)                                307.4           307.4
Slice setup at SS, sign-off (ps)                 +19.3           +17.9
Slice hold at FF, sign-off (ps)                  +5.3            +6.4
Top setup at SS, sign-off (ps)                   +22.0           +20.4
Top hold at FF, sign-off (ps)                    +13.2           +11.7
Flat setup at SS (ps)                            +15.6           +9.8
Flat hold at FF (ps)                             +8.1            +8.1
Slice latest register from its pin, SS (ps)      293.0           291.3
Slice registers' spread, SS (ps)                 36.0            40.7
Top registers' spread, SS (ps)                   29.5            48.3
Design insertion, SS (ps)                        469.0           494.5
Design register skew, SS (ps)                    54.3            84.7
Tap spread, SS (ps)                              1.4             0.9
Static IR drop, slice and top                    0.88%, 1.36%    0.75%, 1.36%
===============================================  ==============  ==============

The slice's hold buffers include the 210 delay cells at its SRAM inputs.
The top's drops in this table were measured on the bump map of versions
1.0 to 1.2, whose VDD and VSS pads overlapped (section 16).

4 Metal-only rehearsals
=======================

The table below gives the two rehearsal changes of tests/eco, run through
``make eco`` and ``make eco-signoff`` on the release layout (run record
of the metal-only rehearsals, section 6), with the logic step of commit
5bd260a. Since that commit the logic step keeps a changed register's old
driver gate with up to three inputs moved where that takes fewer gates,
and takes a condition shared by several endpoints on an input that their
old gates share; since commit 44f5fd7 ``make eco-signoff`` signs the
unchanged slice off again in the copy before a change of the top, whose
levels check reads the slice's verdict.

=============  ==========  ==============================  ===========================================
Change         Level       Result                          Figures
=============  ==========  ==============================  ===========================================
fallback_hold  pdsc_slice  SIGNOFF PASS, 28 checks         34 spares (3 flops), 204 edits, 65 nets on
                           (frozen included)               M2 and M3; setup +18.0 ps, hold +6.4 ps at
                                                           FF, clock latency 277.1 ps and skew 42.5 ps,
                                                           all as the release's; 0 cells added,
                                                           removed, moved or resized
bits_range     pdsc_top    SIGNOFF OPEN, 28 checks         63 spares (1 flop), 442 edits, 118 nets on
                           (frozen included), drc open     M2 and M3, longest wire 24.8 um; setup
                           on the two tool: rows alone     +20.3 ps, hold +11.7 ps at FF, clock
                                                           latency 472.9 ps and skew 47.5 ps, against
                                                           the release's +20.4, +11.7, 472.9 and 47.4;
                                                           0 cells added, removed, moved or resized
=============  ==========  ==============================  ===========================================

The top's change needs its gates on nets shared by its 24 registers, in
effect in one cluster and its neighbours. With one unit of spares in
every cluster, as in the layouts of commits 22ac13d, 0f375b2 and 07911f5,
it was refused for reach after three attempts at that cause (units of
the mix by logic density, a unit of two-term gates, a logic step that
anneals its choice of spares). The fourth attempt moved both sides at
once: the logic step's new forms brought the change from 81 spares to 52
on the layout of commit 07911f5, and the top's units of spares laid by
logic density, attempt A brought back, put 126 spares within 25 um of
those registers, where 43 stood. The change then took 63 spares, 38 of
them in the cluster at the configuration source, with its longest wire
at 24.8 um against the 25 um reach. The top laid out with those spares
took 3,457 hold buffers, against 2,225 (section 3).

The sign-off's frozen check holds unchanged the layers that it names, so
the changed level's configuration names those that the change left
alone (V4 and M5 for fallback_hold, V5 to M7 for bits_range), with base
layers, ports, pins, pin order and outline kept.

5 Targets and open items of version 1.2
=======================================

The table below gives the targets of version 1.2 with their figures.

=========================================  ==================  ==============  ===========
Target                                     Limit               1.2             Status
=========================================  ==================  ==============  ===========
Spare area, slice and top                  1.5% to 3%          1.62%, 2.80%    met
Distance from the rows to a cluster        at most 20 um       18.3, 16.2 um   met
Setup at SS, each level by sign-off        at least +10 ps     +17.9, +20.4    met
Setup at SS, flat                          at least +5 ps      +9.8            met
Hold at FF, slice, top and flat            at least +5 ps      +6.4, +11.7,    met
                                                               +8.1
Slice insertion margin                     at least 5 ps       8.7 ps          met
Top registers' spread at SS                at most 50 ps       48.3 ps         met
Slice hold-buffer area                     at most 120.0 um2   93.94 um2       met
Slice placed cells less spares             under 88,620        85,901          met
Slice power outside its SRAMs              at most 28.6 mW     29.44 mW        missed
                                           (release 1.1)
Rehearsals signed off                      both                both            met
=========================================  ==================  ==============  ===========

The spare areas are shares of version 1.1's cell areas (14,349 and
1,681 um2), as the bound was set; the top's 47.14 um2 are 2.72% of its
other cells in this layout, whose hold buffers take 37 um2 more than
release 1.1's.

The slice's hold at FF met the margin at the fourth attempt: delay cells
at the line buffers' SRAM inputs, inside the channel's placement group,
where the routed repair places none (run record of the closure, builds 9
to 12). Holding 10 ps in the repair, lifting the SRAM clocks a fourth
buffer and counting more hold uncertainty at the SRAM clock pins (builds
4 to 8) had not closed it. The slice's latest register met its margin
at the fourth attempt too: on a tree of 13 levels, every full reroute
after the balance rounds moves it by several ps, and sizing up the
buffer that feeds a late clock gate, padding the SRAM inputs ahead of
the balance rounds, and a cap 5 ps lower for the tail's sizing had left
it 4.5 ps inside its budget (builds 12 to 14). Sizing the late leaf on
the routes, after the last reroute, put it 8.7 ps inside (291.3 ps at SS
in the flat clock report), with the registers' spread at 40.7 ps (run
record of the closure, section 7). The top's rehearsal closed at the
fourth attempt at its cause, a logic step that keeps old driver gates
with inputs moved together with spares laid by logic density, after
units of the mix by logic density, a unit of two-term gates and a logic
step that anneals its choice of spares had each left it refused for
reach (section 4). The
power target of version 1.1 stays missed at 29.44 mW, of which the
spares take 0.073 mW, and stands in signoff/pending as a row of the
project's own (key target:slice_power_outside_srams), which the
sign-off read without a word and passed. The top's rehearsal and the
insertion margin had rows of the same kind until layouts met them. The
top's hold buffers rose to 3,457 in this layout and its registers'
spread to 48.3 ps at SS, for reasons that were not found, and stand as
open items of their own. The other
open items of version 1.1 (section 10) stand, with the top's markers now
4,037 M4.W.3 on 18 SRAM copies and 30 M4.S.2 on 3,
except mutant 109: its property
proof, for every stream whose frames hold 16 beats or more, passed by
k-induction in 2,119 s on 2026-12-25 (run record of the mutants,
section 7).

6 Version 1.1
=============

Version 1.1 is the layout that ``make gds`` builds from commit eee2a91,
on the RTL frozen at commit a69f3b1 and the testbench of version 1.0. A
checkout of commit c4a355c, the last of version 1.1, rebuilds it and its
records with ``make signoff``. The
synthesized netlists, floorplans and placements equal those of version
1.0. The flow changes after placement:

- Hold is repaired on the routed, balanced tree alone, with 8 ps in hand;
  the tree and global-route stages pad no hold.
- The slice's clock leaves are BUFx10 in place of BUFx12, and a step
  after the balance rounds gives any leaf with a register later than
  303 ps on the flow's figure the largest clock buffer (none in this
  build).
- At the top, an SRAM clock buffer that hangs on a local root moves two
  buffers up that root's delay chain, so that the output FIFO SRAMs are
  clocked ahead of the gated registers that write them.

The design has 354,421 placed cells (4 x 85,763 + 11,369). The trials
behind these changes, and those that were dropped, stand in the run
record of the recovery trials of release 1.1.

7 Sign-off verdicts of version 1.1
==================================

The table below gives the verdict of each level's whole ``signoff run`` on
that layout.

==========  ==============  ======================================================
Level       Verdict         Checks
==========  ==============  ======================================================
pdsc_slice  SIGNOFF PASS    28 passed
pdsc_top    SIGNOFF OPEN    28 passed, drc open on two rules pending as tool: limits
==========  ==============  ======================================================

The project's own checks on the same layout all passed: the flat timing
(0 of 44 figures missed), the clock report (0 of 42), the layout report
(0 of 40), the corner report, the hold-class report, the nested-marker
check, the scan shift simulation through all 8 slice and 36 top chains,
the four-state run of both netlists, the equivalence of both routed
netlists to the RTL and the hand-off views.

The release commit of version 1.1 is 5a40246. ``make signoff`` ran once
from a fresh clone of it on an empty build folder, in 56 minutes, and
ended with the same verdicts (the lock check not applicable in
the clone's folder). Its sign-off record, its reports and the GDS,
netlists, DEF, SPEF and timing views of both levels equal those from
which the README's figures were taken (run record of the release run of
1.1).

8 Version 1.1 against version 1.0
=================================

The table below compares the two layouts. Sign-off figures come from the
whole sign-off runs, the classes and power by class from ``make
breakdown``, hold buffers from ``make hold-classes``, and the flat and
clock figures from ``make reports``. Power is at TT on the workload, and
the SRAMs' part is an estimate (section 14).

===============================================  ==============  ==============
Figure                                           1.0             1.1
===============================================  ==============  ==============
Placed cells, design                             366,715         354,421
Slice placed cells                               88,620          85,763
Slice registers, clock gates                     19,003, 216     19,003, 216
Slice logic cells                                57,681          57,652
Slice clock tree buffers                         988             991
Slice hold buffers (um2)                         3,891 (240.09)  1,303 (89.29)
Slice repair buffers                             6,248           5,964
Slice port and tie cells                         593             634
Slice cell area (um2)                            14,517.5        14,349.2
Slice SLVT share                                 15.2%           15.0%
Slice power (mW)                                 65.99           65.42
Slice power outside the SRAMs (mW)               30.08           29.51
Slice registers, power (mW)                      13.17           13.18
Slice clock network, power (mW)                  9.47            8.97
Slice logic, power (mW)                          6.11            6.08
Slice repair buffers, power (mW)                 1.24            1.21
Slice hold buffers, power (mW)                   0.08            0.05
Slice SLVT leakage (mW)                          0.180           0.170
Top placed cells                                 12,235          11,369
Top hold buffers (um2)                           3,726 (284.40)  2,890 (195.58)
Top cell area (um2)                              1,773.1         1,680.8
Design power (mW)                                309.7           307.4
Slice setup at SS, sign-off (ps)                 +17.4           +19.3
Slice hold at FF, sign-off (ps)                  +5.2            +5.3
Top setup at SS, sign-off (ps)                   +15.3           +22.0
Top hold at FF, sign-off (ps)                    +2.2            +13.2
Output FIFO SRAM write data, hold at FF (ps)     +2.2            +53.0
Flat setup at SS (ps)                            +5.8            +15.6
Flat hold at FF (ps)                             +5.1            +8.1
Slice latest register from its pin, SS (ps)      297.3           293.0
Slice registers' spread, SS (ps)                 37.4            36.0
Top registers' spread, SS (ps)                   35.5            29.5
Design insertion, SS (ps)                        481.4           469.0
Design register skew, SS (ps)                    62.3            54.3
Tap spread, SS (ps)                              1.6             1.4
Static IR drop, slice and top                    0.88%, 1.37%    0.88%, 1.36%
===============================================  ==============  ==============

The top's drops in this table were measured on the bump map of versions
1.0 to 1.2, whose VDD and VSS pads overlapped (section 16).

9 Targets of version 1.1
========================

The table below gives the recovery targets that version 1.1 was built
against, with their figures.

=========================================  ==================  ==============  ===========
Target                                     Limit               1.1             Status
=========================================  ==================  ==============  ===========
Slice power outside its SRAMs              at most 28.6 mW     29.51 mW        missed
Slice hold-buffer area                     at most 120.0 um2   89.29 um2       met
Slice placed cells                         under 88,620        85,763          met
Setup at SS, each level by sign-off        at least +10 ps     +19.3, +22.0    met
Setup at SS, flat                          at least +5 ps      +15.6           met
Hold at FF, each level and flat            at least +5 ps      +5.3, +13.2,    met
                                                               +8.1
Top hold on the FIFO SRAM, at its cause    lifted              +53.0 ps        met
Slice insertion margin                     not below 2.7 ps    7.0 ps          met
=========================================  ==================  ==============  ===========

The power target was missed after three attempts: the clock network's
sizing (0.52 mW recovered in the clock tree buffers, and more only at a
cost in insertion), sizing and Vt recovery of the logic (0.04 mW), and
clock gating of the always-clocked registers in synthesis, which changed
the placement and made the slice's tree deeper or its routes short of
setup. It is listed in section 10 and in the README, not in the
sign-off's pending list, which takes rows of its own checks alone, and
the power check has no limit to miss.

10 Open items
=============

The table below lists what is open in version 1.1, with its figure.

=========================================  ====================================================
Item                                       Figure and cause
=========================================  ====================================================
Slice power outside its SRAMs              29.51 mW against the release target of 28.6 mW
                                           (section 9). Registers (13.18 mW) and the clock
                                           network (8.97 mW) hold three quarters of it.
Top drc, rules M4.W.3 and M4.S.2           3,959 M4.W.3 and 22 M4.S.2 markers, every one on
                                           the M4 pins of a kit SRAM inside a slice copy,
                                           which the sign-off's deck does not draw at the
                                           top. Pending rows with reasons that begin with
                                           'tool:', stand-in ``make nested-markers`` passes.
Unsampled DRC windows                      The deck checks a sample of windows a run (60 of
                                           the slice's 299, 308 of the top's 1,540).
Mutant 109 of the top                      As in version 1.0.
Slice equivalence                          Any netlist value passes where the RTL gives x.
Slice hold at FF                           +5.3 ps at sign-off, 0.3 ps above the release
                                           margin.
=========================================  ====================================================

11 Version 1.0
==============

Version 1.0 is the layout that ``make gds`` builds from commit fe50958,
whose flow is that of commit 6fa93fd and whose RTL is frozen at commit
a69f3b1. The design is four pdsc_slice partitions under pdsc_top, 317,228
cells at synthesis (4 x 77,417 + 7,560) and 366,715 placed cells at the
two levels (4 x 88,620 + 12,235), 26 SRAM macros, at 680 ps at the SS
corner. The hand-off views are gathered by ``make handoff`` and described
in the integration notes. It is rebuilt by checking out commit fe50958
and running ``make signoff`` on an empty build folder.

12 Sign-off verdicts of version 1.0
===================================

The table below gives the verdict of each level's whole ``signoff run`` on
the layout of version 1.0.

==========  ==============  ======================================================
Level       Verdict         Checks
==========  ==============  ======================================================
pdsc_slice  SIGNOFF PASS    28 passed
pdsc_top    SIGNOFF OPEN    28 passed, drc open on two rules pending as tool: limits
==========  ==============  ======================================================

The project's own checks on the same layout all passed: the flat timing
(44 figures), the clock report (42), the layout report (40), the corner
report, the hold-class report, the scan shift simulation through all 8
slice and 36 top chains, the four-state run of both netlists and the
equivalence of both routed netlists to the RTL.

13 Open items of version 1.0
============================

The table below lists what is open in version 1.0, with its figure.

=========================================  ====================================================
Item                                       Figure and cause
=========================================  ====================================================
Top drc, rules M4.W.3 and M4.S.2           4,059 M4.W.3 and 30 M4.S.2 markers, every one on the M4 pins of a kit
                                           SRAM inside a slice copy, which the sign-off's deck
                                           does not draw at the top. Pending rows with reasons
                                           that begin with 'tool:', stand-in
                                           ``make nested-markers`` passes. A pad that is legal
                                           on its own inside the 96 nm rail holds one V4 cut,
                                           not two (run record of the top's deck markers).
Unsampled DRC windows                      The deck checks a sample of windows a run (60 of the
                                           slice's 299, 308 of the top's 1,540); the windows
                                           that no draw took were not checked.
Mutant 109 of the top                      Argued unreachable by a stream that keeps the frame
                                           rule; reached by frames of 11 beats; its proof for
                                           legal frames had no verdict after 16 minutes.
Hold padding on estimated wires            2,655 of the slice's 3,891 hold buffers are
                                           functional, most from the global-route stage, and
                                           most keep over 20 ps of slack; the design's hold
                                           share is 2.08%, under the 7% limit.
Slice insertion margin                     297.3 ps at SS from the slice's pin, 2.7 ps inside
                                           the 300 ps budget.
Slice equivalence                          Any netlist value passes where the RTL gives x.
=========================================  ====================================================

14 Limits of the SRAM models
============================

The kit's SRAMs (fakeram_256x128, fakeram_256x64 and fakeregfile_128x64)
have one timing view, at typical conditions, and no layout. The
constraints derate them by 10% each way at every corner, so every path
through an SRAM, and the hold figures at SRAM pins, are estimates. Their
power is what their Liberty states, so power and static IR drop are
estimates too. The deck draws them as their LEF pins, and LVS takes them
as black boxes.

15 Release run of version 1.0
=============================

The release commit is fe50958. ``make signoff`` ran once from a fresh
clone of it on an empty build folder, in 53 minutes, and ended with the
verdicts of section 7. Its sign-off record, its reports and the GDS,
netlists, DEF, SPEF and timing views of both levels equal those from
which the README's figures were taken (run record of the release run).

16 Version 1.3
==============

Version 1.3 is the layout that ``make gds`` builds from commit 73a85de,
on the RTL frozen at commit a69f3b1 and the testbench of version 1.0. It
keeps the flow of version 1.2 and changes the top's supply:

- The top's bumps form an array that chip integration can build
  (specification, section 10.1): each supply's 16 um pads on a square
  grid of 50 um, the VSS grid half a pitch along the M9 straps from the
  VDD grid, the nearest VDD and VSS pads 25.8 um apart centre to centre
  and 9 um apart edge to edge, 55 of each. The map of versions 1.0 to
  1.2 put a pad on every M9 strap and its VDD and VSS pads overlapped, so
  the top's drops of those versions (sections 3 and 8) were measured on
  a supply that no chip can give (run record of the top's supply,
  section 1).
- On that array the grid of version 1.2 dropped 2.31% on VDD against the
  top's 2.0%. Each net's M9 straps now stand 12.5 um apart instead of
  25 um, so that a pad feeds two straps of its net, and the top drops
  1.57% on VDD and 1.48% on VSS. M9 carries no signal.
- The layout is that of version 1.2 up to the detailed routes of the
  signal nets. The routed repair reads the new M9 in its extraction and
  its results part from there.
- CI runs the sign-off's macros and grid checks on both routed levels,
  and the check of the bump pads (``make bumps-check``).

The slice's layout is that of version 1.2 byte for byte.

17 Sign-off verdicts of version 1.3
===================================

The table below gives the verdict of each level's whole ``signoff run``
from a fresh clone of commit 73a85de (run record of the release run of
1.3).

==========  ==============  ======================================================
Level       Verdict         Checks
==========  ==============  ======================================================
pdsc_slice  SIGNOFF PASS    27 passed (lock not applicable in the clone)
pdsc_top    SIGNOFF OPEN    27 passed, drc open on two rules pending as tool: limits
==========  ==============  ======================================================

The top's drc was open on 3,959 M4.W.3 markers on 18 SRAM copies and 22
M4.S.2 markers on 2, all on the SRAM abstracts inside the slices. The
project's own checks on the same layout all passed: flat timing (0 of 44
figures missed), clock report (0 of 42), layout report (0 of 40), corner
report (0 of 150), the nested-marker check, the scan shift through all 8
slice and 36 top chains, the four-state run, the equivalence of both
routed netlists to the RTL and the hand-off views. The run took 141
minutes, on a machine that ran CI at the same time.

18 Version 1.3 against version 1.2
==================================

The table below compares the two tops, from the same sources as the
verdicts. The slice's figures are those of version 1.2.

===============================================  ==============  ==============
Figure                                           1.2             1.3
===============================================  ==============  ==============
Top placed cells                                 12,605          12,559
Top hold buffers (um2)                           3,457 (232.38)  3,423 (226.97)
Top cell area (um2)                              1,778.4         1,772.8
Design placed cells                              366,505         366,459
Design power (mW)                                307.4           307.4
Top setup at SS, sign-off (ps)                   +20.4           +19.7
Top hold at FF, sign-off (ps)                    +11.7           +12.2
Flat setup at SS (ps)                            +9.8            +9.8
Flat hold at FF (ps)                             +8.1            +8.1
Top registers' spread, SS (ps)                   48.3            46.6
Design insertion, SS (ps)                        494.5           492.9
Design register skew, SS (ps)                    84.7            84.5
Tap spread, SS (ps)                              0.9             1.3
Static IR drop, top, VDD and VSS                 1.36% (a map    1.57%, 1.48%
                                                 that no chip
                                                 can feed)
===============================================  ==============  ==============

The slice's rehearsal change (section 4) holds for version 1.3, whose
slice is version 1.2's byte for byte, and CI maps it again. The top's
was not signed off on version 1.3: it maps onto 59 spares, 424 edits and
114 nets on M2 and M3 with no router violation, and the stage's own
timing puts it at -2.5 ps of setup at SS on u_cfg_src.chain_data[5],
whose path from the configuration source's reset register runs through
six spare gates. It stays an open item, with a row of the project's own
in signoff/pending (key target:top_eco_rehearsal), and with the other open items of
version 1.2 (section 5). The top's registers' spread is 46.6 ps at SS,
3.4 ps inside its budget.
