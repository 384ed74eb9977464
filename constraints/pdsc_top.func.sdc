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
# The scan ports keep the budgets of the pixel input and the compressed
# output beside them in this mode. scan_out hangs on the last register of
# each chain whatever scan_en holds, and scan_in reaches the partition
# pins, whose timing views take no case analysis.
set_input_delay  {*}$outside -max 270 [get_ports scan_in*]
set_input_delay  {*}$outside -min   0 [get_ports scan_in*]
set_output_delay {*}$outside -max 305 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
