# Pembina-DSC slice partition, limits of the specification
kind = "block"
kit  = "asap7"

# Twice the planned 71,000 cells of one slice
cells = 142000

[limits]
# Slice share of the 3% static drop, the top takes the rest
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeregfile_128x64 = 1.5 }

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.680
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

# Outline at the 63% starting utilization of the frozen RTL (cells and
# macros 17,846 um2 as placed), from 64% to 62%, with the one-row margin
[[goal]]
figure = "die_area_um2"
min    = 28060
max    = 28960
