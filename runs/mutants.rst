.. ===========================================================================
.. mutants.rst : surviving mutants of the top
.. ===========================================================================

########################################
Run record: surviving mutants of the top
########################################

1 Run
=====

``signoff run signoff/pdsc_top.toml --only bench,mutants -j 4`` was run on
the RTL frozen at commit a69f3b1, with the testbench and the cases of
commit 0030b1a. The check draws 30 mutants over all modules and 20 more
in control logic, and the draw follows the text of each expression, so a
rerun on the same RTL draws the same mutants. The run
ended with these lines.

::

    PASS  bench        15 of 15 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 979 s
            note: survivor 17 (all): rtl/slice/pdsc_rate_ctl.sv:153: u_slice3.u_rate_ctl.count_valid stuck at 1
            note: survivor 28 (all): rtl/slice/pdsc_recon.sv:45: bit 4 of '15'sd512 + 15'(scaled >>> 3)
                  + 15'(scaled[2])' stuck at 1 in 'value < 0', in the logic of u_slice3.u_recon.transform_pixel_next
            note: survivor 31 (all): rtl/slice/pdsc_recon.sv:47: u_slice1.u_recon.predicted[288] stuck at 1
                  in 'value > 15'sd1023', in the logic of u_slice1.u_recon.pixel_next
            note: survivor 109 (control): rtl/slice/pdsc_rate_ctl.sv:70: u_slice1.u_rate_ctl.prepare_valid inverted

The whole run took 16 minutes 21 seconds. The bench check passed all
twelve runs. The table below gives the verdicts from the check's
mutants.csv.

=======  ======  ==========  ===========  ========  =========
Draw     Caught  Equivalent  Set aside    Survived  Bar
=======  ======  ==========  ===========  ========  =========
all      27      2           1            3         26 of 30
control  19      1           1            1         14 of 20
=======  ======  ==========  ===========  ========  =========

Equivalent and set-aside mutants were proved or set aside by the check
and redrawn. The check's proof step did not decide the four survivors, so
it counts them as survived. Both bars are met.

2 Survivors
===========

The table below lists the survivors and the outcome of the proofs of
section 6. Mutant 28 lies in one of the 24 transform clamps of u_slice3,
and mutant 31 in the blue clamp of pixel 6 of u_slice1 (bit 288 of
predicted is component 2, pixel 6, bit 2).

======  =======  ================================  ================================================  ===================================
Number  Draw     Place                             Change                                            Verdict
======  =======  ================================  ================================================  ===================================
17      all      pdsc_rate_ctl, line 153           u_slice3.u_rate_ctl.count_valid stuck at 1         Equivalent after reset, proved
28      all      pdsc_recon, line 45               Bit 4 of the operand of value < 0 stuck at 1       Equivalent after reset, proved
31      all      pdsc_recon, line 47               Bit 2 of the operand of value > 1023 stuck at 1    Equivalent after reset, proved
109     control  pdsc_rate_ctl, line 70            u_slice1.u_rate_ctl.prepare_valid inverted         Not reachable by a legal stream,
                                                                                                      proved for frames of 16 beats
                                                                                                      or more
======  =======  ================================  ================================================  ===================================

No case was added for them, because no legal input reaches an output
through any of the four. The reasons follow. For mutants 17, 28 and 31 the
reasons are backed by the proofs of section 6. For mutant 109 the reason
is an argument from the RTL, backed by the property proof of section 7.2,
which first ran without a verdict and passed in a run of 35 minutes.

3 Clamp comparisons, mutants 28 and 31
======================================

The clamp of pdsc_recon takes a signed 15-bit value. The mutated design
compares {value[14:5], 1, value[3:0]} with a signed zero for mutant 28,
and the 13-bit signed predicted value with bit 2 forced high against
1023 for mutant 31.

A signed value is below zero exactly when its sign bit is set, so value < 0
reads bit 14 alone and bit 4 never changes the result. A 13-bit signed
value is above 1023 exactly when bit 12 is low and bit 11 or bit 10 is
high, so bits 9 to 0 never change the result. Both comparisons were also
evaluated over every operand value (32,768 and 8,192) with and without the
forced bit, with no difference. The two mutants therefore change no signal at all, in any
state and under any input. The proofs of section 6 hold from a reset of
pdsc_recon, which is the claim that the tests need.

4 Quantizer count enable, mutant 17
===================================

In pdsc_rate_ctl, compare_valid loads the threshold flags (above) and
count_valid, which is compare_valid one cycle later, loads loop_qp with
the count of set flags. Both valid bits and both registers clear in reset.
The mutant loads loop_qp in every cycle.

Take the invariant that loop_qp equals the count of set flags in every
cycle in which count_valid is low. It holds from a start of zeros and
after any cycle of reset, where both registers are zero. It holds in the
next cycle because count_valid is then low only when compare_valid was
low, so above did not change, and loop_qp either loaded the count of that
same above or kept a value that equals it. Given the invariant, loop_qp takes the same value
whether it loads in every cycle or only after count_valid, so the mutant
changes no register once the first reset has acted. Only a start state
before any reset tells the two apart, and no output is defined before the
reset (specification, section 7). The quantizer that the reference model
selects depends on the fullness after the previous block alone, which the
mutant does not touch.

5 Fit limit and fullness base, mutant 109
=========================================

prepare_valid is blk_valid one cycle later, and it is the only enable of
the clock gate that loads rate_fit_limit, base and pad_base from the
block's bank (block_bits and fmax_words), block_first and fullness. The
mutant inverts that enable, so the three registers load in every cycle
except the one after blk_valid.

Take block n of frame N, with blk_valid in cycle b. The units between the block record
and the fullness have fixed latency, so bitcost_valid is high in cycle
b + 5, when the mode decision reads rate_fit_limit, and mode_valid in cycle
b + 6, when the fullness update reads base and pad_base. The design loads
the three registers from the values of cycle b + 1. The mutant reads them
from the values of cycle b + 4 (rate_fit_limit) and b + 5 (base and
pad_base), since it loads in cycles b + 2 to b + 5. The outputs differ only
when one of the inputs changes between cycle b + 1 and cycle b + 5.

* block_bank and block_first change only on the next blk_valid. A block
  takes 8 pixel beats, so that comes in cycle b + 8 at the earliest.

* fullness changes only after a mode_valid. The previous block has its
  blk_valid in cycle b - 8 at the latest and its mode_valid in b - 2, so
  the fullness stands from cycle b - 1 to the end of cycle b + 6.

* A bank's fields change when the first beat of a frame that uses that
  bank is taken, and fmax_words three cycles later. The banks alternate
  from frame to frame, so the bank of block n is loaded next at the start
  of frame N + 2, behind every beat of frame N + 1. A legal frame has at
  least 128 x 2 beats (specification, section 2.2), while block n reaches
  its mode_valid 14 cycles after its last beat stands in the slice's pin
  register. The slice also holds px_ready low from the last beat of a
  frame until its end padding is written (specification, section 5.3).

A reset opens the gate in both designs and clears every valid bit, so no
block is in flight across it. Only a stream in which frame N + 1 has fewer
than 12 beats moves a bank between cycles b + 1 and b + 5, and such a
stream breaks the frame rule of section 2.1 of the specification, which
leaves the output unspecified. No testbench case can therefore check it
against the reference model.

The property check of section 7 reached the mutant with a frame N + 1 of
11 beats. Its next frame start reloaded the block's bank in cycle b + 4,
so the fit limit still agreed in cycle b + 5, but the fullness base
differed in cycle b + 6 and the fullness one cycle later. A frame of 11
beats is thus enough, as the bound says, and the path that it opens is the
fullness base, not the fit limit. That no frame of 12 beats or more
reaches the mutant still rests on the argument above.

6 Proofs of mutants 17, 28 and 31
=================================

Each of the three mutants was built as a copy of the frozen RTL with one
edit and proved equal to the RTL on its own module, pdsc_rate_ctl for 17
and pdsc_recon for 28 and 31. A sed script of the test cases
(mutant_17.sed, mutant_28.sed, mutant_31.sed) edits a copy of the module
under the build folder, and the run fails if the script changes nothing.
The equivalence checker takes a netlist as its second design, so the
edited module is synthesized, and that netlist is proved twice: against
the edited RTL, which shows that it is the mutant, and against the frozen
RTL. The edited references were also read back, and the forced bit stands
where the draw puts it (bit 4 of the operand of value < 0, and bit 288 of
predicted in the operand of value > 1023).

The proofs use the settings of the netlist proofs (Run record: netlist
equivalence, section 1). Registers are related by behaviour, every
power-up state of the netlist must act as some power-up state of the RTL,
the RTL's open values are strict and the clock gates are compared as
cells. The module's rst is held high for 8 cycles before outputs count.
The slice drives rst from its own rst_n, which every reset of the
specification holds low for at least 8 cycles (specification, section 7),
so a proof from that reset covers every reset of the design.

The draw's report does not say which of the 24 transform clamps of
u_slice3 mutant 28 lies in, so its script takes the place as the define
MUTANT_PLACE (8 c + k for component c and pixel k), and all 24 places are
proved. The module proof covers every instance of the module, u_slice1
and u_slice3 included.

The run was ``make -f Makefile -f tools/mutant_proofs.mk mutant-proofs``
with the build folder outside the checkout (MUTANT_BUILD), on the RTL of
commit a69f3b1, at 4 threads. It ran 52 proofs in 3 minutes 4 seconds.
The table below gives the checker's time for each proof.

==========  =============  ====================  ====================  ==============
Mutant      Module         Against mutant RTL    Against frozen RTL    Time (s)
==========  =============  ====================  ====================  ==============
17          pdsc_rate_ctl  equal                 equal                 0.7, 5.6
28 (0-23)   pdsc_recon     equal, 24 of 24       equal, 24 of 24       1.7 to 2.8
31          pdsc_recon     equal                 equal                 2.2, 2.2
==========  =============  ====================  ====================  ==============

These lines are from the run, one for each mutant against the frozen RTL.

::

    equiv: PASS mutant 17 against the frozen RTL: EQUIVALENT (exit 0) in 6 s
    equiv: PASS mutant 28.0 against the frozen RTL: EQUIVALENT (exit 0) in 2 s
    equiv: PASS mutant 28.23 against the frozen RTL: EQUIVALENT (exit 0) in 2 s
    equiv: PASS mutant 31 against the frozen RTL: EQUIVALENT (exit 0) in 2 s

Each pass rests on a certificate that the checker's own independent
checker accepted, under the assumptions above. The claim for 17 is the
one of section 4, that the mutant equals the RTL once a reset has acted.
For 28 and 31 the proof shows equality after reset, which is all that the
tests can observe. Their equality in every state rests on section 3.

6.1 Failing cases
-----------------

``make -f Makefile -f tools/mutant_proofs.mk mutant-proofs-fails`` runs
the same proofs on two edits that matter. mutant_recon_bad.sed forces
bit 10 in place of bit 2 in the clamp of mutant 31, and
mutant_rate_ctl_bad.sed holds count_valid at 0. Each netlist was first
proved equal to its own edited RTL. The table below gives the outcome
against the frozen RTL, from the run of the final scripts, which took 36 s
with the failing case of section 7.

==================  =============  ==================  ===========================================
Edit                Module         Time (s)            Result
==================  =============  ==================  ===========================================
recon_bad           pdsc_recon     10.5                different at fb_pix[180] (blue of pixel 6)
                                                       in step 17 of the trace, the clamp named
rate_ctl_bad        pdsc_rate_ctl  1.6                 different at rate_qp in step 22 of the trace
==================  =============  ==================  ===========================================

7 Mutant 109
============

7.1 Equivalence runs
--------------------

The same proof on pdsc_rate_ctl alone ends with a difference at the input
of u_prepare_gate's clock gate, as it must, since the module's inputs are
free and the gate's enable is a compare point. The argument of section 5
needs the slice around the module and the frame rule.

The slice was therefore run with its pixel input behind a frame filter,
the same as in mutant_109_formal.sv with frames of 16 beats or more, with the
settings of the slice's netlist proof and the clock gates read as enables
of their registers. That run is not a target of the project. It ended
after 655 s at 4 threads with a difference at the write data of
u_lbuf.u_ram0 (bit 125) in cycle 52, and the report marked its witness as
incomplete. The witness's port inputs were replayed on the RTL of both
designs in the simulator, from 60 random start states with the inputs
taken before each rising edge and from 30 with those after it, and no
output, line-buffer write word or mode decision differed. The same run on
the unmutated slice ended equal in 26 s, so the setting itself holds. The
difference was not confirmed, and it counts neither as a proof nor as a
catch.

7.2 Property proof
------------------

mutant_109_formal.sv holds the slice behind the frame filter, with a reset
of 8 cycles first and resets of any length at any time after it.
mutant_109_shadow.sed adds to a copy of pdsc_slice a second rate
controller, u_shadow, which is mutant 109 and takes the inputs of
u_rate_ctl. The property is that u_shadow's outputs equal u_rate_ctl's in
every cycle in which the slice reads them (rate_fit_limit under
bitcost_valid, which alone loads the mode decision). If that holds, the
mutated slice reads the same values as the original in every cycle, so its
inputs to the controller and its outputs stay the same, by induction over
the cycles. Legal frames hold at least 128 x 2 beats (specification,
sections 2.1 and 2.2), so every legal stream passes the filter unchanged,
and the property covers every legal stream.

scripts/mutant_formal.py reads the copy with Yosys, reads each clock gate
as the enable of its registers, leaves the SRAM outputs and the mode
decision's bit count free, and proves with SymbiYosys. The RTL's own
assertions are left out, because they hold for legal streams only. The
proof has two stages. The frame rule (no frame start passes that would
reload the bank of a block that ended in the last 14 cycles) is proved
first. It is then taken as given, which is sound because it holds in
every reachable state, and the output property is proved together with
the steps that it needs: the pipeline valid bits against a record of block
ends, the spacing of blocks, the count of cycles since each bank was
loaded, the stability of the fit limit and fullness base inputs through
the loop, and the mutant's registers against the original's.

The table below gives the runs. The second stage ran with PDR and with
k-induction side by side.

=====================  ==============  ===========================================
Frames of at least     Property        Outcome
=====================  ==============  ===========================================
4 beats                outputs alone   counterexample in 8 s, step 32
11 beats               outputs alone   counterexample in 16 s, step 48
16 beats               frame rule      proved in 3 s
16 beats               all steps       no verdict, stopped after 16 minutes
16 beats               all steps       proved by k-induction in 2,119 s
=====================  ==============  ===========================================

The first row is ``make -f Makefile -f tools/mutant_proofs.mk
mutant-proofs-fails`` and shows that the proof catches the mutant when the
rule is weaker. The second row is the frame of 11 beats of section 5, from
``python3 scripts/mutant_formal.py`` with ``--shortest-frame 11 --main-only
--expect fail``. The last two rows are ``make -f Makefile -f
tools/mutant_proofs.mk mutant-proof-109``. When the second stage was
stopped, PDR had reached frame 29 and k-induction of depth 20 had passed
its base case, which covers only the reset and the 12 cycles after it, and
was still on its induction step. The target therefore failed, as a proof
without a verdict must.

The same target ran again on 2026-12-25 in the checkout at commit
660626c, whose RTL, proof script and proof inputs are those of commit
e42787c, which made the first run, with
``MUTANT_FORMAL_WALL=7200`` and a build folder of its own, from 12:58:33
to 13:34:00. The frame rule passed in 3 s, and the second stage passed in
2,119 s:

::

    summary: engine_0 (abc pdr) did not return a status
    summary: engine_1 (smtbmc yices) returned pass for basecase
    summary: engine_1 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The target's default wall of 3,600 s holds that run time. It is not among
the landing's checks, which it would lengthen by about 35 minutes.

8 Not checked
=============

The proof of mutant 109 holds for streams whose frames hold 16 beats or
more, with the frame rule, the reset of 8 cycles and the free SRAM
outputs and bit count of section 7.2; every legal stream is among them.
No testbench case was written for 109: no legal stream reaches it, and
the streams that do break the frame rule, for which the reference model
gives no expected output.

The proofs of 17, 28 and 31 run from a reset, and each power-up state of
the mutant's netlist must act as one of the RTL. The checker takes a
netlist as its second design, so the mutant's RTL is not compared with the
frozen RTL directly. The second proof shows that the same netlist acts as
the mutant's RTL, in the same direction, so the result holds for every
behaviour of that netlist rather than for every power-up state of the
mutant's RTL. Equality of 28 and 31 in every state, without a reset, rests
on section 3 alone.

The property proof of 109 reads the RTL with Yosys rather than with the
synthesis of the netlist proofs, reads each clock gate as an enable with
scan_en held low, and leaves the SRAM outputs free. The witness replay of
section 7.1 is not kept in the project. The sign-off's mutant check was
not rerun, so its report still counts the four as survived.
