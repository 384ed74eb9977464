# ============================================================================
# pdsc_top.flow.sdc : top constraints for synthesis and layout
# ============================================================================

set clock_period 680
source constraints/pdsc_clock.sdc

# scan_en has no case analysis here, so that layout times and repairs the
# shift paths (hold above all) together with the functional ones.
source constraints/pdsc_top.ports.sdc

# ---------------------------------------------------------------- scan
# scan_en is timed at the functional clock in layout only, so that it is
# buffered and held. The scan ports keep the setup budgets of their
# neighbours with shift mode's hold budget.
set_input_delay  {*}$outside -max 270 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 305 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
