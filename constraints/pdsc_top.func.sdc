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
# scan_in reaches no register while scan_en is low. scan_out still hangs
# on the last register of each chain, so it keeps the budget of the
# compressed output beside it.
set_output_delay {*}$outside -max 305 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
