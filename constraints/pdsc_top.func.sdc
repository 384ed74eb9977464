# ============================================================================
# pdsc_top.func.sdc : top constraints in functional mode
# ============================================================================

set clock_period 680
source constraints/pdsc_clock.sdc

# ---------------------------------------------------------------- mode
# Functional mode holds scan_en low, which closes every scan mux, clock-gate
# test enable and SRAM enable override.
set_case_analysis 0 [get_ports scan_en]

source constraints/pdsc_top.ports.sdc

# ---------------------------------------------------------------- scan
# scan_en gates both ends of the top's own chains inside the top, and of
# the slices' chains inside the slices. The slices' timing views carry no
# case analysis, so in this mode the top still times the ports that reach
# a slice scan pin, with the budgets of the pixel input and the compressed
# output beside them. Read flat, no path passes a scan port.
set_input_delay  {*}$outside -max 270 [get_ports scan_in*]
set_input_delay  {*}$outside -min   0 [get_ports scan_in*]
set_output_delay {*}$outside -max 305 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
