.. ===========================================================================
.. release11_trials.rst : recovery trials of release 1.1
.. ===========================================================================

##############################################
Run record: recovery trials of release 1.1
##############################################

1 Starting point
================

Release 1.0 (commit fe50958) draws 30.08 mW in each slice outside its
SRAMs, at TT on the workload: 13.17 mW in registers, 9.47 mW in the clock
network, 6.11 mW in logic and 1.24 mW in repair buffers (run record of
the breakdown of release 1.0). Its slice keeps 3,891 hold buffers
(240.09 um2), places 88,620 cells, and has its latest register 297.3 ps
from its clock pin against the 300 ps budget. Release 1.1 asks for at
most 28.6 mW, at most 120.0 um2 of hold buffers, fewer placed cells, and
no loss of any margin.

The trials below start from the placed slice of release 1.0 (the same
floorplan and placement, which the flow rebuilds byte for byte), at 8
threads unless the text says otherwise. Tree-stage figures are the flow's
own report of that stage (3_cts.clock.rpt, SS, on placement wires);
routed figures are the flow's final report (6_final.rpt and
6_final.clock.rpt, on its own extraction), on which the latest register
reads about 10 ps later than in the flat clock report. Power is the
sign-off's power check (``signoff run signoff/pdsc_slice.toml --only
power``) on the trial's final layout, less the SRAMs. Where a figure is
marked as an estimate, it came from a scratch script that priced the
clock buffers with the activity of release 1.0's sign-off run on
placement wires; that script is not part of the project.

2 Hold repair on routed wires
=============================

The tree and global-route stages no longer repair hold. The routed
repair frees the kit's hold cells and keeps 8 ps, since in the trials of
the previous record its own estimate read hold 2.8 ps better than the full
extraction after it. This is the change of trial A of the previous
record, and every trial below carries it. In the release build the slice
keeps 1,303 hold buffers (89.29 um2, ``make hold-classes``), of which
1,241 came from the routed repair.

3 Clock network
===============

Table 1 gives the tree stage of each trial against release 1.0. The tree
buffer list of release 1.0 is BUFx12 and BUFx16f (SLVT).

=====================================  ========  ========  ========  ==============
Trial                                  Mean      Latest    Buffers   Clock buffers,
                                       (ps)      (ps)                estimate
=====================================  ========  ========  ========  ==============
Release 1.0                            295.2     309.4     970       --
T1: BUFx4f to BUFx16f in the list      313.6     341.9     1,333     -1.39 mW
T2: BUFx10 and BUFx16f                 290.8     315.1     1,093     -0.31 mW
T3: BUFx8, BUFx10 and BUFx16f          320.4     344.4     1,032     -0.79 mW
Tree of 1.0, BUFx12 swapped to BUFx10  291.3     306.1     970       -0.58 mW
Same, BUFx16f with one load to BUFx10  294.2     313.5     970       --
Clock-aware placement                  288.4     302.0     1,105     +0.20 mW
=====================================  ========  ========  ========  ==============

Smaller buffers in the tree builder's list cut the buffers' internal
power, but the builder picks the smallest it may and the tree comes up to
32 ps later. BUFx10 is as fast as BUFx12 at a leaf's 20 to 30 fF and has
a fifth less internal energy, so the release keeps the tree of release
1.0 and swaps its BUFx12 cells for BUFx10 after it is built; the registers
came 3 to 4 ps earlier. BUFx16f cells above the leaves are not smaller
for it: swapping even those with one load made the tree 7 ps later. The
clock-aware placement (the router's own pricing of register clock pins in
global placement, 6 threads) made the tree 4 ps earlier but cost 0.20 mW
in clock buffers and 0.36 mW in logic by the estimate, and was dropped.

T2 was taken to the routed stage with a tail step that sized up every
leaf with a register past 298 ps, and five balance rounds. The rounds
diverged (latest register 321.2, 326.2 and 324.3 ps after rounds 0 to 2)
and the run was stopped. The release keeps three balance rounds and sizes
up only the leaves past 303 ps on the flow's figure, after the rounds.
The tool's own routed tree repair (repair_clock_tree) changed no cell of
the routed slice of release 1.0.

4 Sizing and threshold voltage
==============================

Two ways of trading spare slack for power were tried on top of the
release flow. The place-and-route tool's power recovery on the routed
slice (trial C) resized no cell and took its own changes back, at the
tree stage as well. A script of our own (trial D) took each logic cell
with over 30 ps of slack at the tree stage to the smallest LVT cell of its
function, one at a time, keeping the change only if the cell's paths kept
30 ps: 5,946 of 9,500 candidates changed. The routed repair then had 250
pins over their slew or load limits and 20 ps of setup to take back, and
it rebuilt what the swaps had saved. Table 2 compares the routed trials
with release 1.0.

==================================  ============  ============  ============  ============
Figure                              Release 1.0   A             B (release)   D
==================================  ============  ============  ============  ============
Leaves on BUFx10                    no            no            yes           yes
Tail cap (ps, flow's figure)        none          298           303           303
Sizing recovery                     no            no            no            own script
Placed cells                        88,620        85,832        85,763        85,735
Setup, SS, flow (ps)                +6.0          +12.7         +15.6         +6.4
Hold, FF, scan_en free, flow (ps)   +5.5          +6.6          +6.3          +7.8
Latest register, flow (ps)          306.9         306.0         302.8         301.1
Leaves sized up by the tail step    --            138           0             0
SLVT share                          15.2%         16.1%         15.0%         13.0%
Power outside the SRAMs (mW)        30.08         30.31         29.51         29.47
==================================  ============  ============  ============  ============

Trial A shows the cost of a tail cap inside the bulk of the registers:
138 leaves on BUFx16f added 0.21 mW to the clock tree. Trial C (the
tool's recovery) ended with 85,898 cells and its latest register at
306.3 ps. Trial D saved 0.04 mW for 9.2 ps of setup, and was dropped.

5 Clock gating in synthesis
===========================

1,312 of each slice's registers are clocked every cycle, and 1,178 of them
toggle less than once in ten cycles on the workload; they draw about
2.6 mW. Synthesis can give registers with a load enable a clock gate of
their own. Table 3 gives the trials, each synthesized, placed and built to
the tree stage from scratch (the clock-aware trial at 6 threads, the
two tree-option trials at 3). Mean and latest are the flow's figures; the
two rows with a range give the tree builder's own latency.

====================================  ======  ======  =======  ============  ================================================
Trial                                 Gates   Bits    Levels   Mean/latest   Outcome
                                                               (ps)
====================================  ======  ======  =======  ============  ================================================
At least 8 bits a gate                91      670     14       329.6/351.9   latest 404.4 ps at global route
At least 16 bits                      34      488     13       310.9/346.9   not routed
At least 32 bits                      21      496     12       303.6/320.1   global route 382 overflow, route refused
At least 8, clock-aware placement     91      670     14       323.9/345.9   not routed
At least 8, buffers 100 um apart      91      670     14       319 to 354    not routed
At least 8, clusters 60 um across     91      670     14       317 to 362    not routed
Idle registers named (five words)     57      435     12       290.4/310.0   route refused: setup -48.5 ps on global routes
====================================  ======  ======  =======  ============  ================================================

In every trial the placement changed with the netlist, and with it the
tree: the main tree of the 8-bit trial runs to level 9 where that of
release 1.0 ends at level 4, and in the 32-bit trial the gated branches
of the RTL's own gates took 971 buffers in place of 797 as their
registers spread wider.
The 32-bit trial asked more of the routes than the slice has (23% of its
area over capacity against 16% in release 1.0). The trial that gated only
the five idle register words kept the tree's depth but missed setup by
26 ps at the tree stage, and its global routes put setup 48.5 ps short,
which the route stage refuses. None of these reached a routed layout, so
their power was not measured. The gating is not in the flow.

6 Findings
==========

Release 1.1 is trial B. It meets the hold-area target (89.29 um2 against
at most 120.0), the cell target (85,763 against 88,620) and every margin,
with the latest register 293.0 ps from the slice pin in the flat clock
report (297.3 ps in release 1.0). Its power outside the SRAMs is
29.51 mW, 1.9% under release 1.0, and misses the 28.6 mW target. Three
different attempts were made on power: the clock network's sizing (0.52
mW recovered, the rest costs insertion), sizing and threshold recovery
of the logic (0.04 mW), and clock gating of the always-clocked registers
(no routed layout within the insertion budget). The registers (13.18 mW)
and the clock network (8.97 mW) hold three quarters of the slice's power
outside its SRAMs. The gateable registers are the lever left; their
gating changes the placement and, on this slice, the depth of the tree.

The missed target could not be put in signoff/pending. The sign-off
command stopped with SIGNOFF ERROR on a row keyed
pdsc_slice:release-1.1:power_outside_srams (a key must name one of its
checks), and a run of its power check with the row keyed
pdsc_slice:power:release-1.1-target failed that check with "nothing
fails under the pending row". The target is listed in the README and
the release notes instead.

7 Not run
=========

No trial but B was signed off or carried to the top. The power of the
clock-gating trials, and of T1 to T3 beyond the estimate, was not
measured.
