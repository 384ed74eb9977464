.. ===========================================================================
.. README.rst : table of the implementation runs
.. ===========================================================================

####
Runs
####

1 Table of runs
===============

Each run that decided something has a record in this folder. The table below
gives the stage that each run reached and its figures. Setup and hold are
worst slacks, setup at SS and hold at FF, and TNS is the setup total. A
synthesized netlist is timed with ideal clocks and no wires, and has no
overflow or DRC figure because nothing was routed.

==========  ==========  ===========  =========  =========  =========  ==========  =====  ==========  =================
Commit      Level       Stage        WNS (ps)   TNS (ps)   Hold (ps)  Overflow    DRC    Area (um2)  Record
==========  ==========  ===========  =========  =========  =========  ==========  =====  ==========  =================
814413d     pdsc_slice  synthesis    +27.8      0          -35.7      not routed  --     20,701.5    synth_first.rst
814413d     pdsc_top    synthesis    +27.8      0          -20.1      not routed  --     8,032.4     synth_first.rst
b7422fa     pdsc_slice  synthesis    -21.5      -740.7     -35.7      not routed  --     17,643.2    synth_first.rst
b7422fa     pdsc_top    synthesis    -21.5      -2,962.6   -20.1      not routed  --     8,051.4     synth_first.rst
==========  ==========  ===========  =========  =========  =========  ==========  =====  ==========  =================

The top's timing is flat, with the slice netlist in each partition, so its
worst paths lie inside the slices. Its area is that of its own logic and
macros. The choice of the candidate count from the first run stands in
sizing.rst.
