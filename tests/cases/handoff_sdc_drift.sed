# Stand-alone SDC of the top in functional mode whose late budget of
# pix_data[0] is 900 ps from the clock edge, far beyond its resolved value.
# The comparison with the project's constraints must refuse it.
s/^set_input_delay [0-9.]* \(-clock \[get_clocks {clk}\] -max .*\[get_ports {pix_data\[0\]}\]\)$/set_input_delay 900.0000 \1/
