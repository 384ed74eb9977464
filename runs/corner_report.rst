.. ===========================================================================
.. corner_report.rst : clock and hold figures by corner and level
.. ===========================================================================

###########################################
Run record: corner figures of both levels
###########################################

1 Run
=====

``make corner-report`` (scripts/corner_report.tcl through
scripts/corners.mk) ran on 2026-12-24 at commit 536a316 and again at
4fab9b4, with the report files not yet committed, and wrote the same
table both times. The head line of the report names the commit but not
new files that are not yet committed. The method, the classes and the
meaning of the trunk figures stand in the clock tree document, section 7.

The inputs were a copy of the layout built from the flow of commit
3a8acf9, the one read by run C of the clock report and of the flat
timing. The slice and top final views in the copy were written again at
00:03 and 00:04 on 2026-12-24 from the same flow, after the build of
22:54 and 22:56 that run C read. The slice timing views are those of
22:55 on 2026-12-23, on which the top was built. That the rewritten
views equal the first ones was not checked, but every figure that both
runs give agrees (section 3).

The six sessions (three designs in two modes) took 1 min 43 s to 1 min
51 s in all at 4 threads, over three runs (the first without the SRAM
class). The flat session in functional mode took 46 s and 7.1 GB, and
each level alone under 10 s.

2 Results
=========

The target wrote the whole table and passed, with no miss:

::

    flat  SS  -     tap_spread                1.7       4 160.4                -  max 10   measured pass
    flat  SS  -     skew                     60.7   78553 160.4                -  max 120  measured pass
    flat  SS  -     insertion               482.3   78583 160.4                -  max 640  measured pass
    flat  FF  func  hold_inside_slice         5.1  153816 97.7/112.0         0.0  min 0    measured pass
    flat  FF  func  hold_top_to_slice        55.6     240 79.8/113.2         1.4  min 0    measured pass
    flat  SS  func  hold_most_trunk_ocv     211.7     812 120.7/170.5       10.3  min 0    measured pass
    flat  FF  func  hold_sram                11.5    7132 97.7/112.0         0.0  min 0    estimate pass
    corner report: 0 of 150 figures miss their limits

The path with the most trunk OCV at SS runs from u_cfg_src, clocked from
the u_slice1 quadrant, into u_slice2. In the top alone its clock paths
part at clk_centre:

::

   41.4   64.9 ^ clk_centre/Y (BUFx16f_ASAP7_75t_L)
   27.2   92.1 ^ clk_west/Y (BUFx16f_ASAP7_75t_L)
   28.3  120.5 ^ clk_tap_u_slice1/Y (BUFx16f_ASAP7_75t_L)
   ...
   47.4   74.4 ^ clk_centre/Y (BUFx16f_ASAP7_75t_L)
   30.5  104.9 ^ clk_east/Y (BUFx16f_ASAP7_75t_L)
   32.1  137.0 ^ clk_tap_u_slice2/Y (BUFx16f_ASAP7_75t_L)
   28.4  165.4 ^ clk_pin_u_slice2/Y (BUFx12_ASAP7_75t_L)
   -9.5  165.6   clock reconvergence pessimism
        210.6   slack (MET)

Its trunk OCV of 10.0 ps there was worked by hand from the arrivals at
the launch trunk end (clk_top_u_slice1/A, 120.7 to 138.6 ps), the capture
trunk end (u_slice2/clk, 146.0 to 167.1 ps) and the shared pin
(clk_centre/Y, 64.9 to 74.4 ps), as (17.84 + 21.07) / 2 - 9.47, in a
separate session of the same script. It agrees with the report.

3 Earlier figures
=================

The table below sets figures of this run beside those of the earlier
reports on the same layout. The flat figures agree with run C of the
clock report and of the flat timing, and the levels alone with the final
stage of each level.

=====================================  =====================  ====================  ====================
Figure (ps)                            Earlier report         Earlier               This run
=====================================  =====================  ====================  ====================
Flat tap spread, SS and FF             Clock report, run C    1.7, 1.2              1.7, 1.2
Flat skew at flops, SS and FF          Clock report, run C    60.7, 46.8            60.7, 46.8
Flat insertion, SS, TT and FF          Clock report, run C    482.3, 363.8, 307.2   482.3, 363.8, 307.2
Flat hold, whole design, SS and FF     Flat timing, run C     19.3, 5.1             19.3, 5.1
Flat hold, u_slice1 to top, FF         Flat timing, run C     62.3                  62.3
Flat hold, scan_in[0] into u_slice0    Flat timing, run C     34.8                  34.7
Slice hold, SS and FF                  Slice final stage      19.3, 5.1             19.3, 5.1
Top hold, SS and FF                    Top final stage        33.0, 10.7            33.0, 10.7
=====================================  =====================  ====================  ====================

The flat timing groups a port with the top, so its "top to u_slice0" hold
at FF (34.8 ps) is the path from scan_in[0], which this report counts with
the input ports. Between registers of the top and u_slice0 the worst hold
at FF is 55.6 ps. The 0.1 ps between the two readings of the scan_in[0]
path lies in its input external delay (266.9 ps against 266.8 ps). Its
cause was not traced. The constraints take the budget's reference
register over the corners of the session, and this session has TT as
well as SS and FF, which may pick another register.

3.1 Run on the layout of commit 6fa93fd
--------------------------------------

``make corner-report`` ran again on 2026-12-24 at 05:35, on the layout
that ``make gds`` built from the flow of commit 6fa93fd, with the history
macros derated by 10% in the flat design, and passed in 2 minutes 20
seconds. Its figures stand in the clock tree document (section 7.2). Hold
inside the top at FF (+5.1 ps) now ends at an SRAM pin and is marked as an
estimate.

4 Bad inputs
============

``make corner-report-fails`` runs the report on a top netlist whose
u_slice2 has its clock pin left open (tests/cases/corner_unclocked.sed).
The flat design in functional mode and the top alone in shift mode, which
reads no clock figure, must each fail with the line named in
scripts/corners.mk. On the inputs of this run it gave:

::

    flat design in functional mode with the clock pin of u_slice2 open (tests/cases/corner_unclocked.sed)
    corner FAIL flat SS has no register arrival in u_slice2
    top alone in shift mode with the same netlist
    corner FAIL top shift SS has no hold path from or into u_slice2

It took 28 to 31 s. A missing parasitics file was also seen to stop the top
alone with ``corner FAIL missing input``, in a run outside the target.

5 Open points
=============

- The flat design read the top's constraints, which do not derate
  fakeregfile_128x64, so the history macros inside the flat partitions
  took 5% where the slice alone takes 10% (228.9 ps of access at SS
  against 239.8 ps). No figure of this run rested on a history-macro
  path. Since commit 5a43118 the flat design gives them 10%.
- The largest trunk OCV is searched over the worst path of each endpoint
  between levels only. A second path into the same endpoint with more
  trunk OCV and more slack is not seen.
- The launch side of a port path has no trunk figure, because the timer
  folds the clock path of the budget's reference register into the input
  arrival. Its share of the OCV is not counted.
- The top alone sees the partitions' registers only through the slice's
  timing views, so it gives no inside-slice class, and its insertion and
  skew cover the top's own registers.
- Only the SRAM rows are estimates here. Every figure also rests in part
  on the SRAM views through the load of the SRAM clock pins on their leaf
  buffers, which was not separated.
- TT hold has no limit in the specification and is given for information.
  The clock figures of the levels alone are also given without a limit,
  since the specification's clock limits are of the whole design.
