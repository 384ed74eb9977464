.. ===========================================================================
.. synth_first.rst : first full-size synthesis of both levels
.. ===========================================================================

######################################
Run record: first synthesis
######################################

1 Runs
======

Both levels were synthesized at full size with ``make synth synth-timing``
at 680 ps, from the SS Liberty of the kit with LVT first, at 8 threads and
medium effort. The slice was built alone and the top with pdsc_slice as a
black box. The first run used the RTL of commit 814413d, with 128
block-prediction candidates. The second used commit b7422fa, after the
count was set to 72 from the first run (runs/sizing.rst), and after the
top's own timing changes in that commit.

Each netlist was then timed in functional mode by scripts/netlist_timing.tcl
with ideal clocks and without wires, setup at SS and hold at FF. The top was
timed flat, with the slice netlist in each of the four partitions. The
synthesis tool's own estimate of the layout (FLOW-040) counts wires, port
buffers and the buffer trees that it leaves to layout, which the plain
timing of the netlist does not.

2 Results
=========

The table below gives the cell counts and areas. Cells are standard cells
without the macros, and the area holds both.

==================  =============  ========  ==========  ==========  ============
Level               BP_CANDIDATES  Cells     Flip-flops  SLVT share  Area (um2)
==================  =============  ========  ==========  ==========  ============
pdsc_slice          128            96,522    22,926      19.5%       20,701.5
pdsc_top, own       128            7,471     2,527       2.7%        8,032.4
pdsc_slice          72             75,625    19,115      17.4%       17,643.2
pdsc_top, own       72             7,560     2,541       0.7%        8,051.4
==================  =============  ========  ==========  ==========  ============

At 72 candidates the four slices and the top's own logic come to 310,060
cells, 1.7% over the sizing estimate of 74,390 cells a slice. A slice has
four fakeram_256x128 and one fakeregfile_128x64 (5,779.0 um2), and the top
four fakeram_256x128 and two fakeram_256x64 (6,879.7 um2), 26 macros in
all. Clock gates are 220 in a slice and 10 in the top.

The table below gives the timing. The estimate is the synthesis tool's
slack for the layout. Setup and hold are the netlist's worst slack with
ideal clocks, before any repair.

==================  =============  ===============  ==============  ===============
Level               BP_CANDIDATES  Estimate (ps)    Setup, SS (ps)  Hold, FF (ps)
==================  =============  ===============  ==============  ===============
pdsc_slice          128            0                +27.8           -35.7
pdsc_top, flat      128            0                +27.8           -20.1
pdsc_slice          72             +12              -21.5           -35.7
pdsc_top, flat      72             +12              -21.5           -20.1
==================  =============  ===============  ==============  ===============

3 Longest paths
===============

At 72 candidates the estimate's longest path in the slice runs from
u_bp_search.pick_base[4] to u_bp_search.bp_pred[9], the candidate pick of
the search, with 12 ps to spare. In the top it runs from u_out_tx.back_valid
to u_out_fifo.read_pointer[8], also with 12 ps.

The netlist's own worst setup path runs through the search's minimum tree,
from u_bp_search.g_tree[0].g_level[2].value[50] to g_level[3].value[15]:

::

    Startpoint: u_bp_search.g_tree[0].g_level[2].value[50]$_DFF_P_
    Endpoint: u_bp_search.g_tree[0].g_level[3].value[15]$_DFF_P_
        19    8.3   49.8   49.1  577.1 ^ _134205_/Y (AND3x2_ASAP7_75t_SL)
        17    8.5   36.5   37.4  629.9 v _137461_/Y (AND2x2_ASAP7_75t_SL)
                                 -21.5   slack (VIOLATED)

Its last two gates each drive 17 to 19 pins unbuffered, which the tool
leaves to placement to rebuild (FLOW-045 counts 26 such nets in the slice).
The miss is therefore taken as a fan-out effect of the unbuffered netlist
and not as a path that layout cannot close. The flat timing of the top has
no negative path outside the slices (TNS -2,962.6 ps, four times the
slice's -740.7 ps).

The hold misses with ideal clocks are the ones that the budgets foresee.
The slice's worst are the configuration chain inputs at their pin
registers (-35.7 ps), where the input budget lets data change 20 ps before
the clock, and the top's are the output FIFO macro's data pins (-20.1 ps).
Both are left to hold repair in layout.

4 Not checked
=============

``signoff run --early`` on the netlists of both runs passed lock,
exceptions and constrained at both levels, and failed sdc, because
neither configuration yet gives a driver, a load or the slice's port
budgets under [[timing.port]]. A trial configuration with those entries,
not committed, passed sdc at both levels on netlists of the same time. Nothing was placed, so overflow, DRC, clock
insertion and the placed cell count are not known yet. No equivalence
check was run on these netlists, and the synthesis tool's self-check
simulated 4 of 16 register steps of the slice rather than proving them.
