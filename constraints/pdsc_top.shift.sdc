# ============================================================================
# pdsc_top.shift.sdc : top constraints in scan shift mode
# ============================================================================

set clock_period 10000
source constraints/pdsc_clock.sdc

# ---------------------------------------------------------------- mode
# Shift mode holds scan_en high, so every register shifts and the clock
# gates stay open.
set_case_analysis 1 [get_ports scan_en]

source constraints/pdsc_top.ports.sdc

# ---------------------------------------------------------------- scan
# The tester's budget, 30% of the shift period each way
set_input_delay  {*}$outside -max 3000 [get_ports scan_in*]
set_input_delay  {*}$outside -min    0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]
