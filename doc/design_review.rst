.. ===========================================================================
.. design_review.rst : review findings and what covers them
.. ===========================================================================

###############################
Pembina-DSC design review
###############################

1 Findings
==========

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added R10 to R14. Table 1 lists every fault that a case showed, the fix
that the plan and the specification took, and the test or run that covers
it. Bench runs are named by their plusargs (test=NAME), and layout checks by
their make target.

Table 1 lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 30 28

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - Output chunks of one slice line against 256-word rate buffers. With a
       flat slice 0 and a noisy slice 3 at 16 bits per pixel, rate buffer 3
       fills while the multiplexer waits for slice 0, and the input stops for
       good.
     - The output multiplexer takes one released word from each slice in
       turn. The model's largest fullness leaves the initial delay, the
       packer residue and the credit reserve free in each rate buffer.
     - Bench run test=interleave: 16 bits per pixel, width 1,920, flat lane 0,
       noisy lane 3, out_ready high, pix_ready never falls in the frame.
   * - R2
     - High
     - Color history order. Block n+1 looks up its pixels before block n's
       update exists, so the result depends on stalls, and a late write of
       one frame leaks into the next.
     - Block n sees exactly the updates of blocks 0 to n-3 of its frame, with
       a queue in block order and forwarding by block number. A frame start
       clears the history.
     - Bench run test=history (one set hit and evicted by consecutive blocks,
       a second frame starting with the first frame's last color), runs
       test=stalls with gaps and link stalls giving the same stream, and the
       model's visibility assertion.
   * - R3
     - High
     - End of frame with fixed chunks. Words left in a rate buffer after the
       last round go out at the head of the next frame.
     - Every slice pads its frame to exactly S words (specification,
       section 4.3), and all of them are released after the frame's last
       block.
     - Bench run test=frame_end: a frame ending at high fullness followed by
       another frame, compared word for word.
   * - R4
     - Medium
     - One block can complete three words, so a lookahead or queue sized for
       two loses words under back-pressure.
     - The longest block is derived (290 bits) and the queue, the credit and
       the rate-buffer port are sized for three words a block.
     - The model's assertion on every block of every case, and bench run
       test=noise at QP 0 under long link stalls.
   * - R5
     - High
     - The line-buffer macros in one row cannot route their pins out of the
       partition.
     - Two facing pairs around shared channels that hold the word registers,
       so only pixel-wide buses leave the macro region.
     - Global route of the placed slice without overflow, and the floorplan
       check in CI.
   * - R6
     - Medium
     - The first partition outline could not hold the slice at 63%.
     - The outline is sized from the first synthesis at 63% starting
       utilization.
     - First synthesis record in runs/, and the floorplan check of
       utilization and top aspect in CI.
   * - R7
     - Medium
     - Clock budgets below what the kit delivers, and cross-block hold OCV up
       to 40 ps.
     - Partition tree budgeted at 300 ps and insertion at 480 ps, skew split
       50, 50 and 10 ps, delay cells sized for 40 ps on cross-block nets.
     - Per-corner clock report, corner report and flat hold across both
       levels on the routed levels (clock report and flat timing records,
       run D): every clock figure within its budget at SS, TT and FF, the
       largest trunk OCV on a path between levels 10.2 ps at SS, and hold
       between the levels met by 60.5 ps at FF.
   * - R8
     - Medium
     - A beat is handshaken in the first cycle of a reset and lost.
     - Every ready and valid output is its register ANDed with the inverse of
       the local reset.
     - Bench run test=reset: rst_n asserted with pix_valid and pix_ready
       high, beats counted, and a beat in the first cycle after reset.
   * - R9
     - Medium
     - Registers behind a clock gate keep their start value through reset.
     - pdsc_clkgate ORs the reset into the enable.
     - Gate-level runs from random and all-ones starts (sign-off gatesim) and
       the four-state run after reset. Not run yet.
   * - R10
     - High
     - Indexed blocks of 66 bits at a 48-bit target keep being chosen, so the
       fullness grows without bound and px_ready never rises again.
     - A mode is used only when it fits under the largest fullness, and a
       32-bit fallback code always fits. The smallest target is 4 bits per
       pixel.
     - Bench run test=indexed at 6 bits per pixel, and the model's fullness
       assertion.
   * - R11
     - High
     - The last line cannot drain the model to a fixed low fullness, so the
       slices send unequal word counts.
     - The end of a frame pads up to the largest fullness instead of
       draining, so every slice sends S words.
     - Bench run test=frame_end.
   * - R12
     - High
     - Nothing marks the last line, so the last words of a frame are never
       released.
     - The picture height is a configuration register, and all S words of a
       frame are released after its last block.
     - Every bench run checks the whole stream, and test=config runs three
       frames.
   * - R13
     - High
     - Beats already past the splitter when px_ready falls are lost or
       repeated.
     - px_ready is an early stop request. A slice takes every beat, its
       credit covers the beats in flight, and the splitter deals only when
       all four slices are ready.
     - Bench runs test=stalls and test=noise with long link stalls.
   * - R14
     - High
     - A frame start changes the configuration and the history under the
       previous frame's last blocks.
     - Each block carries the bank of its frame's configuration, and the
       history drops updates of an older frame.
     - Bench run test=config, whose frames follow each other with no gap and
       whose configuration is written during the last line.
