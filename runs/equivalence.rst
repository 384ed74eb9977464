.. ===========================================================================
.. equivalence.rst : equivalence of the netlists to the RTL
.. ===========================================================================

######################################
Run record: netlist equivalence
######################################

1 Method
========

Each level's netlist is proved equal to its RTL by ``make equiv``. The
reference is the RTL of the level read as one flat design without
optimisation. The SRAM macros, and in the top the four pdsc_slice
instances, are black boxes compared at their pins, so the top is proved at
the slice's pins and the slice on its own. The clock gates are the ICG cell
that pdsc_clkgate instantiates in the RTL, so they are compared as cells.
Buffers and inverters from repair, hold cells and the clock tree are plain
logic on the compared paths.

The checker is guided by the inner stages of a second synthesis of the
level, which runs in build/equiv/ at 4 threads. In every run of this record
that synthesis gave the netlist of build/<level>/synth.v byte for byte.
Registers are related by their behaviour and not by name one to one,
because synthesis drops 62 register bits of the slice that nothing reads
and the reference holds its registers as unnamed words.

Every netlist is checked on a copy in build/equiv/<level>/<kind>/. Tap,
fill and decap cells without connections are left out of the copy, and
one with a connection stops the run. Where the netlist holds scan
flip-flops, its scan_out port becomes an internal wire and the reference is
read without scan_out, since the chains are stitched after synthesis.

The table below gives what every proof holds constant or assumes.

=====================  ==========================================================
Condition              Reading
=====================  ==========================================================
Reset                  rst_n is held low for the first 8 cycles of clk, the
                       shortest reset of the specification (section 7, Reset).
                       Outputs count from then on. Nothing is claimed for a
                       shorter reset or for the cycles in reset.
Power-up               Every start state of the netlist acts as some start
                       state of the RTL. The contents of the macros are not
                       compared.
Scan                   scan_en is held at 0 in stitched netlists. Shift mode
                       and the chain order are not covered here.
Clock                  clk is the only clock. Glitches on clocks and resets
                       are looked for only on a best-effort basis.
Open RTL values        In the slice, any netlist value passes where the RTL
                       gives no value (section 3 below). The top is proved
                       without this allowance.
=====================  ==========================================================

2 Results
=========

The proofs below ran on the RTL of commit a69f3b1, the last change to
rtl/, at 4 threads and with a budget of 1,200 s for each proof. The last
four lines of the table are the runs of ``make equiv`` and ``make
equiv-fails`` from an empty build/equiv/, which took 72 s and 153 s in
all, the hint syntheses and references included. The netlists are named by
the first digits of their sha256.

The table below gives the proofs.

==========  ==============================  ============  ========  ==================
Level       Netlist                         sha256        Time (s)  Result
==========  ==============================  ============  ========  ==================
pdsc_slice  synthesized, synth.v            19cd73d80f4f  44        equal
pdsc_slice  placed, from 2_place.odb        190f89e80ad1  48        equal
pdsc_top    after the H-tree, from 3_cts    a2f52c033315  3         equal
            (NETLIST=)
pdsc_slice  routed and filled, final.v      b46b7f05f21c  40        equal
pdsc_top    synthesized, synth.v            481d67a22c28  2         equal
pdsc_top    placed, from 2_place.odb        876929239dd3  3         equal
pdsc_slice  synth.v with px_ready's NOR2    (edited)      150       different, gate
            turned into NAND2                                       named
==========  ==============================  ============  ========  ==================

The sha256 of a placed or clock-tree netlist is that of its database. The
routed slice netlist has 19,003 scan flip-flops, 147 compared outputs and
702 compared macro pins, and its copy leaves out 250,157 fill cells and
3,875 tap cells. The top's routed netlist did not exist at the time of this
record, so ``make equiv`` proved the top's synthesized and placed netlists.

The failing case is ``make equiv-fails``, which applies a sed script of
the test cases (equiv_bad) to a copy of the slice's synth.v. The target
checks that the script changed exactly one line and passes only when the
proof ends with a difference. The check named px_ready as the only point
that differs and the edited NAND2 as the gate to suspect. A proof with a
budget of 15 s (``make equiv-synth EQUIV_WALL=15``) ended with no answer
and failed, and so did ``make equiv`` on a missing netlist, with and
without the level named.

3 Settings of the slice proof
=============================

The first settings did not prove the synthesized slice. The table below
gives the trial runs on the same netlist. Trial 4 ran at 3 threads, the
others at 4.

=====  ===============================================  ========  ===========================
Trial  Settings                                         Time      Outcome
=====  ===============================================  ========  ===========================
1      No reset, no hints, open RTL values strict       8 min     no answer, no relation
                                                                  between the registers
2      Reset of 8 cycles, hints, open values strict     20 min    no answer, budget spent
3      Registers paired one to one by name              3.6 min   refused, 342 registers
                                                                  without a partner
4      Reset of 8 cycles, hints, open values free       48 s      equal
=====  ===============================================  ========  ===========================

Trial 1 showed 60 differing points, the data inputs of the first window
entry of bp_search, which load the line buffer's near pixel. That pixel is
read as near_word[head] from a three-entry array in pdsc_lbuf, where the
RTL gives x for head = 3, and synthesis warns of the same reads. The slice RTL also has unique cases without a default,
which give x where no item matches. No state after reset reaches these
values, but the checker found no proof of that within the 20 minutes of
trial 2. The slice is therefore proved with any netlist value allowed at
those points, which is what the RTL states there. The top passed in 2.4 s
with open values strict, and keeps that setting.

4 Open items
============

The routed top (build/pdsc_top/final.v) has not been proved, because the
top had not been routed. ``make equiv`` will take it as soon as it exists.

The allowance for open values in the slice would hide a netlist fault that
shows only where the RTL gives x. A proof of the slice with strict open
values was not reached in 20 minutes and was not tried for longer.

The scan_out port is not compared at either level. In the top this also
leaves out the 32 scan outputs that only pass the slices' chains through to
the pins. The scan shift simulation of every chain covers these
connections.

Supply connections of the physical-only cells and of the rest of the
netlist are not compared. LVS covers them.
