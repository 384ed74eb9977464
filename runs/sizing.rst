.. ===========================================================================
.. sizing.rst : choice of the block-prediction candidate count
.. ===========================================================================

###################################
Run record: candidate count sizing
###################################

1 Runs
======

The slice was synthesized at full size at 680 ps on the SS corner, LVT
first, at two candidate counts, with everything else unchanged (commit
814413d of the RTL, make synth-slice at 8 and 4 threads). The top's own
logic was synthesized once with the slice as a black box.

Table 1 gives the synthesized cell counts.

===========================  =============  ==========  ============
Netlist                      BP_CANDIDATES  Cells       Flip-flops
===========================  =============  ==========  ============
pdsc_slice                   128            96,522      22,926
pdsc_slice                   64             71,229      18,003
pdsc_top, own logic          (any)          7,471       2,527
===========================  =============  ==========  ============

2 Decision
==========

The two slice counts give 395 cells for each candidate and 45,950 cells
that do not depend on the count. Four slices and the top's own logic come
to 305,000 cells at

    4 x (45,950 + 395 x BP_CANDIDATES) + 7,471 = 305,000

which gives BP_CANDIDATES = 72.3. The count must be a multiple of 4, so it
was first set to 72, within the range of 32 to 160. The estimate for 72 is 74,390
cells a slice and 305,031 in all. BP_INDEX_BITS stays at 7.

The top's own logic is 7,471 cells against a plan of 20,000. Nothing was
added to it, and the difference is taken by the slices.

3 Check at 72 and final choice
==============================

The synthesis of commit b7422fa at 72 candidates gave 75,625 cells a slice
and 7,560 for the top's own logic, 310,060 in all, 1.7% above the target.
The slope of 395 cells a candidate held. At 68 candidates the total comes
to 4 x (75,625 - 4 x 395) + 7,560 = 303,740, 0.4% below the target, which
is nearer. BP_CANDIDATES is therefore set to 68 (reach of 17 pixels each
way, BP_INDEX_BITS still 7), and the reference cases are generated again.

Placement adds repair buffers and the scan swap keeps the count, so the
placed count will be somewhat higher than the synthesized one.
