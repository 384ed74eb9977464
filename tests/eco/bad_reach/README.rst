.. ===========================================================================
.. README.rst : a patch that no spare in reach can carry
.. ===========================================================================

#########
bad_reach
#########

This folder holds no RTL change. Its run.sh writes a small routed design
of three scan registers and two gates, with one spare cluster beside them
(a NAND2 and an inverter) and one 140 um away (an XOR2 and a spare flop),
and runs the logic step of the ECO stage on two patched netlists of it.

1 Cases
=======

The table below lists the four runs and how each must end. A refused run
prints one line that starts with ``eco_patch: error:`` and writes no edit
list.

=================  ==========================================  =====  ======
Case               Patched netlist                             Reach  Exit
=================  ==========================================  =====  ======
gate_in_reach_25   r3 takes the XNOR of r1 and r2              25     1
flop_in_reach_25   output y comes from a new register          25     1
gate_in_reach_200  as gate_in_reach_25                         200    0
flop_in_reach_200  as flop_in_reach_25                         200    0
=================  ==========================================  =====  ======

2 Running
=========

From the project root, with FLOW_HOME set for the kit's Liberty and LEF
files::

    tests/eco/bad_reach/run.sh [WORK_DIR]

It prints one line a case and exits 1 when a case ends otherwise than the
table says. The work folder keeps each case's log, edit list and report.
