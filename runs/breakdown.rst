.. ===========================================================================
.. breakdown.rst : cells, area and power of release 1.0 by class
.. ===========================================================================

#########################################################
Run record: cells, area and power of release 1.0 by class
#########################################################

1 Method
========

``make breakdown`` (scripts/breakdown.py) reads, for each level, the
synthesized netlist (synth.v), the routed netlist (final.v), the cell and
macro sizes of the kit's LEFs and of the slice's own LEF, and the
per-instance power table of the level's last sign-off run
(signoff/LEVEL/power/instances.tsv, TT corner, activity of the workload
bench on the routed netlist). The power figures are the sign-off's own and
are summed by class, never computed again. The hold classes are read from
the rows of ``make hold-classes`` when they exist, and are reported as not
run otherwise. The report is written to breakdown.rpt under the reports
folder, with the usual head line of commit and inputs.

The run recorded here read the build folder of release 1.0, which
``make signoff`` made from commit fe50958. Nothing in that folder was
written, because the reports went to a folder of their own:

::

    make breakdown BUILD=/var/cache/pdsc/release_build REPORTS_BUILD=/var/cache/pdsc/breakdown_1_0

The script ran from a checkout of commit 05d9ef2 (head line ``commit
05d9ef2``) in about 10 s on one thread. It read the netlists of 06:20 and
06:29 (slice) and 06:30 and 06:31 (top), the power tables of 06:47 and
06:51 and the hold rows of 07:11, all on 2026-12-24.

Every instance of final.v takes exactly one class, by the first rule of the
table below that fits it. An instance that no rule fits stops the run.

=============================  ==============================================
Class                          Rule
=============================  ==============================================
fill, tap and decap            master FILLER*, TAPCELL* or DECAP*
SRAMs                          a CLASS BLOCK macro of the kit's LEFs
slice instances                a macro of the slice's LEF (top)
registers                      master DFF*, SDF*, DHL*, DLL*, with a name of
                               synth.v
clock gates                    master ICG*
hold buffers                   name hold<N>, or master HB*
port and tie cells             master TIE*, or name input<N>, output<N>,
                               scan_buffer_*, scan_gate_*
logic, as synthesized          name and master as in synth.v
logic, resized                 name of synth.v, same function and Vt, other
                               drive
logic, Vt swapped              name of synth.v, same function and drive,
                               other Vt
logic, resized and Vt swapped  name of synth.v, same function, other drive
                               and Vt
remapped logic                 name remap<N>, or a name of synth.v with
                               another function
clock tree buffers             clkbuf_*, clkload<N>, clk_leaf_delay<N>,
                               clk_macro_*, clk_delay_*, and the H-tree's
                               clk_root, clk_centre, clk_east, clk_west,
                               clk_tap_*, clk_pin_*, clk_top_*
repair buffers                 rebuffer<N>, split<N>, fanout<N>,
                               load_slew<N>, wire<N>, max_*<N>
=============================  ==============================================

The hold rule is that of the layout report and of the hold classes, so the
cells that the hold repair resized to HB masters count as hold buffers: 54
port buffers in the slice, and 48 port buffers and one repair buffer at the
top. A CKINVDC cell in place of a synthesized INV counts
as the same function. The placed cells are the eleven classes from
registers to port and tie cells. SRAMs, slice instances and fill, tap and
decap cells are listed apart.

2 Agreement with the sign-off
=============================

The run stops unless its sums give the sign-off's placed_cells,
cell_area_um2, synth_cells, power_mw, macro_power_mw and the internal,
switching and leakage figures, and unless its hold total equals that of the
hold-class rows. The clock, sequential and combinational figures are
printed beside its own for comparison only. The sign-off's placed_cells leaves out fill, tap and decap cells and every
macro, as the layout report's cells figure does, and equals the placed
cells here. Its power_mw is the table's sum plus two additions that the
table does not hold. Each SRAM instance takes the flat figure of the limits
file's [power] macro_mw (2.5 mW for each 256-word macro, 1.5 mW for the
128x64 register file), on top of the power that its typical Liberty view
gives in the table. Each slice instance at the top takes the power_mw of
the slice's own run. macro_power_mw is therefore larger than the SRAM rows
of the table, by 11.5 mW in the slice (4 x 2.5 + 1.5) and by 15.0 mW plus
4 x 65.991 mW at the top.

The table below gives the figures of both levels, which agree.

=====================  ============  ============  ============  ============
Figure                 Slice, here   Slice,        Top, here     Top,
                                     sign-off                    sign-off
=====================  ============  ============  ============  ============
placed_cells           88,620        88,620        12,235        12,235
cell_area_um2          14,517.539    14,517.539    1,773.147     1,773.147
synth_cells            77,417        77,417        7,560         7,560
power_mw               65.991        65.991        309.653       309.653
macro_power_mw         35.907        35.907        303.551       303.551
clock_power_mw         9.468         9.468         2.405         2.405
sequential_power_mw    13.169        13.169        3.080         3.080
=====================  ============  ============  ============  ============

The sign-off's clock figure equals the clock tree buffers and clock gates
here, and its sequential figure the registers, in both levels. Its
combinational figure (7.447 and 0.617 mW) is everything else outside the
macros. The hold totals equal those of the hold-class rows (3,891 buffers
and 240.09 um2 in the slice, 3,726 and 284.40 um2 at the top).

3 Slice
=======

The table below gives the slice's placed cells and their area by class.

==================================  ========  ==========  ======
Class                               Cells     Area (um2)  Share
==================================  ========  ==========  ======
registers                           19,003    6,970.98    48.0%
clock gates                         216       150.74      1.0%
logic, as synthesized               45,350    4,837.86    33.3%
logic, resized                      2,053     252.93      1.7%
logic, Vt swapped                   8,445     1,022.22    7.0%
logic, resized and Vt swapped       936       126.41      0.9%
remapped logic                      897       98.94       0.7%
clock tree buffers                  988       247.63      1.7%
hold buffers                        3,891     240.09      1.7%
repair buffers                      6,248     538.03      3.7%
port and tie cells                  593       31.71       0.2%
placed cells                        88,620    14,517.54   100.0%
SRAMs                               5         5,898.82
fill and tap                        267,644   7,425.49
==================================  ========  ==========  ======

The table below gives the slice's power by group, in mW. The clock network
is the clock tree buffers with the clock gates, and combinational logic is
the five logic classes. The SRAM row adds the 11.5 mW of the limits file
to the 24.407 mW of the table.

=====================  ========  =========  =========  =======  =======  ======
Group                  Cells     Internal   Switching  Leakage  Total    Share
=====================  ========  =========  =========  =======  =======  ======
clock network          1,204     4.529      4.879      0.060    9.468    14.3%
registers              19,003    11.872     1.241      0.055    13.169   20.0%
combinational logic    57,681    2.684      3.304      0.119    6.107    9.3%
hold buffers           3,891     0.047      0.035      0.002    0.084    0.1%
repair buffers         6,248     0.202      0.990      0.050    1.242    1.9%
ports and ties         593       0.005      0.010      0.000    0.015    0.0%
SRAMs                  5         23.753     0.010      0.644    35.907   54.4%
level                                                           65.991   100.0%
=====================  ========  =========  =========  =======  =======  ======

The table below gives the slice's leakage by threshold voltage. Fill and tap
cells show no leakage in the table and are left out.

===========  ========  ============  ======
Flavor       Cells     Leakage (mW)  Share
===========  ========  ============  ======
LVT          75,158    0.106         11.4%
SLVT         13,462    0.180         19.4%
SRAMs        5         0.644         69.2%
===========  ========  ============  ======

SLVT cells are 15.19% of the placed cells, against the limit of 32%.

4 Top
=====

The table below gives the top's own placed cells and their area by class.
The top has no remapped logic.

==================================  ========  ==========  ======
Class                               Cells     Area (um2)  Share
==================================  ========  ==========  ======
registers                           2,541     931.71      52.5%
clock gates                         10        2.62        0.1%
logic, as synthesized               4,818     409.76      23.1%
logic, resized                      37        3.86        0.2%
logic, Vt swapped                   125       12.93       0.7%
logic, resized and Vt swapped       24        1.69        0.1%
clock tree buffers                  194       43.75       2.5%
hold buffers                        3,726     284.40      16.0%
repair buffers                      479       60.20       3.4%
port and tie cells                  281       22.22       1.3%
placed cells                        12,235    1,773.15    100.0%
SRAMs                               6         7,022.40
slice instances                     4         114,796.15
fill and tap                        359,215   10,395.67
==================================  ========  ==========  ======

The table below gives the top's power by group, in mW. The SRAM row adds
the 15.0 mW of the limits file to the 24.585 mW of the table, and each
slice counts with the 65.991 mW of the slice's run.

=====================  ========  =========  =========  =======  =======  ======
Group                  Cells     Internal   Switching  Leakage  Total    Share
=====================  ========  =========  =========  =======  =======  ======
clock network          204       1.225      1.174      0.006    2.405    0.8%
registers              2,541     2.948      0.124      0.007    3.080    1.0%
combinational logic    5,004     0.108      0.170      0.005    0.283    0.1%
hold buffers           3,726     0.090      0.073      0.002    0.164    0.1%
repair buffers         479       0.018      0.068      0.004    0.090    0.0%
ports and ties         281       0.014      0.064      0.001    0.080    0.0%
SRAMs                  6         23.783     0.029      0.773    39.585   12.8%
slices                 4                                        263.966  85.2%
level                                                           309.653  100.0%
=====================  ========  =========  =========  =======  =======  ======

The table below gives the top's leakage by threshold voltage. The slices'
leakage is part of their own run.

===========  ========  ============  ======
Flavor       Cells     Leakage (mW)  Share
===========  ========  ============  ======
LVT          11,832    0.014         1.8%
SLVT         403       0.011         1.3%
SRAMs        6         0.773         96.9%
===========  ========  ============  ======

SLVT cells are 3.29% of the top's placed cells.

5 Synthesized and placed cells
==============================

The table below follows the synthesized cells (SRAMs and slices left out)
to the placed ones.

=======================================  ========  ========
Cells                                    Slice     Top
=======================================  ========  ========
synthesized                              77,417    7,560
kept, same master                        45,352    4,829
kept, other master                       30,653    2,727
removed by layout                        1,412     4
added: remapped logic                    897       0
added: clock tree buffers                988       194
added: hold buffers                      3,891     3,726
added: repair buffers                    6,248     479
added: port and tie cells                591       280
placed                                   88,620    12,235
=======================================  ========  ========

All 19,003 slice and 2,541 top registers are DFFHQN cells at synthesis and
SDFH cells as placed. 1,279 and 247 of them also changed drive. The kept
cells with the same master include two synthesized tie cells in the slice
and one at the top, which are classed as tie cells. Of the slice's 9,381
Vt-swapped logic cells, 6,225 went from SLVT to LVT and 3,156 from LVT to
SLVT. Most of the 1,412 removed slice cells were inverters (526) and
buffers (313).

6 Findings
==========

Outside its SRAMs the slice draws 30.084 mW. The registers take 13.169 mW
(43.8%) and the clock network 9.468 mW (31.5%), so three quarters of it is
clocked. Of the register power 11.872 mW is internal and 1.241 mW
switching. The 988 clock tree buffers draw 8.838 mW on 1.7% of the cell
area, and the 216 clock gates 0.630 mW. Combinational logic takes 6.107 mW
(20.3%) on half the cell area. The sign-off's own split gives the same
figures.

The SRAMs are the largest single item in both levels, 54.4% of the slice
and, with the slices' own, 183.215 mW or 59.2% of the design's 309.653 mW.
61.0 mW of that (26 macros) is the limits file's flat figure, and the rest
comes from typical Liberty views, so SRAM power is an estimate.

Across the design the clock network takes 40.278 mW (13.0%) and the
registers 55.756 mW (18.0%), four slices and the top together.

Hold buffers cost area rather than power. The slice's 3,891 take
240.09 um2 (1.65% of its cell area) and 0.084 mW, and the top's 3,726 take
284.40 um2 (16.0% of the top's own cell area) and 0.164 mW, 0.50 mW over
the design. Repair buffers cost more in both: 6,248 cells, 538.03 um2
(3.7%) and 1.242 mW in the slice (4.1% of its power outside the SRAMs),
and 5.06 mW over the design. They also hold 3,811 of the slice's 13,462
SLVT cells. The hold classes of the hold report apply to counts and area
only (section 8).

Leakage is 1.4% of the slice's power at TT, and the SRAMs give 69.2% of
it. An SLVT cell leaks about 13 nW and an LVT cell about 1.4 nW, so the Vt
mix matters little to total power at this corner.

7 Checks
========

``make breakdown-fails`` runs the script on three bad inputs. Each failed
with the expected line:

::

    breakdown FAIL pdsc_slice tests/cases/breakdown_unknown.tsv line 3: instance u_lbuf.u_ram4.u_macro is not in the routed netlist
    breakdown FAIL pdsc_slice missing input /var/cache/pdsc/breakdown_1_0/fails/missing.tsv: No such file or directory
    breakdown FAIL pdsc_slice instance spare10007 (BUFx3_ASAP7_75t_SL) fits no class

The first input is a hand-written table with one row of a fifth line-buffer
SRAM. The third is the slice's final.v with its first rebuffer cell renamed
by tests/cases/breakdown_unclassed.sed. Two more cases were run once by
hand and are not part of the target. A copy of the slice's report.json
with placed_cells raised by one failed with ``breakdown FAIL pdsc_slice
placed_cells 88620 against the sign-off's 88621``, and a build folder
without hold rows gave ``not run`` in the hold table and passed.

8 Limits of this run
====================

- The hold rows give counts and area by class but no buffer names, and
  neither does the hold-class log. Hold buffers are therefore one class in
  the power tables, and the per-class figures are taken from the rows
  without a power split.
- Classes follow instance names and masters. A cell that a later step
  renamed or resized is classed by its final name and master, so a
  synthesized buffer that setup repair resized counts as resized logic,
  and the stage that inserted a repair buffer is not known.
- power.macro_mw was read from the limits files of the checkout, which
  are the same as at commit fe50958. The build folder holds no copy of
  them.
- Only the two netlists were read, not the databases or DEFs, so cell
  positions were not used.
- Power is the sign-off's at TT on the workload bench, without glitches,
  and the SRAM figures rest on typical-only views, so every power figure
  here is an estimate. No other corner or workload was read.
- This is the first run of the report. No second release exists yet to
  compare with.
