.. ===========================================================================
.. scan_ports.rst : scan ports in functional mode
.. ===========================================================================

######################################
Run record: scan ports in functional mode
######################################

1 Starting point
================

On the layout of the flow of commit 3a8acf9 (flat timing, run C) the flat
timing missed setup at SS in functional mode on six scan_out ports, by up
to 9.9 ps:

::

    func   SS  setup  all          -9.9      -43.6      6  160002

The worst path ran from the last register of a chain in u_slice1 through
two hold cells on the slice's scan_out pin (130 ps) and two top buffers to
scan_out[12]. The constraints gave the scan ports the pixel and output
budgets in functional mode, although no data passes them there. The
slice's functional hold budget on scan_out (-55 ps) asked for the two hold
cells on each scan_out pin, and those cost the setup that the flat run
then missed. The layout report of the same layout counted 39 hold buffers
on the slice's scan ports and 22 on the top's.

2 Fix
=====

The specification now states what a scan port does in functional mode
(Pembina-DSC specification, section 8, and the interface, section 1):
every chain enters and leaves its level through an AND2 with scan_en,
added at the scan stage in front of the first flip-flop's SI and behind
the last flip-flop, each with a port buffer of its own. With scan_en low
every scan_out port reads 0, which is also what the RTL drives there, and
no scan_in port reaches a register. The scan-in gate is needed because
SDFH times SI against the clock whatever SE holds. The flow now takes
shift mode's hold budget of zero on the scan ports, and the functional
setup budgets, which are far tighter than shift mode needs. No false path
was added.

A first build also gated the slices' scan pins at the top. The top's
equivalence check refused it, because the gate changed the partitions'
inputs from the synthesized netlist's:

::

    FAIL  equiv        5 of 6 items passed, 23 s
        fail macros: 32 of 986 macro inputs differ from the synthesised netlist:
             u_slice3/scan_in[0], u_slice3/scan_in[1], ...

The top therefore passes the slices' scan pins straight to its ports, as
the RTL does, and gates its own four chains only. The slices' timing views
carry no case analysis, so the top's own functional timing still sees a
path at the ports of the slices' chains, and those ports keep the
functional budgets in the top's constraints. Read flat, no path passes a
scan port in functional mode.

A second build failed the sign-off's port-buffer check on the slice's
scan_in ports, whose buffers setup repair had removed, so those buffers
are held (dont_touch) since commit 3b2716f.

The reference of the flat budgets is settled in the specification
(section 10.3.1): the flat timing counts the top's ports from the mean
arrival over every register of the integrated design, and the top's own
sign-off from the mean over its own registers.

3 Figures
=========

The table below compares the flat timing of run C with that of the layout
of the flow of commit 6fa93fd (run D of the flat timing), in ps.

===============================  ==============  ==============
Figure                           Run C           Run D
===============================  ==============  ==============
func, SS, setup, all             -9.9 (6)        +5.8
func, FF, hold, all              +5.1            +5.1
func, FF, hold, between levels   +34.8           +60.5
shift, SS, setup, all            +631.7          +633.7
shift, FF, hold, all             +5.1            +5.1
Slice hold buffers on scan ports 39              0
Top hold buffers on scan ports   22              0
===============================  ==============  ==============

The flat_timing row left signoff/pending.

4 Open points
=============

- The top's own functional timing keeps budgets at the 32 ports of the
  slices' chains, since the views cannot say that the slice gates them.
- The functional setup figure of run D (+5.8 ps) lies inside the slices,
  from u_xform.xform_coef to u_quant.transform_magnitude, not at a port.
