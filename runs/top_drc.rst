.. ===========================================================================
.. top_drc.rst : deck markers of the top, their causes and fixes
.. ===========================================================================

######################################
Run record: deck markers of the top
######################################

1 Starting point
================

The top's whole sign-off run on the layout of commit 85e7ace (run record
of the sign-off, section 3) failed drc on three rules that stock blocks do
not break, in the 308 of 1,540 windows that its deck drew:

::

    fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm'
         at (84.10, 175.88) in pdsc_top and 29 more
    fail rule/M4.W.3: 4111 of 'M4 vertical width may not be an even
         integer multiple of its minimum width' at (40.93, 82.03) and 4110 more
    fail rule/M6.W.2: 1125 of 'Max. vertical width of M6 : 640nm'
         at (239.54, 19.95), (243.86, 19.95), (248.18, 19.95) and 1122 more

2 M6 width at the grid's via stacks
===================================

The top's grid joins its M5 straps (0.216 um wide, upright) to the M8 mesh
(1.6 um wide, level) with one stack of cut arrays at each crossing. A
scratch session of pdngen on the same straps showed the stack: 20 rows of
3 cuts at the 78 nm cut pitch, which leaves an M6 pad of 1,536 nm in the
mesh's direction of width, where M6 may be 640 nm at most. The markers
stood at the 4.32 um strap pitch along the mesh, which fits.

The fix (commit 16bd678) limits the M5-to-M8 connections of the core grid
and of the slices' macro grid to 8 cut rows (``add_pdn_connect
-max_rows``): seven pitches, a 32 nm cut and 11 nm of enclosure at each
end make a 600 nm pad, which is neither over 640 nm nor an even multiple
of M6's 32 nm minimum width (rule M6.W.3). The scratch session gave
``VIA56_8_3_78_78`` and ``via6_7_216_1600_8_3_78_78``, and the routed top
holds 4,957 of each.

The stacks have 8 cut rows in place of 20 or 21. The top's whole run on
the new layout passed ir with a static drop of 1.38% (9.6 mV) against the
top's 2% share, on the same bump points, and drew no M6.W.2 marker.

3 M4 markers inside the slices
==============================

Every M4 marker lay inside a slice outline. Located in the slice's own GDS
(slice coordinates, the marker less the instance's origin), the first
M4.W.3 marker at (40.93, 82.03) falls on a via from M4 to M5 of the
slice's SRAM grid: ``via4_5_216_96_2_1_250_58``, whose M4 pad is 216 x 96
nm, placed on a 96 nm supply rail of u_lbuf.u_ram1.u_macro. A vertical
width of 96 nm is four times M4's minimum, which M4.W.3 bars. The first
M4.S.2 marker at (84.10, 175.88), in u_slice1, lies at the pin edge of
u_lbuf.u_ram3.u_macro: a router wire ends on the SRAM's signal pin at
x = 78.912 (slice coordinates), and the grid's M4 pad on the supply rail
beside it starts at x = 78.948, 36 nm away. In the SRAM's LEF that signal
pin (0 to 0.024 um from the macro's edge) and the supply rail (from
0.048 um) stand 24 nm apart at the same height.

At the slice, the deck draws each kit SRAM as its LEF pins, the rails
included, so the pads merge into the rails, and it leaves out a marker
inside the outline of an SRAM's pins on the marker's layer as the
abstract's own. At the top, the SRAMs inside the slice are not among the
top's instances: the deck draws none of their pins and leaves out none of
their markers, so the pads and pin wires stand bare. The slice's own
whole runs passed drc on the same GDS.

That is a limit of the sign-off command for a partition that holds the
kit's black-box macros, and the two rules stand in signoff/pending with
reasons that begin with ``tool:``. ``make nested-markers``
(scripts/nested_markers.py) stands in: it reads the top's marker list and
passes a marker of M4.W.3 or M4.S.2 only where its box lies inside the
outline of an SRAM's M4 pins inside a slice copy, placed through the
slice's and the SRAM's orientations, which is the slice's own test. It
fails on a marker elsewhere, on a rule with no marker, on a missing file
and on an unread line. ``make nested-markers-fails`` gives it one marker
in the spine (tests/cases/nested_bad.txt), and it failed with:

::

    nested FAIL M4.W.3: marker at (272.000, 20.000) lies on no SRAM abstract inside a slice

4 Run on the new layout
=======================

The whole run of the top on the layout of the flow of commit 3a8acf9 (with
the slice's whole run on the same slice ending in SIGNOFF PASS before it)
drew the same 308 windows, and drc gave:

::

    FAIL  drc          3 of 6 items passed, 1874 s
        fail pending/rule/M6.W.2: nothing fails under the pending row
             pdsc_top:drc:rule/M6.W.2: remove the row
        fail rule/M4.S.2: 30 of 'Min. horizontal spacing between M4 : 40nm'
             at (84.10, 175.88) in pdsc_top ... and 27 more
        fail rule/M4.W.3: 4111 of 'M4 vertical width may not be an even
             integer multiple of its minimum width' at (40.93, 82.03) ...
        note: the deck ran on 308 of the die's 1540 windows; --seed draws others

On its marker list the stand-in gave:

::

    nested M4.W.3: 4111 markers, 4111 on the M4 abstract of 18 SRAM copies inside the slices, 0 elsewhere
    nested M4.S.2: 30 markers, 30 on the M4 abstract of 3 SRAM copies inside the slices, 0 elsewhere
    nested markers PASS

A drc run alone with ``--seed 2`` on the same layout drew another 308
windows (some may repeat) in 1,415 s and found no other rule: 3,555
M4.W.3 and 40 M4.S.2 markers, which the stand-in placed on the M4 pins of
19 and 3 SRAM copies inside the slices, 0 elsewhere.

The run also failed its record check, on the power figure: 310.45 mW,
where runs/signoff.csv held 45.63 mW from the earlier run, which had
counted no slice power because the slice's run was still going. A run
with ``--record`` followed (run record of the sign-off).

5 Pads that are legal on their own
==================================

Before the two rows were kept, the slice grid's vias onto the SRAM rails
were worked through for an M4 pad that lies inside the 96 nm rail and is
legal without it, with the two cuts that each via has now. The kit's
rules leave none, for these reasons:

- V4.M5.AUX.2 makes each V4 cut exactly as wide as the M5 strap across
  it, so the cuts of a via onto a rail stand one above the other, never
  side by side. The grid's via is ``via4_5_216_96_2_1_250_58`` of rule
  M5_M4widePWR0p864: two 216 x 24 nm cuts, 34 nm apart, with 7 nm of M4
  above and below.
- V4.S.1-2-3 keeps cuts 33 nm apart, so two cuts take 81 nm of height at
  least, with no enclosure.
- M4.W.3 bars a vertical width of 48, 96, 144 nm and so on, so the
  pad heights that a 96 nm rail can hold are 24 and 72 nm, and 72 nm
  holds one cut only (24 nm of cut and 24 nm of M4 above and below).
  The next legal height, 120 nm, stands 12 nm outside the rail on each
  side, over the SRAM's M4 obstruction, which covers the whole macro,
  and outside the pin outline that the slice's own run leaves out.

A pad of one cut would halve the cuts onto every SRAM rail, which the
closure does not allow, so the grid was left as it is. The M4.S.2
markers come from the same pads where a strap crosses the rail next to
the SRAM's pin edge, and a pad kept clear of the pin-access band would
also leave fewer cuts on those rails. Both rows stay in signoff/pending
with reasons that begin with ``tool:``, and ``make nested-markers``
stays as the stand-in.

6 Open points
=============

- The deck checks 308 of the top's 1,540 windows a draw; two draws were
  made, and the windows that neither drew were not checked.
- The stand-in reads only the markers in the drawn windows, as the deck
  gives them.
- The M4 pads on the SRAM rails and the wire ends at the SRAM pins are
  judged here against the SRAMs' LEF abstracts; the kit has no layout of
  these SRAMs to judge them against.

7 The rows tried again
======================

The two rows were tried again with each new reading of the sign-off's
notes: a drc run alone on the layout of commit 22ac13d, the whole runs
of the release runs, and on 2026-12-25 a drc run alone on the top of the
layout of the flow of commit 0f375b2, with signoff 1.6d (the installed
command, dated 2026-12-23):

::

    signoff run signoff/pdsc_top.toml --only drc -j 8 --out OUT

It took 1,560 s and drew the same 308 windows as the release run, with
the same verdict, open on the two rows alone:

::

    OPEN  drc          3 of 5 items passed, 1560 s
        fail rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm'
             at (84.10, 180.49) in pdsc_top ... and 19 more
        fail rule/M4.W.3: 3959 of 'M4 vertical width may not be an even
             integer multiple of its minimum width' at (40.93, 82.03) ...
        note: black boxes with no layout, taken as their LEF pins:
              fakeram_256x128, fakeram_256x64

The note names the SRAM kinds that the top places itself (rate buffers
and output FIFO), which the deck draws as their LEF pins. The line
buffers' SRAMs inside the slice copies are of the first kind, but they
are no instances of the top, and the deck draws none of their pins. The
rows stay, with reasons that begin with 'tool:'.
