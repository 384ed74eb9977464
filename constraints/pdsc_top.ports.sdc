# ============================================================================
# pdsc_top.ports.sdc : top boundary, functional port budgets
# ============================================================================

# ---------------------------------------------------------------- macros
# The kit's SRAM views are typical only, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n pix_data* pix_sof pix_eol pix_valid out_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en scan_in*}]
set_load 20 [get_ports {pix_ready out_data* out_valid scan_out*}]

# ---------------------------------------------------------------- budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------- reset
# rst_n is asynchronous and enters only the first stage of pdsc_sync2. It is
# bounded to one period from the pin, so that the reset reaches the
# synchronizer within a cycle, and has no hold check because the
# synchronizer resolves whichever edge it lands on.
set_max_delay 680 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------- pixel input
set_input_delay  {*}$outside -max 270 [get_ports {pix_data* pix_sof pix_eol pix_valid}]
set_input_delay  {*}$outside -min   0 [get_ports {pix_data* pix_sof pix_eol pix_valid}]
set_output_delay {*}$outside -max 270 [get_ports pix_ready]
set_output_delay {*}$outside -min   0 [get_ports pix_ready]

# ---------------------------------------------------------------- compressed output
set_output_delay {*}$outside -max 305 [get_ports {out_data* out_valid}]
set_output_delay {*}$outside -min   0 [get_ports {out_data* out_valid}]
set_input_delay  {*}$outside -max 305 [get_ports out_ready]
set_input_delay  {*}$outside -min   0 [get_ports out_ready]
