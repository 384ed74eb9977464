# Top netlist whose third slice copy names a module that no netlist holds.
# The flat reports must refuse it.
s/^ pdsc_slice u_slice2 (/ pdsc_slice_unlinked u_slice2 (/
