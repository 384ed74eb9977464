# ============================================================================
# pdsc_top.flow.sdc : top constraints for synthesis and layout
# ============================================================================

set clock_period 680
source constraints/pdsc_clock.sdc

# scan_en has no case analysis here, so that layout times and repairs the
# shift paths (hold above all) together with the functional ones.
source constraints/pdsc_top.ports.sdc

# ---------------------------------------------------------------- scan
# The scan ports are timed at the functional clock in layout only, with the
# pixel input's budget, so that they are buffered and held. Sign-off times
# them in shift mode.
set_input_delay  {*}$outside -max 270 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min   0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 270 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
