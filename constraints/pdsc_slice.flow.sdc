# ============================================================================
# pdsc_slice.flow.sdc : slice constraints for synthesis and layout
# ============================================================================

set clock_period 680
source constraints/pdsc_clock.sdc

# scan_en has no case analysis here, so that layout times and repairs the
# shift paths (hold above all) together with the functional ones.
source constraints/pdsc_slice.ports.sdc

# ---------------------------------------------------------------- scan
# scan_en is timed at the functional clock in layout only, so that it is
# buffered and held. The scan ports carry data in shift mode alone, since
# scan_en gates both chain ends, so they take shift mode's hold budget of
# zero. Their setup budgets are the functional ones, far tighter than
# shift mode needs and met with room.
set_input_delay  {*}$outside -max $input_max  [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min $input_min  [get_ports scan_en]
set_input_delay  {*}$outside -min 0           [get_ports scan_in*]
set_output_delay {*}$outside -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -min 0           [get_ports scan_out*]
