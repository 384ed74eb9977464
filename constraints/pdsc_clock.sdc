# ============================================================================
# pdsc_clock.sdc : clk, uncertainty and derates of both levels
# ============================================================================

# ---------------------------------------------------------------- clk
# The mode file sets clock_period before it sources this one.
create_clock -name clk -period $clock_period [get_ports clk]

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
