# ============================================================================
# pdsc_slice.ports.sdc : slice boundary, functional port budgets
# ============================================================================

# ---------------------------------------------------------------- macros
# The kit's SRAM views are typical only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- boundary
set slice_inputs  [get_ports {rst_n px_data* px_sof px_eol px_valid rb_level* cfg_in_*}]
set slice_outputs [get_ports {px_ready cw_* cfg_out_*}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $slice_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in*}]
set_load 20 $slice_outputs
set_load 20 [get_ports scan_out*]

# ---------------------------------------------------------------- budgets
# Counted from the mean clock arrival at the slice's registers
set input_max     235
set input_min     -20
set output_max    200
set output_min    -55

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- reset
set_input_delay  {*}$outside -max $input_max  [get_ports rst_n]
set_input_delay  {*}$outside -min $input_min  [get_ports rst_n]

# ---------------------------------------------------------------- lane input
set_input_delay  {*}$outside -max $input_max  [get_ports {px_data* px_sof px_eol px_valid}]
set_input_delay  {*}$outside -min $input_min  [get_ports {px_data* px_sof px_eol px_valid}]
set_output_delay {*}$outside -max $output_max [get_ports px_ready]
set_output_delay {*}$outside -min $output_min [get_ports px_ready]

# ---------------------------------------------------------------- rate buffer
set_output_delay {*}$outside -max $output_max [get_ports {cw_data* cw_valid}]
set_output_delay {*}$outside -min $output_min [get_ports {cw_data* cw_valid}]
set_input_delay  {*}$outside -max $input_max  [get_ports rb_level*]
set_input_delay  {*}$outside -min $input_min  [get_ports rb_level*]

# ---------------------------------------------------------------- configuration chain
set_input_delay  {*}$outside -max $input_max  [get_ports {cfg_in_data* cfg_in_valid}]
set_input_delay  {*}$outside -min $input_min  [get_ports {cfg_in_data* cfg_in_valid}]
set_output_delay {*}$outside -max $output_max [get_ports {cfg_out_data* cfg_out_valid}]
set_output_delay {*}$outside -min $output_min [get_ports {cfg_out_data* cfg_out_valid}]
