.. ===========================================================================
.. README.rst : rehearsal changes for the metal-only ECO stage
.. ===========================================================================

#########################
ECO rehearsal changes
#########################

1 Changes
=========

Each change folder here holds one late RTL change of the kind that a metal-only
ECO maps onto the spare cells of a level, so that the ECO stage can be
rehearsed on the release build. The released RTL and reference model stay
as they are. A change lives only as patches against the project root and
a directed case:

- change.toml gives the level, the directed case, the plusarg line that
  runs it and a summary of the change.
- rtl.patch and model.patch apply with ``patch -p1`` at the project root.
  With model.patch applied, ``python3 model/gen_cases.py`` writes every case
  as the changed design behaves, the directed case included.
- case/ holds the directed case (beats.hex, words.hex, length.hex,
  summary.txt).

The table below lists the two changes.

=============  ==========  ==============  =============  ====================================
Change         Level       Module          Case           Plusarg line
=============  ==========  ==============  =============  ====================================
fallback_hold  pdsc_slice  pdsc_rate_ctl   fallback_hold  +test=workload +case=fallback_hold
bits_range     pdsc_top    pdsc_cfg_src    bits_range     +test=config +case=bits_range
=============  ==========  ==============  =============  ====================================

fallback_hold changes the quantizer selection of the specification
(section 4.2). After a fallback block, the next four blocks of the frame
take QP 12 whatever the thresholds. A three-bit count in rate control is
loaded by a fallback decision at count_valid, counts down once a block and
is cleared at a frame's first block, and loop_qp takes QP 12 while it
runs. The rule depends only on mode codes that the stream carries, so a
decoder still repeats the quantizer, and the patch extends the model's own
decoder check to it. Without the change a slice whose thresholds lie above
its fullness keeps QP 0 near FMAX, and its directed case codes 124 blocks in
the fallback mode against 25 with it.

bits_range changes the configuration registers of the specification
(section 2.2). A block_bits write whose data lies outside 32 to 128 is
refused, and the register keeps its value. The configuration source has
already sent the write's address word when it could check the data, so it
sends the value held in its own shadow register as the data word, and no
node changes. The top's shadow register now loads in that data cycle.
Without the change the low eight bits of any block_bits write reach every
shadow register.

2 Synthesis
===========

Each level and each changed module was synthesized with and without its
patch by the project's synthesis script through the Makefile's rule, at 4
threads. A module was synthesized as a level of its own (``make
out/pdsc_rate_ctl/synth.v pdsc_rate_ctl_RTL="..."
pdsc_rate_ctl_SDC=constraints/pdsc_slice.flow.sdc``, and the same with
pdsc_cfg_src and the top's SDC).

The table below gives the standard cells, flip-flops included.

===============================  ========  ========  =========  ==========
Run                              Released  Patched   Added      Flip-flops
===============================  ========  ========  =========  ==========
pdsc_slice level                 77,417    78,308    +891       +3
pdsc_rate_ctl alone              989       999       +10        +3
pdsc_rate_ctl alone, 8 seeds     992.4     1001.5    +9.1       +3
pdsc_top level (slice boxed)     7,560     7,588     +28        +1
pdsc_cfg_src alone               687       699       +12        +1
pdsc_cfg_src alone, 8 seeds      685.2     697.9     +12.6      +1
===============================  ========  ========  =========  ==========

Note that a synthesis run draws its cells anew after any change of the
text, by some 2% of a block. The slice's figure is therefore that noise,
not the change. The rows of 8 seeds are means over seeds 0 to 7, run in a
scratch copy whose synthesis script took a seed, which the project's script
does not. Their differences ran from -3 to +30 cells for pdsc_rate_ctl and
from +10 to +16 for pdsc_cfg_src. The estimate is therefore about 10 cells
for fallback_hold, three of them flip-flops, and 12 to 28 for bits_range,
one of them a flip-flop.

3 Registers
===========

The table below lists the registers whose next state each change alters,
by their instance names in the synthesized netlist of the level. The new
registers are the ones the ECO stage must place on spare flip-flops.

=============  ================================================  ==============
Change         Instances                                         Kind
=============  ================================================  ==============
fallback_hold  u_rate_ctl.hold_left[0..2]$_SDFFE_PP0P_           New, 3 bits
fallback_hold  u_rate_ctl.loop_qp[0..3]$_SDFFE_PP0P_             Changed
bits_range     u_cfg_src.pending_bits$_SDFF_PP0_                 New, 1 bit
bits_range     u_cfg_src.chain_data[0..15]$_SDFF_PP0_            Changed
bits_range     u_cfg_src.shadow_bits[0..5,7]$_SDFFE_PP0P_,       Changed
               u_cfg_src.shadow_bits[6]$_SDFFE_PP1P_
=============  ================================================  ==============

chain_data[0..15] are the bits of the word that the top drives into
u_slice0. Every register keeps its RTL name, and each is a DFFHQNx1 that
holds the inverse of its value.

4 Results
=========

The runs below were made with ``make eco-case CHANGE=tests/eco/NAME
ECO_ALL=1``, each case in the simulator at one thread, with the plusarg
line of the change.

==========================================  ==============================  ==============================
Run                                         fallback_hold                   bits_range
==========================================  ==============================  ==============================
Directed case, released RTL                 FAIL, word 921 mismatches, 1 s  FAIL, word 52 mismatches, 1 s
Directed case, patched RTL                  PASS, 2 s                       PASS, 1 s
Workload, patched RTL                       PASS, 1 s                       PASS, 2 s
Directed case, patched RTL, Verilator mode  PASS, 4 s with the build        PASS, 5 s with the build
Every run of the level, patched RTL         12 of 12 PASS, 0 to 2 s each    12 of 12 PASS, 0 to 2 s each
Cases whose expected words change           indexed                         none
==========================================  ==============================  ==============================

The four-state run (``make xcheck``) also passed on each patched RTL. The
directed case of fallback_hold passes on the patched RTL under both the
workload and the config runs, so the clear at a frame's first block holds at
full rate and with gaps. Its first frame ends inside a hold, and its second
frame stays at QP 0.

5 Running
=========

``make eco-case CHANGE=tests/eco/NAME`` copies the project under
build/eco/NAME, runs the directed case on the released RTL, which must fail
with a verdict of the testbench, then applies both patches, regenerates
every case, checks that the directed case equals case/, and runs the
directed case and the workload on the patched RTL, which must pass. It also
builds the testbench in the simulator's Verilator mode and runs the
directed case there. A run without a verdict (a crash, a time-out or an
exit status without BENCH PASS or BENCH FAIL) fails the target. ECO_ALL=1
adds every plusarg line of the level's design file. ``make eco-cases`` runs
every change.

``make eco-case-fails`` runs eco-case on the change fallback_hold with
bad_case as its directed case and passes only when eco-case fails because
the released RTL passes that case.

The files under fallback_hold/case and bits_range/case are generated. They
are what ``python3 model/gen_cases.py NAME`` writes into tests/cases/NAME
after the change's model.patch is applied, and eco-case checks that they
still are. bad_case is generated too, from the second frame of the
fallback_hold case with the first frame's configuration beats, by the
released model::

    (head -n 16 tests/eco/fallback_hold/case/beats.hex;
     tail -n +1169 tests/eco/fallback_hold/case/beats.hex) > tests/eco/bad_case/beats.hex
    python3 model/pdsc_model.py tests/eco/bad_case/beats.hex --output tests/eco/bad_case/words.hex
    printf '%08x\n%08x\n' 273 848 > tests/eco/bad_case/length.hex

6 Limits
========

The testbench takes only its own run names in +test and fails any other
(``BENCH FAIL unknown test fallback_hold``). A directed case therefore runs
under an existing run, with +case naming its folder, as the plusarg lines
above do. A sign-off configuration that adds the case must add that line,
not ``+test=NAME``.

The two model patches both extend the case list of model/gen_cases.py at
the same place, so they apply one at a time and not together. The RTL
patches apply together.

The ECO stage itself, the spare cells and the routed databases were not
used here. The cell figures are estimates from synthesis only.
