# ============================================================================
# pdsc_slice.shift.sdc : slice constraints in scan shift mode
# ============================================================================

set clock_period 10000
source constraints/pdsc_clock.sdc

# ---------------------------------------------------------------- mode
# Shift mode holds scan_en high, so every register shifts and the clock
# gates stay open.
set_case_analysis 1 [get_ports scan_en]

source constraints/pdsc_slice.ports.sdc

# ---------------------------------------------------------------- scan
# The top's scan budget at its pins plus 1,000 ps for the top's wiring
# from the south edge to the slice pin
set_input_delay  {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$outside -min    0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]
