.. ===========================================================================
.. netlist_sim.rst : four-state reset runs and scan shift simulation
.. ===========================================================================

##############################################
Run record: four-state reset and scan shift
##############################################

1 Four-state run after reset
============================

1.1 Sequence
------------

``make xcheck`` simulates pdsc_top in four states with tb/xcheck_tb.sv,
from the RTL files of the design description, the SRAM models of
rtl/models and the kit's model of the clock gate cell. Every register,
macro word and input starts unknown. The bench holds rst_n and every input
unknown for three cycles, drives rst_n low for 8 cycles (the shortest legal
reset) with the other inputs still unknown, and releases it. It then idles
for 300 cycles, writes slice_width 128, picture_height 2, block_bits 64 and
initial_delay 16, sends one frame of 256 beats of random pixels, and takes
the frame's 912 words (4 slices of S = 16 + 212 words) with the link
stalled in 200 of 1024 cycles. While pix_valid is low, pix_data, pix_sof
and pix_eol are unknown, since the interface says they are ignored then.

A second frame is then cut one block short by another reset of 8 cycles,
after 28 of its words have gone out and while more wait in the rate
buffers. A configuration beat that writes slice_width is offered through
the whole reset and must be taken in the first cycle after it. The bench
writes the other three registers again, since the reset restores them,
and sends and drains a whole frame, whose 912 words are counted from the
end of the reset.

The checks start just after the fifth rising edge after rst_n falls, when
the internal reset is asserted, and sample the outputs on every falling
edge to the end of the run. The table below gives the class of each output
port and its check.

==========  ==========  ==============================================================
Port        Class       Check
==========  ==========  ==============================================================
pix_ready   Control     Never unknown, low in reset, high in the first cycle after it
out_valid   Control     Never unknown, low in reset
out_data    Data        Known in every cycle in which out_valid is high
scan_out    Test data   Counted only, because it has meaning in shift mode alone
==========  ==========  ==============================================================

out_data may be unknown while out_valid is low. The specification does not
say so in words, but the interface defines a word only where out_valid is
high, and out_tx loads the FIFO's read data into its idle front register,
which is unknown until the FIFO's macros are first written and read. In
function a netlist's scan_out shows the last register of each chain, such
as a pixel input register that takes the unknown pix_data of an idle
cycle, so scan_out is not a control output.

The run fails on any of these faults, on a word count other than 912 in
either whole frame, and when the sequence has not ended after 30,300
cycles, as happens when a handshake sticks. The target passes only on the
exit status 0 of the simulator together with the bench's own PASS line.

1.2 Results
-----------

``make xcheck-netlist`` runs the same bench on the netlists of both levels
with the kit's cell models (section 3). The table below gives the runs.

=====================  ================================================  ======  =======  =========  ======
Run                    Design                                            Cycles  Unknown  Words      Result
                                                                                 control
=====================  ================================================  ======  =======  =========  ======
make xcheck            RTL of commit a69f3b1                             6,290   0        912, 912   PASS
make xcheck-netlist    Routed slice of commit 402911d, top after its     6,290   0        912, 912   PASS
                       clock tree (3_cts of 12:24)
make xcheck-netlist    Routed slice of 16:49, top after its clock tree    6,290   0        912, 912   PASS
make xcheck-netlist    Routed slice of 16:49, routed top of 17:24         6,290   0        912, 912   PASS
make xcheck-netlist    Slice and top placed (2_place of 15:48 and         6,290   0        912, 912   PASS
                       10:24)
make xcheck-fails      RTL with the pix_rx edit below                    30,300  30,285   0, 0       FAIL
=====================  ================================================  ======  =======  =========  ======

The bench of commit a05186f made these figures. In every passing run
out_data was unknown in 605 cycles, all with out_valid low, and never while
out_valid was high.
In the netlist runs scan_out held an unknown bit in 5,758 of the 6,282
checked cycles.

1.3 Failing case
----------------

tests/cases/xcheck_bad/pdsc_pix_rx.sed deletes the reset assignment of
ready_q in a copy of pdsc_pix_rx.sv under build/netsim. ``make
xcheck-fails`` passes only when the check then fails with an unknown control
output. pix_ready stays low while pin_rst holds it, and is unknown from the
first cycle after the reset ends:

::

    ERROR: tb/xcheck_tb.sv:107: cycle 16: control output unknown, pix_ready x out_valid 0

The first configuration beat then never sees pix_ready high, and the run
ends at its cycle limit with the bench's FAIL line.

2 Scan shift simulation
=======================

2.1 Method
----------

``make scan-sim`` reads build/pdsc_slice/final.v and build/pdsc_top/final.v,
or pdsc_slice.v and pdsc_top.v in NETLIST_DIR, and fails when either is
missing. scripts/scan_chains.py traces every chain from scan_in[i] to
scan_out[i] through scan flops (SI to QN), buffers and inverters, and fails
on a chain that ends, forks, loops or reaches another chain's output, on a
scan flop outside every chain, and on a scan flop or clock gate whose SE
does not come from scan_en. In the top it follows chain i into the slice
instance at scan_in[i mod 8], requires that instance to be u_slice(i / 8),
and adds that chain's length and inversions from the slice's trace. Every
SDFH link inverts, because the cell has only QN, and the repair's inverter
pairs add more.

tb/scan_tb.sv then holds scan_en high, clocks at 100 MHz, and shifts a
pseudo-random stream of its own into every chain at once for twice the
longest chain. After k shifts the output of a chain of length L must be
unknown while k < L and must equal the bit shifted in L shifts earlier,
inverted when the chain's inversion count is odd, for L <= k <= 2L. The
unknown output before L holds the length exactly, and the comparison over
L + 1 shifts moves every bit through every flop of the chain. The run fails
on a mismatch, on a known bit before L, on a chain missing from the table,
or when it does not finish within 30 minutes.

2.2 Results
-----------

The table below gives the runs. The routed top netlist came last, so the
earlier runs took the top after its clock tree, with a routed slice
netlist in all four partitions. That top had been placed on older views of
the slice than the netlist, which leaves its chains unchanged, because the
slice's ports are the same. The last run is ``make scan-sim`` on the
flow's final netlists of both levels.

============================  =================================================  ======  ======
Run                           Netlists                                           Chains  Result
============================  =================================================  ======  ======
make scan-sim                 Slice and top placed (2_place of 15:48 and 10:24)  8, 36   PASS
make scan-sim                 Routed slice of commit 402911d, top after its      8, 36   PASS
                              clock tree (3_cts of 12:24)
make scan-sim                 Routed slice of 16:49, top after its clock tree    8, 36   PASS
make scan-sim                 Routed slice of 16:49, routed top of 17:24         8, 36   PASS
make scan-sim-fails           Routed slices above, each with one chain cut       8       FAIL
============================  =================================================  ======  ======

The routed slice of 16:49 came from the flow of the checkout between
commits 30505bf and 702c9df, with a new placement and stitching, so its
chains start and end on other flops than those of commit 402911d. The
routed top of 17:24 came from the flow of the checkout at commit 702c9df,
with the port buffers of that commit. Each run took 4,752 shifts at each
level, and 22 to 29 seconds for both levels with their traces.

The table below gives the chains of the routed slice of 16:49. Buffers and
inverters count the cells on the chain between flops, mostly hold buffers
on the QN to SI links.

=====  ======  =======  =========  ==========  ======
Chain  Length  Buffers  Inverters  Inversions  Parity
=====  ======  =======  =========  ==========  ======
0      2,376   705      6          2,382       Even
1      2,376   736      2          2,378       Even
2      2,376   1,084    38         2,414       Even
3      2,375   1,136    22         2,397       Odd
4      2,375   988      14         2,389       Odd
5      2,375   1,020    10         2,385       Odd
6      2,375   1,025    44         2,419       Odd
7      2,375   692      14         2,389       Odd
=====  ======  =======  =========  ==========  ======

The 8 chains hold all 19,003 scan flops of the slice, and the 216 clock
gates take scan_en as their test enable. In the routed top, chains 8k to
8k+7 run through u_slice k with the slice's lengths and parities, and the
top adds 2 to 5 buffers and no inverter on each. The table below gives the
top's own chains in the routed top.

=====  ======  =======  =========  ==========  ======
Chain  Length  Buffers  Inverters  Inversions  Parity
=====  ======  =======  =========  ==========  ======
32     636     199      0          636         Even
33     635     107      0          635         Odd
34     635     416      0          635         Odd
35     635     260      0          635         Odd
=====  ======  =======  =========  ==========  ======

They hold all 2,541 scan flops of the top, and its 10 clock gates take
scan_en. Chain 32 starts on the first stage of the reset synchronizer and
ends on a pixel input register. The top after its clock tree had the same
lengths with 4 to 123 buffers on its own chains, and the placed netlists
had the same lengths with 3 to 40 buffers and 4 to 38 inverters on each
slice chain before hold repair.

2.3 Failing case
----------------

tests/cases/scan_broken/pdsc_slice.sed cuts the SI pin of the slice's reset
register (rst) in a copy of the slice netlist. ``make scan-sim-fails``
requires that the trace of the copy fails and that the copy, shifted
against the intact netlist's chain table, finishes and fails. On the routed
slice of 16:49, where rst sits on chain 4:

::

    scan_chains: pdsc_slice: FAIL: chain 4 ends after 177 flops at net _018514_, reaching no scan input or output
    scan: chain  4  length  2375  inversions  2389  compared  2376  mismatches  2376  known early     0

On the routed slice of commit 402911d the same cut broke chain 1 after
2,307 flops, and all 2,377 compared bits of that chain mismatched.

3 Simulation models
===================

The kit's cell models carry RVT names. The build renames one copy of each
for LVT and one for SLVT under build/netsim/cells and runs them with their
specify blocks off, so every gate is zero-delay. Each flip-flop output gets
a clock-to-output delay of 50 ps in that copy. Without it a zero-delay
clock tree leaves the order of updates within one time step to the
simulator, and a flop on a deeper clock branch could take its neighbour's
new value. ``make scan-sim CLOCK_TO_Q=0`` passed on the placed slice, on
the routed slice with the top after its clock tree and on the final
netlists of both levels, so the delay guards against the hazard and mends
no failure. The SRAMs run on the models of rtl/models, whose enables
scan_en holds off.

4 Not run or not covered
========================

The simulations carry no SDF, so they show the connection and polarity of
every chain but not the shift timing at 100 MHz, which the shift mode of
sign-off times. Only shift is simulated. No capture cycle with
scan_en low is run, and no ATPG pattern is applied.

The four-state run applies two resets, both at the shortest legal length,
one from an unknown start and one in mid-traffic, with one seed and one
small configuration. It does not reset in every cycle of a transfer, which
the main testbench covers in two states. Its failing case is shown on the
RTL only. The netlist run uses the same bench and has no failing case of
its own.
