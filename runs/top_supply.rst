.. ===========================================================================
.. top_supply.rst : the top's bump map and M9 mesh
.. ===========================================================================

################################
Top supply: bump map and M9 mesh
################################

1 The bump map that was replaced
================================

The top's ir check takes its sources from signoff/pdsc_top.bumps.toml,
which scripts/bumps.py writes from the floorplan's M9 straps. Up to commit
70f4617 it put a bump on every M9 strap of its net (each net's straps 25 um
apart), 50 um apart along the strap and staggered by 25 um from one strap
to the next, with the VSS rows 25 um off the VDD rows. Each bump is a
16 um pad. The nearest VDD and VSS centres were 13.98 um apart, for
example VDD (23.934, 25.395) and VSS (36.434, 19.145), so the two pads
overlapped by 3.5 x 9.75 um: the map shorted VDD to VSS wherever two such
bumps met, and no chip bump array could feed it. On its 215 bumps the
top measured the drops of 1.36% and 1.37% that the records of the earlier
releases give.
That map had replaced one of 99 bumps, each net on a 50 um grid, on which
the top had measured 2.1% on VDD and 2.7% on VSS against its 2.0% (commit
4a375b4), before the M5-to-M8 stacks were cut to 8 rows of cuts.

The map is now one that chip integration can build (specification,
section 10.1): each supply's bumps on a square grid of 50 um, the VSS
grid offset from the VDD grid by half a pitch along the straps, 16 um
pads, each where it covers the most M9 straps of its own net and feeding
each of them at three points 6 um apart. ``make bumps-check`` refuses a
map whose VDD and VSS pads overlap, whose pads leave the die or whose
sources lie outside every pad of their net; ``make bumps-check-fails``
shows it refusing the former map (tests/cases/bumps_overlap.toml: 105
overlaps).

2 Runs of the ir check on the new map
=====================================

Each run below is the sign-off's ir check (``signoff run
signoff/pdsc_top.toml --only power,ir``) on a top laid out by the flow of
commit 73a85de with the M8 and M9 meshes of the row, on the slice of the
release, after a whole run of the slice. The workload draws 307.4 mW at
TT (0.70 V), 4 x 65.3 mW of it in the slices. The limit is 2.0% a net.

=====  ======================  ======================  ==========  ==========  =====
Run    M9 straps of each net   M8 straps of each net   VDD drop    VSS drop    Bumps
=====  ======================  ======================  ==========  ==========  =====
A      1.6 um, 25 um apart     1.6 um, 12.5 um apart   2.31%       2.07%       110
B      1.6 um, 12.5 um apart   1.6 um, 12.5 um apart   1.57%       1.48%       110
C      2.0 um, 12.5 um apart   2.0 um, 12.5 um apart   1.41%       1.33%       110
D      2.0 um, 6.25 um apart   2.0 um, 12.5 um apart   1.16%       1.12%       110
=====  ======================  ======================  ==========  ==========  =====

Run A is the grid of release 1.2 on the new map: it misses the limit on
both nets, worst at the slices' centres (u_slice1 on VDD, u_slice3 on
VSS). M9 has about 0.4 ohm a square at sign-off, and a pad over a mesh
whose straps of one net stand 25 um apart covers one of them. With twice
the straps (run B) a pad centred between two straps of its net feeds
both, and the drop falls by a third. Runs C and D show what wider straps
and a denser M9 would add. Run B was kept: it meets the limit with 0.43
points to spare and changes only M9, which carries no signal. The top's
layout of run B equals, byte for byte, the one that ``make gds`` builds
from commit 73a85de (final DEF md5 fc837988b22fbad669d62daeb766322e).
The placement and the detailed routes of the signal nets equal those of
release 1.2 up to the routed repair, whose extraction reads the new M9
and whose results then part.

A first round of these runs measured 46 mW and drops of 0.9% to 1.7%:
the slice's power reaches the top's check only from a whole run of the
slice on the same GDS, and the slice's run before it had been limited to
power and ir. Those figures leave the slices out and are not used.

3 Sign-off of the layout
========================

The release run of commit 73a85de built the layout of run B again,
byte for byte, and its whole sign-off of the top passed grid, macros,
power and ir, with the drops of run B (1.57% on VDD at u_slice1, 1.48% on
VSS at u_slice3). In the 308 windows that its deck drew, the only
judged rules with markers were the two M4 rules of signoff/pending, on
the SRAMs inside the slices (run record of the release run of 1.3). The
slice's own drop, from its M5 pins, is 0.45% on VDD and 0.75% on VSS, so
the two shares add up to at most 2.02% on VDD and 2.23% on VSS, against
3% a rail.

The bumps' figures stand in the integration notes, table 7, and in the
README. The routed top with its new supply was not given to the
metal-only rehearsal's sign-off: on it the top's rehearsal change maps
onto 59 spares and routes with no router violation, and the stage's own
timing puts it at -2.5 ps of setup at SS (README, open items).
