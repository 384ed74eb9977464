.. ===========================================================================
.. hold_classes.rst : hold buffers of the routed levels by path class
.. ===========================================================================

################################################
Run record: hold buffers by the paths they serve
################################################

1 Method
========

``make hold-classes`` (scripts/hold_classes.tcl) reads each level's routed
database with its SPEF and its written constraints (final.sdc, scan_en
free), at SS and FF with the 5% derate of the constraints. Hold buffers
are told as the layout report tells them: cells named hold<N> by the hold
repair, and every HB* cell. Each buffer is traced back through buffers to
its driver and forward through buffers to its sink pins, and takes the
first class below that one of its sinks gives.

==============  ============================================================
Class           Driver and sink
==============  ============================================================
scan_shift      QN of a flop to SI of the next flop in the chain
scan_port       scan_in port to SI, or QN to a scan_out port (at the top,
                also a port to a slice scan pin)
sram_pin        any driver to an SRAM input pin
boundary        a port or a slice pin on either end, not scan
functional      flop or logic to a data pin, by the unit of the capturing
                flop (the flop on the sink, else the endpoint of the worst
                early path through the buffer)
other           the rest, listed by driver and sink pin
==============  ============================================================

The stage that inserted each buffer is the first of 3_cts.def, 4_groute.def
and 5_eco.def that holds its name. For every chain link the report also
gives the clock net at the two flops, the capture minus launch clock
arrival at FF (nominal, midway between early and late), the reconvergence
credit, and the hold slack with the link's buffers and wire taken out
(bare), which is the slack less the QN to SI delay.

The figures below come from one run on the routed databases of
2026-12-24 00:03 (slice) and 00:04 (top), the build that the layout report
of the same day read. The run took 9 s at 4 threads. Its totals equal the
layout report's counts (8,771 and 3,711).

2 Results
=========

Table 1 gives the buffers of each class and their area.

==============  ==========  ===========  ==========  ===========
Class           Slice       Slice um2    Top         Top um2
==============  ==========  ===========  ==========  ===========
scan_shift      7,187       459.14       732         53.80
scan_port       39          3.27         22          1.75
functional      999         61.00        1,843       133.28
boundary        496         39.76        36          2.41
sram_pin        26          1.68         1,001       74.72
other           24          1.55         77          5.15
total           8,771       566.39       3,711       271.10
==============  ==========  ===========  ==========  ===========

Sinks of more than one class were found on 110 slice and 86 top buffers,
each counted once. The functional buffers of the slice lie mostly in
u_recon (353), u_bp_search (245) and u_lbuf (164), those of the top in
u_pix_rx (904) and u_out_mux (523). Of the slice's boundary buffers 369 sit
on cw_data. The other class holds 19 logic-to-SI and 5 logic-to-SE buffers
in the slice, and 77 scan_en-to-SE buffers at the top.

Table 2 gives the stage that inserted the buffers.

==============  ===============  ===============  ===============
Class           Slice cts        Slice groute     Slice eco
==============  ===============  ===============  ===============
scan_shift      5,582            1,601            4
functional      389              610              0
boundary        251              136              107
==============  ===============  ===============  ===============

At the top the functional buffers came in at 929, 705 and 208, and the SRAM
buffers at 388, 474 and 139.

Table 3 gives the chain links, with medians in ps.

=========  ========  =======  ========  =======  =====  ========  =======  =======
Level      Leaf      Held     Links     Buffers  Skew   CRPR      Bare FF  Short FF
=========  ========  =======  ========  =======  =====  ========  =======  =======
slice      same      yes      0         0        .      .         .        .
slice      differ    yes      6,319     7,187    +0.7   12.6      3.4      3,917
slice      same      no       6,930     0        0.0    27.5      20.4     0
slice      differ    no       5,677     0        -0.3   22.1      14.0     24
top        same      yes      0         0        .      .         .        .
top        differ    yes      406       732      +2.2   27.6      2.0      262
top        same      no       1,792     0        0.0    36.4      18.0     0
top        differ    no       339       0        -0.8   32.0      20.3     0
=========  ========  =======  ========  =======  =====  ========  =======  =======

Short FF counts the links whose bare slack at FF is under the 5 ps margin
of the hold repair. On the slice's held links the capture minus launch
arrival lies between -17.7 and +17.7 ps: 73 links in [-20, -10), 2,489 in
[-10, 0), 3,638 in [0, 10) and 119 in [10, 20). At the top it spreads from
-40 to +40 ps, 154 of the 406 links in [0, 10).

Table 4 gives the slack left on the buffered paths now, as the median of
the worst early path through each buffer, and the buffers whose path has
more than 20 ps at both corners.

==============  ==========  ==========  ============  ==========  ==========  ============
Class           Slice FF    Slice SS    Slice > 20    Top FF      Top SS      Top > 20
==============  ==========  ==========  ============  ==========  ==========  ============
scan_shift      21.7        59.5        4,495         31.6        80.4        662
functional      25.6        69.7        766           54.6        116.9       1,838
boundary        15.2        91.5        116           36.3        92.8        36
sram_pin        47.8        154.6       26            76.9        198.7       1,001
==============  ==========  ==========  ============  ==========  ==========  ============

3 Diagnosis
===========

3.1 Scan chains across clock leaves
-----------------------------------

Every scan-shift buffer of both levels lies on a link whose two flops hang
on different clock nets. Of 6,930 slice links within one leaf none has a
buffer, and of 11,996 across leaves 6,319 have. Skew is not the cause,
since the median arrival difference is +0.7 ps. What the chain order costs
is reconvergence credit: the 5% derate applies to the clock path below the
point where launch and capture split, and a link between two leaves, often
under two different clock gates, splits high in the tree. The median
credit falls from 27.5 to 12.6 ps, and the held links come out at 3.4 ps
at FF without their buffers. The link below got its first buffer
(hold15146) at the clock-tree stage and its second (hold20838) at global
routing. The stitching orders flops by location alone,
before the tree exists, so neighbours in a chain land on different leaves
in 63% of the slice's links.

A typical link shows it at FF. Launch and capture share the tree down to
clkbuf_leaf_3_clk (97 ps) and part under two clock gates:

::

    172.6 ^ u_recon.sum[151]$_DFF_P_/CLK              (via u_recon.u_sum_gate.u_icg)
    204.6 v u_recon.sum[151]$_DFF_P_/QN
    228.6 v u_bitcost.bitcost_ac_width[2]$_DFF_P_/SI  (after hold15146, hold20838)
    204.8 ^ u_bitcost.bitcost_ac_width[2]$_DFF_P_/CLK (via u_bitcost.u_width_gate.u_icg)
      7.5   library hold time
    -14.4   clock reconvergence pessimism
     22.8   slack (MET)

A link within one leaf (u_bitcost.bitcost_ac_width[5] to [6]) gets 26.4 ps
of credit and meets with 25.6 ps and no buffer.

The proposed fix is to order each chain by clock net. After the clock
tree, the flops of each chain are reordered so that those on one leaf net
follow each other, nearest first, keeping the chain's members, length and
both ends, and the scan shift simulation is run again. A cheaper step,
possible at the present stitching point, orders flops by clock-gate domain
within each band, since the gated nets exist before the tree. As an
estimate that no run has checked, links across leaves fall to the order of
the 816 slice leaf nets, and at the observed rate (53% held, 1.14 buffers
a held link) about 500 shift buffers would remain of 7,187. The slice's
hold share would drop from 3.82% to about 1%.

3.2 Padding on estimated wires
------------------------------

Buffers are inserted well past need. The hold repair keeps 5 ps in hand,
yet the median slack through a slice shift buffer is 21.7 ps at FF, and
4,495 of them have more than 20 ps at both corners. Hold is repaired at
the clock-tree and global-route stages on estimated wires, then again on
extracted ones. The global-route stage added 1,601 of the shift buffers,
and its second hold round reads

::

    [INFO RSZ-0046] Found 231 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -27.180 | -892.981 | scan_out[1]
    [INFO RSZ-0032] Inserted 2351 hold buffers.

The effect is largest at the top. There, 1,838 of 1,843 functional and all
1,001 SRAM buffers have more than 20 ps at both corners on the routed
database, with medians of +54.6 and +76.9 ps at FF. One address pin of the
output FIFO carries four hold cells (HB4, HB1, HB2, HB3, 105 ps in all)
and meets by 110.6 ps against the SRAM's 50 ps hold time. Most of these
buffers came in at the clock-tree and global-route stages, before the
balance step resizes the delay chains of the local trees on routed wires.
The balance step's own record is that estimated wires make the top's clock
wires two to three times slower than extracted ones, so the padding
answers early arrivals on the delay chains that the routed top no longer
has. This is inferred from the final slacks and the stage counts. The
intermediate databases were not timed.

The proposed fix at the top is to repair hold only after the balance step,
on extracted wires, so that the clock-tree and global-route stages repair
setup alone. At the slice the chain reorder above removes most of the
early padding. As an upper bound, the top's 2,839 functional and SRAM
buffers with more than 20 ps of slack would go.

3.3 Port budgets
----------------

The scan ports take 39 slice and 22 top buffers, so their functional
budgets cost little. The slice's cw_data outputs take 369 buffers, which
the specification's minimum output budget (-55 ps) asks for. That is a
budget, not a flow fault.

4 After the chain reorder
========================

The fix of section 3.1 went into the flow together with the scan_en gates
at the chain ends (run record of the scan ports). After the tree, each
chain keeps its flops and both ends and takes them a leaf at a time: on
the layout of the flow of commit 6fa93fd the slice's chain links across
leaves fell from 11,760 to 1,373 and the top's from 744 to 129 (tree-stage
logs). The same report on that layout gave the figures below, against
those of section 2.

==============  ===============  ===============  ===============  ===============
Class           Slice before     Slice after      Top before       Top after
==============  ===============  ===============  ===============  ===============
scan_shift      7,187            746              732              131
scan_port       39               0                22               3
functional      999              2,655            1,843            2,635
boundary        496              450              36               152
sram_pin        26               15               1,001            793
other           24               25               77               12
total           8,771            3,891            3,711            3,726
area (um2)      566.4            240.1            271.1            284.4
==============  ===============  ===============  ===============  ===============

The slice lost 4,880 hold buffers (326 um2, 2.2% of its cell area), and
the design's hold share fell from 4.16% to 2.08% of cell area (layout
report, run D). Scan shift now holds 20.0% of the slice's hold area,
against 81.1% before.

The functional class grew, from 999 to 2,655 in the slice, and 1,717 of
those came in at the global-route stage, where the slice's clock spreads
wider on the global routes than at the tree stage or once routed (the
slice's balance step acts on the routed wires only). Of those buffers
2,529 keep more than 20 ps at both corners. That is the padding on
estimated wires of section 3.2, now in the slice as well, and it is not
fixed here: it would take hold repair on extracted wires only, after the
balance steps of both levels. The top's functional class grew for the
same cause, while its SRAM class shrank.

5 Checks
========

``make hold-classes-fails`` runs the report on two bad databases. Both
failed with the expected line:

::

    hold FAIL pdsc_top no hold buffers in .../pdsc_top/2_place.odb
    hold FAIL pdsc_slice unreadable database .../fails/truncated.odb: ORD-0054

A missing database, SPEF, constraint file or stage DEF, a path that cannot
be timed and a log without its closing line also fail the target.

6 Limits of this run
====================

- The bare slack leaves the QN load as it is with the buffers, so it is
  only an approximation of the unbuffered link.
- Only the constraints with scan_en free were read, not those of shift
  mode.
- The cause given for the top's padding rests on the final database, the
  stage counts and the balance step's record. No intermediate stage was
  timed.
- The savings of both fixes are estimates. Neither fix was tried.
