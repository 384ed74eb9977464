.. ===========================================================================
.. README.rst : table of the implementation runs
.. ===========================================================================

####
Runs
####

1 Table of runs
===============

Each run that decided something has a record in this folder. The table below
gives the stage that each run reached and its figures. Setup and hold are
worst slacks, setup at SS and hold at FF, and TNS is the setup total. A
synthesized netlist is timed with ideal clocks and no wires, and has no
overflow or DRC figure because nothing was routed.

==========  ==========  ===========  =========  =========  =========  ==========  =====  ==========  =================
Commit      Level       Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC    Area (um2)  Record
==========  ==========  ===========  =========  =========  =========  ==========  =====  ==========  =================
814413d     pdsc_slice  synthesis    +27.8      0          -35.7      not routed  --     20,701.5    synth_first.rst
814413d     pdsc_top    synthesis    +27.8      0          -20.1      not routed  --     8,032.4     synth_first.rst
b7422fa     pdsc_slice  synthesis    -21.5      -740.7     -35.7      not routed  --     17,643.2    synth_first.rst
b7422fa     pdsc_top    synthesis    -21.5      -2,962.6   -20.1      not routed  --     8,051.4     synth_first.rst
40bed60     pdsc_slice  placement    -270.1     -27,250    not run    2,175       --     23,195      slice_channels.rst
23575ee     pdsc_slice  placement    -16.5      -85        not run    0           --     23,203      slice_setup.rst
23575ee     pdsc_slice  placement    -112.6     -3,916     not run    0           --     19,675      slice_setup.rst
1f4df62     pdsc_slice  placement    +15.5      0          not run    0           --     19,748      slice_setup.rst
1f4df62     pdsc_top    placement    +22.5      0          not run    0           --     8,456       top_place.rst
3558c88     pdsc_slice  repair       +13.7      0          +5.1       0           0      14,892      slice_route.rst
9b06591     pdsc_slice  final        +18.1      0          +4.6       0           0      14,817      signoff.rst
85e7ace     pdsc_top    final        +2.4       0          +10.6      0           0      1,745       signoff.rst
3a8acf9     pdsc_slice  final        +18.1      0          +4.6       0           0      14,817      signoff.rst
3a8acf9     pdsc_top    final        +7.3       0          +10.6      0           0      1,746       top_drc.rst
6fa93fd     pdsc_slice  final        +17.4      0          +5.2       0           0      14,518      signoff.rst
6fa93fd     pdsc_top    final        +15.3      0          +2.2       0           0      1,773       signoff.rst
05d9ef2 A   pdsc_slice  repair       +9.7       0          +5.2       0           0      14,349      recovery_trials.rst
05d9ef2 B   pdsc_slice  repair       +12.0      0          +5.1       0           0      14,302      recovery_trials.rst
05d9ef2 C   pdsc_slice  repair       +6.1       0          +4.7       0           0      14,392      recovery_trials.rst
eee2a91 A   pdsc_slice  repair       +12.7      0          +8.1       3           0      14,374      release11_trials.rst
eee2a91 D   pdsc_slice  repair       +6.4       0          +7.4       1           0      14,358      release11_trials.rst
eee2a91     pdsc_slice  final        +19.3      0          +5.3       0           0      14,349      release11_trials.rst
eee2a91     pdsc_top    final        +22.0      0          +13.2      0           0      1,681       release11_trials.rst
22ac13d     pdsc_slice  final        +15.2      0          +3.5       39          0      14,571      release12.rst
22ac13d     pdsc_top    final        +24.8      0          +11.9      0           0      1,753       release12.rst
0f375b2     pdsc_slice  final        +17.9      0          +6.4       1           0      14,569      release12.rst
0f375b2     pdsc_top    final        +27.3      0          +11.5      0           0      1,660       release12.rst
07911f5     pdsc_slice  final        +17.9      0          +6.4       1           0      14,569      release12.rst
07911f5     pdsc_top    final        +22.9      0          +11.1      0           0      1,681       release12.rst
44f5fd7     pdsc_slice  final        +17.9      0          +6.4       1           0      14,569      release12.rst
44f5fd7     pdsc_top    final        +20.4      0          +11.7      0           0      1,778       release12.rst
73a85de     pdsc_slice  final        +17.9      0          +6.4       1           0      14,569      release13.rst
73a85de     pdsc_top    final        +19.7      0          +12.2      0           0      1,773       release13.rst
==========  ==========  ===========  =========  =========  =========  ==========  =====  ==========  =================

The repair rows time the routed database on the flow's own extraction.
The final rows are sign-off's figures on the routed layout, and their area is the cell area of the level's
own cells. The records of the reports read flat across both levels are
flat_timing.rst, clock_report.rst and layout_report.rst, the netlist runs
netlist_sim.rst and equivalence.rst, the coverage coverage.rst, and the
top's surviving mutants and their proofs mutants.rst, the scan ports in
functional mode scan_ports.rst, the hold buffers by class
hold_classes.rst, the corner figures corner_report.rst, and the release
run of version 1.0 release.rst, and that of version 1.1 release11.rst. The cells, area and power of release 1.0
by class stand in breakdown.rst, and the slice trials of hold repair on
routed wires (rows A to C, flow changes not committed) in
recovery_trials.rst, and the gap between the slice's sign-off setup
slack and the flat figure in flat_gap.rst. The trials of release 1.1 and
the sign-off of its layout (rows of commit eee2a91; rows A and D are
trials whose flow differs from that commit) stand in
release11_trials.rst. The closure of the spare-cell layouts of release
1.2 stands in release12_trials.rst, the sign-off of its layout (rows of
commit 44f5fd7, which replaced the layouts of commits 22ac13d, 0f375b2
and 07911f5) in release12.rst, that of release 1.3 (rows of commit
73a85de) in release13.rst, the top's bump map and the runs of its ir
check on four M8 and M9 meshes in top_supply.rst, and the metal-only
rehearsals in
eco_rehearsals.rst, with the three attempts at the top's refused change
(top layouts of commits bba3691 and a62281d, not signed off, and the
logic step of commit ed43120) in its section 4 and the fourth, which
closed it, in its section 6. The
overflow of the 22ac13d, 0f375b2, 07911f5, 44f5fd7 and 73a85de slice rows is the final report's
global route, which detailed routing cleared (0 router violations). The top's deck markers, their causes and fixes stand in top_drc.rst. The DRC
column of the final rows counts router violations; the deck's markers are
in the records.

The top's timing is flat, with the slice netlist in each partition, so its
worst paths lie inside the slices. Its area is that of its own logic and
macros. The choice of the candidate count from the first run stands in
sizing.rst.

The placement rows time the placed design with ideal clocks and wires
estimated from placement, and count as overflow the gcell edges left over
capacity by global route. Their area is that of the placed cells, repair
buffers included, and of the macros by their LEF outlines. The first two
slice placements are of the netlist at 128 candidates, the third of the
netlist of commit b7422fa at 72, the last two are of that netlist with
setup repaired in functional mode, and the top is placed on the views of
that slice.

