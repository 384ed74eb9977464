# Top netlist whose third slice copy has its clock pin left open.
# The corner report must refuse it.
s/^    \.clk(clk_pin_u_slice2_out),$/    .clk(),/
