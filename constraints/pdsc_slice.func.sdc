# ============================================================================
# pdsc_slice.func.sdc : slice constraints in functional mode
# ============================================================================

set clock_period 680
source constraints/pdsc_clock.sdc

# ---------------------------------------------------------------- mode
# Functional mode holds scan_en low, which closes every scan mux, clock-gate
# test enable and SRAM enable override.
set_case_analysis 0 [get_ports scan_en]

source constraints/pdsc_slice.ports.sdc

# ---------------------------------------------------------------- scan
# scan_en gates both ends of every chain, so in this mode the scan ports
# are constant and these budgets time no path. They stay so that every
# port holds a budget in each mode.
set_input_delay  {*}$outside -max $input_max  [get_ports scan_in*]
set_input_delay  {*}$outside -min $input_min  [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min [get_ports scan_out*]
